# ==============================================================================
# clock_wires.tcl
# Worst wire delays of the clock nets at SS
# ==============================================================================

# For every clock net, the late arrival of the rising clk_core edge at its
# latest load less that at its driver, at the slow corner, with the net's
# fanout and the box of its pins. The nets with the longest wire delay are
# listed, and a histogram of all of them in steps of 20 ps. The timing must be
# up to date (report_corner_slack brings it up to date).

# Late arrival of the rising clk_core edge at a pin at SS, in ps, or empty
proc slow_clock_arrival {pin} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \S+ clk_core \^ \(clock prop\)} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc report_clock_wires {title file {count 25}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
      if {[$iterm isOutputSignal]} {
        set driver $pin
      } else {
        lappend loads $pin
      }
    }
    if {$driver eq "" || $loads eq "" || $xs eq ""} {
      continue
    }
    set start [slow_clock_arrival $driver]
    if {$start eq ""} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach load $loads {
      set end [slow_clock_arrival $load]
      if {$end ne "" && $end - $start > $worst} {
        set worst [expr {$end - $start}]
        set worst_pin [get_full_name $load]
      }
    }
    set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend rows [list $worst [$net getName] [llength $loads] $width $height $worst_pin]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set lines [list "clock_wires $title: [llength $rows] clock nets, worst wire delay at SS" \
    [format "%9s %7s %8s %8s  %s" wire_ps fanout box_w_um box_h_um "net / latest load"]]
  foreach row [lrange $rows 0 [expr {$count - 1}]] {
    lassign $row worst name fanout width height pin
    lappend lines [format "%9.1f %7d %8.1f %8.1f  %s / %s" $worst $fanout $width $height $name $pin]
  }
  set histogram {}
  foreach row $rows {
    dict incr histogram [expr {int([lindex $row 0] / 20.0) * 20}]
  }
  foreach step [lsort -integer [dict keys $histogram]] {
    lappend lines [format "clock_wires $title: %4d to %4d ps %6d nets" $step [expr {$step + 20}] \
      [dict get $histogram $step]]
  }
  puts [join $lines \n]
  set stream [open $file a]
  puts $stream [join $lines \n]
  close $stream
}
