# Macro rows along the north and south core edges

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 10.0

proc macros_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Each pair faces its left-edge pins into a shared channel: the west macro is mirrored.
proc place_pairs {names start pairs_per_edge width height} {
    upvar core_x core_x core_bottom core_bottom core_top core_top channel channel
    set index 0
    foreach edge {north south} {
        for {set pair 0} {$pair < $pairs_per_edge} {incr pair} {
            set x [expr {$core_x + $start + $pair * (2 * $width + $channel + 1.0)}]
            set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
            set west_orient MY
            set east_orient R0
            place_macro -macro_name [lindex $names $index] -location [list $x $y] -orientation $west_orient
            incr index
            place_macro -macro_name [lindex $names $index] -location [list [expr {$x + $width + $channel}] $y] -orientation $east_orient
            incr index
        }
    }
}

place_pairs [macros_of fakeram_256x64] 0.0 2 16.72 42.0
place_pairs [macros_of fakeregfile_64x64] 91.0 2 8.36 28.0
place_pairs [macros_of fakeregfile_128x64] 147.0 1 8.36 33.6
