# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Both shift clocks come from the same source as in functional mode, with up to 20 ps
# between their edges at the ports, so every crossing carries that offset as well.
set_clock_uncertainty -from clk -to axi_clk -setup 53
set_clock_uncertainty -from axi_clk -to clk -setup 53
set_clock_uncertainty -from clk -to axi_clk -hold 28
set_clock_uncertainty -from axi_clk -to clk -hold 28

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SCAN ENABLE
# scan_en is left switching, so that its own paths to every SE pin, clock gate
# test enable and partition pin are timed with the 3 ns budget below, as well as
# the shift and capture paths.

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set core_in [concat [get_ports {act_valid[*] act_vrr[*] act_rank[*] act_bank[*] act_row[*] vrr_credit[*]}] \
    [get_ports -filter {full_name != scan_in[35]} {scan_en scan_in[*]}]]
set core_out [concat [get_ports {act_ready[*] vrr_valid[*] vrr_rank[*] vrr_bank[*] vrr_row[*]}] \
    [get_ports -filter {full_name != scan_out[35]} {scan_out[*]}]]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out

# AXI4-LITE
set axi [at_mean_arrival axi_clk]

# Chain 35 runs through the axi_clk registers, so its ports join this group.
set axi_in [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {scan_in[35]}]]
set axi_out [concat [get_ports -filter "direction == output" s_axi_*] [get_ports {scan_out[35]}]]
set_input_delay {*}$axi -max 3000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 3000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# RESETS
# rst_n stays asynchronous in shift mode and only feeds its two-flop synchronizer.
# It keeps the functional bound of one core cycle to the first stage, with no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n likewise, with the functional bound of one AXI cycle.
set_max_delay 2222 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
