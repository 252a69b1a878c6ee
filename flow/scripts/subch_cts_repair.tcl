set block [ord::get_db_block]

# SRAM CLOCK BUFFERS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that
# clocks its sub-bank's write-data gate. The SRAM is then clocked about one gate
# and two tree levels ahead of the gated registers that launch into it, which
# keeps hold at its inputs within reach of a few buffers and gives the read path
# the difference. A leaf net of the ungated tree, reached across the SRAM,
# clocked it 110 ps after those registers at FF instead.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach entry $::subch_sram_clock_pins {
    lassign $entry inst_name net_name
    set sram [$block findInst $inst_name]
    set iterm [$sram findITerm clk]
    set index [regsub -all {[^0-9]} [lindex [split $inst_name .] 0] {}]
    set gate [$block findInst "g_subbank\\\[$index\\\].u_subbank.u_wd_gate.u_cell"]
    if {$gate eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
        error "subch_cts_repair: no clocked write-data gate for $inst_name"
    }
    set source_net [[$gate findITerm CLK] getNet]

    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set buffer_net [odb::dbNet_create $block sram_clk_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $buffer_net
    $iterm connect $buffer_net

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set sram_box [$sram getBBox]
    set side [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    puts [format "subch_cts_repair: %s clk by sram_clkbuf_%s from %s, gate %.1f um from the pin" $inst_name $index \
        [$source_net getName] [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]]
}
global_connect

# PORT BUFFERS, legalized by the repair's detailed placement below
source $::env(SUBCH_SCRIPTS)/port_buffers.tcl
port_buffers subch_cts_repair

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(SUBCH_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
