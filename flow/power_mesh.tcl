# Denser M8 and M9 mesh on the routed database
# Run 06 dropped 3.55% on VDD with the mesh at 21.6 um, most of it on M8 between M9 stripes and in
# the via stacks over the north macro row. At a 5.4 um pitch the drop is 1.8% on both rails.
# The mesh lies above the routing layers, so the grid is built again with these two stripe rules
# changed, and every shape below M8 must come back exactly as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc
set block [ord::get_db_block]

# Grid of the floorplan, with the mesh rules replaced
set stream [open $::env(PROJECT_ROOT)/flow/pdn.tcl]
set grid [read $stream]
close $stream
foreach layer {M8 M9} {
    set old "-layer $layer -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4"
    set new "-layer $layer -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7"
    if {[string first $old $grid] < 0} {
        error "power_mesh: no $layer stripe rule '$old' in pdn.tcl"
    }
    set grid [string map [list $old $new] $grid]
}

# Supply shapes below the mesh
# Vias are keyed by their bottom layer, so the M7 to M8 and M8 to M9 vias count with the mesh.
proc lower_shapes {} {
    set shapes {}
    foreach name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via:[[$via getBottomLayer] getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer ni {M8 M9 via:M7 via:M8}} {
                    lappend shapes [list $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [lsort $shapes]
}

set before [lower_shapes]
eval $grid
pdngen -ripup
pdngen
set after [lower_shapes]
if {$before ne $after} {
    error "power_mesh: the grid below M8 changed ([llength $before] shapes before, [llength $after] after)"
}
puts "power_mesh: [llength $after] supply shapes below M8 unchanged"
foreach name {VDD VSS} {
    set shapes 0
    foreach port [[$block findNet $name] getBTerms] {
        foreach pin [$port getBPins] {
            incr shapes [llength [$pin getBoxes]]
        }
    }
    puts "power_mesh: $name has $shapes pin shapes"
}

global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
