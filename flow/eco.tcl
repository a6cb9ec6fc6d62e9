# Timing ECO on the routed database
# Slew, setup and hold are repaired with the final extraction, and only the nets whose pins
# changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Clocks and parasitics
# Nets that the repair creates or changes have no wire load until they are extracted again,
# so the repair leaves margins.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -violators

# Netlist and placement before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Repair
# Buffers that the flow placed (scan splits, SRAM clock buffers) must stay, so none is removed.
source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Legalize the new and resized cells alone
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# A net is routed again when its pins changed, or when one of its cells moved or took
# another master, since the old wires end on the old pin shapes.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
        lappend changed_cells $inst
    }
}
set rerouted [dict create]
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set rerouted $name $net
    }
}
puts "eco: [llength $changed_cells] new, resized or moved cells, [dict size $rerouted] nets routed again"
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed route of the changed nets
# The router can stop on a pin of an untouched net that has lost its access point beside a new
# cell (DRT-1231). That net's wires are removed as well, and the route is run again.
proc route_changed_nets {} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
        -verbose 1
}

for {set attempt 1} {1} {incr attempt} {
    set route_log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
    if {![catch {tee -file $route_log route_changed_nets} message]} {
        break
    }
    set stream [open $route_log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if {$message ne "DRT-1231" || $attempt == 4 || $pins eq ""} {
        error "eco: detailed route failed ($message)"
    }
    foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error "eco: no routed net on $pin"
        }
        puts "eco: wires of [[$iterm getNet] getName] removed for $pin"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
}
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
