# Functional mode, times in ps and loads in fF

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 980 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Functional mode holds scan_en low on every scan mux and clock gate.
set_case_analysis 0 [get_ports scan_en]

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

# west work requests
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 [get_ports {wr_valid wr_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {wr_valid wr_data[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr_ready]

# west read requests
set_input_delay {*}$core_outside -max 420 [get_ports rreq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rreq_ready]
set_output_delay {*}$core_outside -max 420 [get_ports {rreq_valid rreq_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rreq_valid rreq_data[*]}]

# west read data
set_input_delay {*}$core_outside -max 420 [get_ports {rd_tvalid rd_tdata[*] rd_tkeep[*] rd_tlast rd_tid[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rd_tvalid rd_tdata[*] rd_tkeep[*] rd_tlast rd_tid[*]}]
set_output_delay {*}$core_outside -max 420 [get_ports rd_tready]
set_output_delay {*}$core_outside -min 0 [get_ports rd_tready]

# east output stream
set_input_delay {*}$core_outside -max 380 [get_ports tx_tready]
set_input_delay {*}$core_outside -min 0 [get_ports tx_tready]
set_output_delay {*}$core_outside -max 380 [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast}]

# reset pins, timed as core inputs up to the synchronizer
set_input_delay {*}$core_outside -max 420 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# north APB
set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# scan ports, 20% of the core period
set_input_delay {*}$core_outside -max 196 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 196 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# APB and core crossings
# Every crossing goes through sync_2ff or carries held data sampled after a synchronized
# enable, so the bound is one core period of skew and hold has no meaning across it.
set_max_delay -ignore_clock_latency 980 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 980 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# raw reset to handshake outputs
# The pin reset forces each handshake output low through a gate after its port register,
# asynchronously, so these paths have no launching edge. They are bounded by one core period.
set handshake_core [get_ports {wr_ready rreq_valid rd_tready tx_tvalid}]
set_max_delay -ignore_clock_latency 980 -from [get_ports rst_n] -to $handshake_core
set_false_path -hold -from [get_ports rst_n] -to $handshake_core
set_max_delay -ignore_clock_latency 980 -from [get_ports presetn] -to [get_ports apb_pready]
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_pready]
