# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# the chip may deliver the two clock pins up to 20 ps apart, so paths between
# the domains carry that skew on top of the uncertainty, in both directions
set_clock_uncertainty -from clk -to ctl_clk -setup 48
set_clock_uncertainty -from ctl_clk -to clk -setup 48
set_clock_uncertainty -from clk -to ctl_clk -hold 28
set_clock_uncertainty -from ctl_clk -to clk -hold 28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# drivers and loads; the timing views are written without the drivers,
# because write_timing_model would count the driver into every arc
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# every port gets 2.5 ns, counted from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set control [at_mean_arrival ctl_clk]

# core clock ports
# scan_en has no case analysis in this mode, so that its switch between
# shift and capture is timed at every scan enable and clock gate test enable
set core_in [get_ports {s_off_tvalid s_off_tdata* s_off_tlast s_idx_tvalid s_idx_tdata* s_idx_tkeep* s_idx_tlast pt_in_valid pt_in_data* m_out_tready m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rid* m_axi_rresp* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_off_tready s_idx_tready pt_out_valid pt_out_data* m_out_tvalid m_out_tdata* m_out_tlast m_out_tuser m_axi_arvalid m_axi_araddr* m_axi_arid* m_axi_rready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# control clock ports; chain 15 holds the control clock's flip-flops
set control_in [get_ports {s_ctl_awvalid s_ctl_awaddr* s_ctl_wvalid s_ctl_wdata* s_ctl_bready s_ctl_arvalid s_ctl_araddr* s_ctl_rready ctl_rst_n scan_in[15]}]
set control_out [get_ports {s_ctl_awready s_ctl_wready s_ctl_bvalid s_ctl_bresp* s_ctl_arready s_ctl_rvalid s_ctl_rdata* s_ctl_rresp* scan_out[15]}]
set_input_delay {*}$control -max 2500 $control_in
set_input_delay {*}$control -min 0 $control_in
set_output_delay {*}$control -max 2500 $control_out
set_output_delay {*}$control -min 0 $control_out
