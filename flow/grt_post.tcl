# Repair with global-route parasitics
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR), because it
# repairs setup and hold in one call, and hold repair under the setup margin refuses the delay
# that SRAM write-data inputs need. Here slew and capacitance, setup and hold are repaired in
# turn, each followed by legalization and an incremental global route, as the flow does, and
# hold repair keeps setup only at or above zero. The margins come from the stage's settings.
# Hold buffers are capped at 1% of the instances (run 06's repair here needed 411), as after
# the tree (flow/cts_post.tcl).
proc grt_post_legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc grt_post_report {label} {
  puts "grt_post: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout
}

estimate_parasitics -global_routing
grt_post_report "before repair"
repair_design_helper
grt_post_legalize
repair_timing_helper -setup
grt_post_legalize
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold -setup_margin 0 -max_buffer_percent 1
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
grt_post_legalize
grt_post_report "after repair"
source $::env(PROJECT_ROOT)/flow/connect_supplies.tcl
