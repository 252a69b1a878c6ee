# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# SCAN ENABLE
# scan_en is left switching, so that its own paths to every SE pin and clock gate
# test enable are timed with the port budget below, as well as the shift and
# capture paths.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# fakeram_256x64 has a typical view only, so it takes twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Shift runs at 10 ns, and the tester side of every port gets 3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 3000 $inputs
# The inputs hold 25 ps before the mean arrival. The tile's sign-off with the
# partition's views read its launches into partition pins 10 ps short of hold at FF,
# and flat timing read the same paths 12 ps worse again (run tile-route-3): the
# margin stays inside the partition, where every copy carries it.
set_input_delay {*}$outside -min -25 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
