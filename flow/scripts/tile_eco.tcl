source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# The round starts from the final database of the base variant and writes the
# 6_1 database of its own, which the final report and GDS steps then take up.
set base [file join [file dirname $::env(RESULTS_DIR)] base]
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file readable $base/$name]} {
        error "tile_eco: $base/$name is missing, so the base variant has not been finished"
    }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The stock final report reads its SPEF once for all corners, which leaves
# fast-corner hold a few ps off. Each corner gets it here.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
source $::env(TILE_SCRIPTS)/tile_route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "tile_eco: routed timing before the round"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# EDITS
# Unchanged cells are locked while repair runs, so that only new and resized
# cells move in legalization.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

source $::env(TILE_SCRIPTS)/dfm_padding.tcl
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing_helper
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# WIRES OF CHANGED NETS
# Every net that lost or gained a pin, or whose pins moved, is routed again.
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] location master
        if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
set removed 0
dict for {name data} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched $net 1
    }
}
source $::env(TILE_SCRIPTS)/eco_route.tcl
eco_unroute [dict keys $touched]
puts "tile_eco: $changed_cells cells new, moved or resized, $removed removed, [dict size $touched] nets to route again"

global_route -end_incremental
eco_detailed_route tile_eco

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
