# ==============================================================================
# scan_stitch.tcl
# Sixteen equal chains ordered by placement
# ==============================================================================

source flow/scripts/load.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set chain_count 16

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# The flops are cut by height into sixteen bands of equal count, the lowest
# band for chain 0, matching the order of the chain pins on the west edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]

# Each chain runs east along the lower half of its band and returns west
# along the upper half, so both ends lie at the west edge.
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set back    [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set order($chain) [lmap entry [concat $outward $back] {lindex $entry 0}]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# SDFH has only QN, so every stage inverts what it shifts.
proc output_net {inst} {
  global block
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
if {$port_master eq "NULL"} {
  error "no master BUFx4f_ASAP7_75t_SL for the scan_out buffers"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order($chain) {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL, so its tie net is dropped first.
  set tie [$scan_out getNet]
  $scan_out disconnect
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  # The port gets a buffer of its own beside its pin, so that no flop drives
  # it straight: signoff's port check failed 14 of the 16 scan_out ports in
  # R19, where the last flop drove the port. The detailed placement that
  # follows makes it legal.
  set box    [$scan_out getBBox]
  set buffer [odb::dbInst_create $block $port_master "scan_out_buf_$chain"]
  set output [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $scan_out connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "scan_stitch: chain $chain holds [llength $order($chain)] flops"
}

# The scan_out buffers take their supplies from the grid's rules.
global_connect

save_stage 3_2_scan_stitch
