# ==============================================================================
# worst_paths.tcl
# Worst setup and hold path at SS and FF on the final database
# ==============================================================================
#
# Reads 6_final.odb with its extracted parasitics of each corner and the
# flow's constraints, and writes the worst setup and the worst hold path of
# each corner, with the clock paths expanded, to reports/6_final_paths.rpt.
# The records of the runs quote their excerpts from that file.

source flow/scripts/load.tcl

set database $build_dir/6_final.odb
set report   $build_dir/reports/6_final_paths.rpt
foreach file [list $database $build_dir/6_final_ss.spef $build_dir/6_final_ff.spef] {
  if {![file exists $file]} {
    puts "worst_paths: FAIL, no file $file"
    exit 1
  }
}

load_corner_stage 6_final
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
read_flow_sdc

file mkdir [file dirname $report]
close [open $report w]
report_corner_slack 6_final $report
foreach corner {ss ff} {
  foreach {side name} {max setup min hold} {
    set stream [open $report a]
    puts $stream "\n==== worst $name path at [string toupper $corner]"
    close $stream
    report_checks -path_delay $side -scenes $corner -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}
puts "worst_paths: wrote $report"
