# Engine top, functional mode

source /opt/signoff/sdc.tcl

# Core clock by speed grade
# SPEED_GRADE in the environment selects the grade: 900 MHz unless it is set, or the
# 1.1 GHz grade (1100).
set speed_grade 900
if {[info exists ::env(SPEED_GRADE)]} {
  set speed_grade $::env(SPEED_GRADE)
}
set core_period [dict get {900 1111 1100 909} $speed_grade]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
create_clock -name csr_clk -period 2222 [get_ports csr_clk]
set_clock_uncertainty -setup 67 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# Clock-path transition of the 1.1 GHz grade and of the compact derivative
# 80 ps at SS keeps every flop and clock gate at or near the 60 ps that the clock pins are
# held to at TT, by the kit's SS to TT ratio of transition (doc/plan.rst). DERIVATIVE in the
# environment names the derivative (compact), which has the 900 MHz clocks.
set derivative [expr {[info exists ::env(DERIVATIVE)] ? $::env(DERIVATIVE) : ""}]
if {$speed_grade == 1100 || $derivative eq "compact"} {
  set_max_transition -clock_path 80 [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM derates
# The kit gives the SRAMs a typical view only, so their delays are derated 10% each way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Test ports held in functional mode
# Scan and test enables are static in this mode, so their paths are cut by case analysis.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Track stream
set core [at_mean_arrival clk]
set track_inputs [get_ports {trk_tdata[*] trk_tvalid trk_tlast}]
set_input_delay {*}$core -max 445 $track_inputs
set_input_delay {*}$core -min 0 $track_inputs
set_output_delay {*}$core -max 445 [get_ports trk_tready]
set_output_delay {*}$core -min 0 [get_ports trk_tready]

# Vertex stream
set vertex_outputs [get_ports {vtx_tdata[*] vtx_tvalid vtx_tlast}]
set_output_delay {*}$core -max 500 $vertex_outputs
set_output_delay {*}$core -min 0 $vertex_outputs
set_input_delay {*}$core -max 500 [get_ports vtx_tready]
set_input_delay {*}$core -min 0 [get_ports vtx_tready]

# Core reset and test ports
# Chain 9 holds the csr_clk flops, so its scan ports belong to that clock.
set core_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core -max 445 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 445 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AXI4-Lite
set register [at_mean_arrival csr_clk]
set register_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready
  csr_araddr[*] csr_arvalid csr_rready csr_rst_n}]
set register_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*]
  csr_rresp[*] csr_rvalid}]
set_input_delay {*}$register -max 1100 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1100 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# AXI4-Lite scan chain
set_input_delay {*}$register -max 445 [get_ports {scan_in[9]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register -max 445 [get_ports {scan_out[9]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[9]}]

# Register handshake from csr_clk into clk
# The request passes a two-flop synchronizer, and the address, data and direction are held
# stable while it is up, so each path is bounded to one core period and has no hold check.
set core_capture [get_cells {u_csr_bridge_core.u_request_sync.meta* u_csr_bridge_core.access_write*
  u_csr_bridge_core.access_address* u_csr_bridge_core.access_data* u_csr_bridge_core.access_strobe_full*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks csr_clk] -to $core_capture
set_false_path -hold -from [get_clocks csr_clk] -to $core_capture

# Acknowledge, response and core status from clk into csr_clk
# The acknowledge and the out-of-reset status pass two-flop synchronizers, and the response
# is held while the acknowledge is up, so each path is bounded to one core period and has no
# hold check.
set register_capture [get_cells {u_csr_slave.u_ack_sync.meta* u_csr_slave.u_ready_sync.meta*
  u_csr_slave.u_alive_sync.meta* u_csr_slave.csr_bresp* u_csr_slave.csr_rresp* u_csr_slave.csr_rdata*}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $register_capture
set_false_path -hold -from [get_clocks clk] -to $register_capture

# Core reset into csr_clk
# rst_n is asynchronous at the pin and also enters a two-flop synchronizer in csr_clk, which
# drops the AXI4-Lite readies, so that path is bounded to one core period and has no hold check.
set register_reset_sync [get_cells {u_csr_slave.u_core_rst_sync.meta*}]
if {$speed_grade == 900} {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $register_reset_sync
}
set_false_path -hold -from [get_ports rst_n] -to $register_reset_sync

# Core reset into csr_clk at the 1.1 GHz grade
# The bound stays at 1,111 ps. The 445 ps input delay counts from the mean clock arrival of
# about 400 ps, so one core period of 909 ps would leave the pin, its buffer and the
# synchronizer's setup about 60 ps or less. The core's reset delay of 32 clk cycles keeps the
# AXI4-Lite side closed first with either bound, with 3 clk cycles of margin at the grade.
if {$speed_grade == 1100} {
  set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $register_reset_sync
}
