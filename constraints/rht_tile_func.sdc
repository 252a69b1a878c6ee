# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name axi_clk -period 2222 [get_ports axi_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# axi_clk comes from the same source as clk, but its edges may reach the ports up to 20 ps
# away from clk's, so every crossing carries that offset on top of the uncertainty.
set_clock_uncertainty -from clk -to axi_clk -setup 53
set_clock_uncertainty -from axi_clk -to clk -setup 53
set_clock_uncertainty -from clk -to axi_clk -hold 28
set_clock_uncertainty -from axi_clk -to clk -hold 28

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CASE ANALYSIS
# Functional mode: scan_en is held low. Its net is timed in shift mode only, where it
# has 7 ns. The scan inputs of the flops keep their unconditional hold arcs, so hold
# repair still sees the shift paths.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ACT AND REFRESH LINKS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set link_in [get_ports {act_valid[*] act_vrr[*] act_rank[*] act_bank[*] act_row[*] vrr_credit[*]}]
set link_out [get_ports {act_ready[*] vrr_valid[*] vrr_rank[*] vrr_bank[*] vrr_row[*]}]
set_input_delay {*}$core -max 450 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 500 $link_out
set_output_delay {*}$core -min 0 $link_out

# AXI4-LITE
set axi [at_mean_arrival axi_clk]

set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1100 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1100 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# SCAN PORTS
# Chain 35 runs through the axi_clk registers, so its ports are timed against
# axi_clk, with the same budgets as the chains of clk registers.
set test_in [get_ports -filter {full_name != scan_in[35]} {scan_en scan_in[*]}]
set test_out [get_ports -filter {full_name != scan_out[35]} {scan_out[*]}]
set_input_delay {*}$core -max 450 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 500 $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$axi -max 450 [get_ports {scan_in[35]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi -max 500 [get_ports {scan_out[35]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[35]}]

# RESETS
# rst_n is asynchronous and only feeds its two-flop synchronizer. Bound the wire to the
# first stage to one core cycle and drop its hold check, which the synchronizer absorbs.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, bounded to one AXI cycle.
set_max_delay 2222 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
