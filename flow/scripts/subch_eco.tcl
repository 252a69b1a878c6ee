source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
source $::env(SUBCH_SCRIPTS)/subch_route_layers.tcl
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS OF THE ROUTED BLOCK
set ::clock_tree_built 1
source $::env(SUBCH_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max
report_worst_slack -min
report_tns

# CELLS BEFORE THE CHANGE
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# PORT BUFFERS
# The flow buffers the ports before the chains exist, so each chain's last flop
# drives its scan_out port directly. A buffer goes in beside the pin.
remove_fillers
global_route -start_incremental
source $::env(SUBCH_SCRIPTS)/port_buffers.tcl
set new_cells [port_buffers subch_eco]

# Only the new cells are legalized, so that no routed cell moves.
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# SETUP REPAIR BY THRESHOLD VOLTAGE
# Flavours of one cell share its footprint and pins, so a swap leaves the
# placement and the wires as they are. Sign-off's extraction read the worst path
# 5 to 8 ps slower than the flow's, so the repair keeps 12 ps in hand.
repair_timing -setup -setup_margin 12 -match_cell_footprint -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
report_worst_slack -max
report_worst_slack -min

# ROUTING OF THE CHANGED NETS
# The nets of new cells and of cells that changed flavour lose their wires, since
# the router finds pin access afresh for each new master.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$inst ni $new_cells && [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
source $::env(SUBCH_SCRIPTS)/eco_route.tcl
eco_unroute [dict values $touched]
puts "subch_eco: [dict size $touched] nets rerouted"
global_route -end_incremental

eco_detailed_route subch_eco

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
