# ==============================================================================
# clock_gates.tcl
# Clock gates split by placement ahead of the tree
# ==============================================================================

# Synthesis gives one clock gate to each enable, however many registers it
# has. The tree builder then builds a subtree below the gate, and the gate's
# clock pin comes that subtree's delay ahead of its registers: in R21 the
# worst setup path at SS ended on a gate's enable with its clock pin at
# 595 ps against 821 ps at the launching register. Copies of the gates near
# their registers alone did not help (runs R13 and R15), because the tree
# builder still put two buffer levels below each copy. So each gate is split
# into copies on the same clock, enable and scan enable, one for each group
# of at most max_size nearby registers spanning at most max_span um (half
# perimeter), every copy stands at its group's centre and is sized up to
# drive its registers itself, and the tree is then built on the gates' clock
# net alone (cts.tcl), with nothing below the gates.

# Groups of at most max_size points spanning at most max_span, by halving
# along the longer side in proportion to the groups that each half needs
proc split_points {points max_size max_span} {
  set count [llength $points]
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set groups [expr {($count + $max_size - 1) / $max_size}]
  if {$groups <= 1} {
    if {$count <= 1 || $width + $height <= $max_span} {
      return [list $points]
    }
    set groups 2
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set first [expr {$groups / 2}]
  set cut [expr {int(round(double($count) * $first / $groups))}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $max_size $max_span] \
                 [split_points [lrange $sorted $cut end] $max_size $max_span]]
}

# Splits and sizes every gate; returns the gates' clock nets. A copy whose
# group has at least strong_size registers over at least strong_span um (half
# perimeter) gets strong_name: in R22, ICGx4 copies of 23 or 24 registers over
# 42 to 47 um gave 91 to 98 ps of clock slew at SS and up to 75.7 ps at TT,
# above the limit of 60 ps, where ICGx8DC has half the output transition at
# the same load.
proc split_clock_gates {max_size max_span master_name {strong_name ""} {strong_size 0} {strong_span 0}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock_gates: no master $master_name"
  }
  set strong "NULL"
  if {$strong_name ne ""} {
    set strong [[ord::get_db] findMaster $strong_name]
    if {$strong eq "NULL"} {
      error "clock_gates: no master $strong_name"
    }
  }
  set strong_copies 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set clock_nets {}
  set copies 0
  set largest 0
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set clk  [[$gate findITerm CLK] getNet]
    if {$gclk eq "NULL" || $clk eq "NULL"} {
      error "clock_gates: [$gate getName] has an open clock pin"
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        error "clock_gates: [$gate getName] drives [$inst getName], which is no register"
      }
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] > $largest} {
      set largest [llength $sinks]
    }
    dict set clock_nets [$clk getName] 1
    set groups [split_points $sinks $max_size [expr {round($max_span * $dbu)}]]
    set ena [[$gate findITerm ENA] getNet]
    set se  [[$gate findITerm SE] getNet]
    set index 0
    foreach group $groups {
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set gx {}
      set gy {}
      foreach point $group {
        lappend gx [lindex $point 1]
        lappend gy [lindex $point 2]
      }
      set span [expr {[tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx]
                      + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]}]
      set copy_master $master
      if {$strong ne "NULL" && [llength $group] >= $strong_size && $span >= $strong_span * $dbu} {
        set copy_master $strong
        incr strong_copies
      }
      if {$index == 0} {
        # The gate itself keeps the first group.
        set copy $gate
        $gate swapMaster $copy_master
      } else {
        set name "[$gate getName]_split_$index"
        set copy [odb::dbInst_create $block $copy_master $name]
        set net [odb::dbNet_create $block "${name}_gclk"]
        $net setSigType CLOCK
        [$copy findITerm CLK] connect $clk
        [$copy findITerm ENA] connect $ena
        [$copy findITerm SE] connect $se
        [$copy findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock_gates: [llength $gates] gates, the largest with $largest registers, $copies copies added; each drives at most $max_size registers over $max_span um; $strong_copies of them are $strong_name (at least $strong_size registers over $strong_span um), the rest $master_name"
  return [dict keys $clock_nets]
}
