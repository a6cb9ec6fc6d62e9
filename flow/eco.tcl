# B0 timing ECO round on the frozen base database
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_base.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics, then clocks
# The constraints give the port delays against the register nearest the mean clock arrival,
# picked when they are read, and OpenSTA can't move a delay to another reference later. So the
# extraction is read first and the base's written SDC not at all, as sign-off does. On run 14's
# base the reference clock arrives at 476.2 ps at SS with the constraints read before the
# extraction and at 483.3 ps with them read after it. Run 15's round, which read them before,
# closed a port path that sign-off then found 3.6 ps short.
# The constraints are read with CORE_PERIOD from the stage settings, so the round repairs at the
# B0 clock and writes it into its SDC.
if {![info exists ::env(CORE_PERIOD)]} {
    error "eco: CORE_PERIOD is not set, so the round would time the base clock"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set period [get_property [get_clocks core_clk] period]
if {$period != $::env(CORE_PERIOD)} {
    error "eco: core_clk is timed at $period ps, not at CORE_PERIOD $::env(CORE_PERIOD) ps"
}
puts "eco: core_clk at $period ps"

proc report_slacks {when} {
    puts "eco: $when"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "eco: [sta::max_slew_violation_count] pins over the slew limit"
}
report_slacks "the base database, on its extraction"

# Slack histogram of the crossbar
# Every crossbar endpoint has the same depth, so their slacks form a wall. The histogram counts
# the endpoints in 5 ps bins up to the margin, and is printed before and after the repair.
proc wall_histogram {prefix margin} {
    set bins [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach path $paths {
        if {[string match "$prefix*" [get_full_name [get_property $path endpoint]]]} {
            dict incr bins [expr {5 * int(floor([get_property $path slack] / 5.0))}]
        }
    }
    if {[dict size $bins] == 0} {
        puts "eco: wall $prefix no endpoint within $margin ps"
    }
    foreach bin [lsort -integer [dict keys $bins]] {
        puts [format "eco: wall %s %6d to %6d ps %6d endpoints" $prefix $bin [expr {$bin + 5}] [dict get $bins $bin]]
    }
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set wall_prefix $::env(ECO_WALL_PREFIX)
wall_histogram $wall_prefix $setup_margin

# Frozen clock network
# Clock nets, the cells that drive them and the registers and macros that they clock are held,
# so the round changes no clock cell and the wires of no clock net need to move.
set clock_nets [sta::find_all_clk_nets]
set clock_cells [dict create]
foreach net $clock_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        $inst setDoNotTouch 1
        dict set clock_cells [$inst getName] 1
    }
}
puts "eco: [llength $clock_nets] clock nets and [dict size $clock_cells] cells on them held"

# Netlist and placement before the round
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

proc physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    if {![physical_only [$inst getMaster]]} {
        dict set cells_before [$inst getName] [cell_state $inst]
    }
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# The round's estimates
# Unchanged nets keep their extracted wires and every changed net is estimated from placement;
# the resizer edits the netlist only once the global router holds the routed guides.
source $::env(PROJECT_ROOT)/flow/grt_pre.tcl
global_route -start_incremental
est::set_parasitics_src placement

# Wires held aside during the repair
# Run 12's second round found the nets of its 108 swapped cells without wires after the repair,
# although a Vt swap in place keeps every pin; a plain replace_cell on the same database keeps
# them, and the step that drops them was not found. So every signal net's wire is detached before
# the repair and attached again once the global router has its changes, unless the net is routed
# again. Timing reads the extraction, which does not depend on the wires.
set held_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set held_wires [$net getName] $wire
    }
}
puts "eco: the wires of [dict size $held_wires] signal nets held aside during the repair"

