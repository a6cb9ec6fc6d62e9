# Post-route repair of the routed database
# Slew, setup and hold are repaired with the final extraction, and only the nets whose pins
# changed or moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics, then clocks
# The repair reads the final extraction. A net that it creates or changes loses its extracted
# wire, and is then estimated from its pins' placement (see Repair below); the estimate differs
# from the extraction that follows, so the repair leaves margins.
# The constraints are read after the extraction because they pick the reference register of the
# port delays by its clock arrival when they are read, as sign-off does (see flow/eco.tcl).
proc read_extraction {} {
    foreach corner {WC BC} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_routed.spef
    }
}
read_extraction
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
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
# Clock gates whose gating check the extraction reads as missed move toward their enable drivers
# first (flow/gate_move.tcl), so that the repairs below see the moved gate, and the hold repair
# mends what the later gated branch takes from the registers that feed it. A moved gate is a
# changed cell, so its nets are routed again with the others.
source $::env(PROJECT_ROOT)/flow/gate_move.tcl
set moved_gates [gate_move 0 0.5]

# Clock gates near their gating check at the B0 clock
# Synthesis maps every clock gate at LVT. At SLVT the gate's setup time is about 10 ps shorter
# at SS (ICGx2, enable slew 40 to 80 ps), and its gated branch arrives about as much earlier.
# B0's clock is 40 ps shorter, and the B0 round repairs only by Vt swaps, which cannot reach a
# gate. So every gate whose check has less than 45 ps of slack here takes SLVT before the
# netlist is frozen. A probe of run 14's base at 940 ps, with the constraints read after the
# extraction, moved 29 such gates from -20.2 ps worst to -13.3 ps (buffer/input_gate/icg, whose
# enable comes from rd_tvalid) and buffer/low_gate/icg from -6.0 to +1.0 ps. The swap comes
# after the move, which is decided at LVT, and before the estimates take over, so the gates'
# nets keep their extraction. A moved gate's nets still carry their old extraction here, which
# decides only whether it takes SLVT.
set gate_swap_limit [expr {$::env(POSTROUTE_GATE_SWAP_LIMIT)}]
set swapped_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+_ASAP7_75t_)L$} $master -> family]} {
        continue
    }
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {![string is double -strict $slack]} {
        error "postroute: no setup slack at [$inst getName]/ENA ($slack)"
    }
    if {$slack < $gate_swap_limit} {
        replace_cell [$inst getName] ${family}SL
        puts [format "postroute: %s to %sSL (ENA slack %.1f ps)" [$inst getName] $family $slack]
        incr swapped_gates
    }
}
puts "postroute: $swapped_gates clock gates to SLVT"

# Without a source of estimates, the resizer judges every net that it changes by its pins alone
# (EST-0027, no wire), which made run 08's post-route repair build a long-wire buffer with 36 loads and 380 ps
# of slew. With placement as the source, set after the extraction is read, the nets left as they
# are keep their extracted wires and each changed net is estimated again. On the flow's gcd
# example a net whose load the repair resized read 0 fF of wire without it and 0.142 fF with it
# (0.109 fF extracted).
est::set_parasitics_src placement
gate_move_estimate $moved_gates read_extraction
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Setup is repaired by sizing, Vt swap, pin swap and cloning, without new buffers: once the global
# router holds the routed database's guides, the resizer builds a new buffer's tree from them, and
# a net whose pins share one global-route cell has no such tree (RSZ-0074 stops the repair; seen
# on the flow's gcd example for this kit).
repair_timing -setup -setup_margin $::env(POSTROUTE_SETUP_MARGIN) -skip_buffer_removal -skip_buffering -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(POSTROUTE_HOLD_MARGIN) -skip_buffer_removal -verbose
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
puts "postroute: after the repair, on the extraction and the changed nets' estimates:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "postroute: [sta::max_slew_violation_count] pins over the slew limit"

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
puts "postroute: [llength $changed_cells] new, resized or moved cells, [dict size $rerouted] nets routed again"
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_postroute.rpt

# Detailed route of the changed nets
# The router runs step by step. The first pass routes only the nets without wires and keeps
# every other wire as it is; the later passes work only where violations are left, so the
# untouched part of the block is not routed again. A pass can stop on a pin whose access points
# all fall outside the window being routed (DRT-1231); that pass is given up, its finished
# windows are kept, and the next pass shifts the windows.
write_db $::env(RESULTS_DIR)/6_0_postroute_placed.odb

# Clock nets' non-default rules are lifted for the route and put back after it
# Read back from the database, a clock net's wire near a pin counts as a spacing violation against
# the net's rule (double spacing), though the router that drew it counted none; why was not traced.
# So every window that a clock net crosses got work in run 08. On the flow's gcd example for this kit, routed clean, the
# first pass after a fresh read found four M1 spacing violations on the clock root, and none with
# the rules lifted (also with 21 nets' wires destroyed and routed again). A
# clock net's wires stay as drawn unless a pass reroutes them beside a violation, and then they
# are drawn at the default spacing.
set clock_rules [dict create]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        dict set clock_rules [$net getName] [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
puts "postroute: non-default rules lifted on [dict size $clock_rules] nets for the route"

set shape_cost 8
set marker_cost 32
detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/6_0_postroute_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

proc route_pass {args} {
    if {[catch {drt::step_dr {*}$args} message]} {
        if {$message ne "DRT-1231"} {
            error "postroute: detailed route failed ($message)"
        }
        puts "postroute: pass given up on a pin without an access point in its window"
        return 0
    }
    return 1
}

# Pass 0: the nets without wires (incremental mode)
if {![route_pass 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1]} {
    error "postroute: the first pass stopped, so some nets have no wires"
}
puts "postroute: pass 0 leaves [detailed_route_num_drvs] violations"
# Later passes: the windows with violations only, costs rising as in the router's own schedule
set schedule {}
foreach {drc fixed} {1 2 2 3 4 4 8 8 16 16} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
        lappend schedule [list $offset [expr {$drc * $shape_cost}] [expr {$fixed * $shape_cost}]]
    }
}
set pass 1
set given_up 0
foreach step $schedule {
    lassign $step offset drc_cost fixed_cost
    if {[detailed_route_num_drvs] == 0} {
        break
    }
    if {![route_pass 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 0 0]} {
        incr given_up
    }
    puts "postroute: pass $pass leaves [detailed_route_num_drvs] violations"
    incr pass
}
drt::step_end
dict for {name entry} $clock_rules {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}
set violations [detailed_route_num_drvs]
puts "postroute: detailed route ends with $violations violations after $pass passes, $given_up given up"
if {$violations != 0} {
    error "postroute: $violations routing violations are left"
}
if {![design_is_routed]} {
    error "postroute: the design has unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
