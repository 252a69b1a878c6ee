estimate_parasitics -placement

# LONG WIRES
# Nets that cross the tile, the core reset and the event pipeline among them,
# get a repeater at least every 150 um. The stock repair spaced them up to 300 um
# apart, and the reset to the far end of the bottom channel ran at twice the
# speed of a buffered line.
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement

# Setup only. Before the clock tree, a partition input carries the partition's own
# clock latency as hold time, which hold repair must not see yet.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

puts "tile_place_repair: placed timing after setup repair"
report_tns
report_wns