# Step 1: shared drivers
# Sensitivity across the wall, after "A Framework for Block-Based Timing Sensitivity Analysis"
# (Section 2, arrival times as hyperplanes in a parameter): taking one cell's delay as the
# parameter, the total negative slack moves with as many endpoints as have their worst path
# through that cell. Drivers are ranked by that count, and each of the first is tried at SLVT
# and, when ECO_SETUP_MOVES names sizeup, one size up and one size up at SLVT; the choice with
# the least total negative slack stays.
# Every trial costs a full timing update (the cell's arcs are rebuilt), about 35 s on this block
# with both corners, so the trials are few.
proc cell_name_parts {name} {
    if {[regexp {^(.+?)x(p?)([0-9]+)([a-z]*)_ASAP7_75t_(L|SL|R)$} $name -> function point drive suffix vt]} {
        set strength [expr {$point eq "p" ? double("0.$drive") : double($drive)}]
        return [list $function $strength $vt]
    }
    return {}
}

proc usable {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
}

set families [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set parts [cell_name_parts $name]
        if {$parts ne {} && [usable $name]} {
            lassign $parts function strength vt
            dict set families $function $vt $strength $name
        }
    }
}

proc faster_cells {name} {
    set parts [cell_name_parts $name]
    if {$parts eq {} || ![dict exists $::families [lindex $parts 0]]} {
        return {}
    }
    lassign $parts function strength vt
    set candidates {}
    set sizeup [expr {"sizeup" in [split $::env(ECO_SETUP_MOVES) ,]}]
    foreach candidate_vt [lsort -unique [list $vt SL]] {
        if {![dict exists $::families $function $candidate_vt]} {
            continue
        }
        set sizes [dict get $::families $function $candidate_vt]
        if {$candidate_vt ne $vt && [dict exists $sizes $strength]} {
            lappend candidates [dict get $sizes $strength]
        }
        foreach size [lsort -real [dict keys $sizes]] {
            if {$sizeup && $size > $strength} {
                lappend candidates [dict get $sizes $size]
                break
            }
        }
    }
    return $candidates
}

proc total_slack {} {
    return [list [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set endpoint_counts [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
foreach path $paths {
    set drivers [dict create]
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach name [dict keys $drivers] {
        dict incr endpoint_counts $name
    }
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $endpoint_counts]
puts "eco: [llength $paths] endpoints within $setup_margin ps, [dict size $endpoint_counts] cells on their worst paths"

set shared_min $::env(ECO_SHARED_ENDPOINTS)
set shared_tried 0
set shared_changed 0
foreach {name count} $ranked {
    if {$count < $shared_min || $shared_tried >= $::env(ECO_SHARED_DRIVERS)} {
        break
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        continue
    }
    set original [[$inst getMaster] getName]
    set candidates [faster_cells $original]
    if {$candidates eq {}} {
        continue
    }
    incr shared_tried
    lassign [total_slack] best_tns best_wns hold_before
    set best $original
    foreach candidate $candidates {
        replace_cell $name $candidate
        lassign [total_slack] tns wns hold
        # A faster cell must not open a hold miss that the hold repair would then mend elsewhere.
        if {$tns > $best_tns + 0.1 && $wns >= $best_wns && ($hold >= 0 || $hold >= $hold_before)} {
            lassign [list $tns $wns $candidate] best_tns best_wns best
        }
    }
    replace_cell $name $best
    puts [format "eco: shared driver %s on %d worst paths, %s now %s, TNS %.1f ps, WNS %.1f ps" \
        $name $count $original $best $best_tns $best_wns]
    if {$best ne $original} {
        incr shared_changed
    }
}
puts "eco: $shared_changed of $shared_tried shared drivers changed"
report_slacks "after the shared drivers"

# Step 2: endpoint repair
# The moves come from the stage settings. A new buffer needs a global route tree for its net, and
# a net whose pins share one global-route cell has none (RSZ-0074), so buffering is left out
# unless the settings name it. Rewiring that changes what a gate computes, as in "SPFD-Based
# Effective One-to-Many Rewiring (OMR) for Delay Reduction of LUT-based FPGA Circuits" (Section
# 3.3, internal function modification), would break the frozen logic. Gate cloning (the move
# clone) is the nearest move that the frozen logic allows.
proc repair_setup_and_hold {} {
    repair_timing -setup -setup_margin $::setup_margin -sequence $::env(ECO_SETUP_MOVES) \
        -skip_buffer_removal -verbose
    unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
    # The hold repair can stop with RSZ-3009 when it finds no load to buffer on a driver (run 15,
    # a flop's D pin driven by one gate). The round then goes on, and the attempt below judges
    # hold on the extraction, so an endpoint that the repair did not reach is still read.
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal \
            -verbose} message]} {
        if {![string match "*RSZ-3009*" $message]} {
            error $message
        }
        puts "eco: hold repair stopped: $message"
    }
    set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
}
repair_setup_and_hold

# Changes that keep every wire
# A Vt swap keeps its cell's pins on most masters, but a few Vt flavours of one cell have pins of
# another shape, and then the cell's nets must be routed again. The router then sweeps the whole
# block for its markers and redraws nets that the round never changed: after run 12's first round
# the wire delay of one such net rose by 17.8 ps, and setup read -16.4 ps on the extraction
# against the repair's +10.0 ps. With ECO_IN_PLACE
# set, each change to a master of another layout is taken back and its cell held, and the repair
# runs again, up to three times; a change still left is routed as below.
proc layout_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    # The implant layers differ between Vt flavours and are no concern of the router.
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

set same_layout [dict create]
proc out_of_place {} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} {
            continue
        }
        set before [lindex [dict get $::cells_before $name] 0]
        set after [[$inst getMaster] getName]
        if {$before eq $after} {
            continue
        }
        if {![dict exists $::same_layout "$before $after"]} {
            dict set ::same_layout "$before $after" [expr {[layout_shapes [[ord::get_db] findMaster $before]]
                eq [layout_shapes [$inst getMaster]]}]
        }
        if {![dict get $::same_layout "$before $after"]} {
            lappend found [list $inst $before]
        }
    }
    return $found
}

