# repair on global-route parasitics
# The flow's own repair after global routing takes every endpoint, which is too slow at this
# size, so setup repair is bounded here. The slew margin covers the step to detailed routes,
# after which high-fanout select nets read up to 420 ps against the 320 ps limit.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing_helper -setup -max_iterations 60

# what is left of hold on global-route parasitics, bounded
# The misses come down to none or a few that it cannot mend within about 400 buffers, and
# the rest of a 2% bound only padded margins, for over an hour, so the bound is 0.5% and
# the routed ECO repairs what remains.
unset_dont_use [get_lib_cells */HB*]
if {[catch {repair_timing_helper -hold -max_buffer_percent 0.5} message]} {
  utl::warn FLW 932 "hold repair on global-route parasitics stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing

source flow/tcl/figures.tcl
report_stage_figures grt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# macro outlines for the congestion picture, which flow/congestion.py draws from the guides
set block [ord::get_db_block]
set boxes [open $::env(REPORTS_DIR)/5_1_macros.boxes w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $boxes "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
