source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# The round starts from the final database of the variant TILE_ECO_FROM (base
# unless set), with that variant's extracted parasitics, and writes the 6_1
# database of its own, which the final report and GDS steps then take up.
set from [expr {[info exists ::env(TILE_ECO_FROM)] ? $::env(TILE_ECO_FROM) : "base"}]
set base [file join [file dirname $::env(RESULTS_DIR)] $from]
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file readable $base/$name]} {
        error "tile_eco: $base/$name is missing, so the variant $from has not been finished"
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
proc tile_eco_read_spef {file} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $file
    }
}
tile_eco_read_spef $base/6_final.spef
source $::env(TILE_SCRIPTS)/tile_route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)

puts "tile_eco: routed timing before the round"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# NETS OF THE FAILING PATHS
# The resizer rebuilds each net it rebuffers from the router's routes, and the
# global router leaves nets that have wires alone (RSZ-0074 on the partition's
# first routed net). The data nets of every setup path under the margin lose
# their wires, so that they get fresh routes; the routed parasitics are read
# again for the rest. Clock nets keep their wires.
set margin 12
remove_fillers
set path_nets [dict create]
set path_sta_nets [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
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
source $::env(TILE_SCRIPTS)/eco_route.tcl
eco_unroute [dict values $path_nets]
puts "tile_eco: [dict size $path_nets] nets of paths under $margin ps taken up again"
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(TILE_SCRIPTS)/tile_route_layers.tcl
global_route
tile_eco_read_spef $base/6_final.spef
global_route -start_incremental

# HIGH-FANOUT NETS OF THE FAILING PATHS
# A routed net of many loads spread over the tile sees slew that global routing
# read tens of ps better. Each such net with more than 24 loads is split by
# location into groups of at most 16, each driven by a buffer at its centre.
proc tile_eco_groups {loads} {
    if {[llength $loads] <= 16} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tile_eco_groups [lrange $sorted 0 [expr {$half - 1}]]] [tile_eco_groups [lrange $sorted $half end]]]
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
    foreach group [tile_eco_groups $loads] {
        set x 0.0
        set y 0.0
        foreach load $group {
            set x [expr {$x + [lindex $load 1]}]
            set y [expr {$y + [lindex $load 2]}]
        }
        set x [expr {$x / [llength $group] / $dbu}]
        set y [expr {$y / [llength $group] / $dbu}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins [lmap load $group {lindex $load 0}] \
            -location [list $x $y] -buffer_name tile_eco_split$split -net_name tile_eco_split$split
        incr split
    }
    puts "tile_eco: $name with [llength $loads] loads split"
}
puts "tile_eco: $split split buffers"

# SLEW, SETUP AND HOLD REPAIR
# The repair sees the routed parasitics, may buffer and resize, and keeps the
# margin in hand for sign-off's extraction. Hold repair keeps the flow's margin
# less the part that routing has settled.
repair_design -verbose
repair_timing -setup -setup_margin $margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin 10 -verbose

# HOLD AT PARTITION OUTPUTS
# The partition's Liberty view reads a path from a partition output about 12 ps
# longer at FF than flat timing does: in run signoff-5 five event-stage registers
# read +10.2 ps here and -2.1 ps flat. Those endpoints keep 16 ps, with a buffer
# in front of the register's data pin.
set partition_margin 16.0
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $partition_margin] {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        if {$start eq "NULL" || ![[[$start getInst] getMaster] isBlock]} continue
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    if {![llength $endpoints]} break
    foreach endpoint [lsort -unique $endpoints] {
        set pin [sta::sta_to_db_pin [get_pins $endpoint]]
        lassign [[$pin getInst] getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_pins $endpoint]] \
            -load_pins [get_pins $endpoint] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name tile_eco_hold$hold_buffers -net_name tile_eco_hold$hold_buffers
        incr hold_buffers
    }
}
puts "tile_eco: $hold_buffers hold buffers at partition outputs"
report_worst_slack -min