# The resizer estimates the nets of every cell that it changes from placement, also when it takes
# a change back, so its reading drifts from the extraction: run 12's third attempt read +10.1 ps
# where the extraction of the same wires read -17.5 ps. Every wire of a round of swaps in place is
# the base's, so reading the base's extraction again gives the exact timing. After each repair
# the extraction is read again, and the repair runs again while setup or hold is under zero.
proc read_extraction {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
    }
}

if {$::env(ECO_IN_PLACE)} {
    set held_back {}
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set found [out_of_place]
        foreach entry $found {
            lassign $entry inst before
            replace_cell [$inst getName] $before
            $inst setDoNotTouch 1
            lappend held_back $inst
        }
        read_extraction
        lassign [total_slack] tns wns hold
        puts [format "eco: attempt %d: %d changes to a master of another layout taken back and their cells held; on the extraction setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
            $attempt [llength $found] $wns $tns $hold]
        if {[llength $found] == 0 && $wns >= 0 && $hold >= 0} {
            break
        }
        if {$attempt < 4} {
            repair_setup_and_hold
        }
    }
    puts "eco: [llength [out_of_place]] changes to a master of another layout left"
    foreach inst $held_back {
        $inst setDoNotTouch 0
    }
}
report_slacks "after the repair, on the extraction and the changed nets' estimates"

# Legalize the new and resized cells alone
# The aim is that of "TPL-Aware Displacement-driven Detailed Placement Refinement with Coloring
# Constraints" (Section 2): the least total displacement, with the order of cells in each row
# kept. Here it is met by locking every unchanged cell, so only the changed cells move, each to
# the nearest free sites within ECO_MAX_DISPLACEMENT (um). A Vt swap keeps its place.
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
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched instances
set added 0
set resized 0
set moved 0
set slvt 0
set cells 0
set changed_cells {}
set present [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {[$master isCore]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {![dict exists $cells_before $name]} {
        incr added
        lappend changed_cells $inst
        continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [$master getName]} {
        incr resized
        lappend changed_cells $inst
    } elseif {$before ne [cell_state $inst]} {
        incr moved
        lappend changed_cells $inst
    }
}
set removed 0
foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set base_count [dict size $cells_before]
set touched [expr {$added + $removed + $resized + $moved}]
set touched_limit [expr {$::env(ECO_TOUCHED_PCT) * $base_count / 100.0}]
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "eco: touched %d of %d base instances (%.2f%%, limit %.1f%%): %d added, %d removed, %d resized, %d moved" \
    $touched $base_count [expr {100.0 * $touched / $base_count}] $::env(ECO_TOUCHED_PCT) $added $removed $resized $moved]
