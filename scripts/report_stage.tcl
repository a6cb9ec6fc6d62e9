# Setup and hold of a database after the clock tree, both corners, with placement parasitics,
# global-route ones (REPORT_PARASITICS=global_route) or, given REPORT_SPEF, extracted ones. Run with REPORT_ODB, and CORE_PERIOD for another clock than 980 ps.

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach corner {slow fast} library_corner {SS FF} {
    foreach library [lsort [glob $library_dir/asap7sc7p5t_*VT_${library_corner}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $library
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
# A routed database is read with its extracted parasitics (REPORT_SPEF), once for each corner,
# and a globally routed one with global-route parasitics when REPORT_PARASITICS is global_route.
if {[info exists ::env(REPORT_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF)
    }
} elseif {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} elseif {[info exists ::env(REPORT_PARASITICS)] && $::env(REPORT_PARASITICS) ne "placement"} {
    error "report_stage: REPORT_PARASITICS is placement or global_route, not $::env(REPORT_PARASITICS)"
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]

puts "core_clk period [get_property [get_clocks core_clk] period] ps"
foreach corner {slow fast} {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set setup_total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    set hold_total [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]
    puts [format "corner %s setup WNS %.1f ps TNS %.1f ns, hold WNS %.1f ps TNS %.1f ns" $corner \
        [sta::time_sta_ui $setup] [expr {[sta::time_sta_ui $setup_total] / 1000.0}] \
        [sta::time_sta_ui $hold] [expr {[sta::time_sta_ui $hold_total] / 1000.0}]]
}

# worst paths
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -digits 1 -format full_clock_expanded
    report_checks -path_delay min -scenes $corner -digits 1 -format full_clock_expanded
}

# Pins over the slew limit, over both corners, and the worst of them
puts "slew violators [sta::max_slew_violation_count]"
report_check_types -max_slew
