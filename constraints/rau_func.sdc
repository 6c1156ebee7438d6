# clocks
create_clock -name clk -period 892.8 [get_ports clk]
create_clock -name hclk -period 2000.0 [get_ports hclk]

set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]
set_clock_uncertainty -setup 60.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode holds scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# neighbour drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# clk: prefix fill, north
set fill_in [get_ports {pf_valid pf_data[*] pf_row[*] pf_kv}]
set_input_delay {*}$core -max 400.0 $fill_in
set_input_delay {*}$core -min 0.0 $fill_in
set_output_delay {*}$core -max 400.0 [get_ports pf_ready]
set_output_delay {*}$core -min 0.0 [get_ports pf_ready]

# clk: candidate input, south
set candidate_in [get_ports {cand_valid cand_data[*] cand_user[*] cand_last}]
set_input_delay {*}$core -max 360.0 $candidate_in
set_input_delay {*}$core -min 0.0 $candidate_in
set_output_delay {*}$core -max 360.0 [get_ports cand_ready]
set_output_delay {*}$core -min 0.0 [get_ports cand_ready]

# clk: results, south
set result_out [get_ports {res_valid res_data[*] res_id[*] res_last}]
set_input_delay {*}$core -max 450.0 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 450.0 $result_out
set_output_delay {*}$core -min 0.0 $result_out

# clk: feature bus, west edge
set feature_west_in [get_ports {fbw_valid fbw_data[*]}]
set_input_delay {*}$core -max 490.0 $feature_west_in
set_input_delay {*}$core -min 0.0 $feature_west_in
set_output_delay {*}$core -max 490.0 [get_ports fbw_credit]
set_output_delay {*}$core -min 0.0 [get_ports fbw_credit]

# clk: feature bus, east edge
set feature_east_out [get_ports {fbe_valid fbe_data[*]}]
set_input_delay {*}$core -max 490.0 [get_ports fbe_credit]
set_input_delay {*}$core -min 0.0 [get_ports fbe_credit]
set_output_delay {*}$core -max 490.0 $feature_east_out
set_output_delay {*}$core -min 0.0 $feature_east_out

# clk: scan chains, idle in this mode, with 30% of the core period outside
# as in shift; the top's chain 3 holds the hclk registers and is timed below
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$core -max 268.0 $scan_core_in
set_input_delay {*}$core -min 0.0 $scan_core_in
set_output_delay {*}$core -max 268.0 $scan_core_out
set_output_delay {*}$core -min 0.0 $scan_core_out

# hclk: AHB-Lite, west
set ahb_in [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set ahb_out [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$fabric -max 900.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 900.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# hclk: scan chain 3, idle in this mode, with the core chains' 268 ps outside
set_input_delay {*}$fabric -max 268.0 [get_ports {scan_in[3]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$fabric -max 268.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[3]}]

# clk and hclk crossings
# the two clocks are asynchronous and meet only in two-stage synchronizers and in
# configuration words that stay still while a synchronized request is open, so each
# crossing is bounded to one core period in place of a setup check, and its hold
# check is dropped because no edge relation between the clocks exists
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 892.8 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous resets
# each reset goes to its own reset synchronizer, which asserts at once and
# releases on its clock, and hresetn also to the AHB-Lite slave's sampling
# register, whose level is read in the next hclk cycle; so the pin gets one
# core period and no removal or hold check
set async_resets [get_ports {rst_n hresetn fb_rst_n}]
set_max_delay 892.8 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