puts [format "eco: SLVT %d of %d cells (%.2f%%, limit %.1f%%)" $slvt $cells $slvt_share $::env(ECO_SLVT_PCT)]
if {$touched > $touched_limit} {
    error "eco: the round touches $touched instances, over [expr {int($touched_limit)}]"
}
if {$slvt_share > $::env(ECO_SLVT_PCT)} {
    error "eco: SLVT share [format %.2f $slvt_share]% is over the limit"
}
wall_histogram $wall_prefix $setup_margin

# Nets to route again
# A net is routed again when its pins changed, or when one of its cells moved or took a master
# of another layout, since the old wires end on the old pin shapes. A Vt swap in place keeps
# every pin and obstruction shape, so its wires stay. No clock net can be among them.
set swapped_in_place 0
set rerouted [dict create]
foreach inst $changed_cells {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master_before x y orient
        set master_before [[ord::get_db] findMaster $master_before]
        if {[list $x $y $orient] eq [lrange [cell_state $inst] 1 end]
            && [layout_shapes $master_before] eq [layout_shapes [$inst getMaster]]} {
            incr swapped_in_place
            continue
        }
    }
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
foreach net $clock_nets {
    if {[dict exists $rerouted [$net getName]]} {
        error "eco: clock net [$net getName] has changed pins or cells"
    }
}
puts "eco: [llength $changed_cells] new, resized or moved cells, $swapped_in_place of them swapped in place,\
    [dict size $rerouted] nets routed again"
# The placed database is written with the wires still held aside.
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {!$::env(ECO_ROUTE)} {
    puts "eco: ECO_ROUTE is 0, so the round stops before routing"
    exit
}

dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Clock wires
# Wires are compared by their shapes, since the router may write an unchanged wire back in
# another order.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set items {}
    set shapes [odb::dbWirePathItr]
    $shapes begin $wire
    set path [odb::dbWirePath]
    while {[$shapes getNextPath $path]} {
        set path_shape [odb::dbWirePathShape]
        while {[$shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getName]
            } else {
                set layer [[$shape getTechLayer] getName]
            }
            lappend items [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return [lsort $items]
}
# Wire of a net encoded again with every path of the given type, shape for shape. The kit's
# technology has no mask layers, so no shape carries a colour. The clock nets' wires hold paths,
# points, technology vias and rectangles only; any other item stops the round, and so does any
# shape that differs after the encoding.
proc encode_wire {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH} {
            lappend items [list path [$decoder getLayer]]
        } elseif {$op == $::odb::dbWireDecoder_RULE} {
            if {[llength $items] == 0 || [lindex $items end 0] ne "path"} {
                error "eco: net [$net getName] has a rule outside a path's start"
            }
            lset items end [list path [lindex $items end 1] [$decoder getRule]]
        } elseif {$op == $::odb::dbWireDecoder_POINT} {
            lappend items [list point [$decoder getPoint]]
        } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
            lappend items [list point [$decoder getPoint_ext]]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend items [list tech_via [$decoder getTechVia]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend items [list via [$decoder getVia]]
        } elseif {$op == $::odb::dbWireDecoder_RECT} {
            # getRect has no Tcl form; the rectangle's four offsets are the item's own word and
            # the three after it.
            set index [$decoder getJunctionId]
            set offsets {}
            foreach word {0 1 2 3} {
                lappend offsets [$wire getData [expr {$index + $word}]]
            }
            lappend items [list rect $offsets]
        } else {
            error "eco: net [$net getName] has a wire item of kind $op, which encode_wire does not write"
        }
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        lassign $item kind value rule
        switch -- $kind {
            path {
                if {$rule eq ""} {
                    $encoder newPath $value $type
                } else {
                    $encoder newPath $value $type $rule
                }
            }
            point {
                $encoder addPoint {*}$value
            }
            tech_via {
                $encoder addTechVia $value
            }
            via {
                $encoder addVia $value
            }
            rect {
                $encoder addRect {*}$value
            }
        }
    }
    $encoder end
}

