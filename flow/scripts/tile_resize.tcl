source $::env(TILE_SCRIPTS)/dfm_padding.tcl

# SCAN ENABLE
# The functional SDC holds scan_en low, and repair leaves a constant net alone,
# so the net that reaches every scan flop and clock gate of the tile would never
# be buffered. The hold is lifted for this session only, in which repair fixes
# slew, capacitance and fanout and times nothing. Later stages read the SDC with
# the hold in place, so scan_en is timed in shift mode only, as sign-off does.
unset_case_analysis [get_ports scan_en]