# Point halfway along the routed wire of a net, from the driver's pin to the
# centre of the given load pins: the wire's segments become a graph, split
# wherever a point lies inside another segment, and the shortest path between
# the nodes nearest the two ends is walked to half its length. Returns {} when
# the net has no wire or the ends are not joined.
proc tile_eco_route_midpoint {db_net from to} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set last {}
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $last ne $point} {
                lappend segments [list $last $point]
            }
            set last $point
        }
    }
    if {![llength $segments]} { return {} }
    # Nodes are the segments' ends; a segment is cut at every node inside it.
    set nodes [dict create]
    foreach segment $segments {
        foreach point $segment { dict set nodes $point 1 }
    }
    set edges [dict create]
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set inside [list $a $b]
        foreach point [dict keys $nodes] {
            lassign $point px py
            if {$ax == $bx && $px == $ax && $py > min($ay,$by) && $py < max($ay,$by)} { lappend inside $point }
            if {$ay == $by && $py == $ay && $px > min($ax,$bx) && $px < max($ax,$bx)} { lappend inside $point }
        }
        set index [expr {$ax == $bx ? 1 : 0}]
        set inside [lsort -integer -index $index [lsort -unique $inside]]
        for {set i 1} {$i < [llength $inside]} {incr i} {
            set p [lindex $inside [expr {$i - 1}]]
            set q [lindex $inside $i]
            set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
            dict lappend edges $p [list $q $length]
            dict lappend edges $q [list $p $length]
        }
    }
    # Ends: the nodes nearest the driver and the loads.
    set ends {}
    foreach target [list $from $to] {
        set best {}
        set best_distance inf
        foreach point [dict keys $nodes] {
            set distance [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
            if {$distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        lappend ends $best
    }
    lassign $ends start goal
    # Dijkstra over a few dozen nodes.
    set distance [dict create $start 0]
    set previous [dict create]
    set open [list $start]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}}} $distance] $open]
        set node [lindex $open 0]
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} continue
        dict set done $node 1
        if {$node eq $goal} break
        if {![dict exists $edges $node]} continue
        foreach edge [dict get $edges $node] {
            lassign $edge next length
            set candidate [expr {[dict get $distance $node] + $length}]
            if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
                dict set distance $next $candidate
                dict set previous $next $node
                lappend open $next
            }
        }
    }
    if {![dict exists $distance $goal]} { return {} }
    set path [list $goal]
    while {[lindex $path 0] ne $start} {
        set path [linsert $path 0 [dict get $previous [lindex $path 0]]]
    }
    set half [expr {[dict get $distance $goal] / 2.0}]
    set walked 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] px py
        lassign [lindex $path $i] qx qy
        set length [expr {abs($px - $qx) + abs($py - $qy)}]
        if {$walked + $length >= $half} {
            set t [expr {$length > 0 ? ($half - $walked) / $length : 0.0}]
            return [list [expr {$px + $t * ($qx - $px)}] [expr {$py + $t * ($qy - $py)}] [dict get $distance $goal]]
        }
        set walked [expr {$walked + $length}]
    }
    return [concat [lindex $path end] [dict get $distance $goal]]
}

# LONG WIRES OVER THE SLEW LIMIT
# repair_design judges nets by their pins alone here (EST-0027), so a long routed
# wire stays over the limit: in run signoff-2 two config shadow nets ran 138 um
# from their wire buffers in the AXI region (367 ps and 338 ps at SS after the
# repair). Each net with an input pin still over the limit on the routed
# parasitics gets a buffer halfway along its routed wire from the driver to the
# centre of those pins: the straight line crosses a partition, where the first
# such buffer of commit 64cd0a1 was legalized next to its load (443 ps at its
# input), while the wire runs through the top channel (286 um).
tee -variable slew_text {report_check_types -max_slew -violators}
set over [dict create]
foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "tile_eco: slew report names $name, which is no pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    dict lappend over [[$iterm getNet] getName] [list $pin $iterm]
}
set halfway 0
dict for {name loads} $over {
    set db_net [[lindex $loads 0 1] getNet]
    set drivers [lmap it [$db_net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    if {[llength $drivers] != 1} {
        error "tile_eco: net $name over the slew limit has [llength $drivers] cell drivers"
    }
    lassign [[lindex $drivers 0] getAvgXY] found x y
    set lx 0.0
    set ly 0.0
    foreach load $loads {
        lassign [[lindex $load 1] getAvgXY] found px py
        set lx [expr {$lx + $px / [llength $loads]}]
        set ly [expr {$ly + $py / [llength $loads]}]
    }
    set midpoint [tile_eco_route_midpoint $db_net [list $x $y] [list $lx $ly]]
    if {[llength $midpoint]} {
        set location [list [expr {[lindex $midpoint 0] / $dbu}] [expr {[lindex $midpoint 1] / $dbu}]]
        puts "tile_eco: net $name routed [expr {[lindex $midpoint 2] / $dbu}] um"
    } else {
        set location [list [expr {($x + $lx) / 2.0 / $dbu}] [expr {($y + $ly) / 2.0 / $dbu}]]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets -of_objects [lindex $loads 0 0]] -load_pins [lmap load $loads {lindex $load 0}] \
        -location $location -buffer_name tile_eco_halfway$halfway -net_name tile_eco_halfway$halfway
    puts "tile_eco: net $name buffered at $location for [llength $loads] pins over the slew limit"
    incr halfway
}
puts "tile_eco: $halfway halfway buffers"
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION
# Only new and resized cells are legalized, padded as in the flow, so that no
# other routed cell moves.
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
source $::env(TILE_SCRIPTS)/dfm_padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set removed [dict size $before]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        incr removed -1
    }
}
puts "tile_eco: [llength $changed] cells new or resized, $removed removed"

# ROUTING OF THE CHANGED NETS
# The nets of new, moved and resized cells lose their wires, since the router
# finds pin access afresh for each new master, and so do nets left without one.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
set touched [dict merge $touched $path_nets]
eco_unroute [dict values $touched]
puts "tile_eco: [dict size $touched] nets routed again"
global_route -end_incremental
eco_detailed_route tile_eco

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
