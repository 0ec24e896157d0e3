# ==============================================================================
# tns_groups.tcl
# Setup misses of one stage database at SS, summed by endpoint and startpoint
# register group
# ==============================================================================

# Usage, from the project's root:
#   TNS_DB=build/ipe/5_1_grt.odb [TNS_SPEF=build/ipe/6_final_ss.spef] \
#   (or TNS_NETLIST=build/ipe/1_synth.v) \
#   TNS_OUT=build/tns/r26_grt.txt openroad -no_init -exit scripts/tns_groups.tcl
# Without TNS_SPEF the parasitics are the placement estimate, the same for
# every database, so that runs can be compared stage by stage. A group is a
# register's name with its indices replaced by [*]; ports and pins of macros
# and clock gates keep their pin name. The report lists each group's count of
# failing endpoints, its worst slack and its total, in ps, under the flow's
# constraints (flow/constraints/ipe_flow.sdc, or IPE_FLOW_SDC).
# With TNS_NETLIST in place of TNS_DB, a synthesized netlist is timed with
# ideal clocks and no wires, so that two netlists can be compared before
# placement.
if {![info exists ::env(TNS_OUT)] || !([info exists ::env(TNS_DB)] || [info exists ::env(TNS_NETLIST)])} {
  error "tns_groups: TNS_OUT and TNS_DB or TNS_NETLIST must be set"
}
set source [expr {[info exists ::env(TNS_DB)] ? $::env(TNS_DB) : $::env(TNS_NETLIST)}]
set ::env(BUILD_DIR) [file dirname $source]
set ::env(KIT_DIR) build/kit/asap7
source flow/scripts/load.tcl

read_corner_libraries {ss}
if {[info exists ::env(TNS_DB)]} {
  read_db $::env(TNS_DB)
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[info exists ::env(TNS_SPEF)]} {
    read_spef $::env(TNS_SPEF)
    set parasitics $::env(TNS_SPEF)
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  read_flow_sdc
} else {
  read_physical
  read_verilog $::env(TNS_NETLIST)
  link_design ipe_top
  read_sdc $flow_sdc
  set parasitics "none, ideal clocks"
}

# Group key of a pin: the instance name with every index replaced, and for a
# register its last name part without the synthesis suffix
proc group_key {pin_name} {
  regsub -all {\[[0-9]+\]} $pin_name {[*]} key
  regsub {\$_[A-Z0-9_]+_/[A-Z]+$} $key {} key
  regsub {/(D|SE|SI|CLK|ENA)$} $key {} key
  # Clock gates and their copies have synthesis names
  regsub {^_[0-9]+_(_split_[0-9]+)?$} $key {clock gates (synthesis names)} key
  return $key
}

# TNS_SLACK_MAX (ps, default 0) moves the bar: endpoints below it count, and
# a group's total sums their distance below it.
set bar 0.0
if {[info exists ::env(TNS_SLACK_MAX)]} {
  set bar $::env(TNS_SLACK_MAX)
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $bar]
set ends   {}
set starts {}
set total  0.0
set count  0
foreach path $paths {
  # get_property gives the slack in the user unit (ps) already
  set slack [expr {[get_property $path slack] - $bar}]
  set end   [group_key [get_full_name [get_property $path endpoint]]]
  set start [group_key [get_full_name [get_property $path startpoint]]]
  foreach {var key} [list ends $end starts $start] {
    if {![dict exists [set $var] $key]} {
      dict set $var $key [list 0 0.0 0.0]
    }
    lassign [dict get [set $var] $key] n worst sum
    dict set $var $key [list [expr {$n + 1}] [expr {min($worst, $slack)}] [expr {$sum + $slack}]]
  }
  set total [expr {$total + $slack}]
  incr count
}

proc write_groups {stream title groups} {
  puts $stream [format "%-72s %6s %9s %11s" $title count worst total]
  set rows {}
  dict for {key value} $groups {
    lappend rows [list $key {*}$value]
  }
  foreach row [lsort -real -index 3 $rows] {
    lassign $row key n worst sum
    puts $stream [format "%-72s %6d %9.1f %11.1f" $key $n $worst $sum]
  }
  puts $stream ""
}

file mkdir [file dirname $::env(TNS_OUT)]
set stream [open $::env(TNS_OUT) w]
puts $stream "design $source"
puts $stream "parasitics $parasitics"
puts $stream "bar $bar ps (slack below it counts, as its distance below it)"
puts $stream [format "failing endpoints %d, total %.1f ps, worst %.1f ps" $count $total \
                [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream ""
write_groups $stream "endpoint group" $ends
write_groups $stream "startpoint group" $starts
close $stream
puts "tns_groups: $count failing endpoints, total [format %.1f $total] ps, written to $::env(TNS_OUT)"
