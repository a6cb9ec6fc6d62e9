# Clock insertion delay and skew of one corner, for scripts/clock_report.py

set corner $::env(CLOCK_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set library_corner [dict get {slow SS typical TT fast FF} $corner]
foreach library [glob $library_dir/asap7sc7p5t_*_{LVT,SLVT,RVT}_${library_corner}_*.lib*] {
    read_liberty $library
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}

read_db $::env(CLOCK_DATABASE)
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# Clocks are propagated only through a built tree. Before the tree each clock port drives its
# registers directly, and the clocks stay ideal, so every latency and skew reads zero.
foreach pin [all_registers -clock_pins] {
    set sink([get_full_name $pin]) 1
}
set tree_built 1
foreach port {clk pclk} {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]]] {
        if {[info exists sink([get_full_name $pin])]} {
            set tree_built 0
        }
    }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $corner"
puts $out "tree [expr {$tree_built ? "built" : "none"}]"
foreach clock {core_clk apb_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        error "the constraints define no $clock"
    }
    set clock_sinks [all_registers -clock $clock -clock_pins]
    set macro_sinks 0
    foreach pin $clock_sinks {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[[[ord::get_db] findMaster $master] isBlock]} {
            incr macro_sinks
        }
    }
    puts $out "sinks $clock [llength $clock_sinks] $macro_sinks"
}
close $out

# Ideal clocks show in the worst path of each clock, whose network delay must read zero.
if {$tree_built} {
    report_clock_latency -clocks {core_clk apb_clk} -digits 1 >> $::env(CLOCK_REPORT)
    report_clock_skew -setup -digits 1 >> $::env(CLOCK_REPORT)
    report_clock_skew -hold -digits 1 >> $::env(CLOCK_REPORT)
} else {
    foreach clock {core_clk apb_clk} {
        foreach delay {max min} {
            report_checks -path_delay $delay -to [all_registers -clock $clock -data_pins] \
                -format full_clock -digits 1 >> $::env(CLOCK_REPORT)
        }
    }
}
