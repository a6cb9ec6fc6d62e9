# Scan shift mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Shift holds scan_en high on every scan mux and clock gate.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk pclk}]
set data_inputs [remove_from_collection [all_inputs] $clock_ports]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have one typical view only, so they carry twice the cell derate.
foreach master {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}

# every port at 20% of the shift period
set core_outside [at_mean_arrival core_clk]
set core_inputs [remove_from_collection $data_inputs [get_ports {apb_* presetn}]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [remove_from_collection [all_outputs] [get_ports {apb_*}]]
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 2000 [get_ports {apb_* presetn}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_* presetn}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# APB and core crossings
# The tester runs both clocks from one source, but the crossings are still built as
# asynchronous, so they keep the functional bound scaled to the shift period and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# raw reset to handshake outputs
# The pin reset forces each handshake output low through a gate after its port register,
# asynchronously, so these paths have no launching edge. They are bounded by one period.
set handshake_core [get_ports {wr_ready rreq_valid rd_tready tx_tvalid}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n] -to $handshake_core
set_false_path -hold -from [get_ports rst_n] -to $handshake_core
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_ports apb_pready]
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]
