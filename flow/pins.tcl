# Pins follow the data: host side west, packet builder east, APB north, clock and test south

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_property $port name]
    }
    return [lsort -dictionary $names]
}

# west middle band, between the macro rows
set band_low 44.0
set band_high [expr {$height - 44.0}]
set west [concat [port_names wr_*] [port_names rd_*] [port_names rreq_*]]
set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west
set_io_pin_constraint -group -order -pin_names [lreverse $west]

# east lanes, each keep bit beside its byte
set east {}
for {set lane 0} {$lane < 64} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend east "tx_tdata\[[expr {8 * $lane + $bit}]\]"
    }
    lappend east "tx_tkeep\[$lane\]"
}
lappend east tx_tlast tx_tvalid tx_tready
set_io_pin_constraint -region right:* -pin_names $east
set_io_pin_constraint -group -order -pin_names $east

# north APB above the crossbar
set apb [concat [port_names apb_*] pclk presetn]
set_io_pin_constraint -region top:180-[expr {$width - 10}] -pin_names $apb

# south clock, reset and scan, clock at the centre
set centre [expr {$width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.2}
set south [concat rst_n scan_en [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -region bottom:[expr {$centre - 30}]-[expr {$centre + 30}] -pin_names $south

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.096 -min_distance_in_tracks
