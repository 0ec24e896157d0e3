# ==============================================================================
# final.tcl
# Fill, final views, extraction and timing at SS and FF
# ==============================================================================

source flow/scripts/load.tcl
# The detailed route, or with ECO=1 the repair on it (eco.tcl, eco_route.tcl)
set final_from 5_2_route
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set final_from $::env(FINAL_FROM)
}
load_corner_stage $final_from
file mkdir $build_dir/reports
set report $build_dir/reports/6_final.rpt
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The rows are filled with decap cells and fillers before the detailed route
# (detail_route.tcl), so this fill only closes gaps that a later edit opened.
# Plain fillers only, in every threshold flavour, since the filler takes the
# implant of its neighbours. The decap cells carry M1 inside the cell, which
# can break spacing to the router's pin patches once the wires are in.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# Both are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners get the same
# parasitics. Each corner still reads its own file, since a SPEF read once
# annotates only the first corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
  write_spef $build_dir/6_final_$corner.spef
}
file delete -force [$block getName].totCap
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}

read_flow_sdc

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

close [open $report w]
report_corner_slack 6_final $report
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $report
foreach corner {ss ff} {
  tee -quiet -append -file $report [list report_clock_skew -scenes $corner -digits 1]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
tee -quiet -append -file $report {report_design_area}
