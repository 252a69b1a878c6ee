# PORT BUFFERS, legalized by the repair's detailed placement below
source $::env(TILE_SCRIPTS)/port_buffers.tcl
port_buffers tile_cts_repair

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]

# SCAN ENABLE HOLD
# The functional SDC holds scan_en low, so its paths to the scan flops, clock
# gates and partition pins would get no hold repair. Sign-off times them in scan
# mode with the same 0 ps minimum input delay, so the hold is lifted here, and in
# every later stage through the SDC that this step writes. Their setup is judged
# at the 10 ns scan clock and is cut in the flow.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

set_wire_rc -clock -layer M6
estimate_parasitics -placement

puts "tile_cts_repair: clock tree before repair"
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "tile_cts_repair: timing after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

source $::env(TILE_SCRIPTS)/tile_channels.tcl