proc encode_clock_wires {nets type} {
    set changed {}
    foreach net $nets {
        set before [wire_shapes $net]
        encode_wire $net $type
        if {[wire_shapes $net] ne $before} {
            lappend changed [$net getName]
        }
    }
    if {[llength $changed] > 0} {
        error "eco: encoding the wires as $type changed the shapes of [llength $changed] clock nets: [lrange $changed 0 9]"
    }
    puts "eco: the wires of [llength $nets] clock nets encoded as $type, with the same shapes"
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The held wires go back to their nets; the wire of a net that is routed again is dropped.
set restored 0
dict for {name wire} $held_wires {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $rerouted $name]} {
        $wire attach $net
        incr restored
    } else {
        odb::dbWire_destroy $wire
    }
}
set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $rerouted [$net getName]]
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "eco: [llength $unrouted] nets that are not routed again have no wires: [lrange $unrouted 0 9]"
}
puts "eco: the wires of $restored nets attached again, [dict size $rerouted] nets to route"

# A Vt swap in place keeps every wire, so a round of swaps alone leaves no net to route, and the
# router, which would sweep the whole block for its markers, is not started.
if {[dict size $rerouted] == 0} {
    puts "eco: no net lost its wires, so the detailed route is skipped and every wire stays as in the base"
} else {

    # Clock wires before the route
    set clock_wires [dict create]
    foreach net $clock_nets {
        dict set clock_wires [$net getName] [wire_shapes $net]
    }

    # Detailed route of the changed nets
    # As in the post-route repair: the first pass routes only the nets without wires, the later ones
    # work only on windows with violations, and a pass that stops on a pin without an access point
    # in its window (DRT-1231) is given up while its finished windows are kept. The clock nets'
    # non-default rules are lifted for the route and put back after it, because read back from the
    # database their own wires count as spacing violations against the rule.
    #
    # The router rips up and redraws any net beside a violation, clock nets included: on run 11's
    # base the first pass left 4,337 markers spread over the block, and the passes after it redrew 90
    # clock nets. Holding the clock nets as special nets kept them out of the route on the flow's gcd
    # example, but the router then crashed writing pin access back to the database
    # (drt::io::Writer::updateDbAccessPoints). The router reads a net whose wire is of type FIXED as
    # fixed, and neither routes it again nor writes it back, so each clock net's wire is encoded
    # again as FIXED, with the same shapes, for the route, and as ROUTED after it. The clock wires
    # are still compared with their state before the route, and any change stops the round.
    set clock_rules [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set clock_rules [$net getName] [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    puts "eco: non-default rules lifted on [dict size $clock_rules] nets for the route"
    encode_clock_wires $clock_nets FIXED

    set shape_cost 8
    set marker_cost 32
    detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1

    proc route_pass {args} {
        if {[catch {drt::step_dr {*}$args} message]} {
            if {$message ne "DRT-1231"} {
                error "eco: detailed route failed ($message)"
            }
            puts "eco: pass given up on a pin without an access point in its window"
            return 0
        }
        return 1
    }

    if {![route_pass 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1]} {
        error "eco: the first pass stopped, so some nets have no wires"
    }
    puts "eco: pass 0 leaves [detailed_route_num_drvs] violations"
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
        puts "eco: pass $pass leaves [detailed_route_num_drvs] violations"
        incr pass
    }
    drt::step_end
    encode_clock_wires $clock_nets ROUTED
    dict for {name entry} $clock_rules {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    set violations [detailed_route_num_drvs]
    puts "eco: detailed route ends with $violations violations after $pass passes, $given_up given up"
    if {$violations != 0} {
        error "eco: $violations routing violations are left"
    }
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }

    # Clock wires after the route
    set redrawn {}
    foreach net $clock_nets {
        if {[wire_shapes $net] ne [dict get $clock_wires [$net getName]]} {
            lappend redrawn [$net getName]
        }
    }
    if {[llength $redrawn] > 0} {
        error "eco: the router redrew [llength $redrawn] clock nets: [lrange $redrawn 0 9]"
    }
    puts "eco: the wires of all [llength $clock_nets] clock nets are as in the base"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
