# ceq_top scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode: clock gates are forced on and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds both resets inactive (integration notes, Scan). With the reset
# synchronizers bypassed, a reset edge would reach every register at once, so it is no shift
# path.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports apb_presetn]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# clk: every port of the core domain
set outside [at_mean_arrival clk]
set clk_quarter [expr {0.25 * 40.0}]
set clk_inputs [get_ports {smp_valid smp_frame_start smp_i[*] smp_q[*]
    tfm_req_ready tfm_rsp_valid tfm_rsp_last tfm_rsp_x_i[*] tfm_rsp_x_q[*] tfm_rsp_h_i[*] tfm_rsp_h_q[*] tfm_rsp_index[*]
    dmp_ready rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {tfm_req_valid tfm_req_last tfm_req_i[*] tfm_req_q[*] tfm_req_kind[*] tfm_rsp_ready
    dmp_valid dmp_last dmp_sym_i[*] dmp_sym_q[*] dmp_csi[*] dmp_index[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $clk_quarter $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $clk_quarter $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# apb_pclk: APB and its scan chain
set outside [at_mean_arrival apb_pclk]
set apb_quarter [expr {0.25 * 40.0}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$outside -max $apb_quarter $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max $apb_quarter $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Crossings between clk and apb_pclk
# The chains never mix the clocks, so no shift path crosses. Any functional crossing that stays
# live here is a synchronizer or a qualified word: its delay is bounded to one core period and
# its hold check is dropped, as in functional mode.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks apb_pclk]
# Asynchronous crossing, as above: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Asynchronous crossing, as above, in the other direction.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks apb_pclk] -to [get_clocks clk]
# Asynchronous crossing, as above: no hold relation between the two clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
