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

# NETS OF THE FAILING PATHS
# The resizer rebuilds each net it rebuffers from the router's routes, and the
# global router leaves nets that have wires alone (RSZ-0074 on the first routed
# net). The data nets of every path under the margin lose their wires, so that
# they get fresh routes, and the routed parasitics are read again for the rest.
remove_fillers
set path_nets [dict create]
set path_sta_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 12] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        foreach net [get_nets -quiet -of_objects $pin] {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net ne "NULL" && ![$db_net isSpecial] && [$db_net getSigType] eq "SIGNAL"} {
                dict set path_nets [$db_net getName] $db_net
                dict set path_sta_nets [$db_net getName] $net
            }
        }
    }
}
source $::env(SUBCH_SCRIPTS)/eco_route.tcl
eco_unroute [dict values $path_nets]
puts "subch_eco: [dict size $path_nets] nets of failing paths taken up again"
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(SUBCH_SCRIPTS)/subch_route_layers.tcl
global_route
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_start.spef
}
global_route -start_incremental

# PORT BUFFERS
# The flow buffers the ports before the chains exist, so each chain's last flop
# drives its scan_out port directly. A buffer goes in beside the pin.
source $::env(SUBCH_SCRIPTS)/port_buffers.tcl
set new_cells [port_buffers subch_eco]

# HIGH-FANOUT NETS OF THE FAILING PATHS
# The router ran a 66-load address net of a sub-bank over 100 um of M2 and M3
# (46 ohm/um), and its far loads saw 354 ps of slew, where global routing had
# read the net 35 ps faster. Each such net with more than 24 loads is split by
# location into groups of at most 16, each driven by a buffer at its centre, so
# that no routed piece spans the whole spread.
proc subch_eco_groups {loads} {
    if {[llength $loads] <= 16} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [subch_eco_groups [lrange $sorted 0 [expr {$half - 1}]]] [subch_eco_groups [lrange $sorted $half end]]]
}
set split 0
set dbu [$block getDbUnitsPerMicron]
dict for {name net} $path_sta_nets {
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend loads [list $pin $x $y]
        }
    }
    if {[llength $loads] <= 24} continue
    foreach group [subch_eco_groups $loads] {
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $group] / $dbu}]
        set y [expr {$y / [llength $group] / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins [lmap load $group {lindex $load 0}] \
            -location [list $x $y] -buffer_name subch_eco_split$split -net_name subch_eco_split$split
        incr split
    }
    puts "subch_eco: $name with [llength $loads] loads split"
}
puts "subch_eco: $split split buffers"

# SLEW AND SETUP REPAIR
# The repair sees the routed parasitics and may buffer and resize, and sign-off's
# extraction read the worst path 5 to 8 ps slower than the flow's, so it keeps
# 12 ps in hand. Hold repair follows with the flow's margin.
repair_design -verbose
repair_timing -setup -setup_margin 12 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION
# Only new and resized cells are legalized, so that no other routed cell moves.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "subch_eco: [llength $changed] cells new or resized"

# ROUTING OF THE CHANGED NETS
# The nets of new cells and of cells that changed flavour lose their wires, since
# the router finds pin access afresh for each new master.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set touched [dict merge $touched $path_nets]
eco_unroute [dict values $touched]
puts "subch_eco: [dict size $touched] nets rerouted"
global_route -end_incremental

eco_detailed_route subch_eco

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
