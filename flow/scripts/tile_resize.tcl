source $::env(TILE_SCRIPTS)/dfm_padding.tcl

# SCAN ENABLE
# The functional SDC holds scan_en low, and repair leaves a constant net alone,
# so the net that reaches every scan flop and clock gate of the tile would never
# be buffered. The hold is lifted for this session only, in which repair fixes
# slew, capacitance and fanout and times nothing. From the clock tree on, the
# hold is lifted again for hold repair of the scan enable paths.
unset_case_analysis [get_ports scan_en]
