# pixel clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period $ring_clock_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# test controls
# scan_en opens every clock gate, 0 in func and 1 in shift
set_case_analysis $test_level [get_ports scan_en]
# test_mode holds both reset synchronizer outputs high, 0 in func and 1 in shift
set_case_analysis $test_level [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load $west_load [get_ports s_axis_tready]
set_load 0.020 [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_load 0.020 [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_addr ring_out_data}]
set_load 0.020 [get_ports scan_out]

# the SRAM view limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner.
# The design is held to the cells' own limit here; the layout holds every SRAM signal input to 0.5 ns
# through its run-time view of the SRAM, since pins can't carry a limit in the SDC.
set_max_transition 1.5 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# west edge, input stream
set west_inputs [get_ports {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$pixel -max $west_budget $west_inputs
set_input_delay {*}$pixel -min 0.0 $west_inputs
set_output_delay {*}$pixel -max $west_budget [get_ports s_axis_tready]
set_output_delay {*}$pixel -min 0.0 [get_ports s_axis_tready]

# east edge, output stream
# m_axis_tready is not registered: it loads the output register and pops the output buffer directly,
# so after its 5 ns budget the remaining 5 ns of the cycle must hold that logic
set east_outputs [get_ports {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$pixel -max $east_budget [get_ports m_axis_tready]
set_input_delay {*}$pixel -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$pixel -max $east_budget $east_outputs
set_output_delay {*}$pixel -min 0.0 $east_outputs

# north edge, register ring
set north_inputs [get_ports {ring_in_valid ring_in_write ring_in_done ring_in_addr ring_in_data}]
set north_outputs [get_ports {ring_in_ready ring_out_valid ring_out_write ring_out_done ring_out_addr ring_out_data}]
set_input_delay {*}$ring -max $north_budget $north_inputs
set_input_delay {*}$ring -min 0.0 $north_inputs
set_output_delay {*}$ring -max $north_budget $north_outputs
set_output_delay {*}$ring -min 0.0 $north_outputs

# south edge, scan chains
# chain 15 holds the ring domain's flops and chains 0 to 14 the pixel domain's
for {set chain 0} {$chain < 16} {incr chain} {
  set chain_clock [expr {$chain == 15 ? $ring : $pixel}]
  set_input_delay {*}$chain_clock -max $south_budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_clock -max $south_budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# asynchronous resets
# rst_n asserts asynchronously and is released by the pixel reset synchronizer, so it has no input delay and
# only its delay inside the block is bounded
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold check, as its assertion is asynchronous and its release is synchronized
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts asynchronously and is released by the ring reset synchronizer, so it has no input delay
# and only its delay inside the block is bounded
set_max_delay 5.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n has no hold check, as its assertion is asynchronous and its release is synchronized
set_false_path -hold -from [get_ports ring_rst_n]

# clock-domain crossings
set crossing_delay 10.0
set synchronizer_inputs [get_pins {
  u_config_cdc/u_sync_request/first_stage*/D
  u_config_cdc/u_sync_acknowledge/first_stage*/D
  g_stats*u_stats_cdc/u_sync_request/first_stage*/D
  g_stats*u_stats_cdc/u_sync_acknowledge/first_stage*/D
  u_ring/u_sync_pending/first_stage*/D
  u_ring/g_dropped*u_sync_dropped/first_stage*/D
}]
# each two-flop synchronizer samples a signal of the other clock; its delay is bounded to one pixel period
set_max_delay $crossing_delay -ignore_clock_latency -to $synchronizer_inputs
# a synchronizer's first stage may go metastable, so no hold check applies across the clocks
set_false_path -hold -to $synchronizer_inputs

set handshake_sources [get_cells {u_config_cdc/transfer* g_stats*u_stats_cdc/hold*}]
set handshake_loads [get_pins {u_config_cdc/set*/D g_stats*u_stats_cdc/bank*/D}]
# handshake data is loaded two or more destination cycles after its request passes a synchronizer, and
# stays unchanged until the acknowledge returns, so one pixel period bounds it
set_max_delay $crossing_delay -ignore_clock_latency -from $handshake_sources -to $handshake_loads
# handshake data is stable while loaded, so no hold check applies across the clocks
set_false_path -hold -from $handshake_sources -to $handshake_loads
