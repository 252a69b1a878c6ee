source $::env(TILE_SCRIPTS)/dfm_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRE ESTIMATE
# The trunks run on M6 and M7, far below the platform's clock estimate.
set_wire_rc -clock -layer M6

# CELLS
# The far corner of the top-logic region is some 680 um from the clock port, so
# the tree is built of LVT cells. Coarse pads are RVT, where delay is wanted.
set ::tile_clock_trunks {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set ::tile_clock_trunk [lindex $::tile_clock_trunks 0]
set ::tile_clock_leaves {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::tile_clock_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L}
set ::tile_clock_tree_gate ICGx4_ASAP7_75t_L
set ::tile_clock_pad BUFx2_ASAP7_75t_R
set ::tile_clock_mid_pad BUFx6f_ASAP7_75t_R
set ::tile_clock_fine_pad BUFx6f_ASAP7_75t_L
foreach name [concat $::tile_clock_trunks $::tile_clock_leaves $::tile_clock_gates $::tile_clock_tree_gate $::tile_clock_pad $::tile_clock_mid_pad $::tile_clock_fine_pad] {
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        error "tile_clock: master $name is not loaded"
    }
}

# Sizes of the tree, in um and ps. Slews are held at the slow corner, where
# 75 ps at a register leaves the 60 ps limit at the typical corner, and the
# trunk is held tighter to keep the far corner of the tile inside its budget.
# Repeaters stand up to 180 um apart, although a BUFx24 at the end of such a
# wire sees some 110 ps of slew at the slow corner. At 130 um the extra stages
# made the clock pin of the first upper-row partition 40 ps later.
set ::tile_clock_leaf_count 20
set ::tile_clock_leaf_span 24.0
set ::tile_clock_fanout 8
set ::tile_clock_repeat 180.0
set ::tile_clock_node_wire 200.0
set ::tile_clock_slew 75.0
set ::tile_clock_trunk_slew 50.0
set ::tile_clock_tolerance 6.0
set ::tile_clock_pin_tolerance 3.0

# PARTITION INSERTION DELAY
# The partition's flops sit some way behind its clock pin (earliest and latest,
# in ps at the slow corner). Its Liberty view cannot give the earliest, since
# its min_clock_tree_path is an SRAM clock pin.
proc tile_clock_tree_path {lib_file side} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    set scale 1.0
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit] && $unit eq "ns"} {
        set scale 1000.0
    }
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)} $text pin_at]} {
        error "tile_clock: $lib_file has no clk pin"
    }
    set start [lindex $pin_at 1]
    set end [string length $text]
    if {[regexp -indices -start $start {\m(pin|bus)\s*\(} $text next]} {
        set end [lindex $next 0]
    }
    set pin_text [string range $text $start $end]
    if {![regexp -indices "timing_type\\s*:\\s*\"?${side}_clock_tree_path" $pin_text found] ||
        ![regexp -start [lindex $found 1] {values\s*\(\s*"?([-0-9.eE+]+)} $pin_text -> value]} {
        error "tile_clock: $lib_file gives no ${side}_clock_tree_path on clk"
    }
    return [expr {$value * $scale}]
}

# The figures are measured on the partition's views by partition_latency.tcl,
# which writes TILE_PARTITION_LATENCY_FILE. A pair set by hand in
# TILE_PARTITION_FLOP_LATENCY is checked against the Liberty view instead, to
# catch a figure left over from an older partition run.
set liberty_late [tile_clock_tree_path [lindex [glob $::env(TILE_ABSTRACT)/rht_subch_slow.lib] 0] max]
if {[info exists ::env(TILE_PARTITION_LATENCY_FILE)] && $::env(TILE_PARTITION_LATENCY_FILE) ne ""} {
    set file [open $::env(TILE_PARTITION_LATENCY_FILE)]
    set latency [string trim [read $file]]
    close $file
    if {[llength $latency] != 2 || ![string is double -strict [lindex $latency 0]] || ![string is double -strict [lindex $latency 1]]} {
        error "tile_clock: $::env(TILE_PARTITION_LATENCY_FILE) must hold the earliest and latest partition flop in ps, not \"$latency\""
    }
} elseif {[info exists ::env(TILE_PARTITION_FLOP_LATENCY)] && [llength $::env(TILE_PARTITION_FLOP_LATENCY)] == 2} {
    set latency $::env(TILE_PARTITION_FLOP_LATENCY)
    if {abs($liberty_late - [lindex $latency 1]) > 10.0} {
        error [format "tile_clock: the partition's latest flop is %.1f ps behind its pin by its Liberty view, not %.1f ps, so TILE_PARTITION_FLOP_LATENCY is stale" \
            $liberty_late [lindex $latency 1]]
    }
} else {
    error "tile_clock: neither TILE_PARTITION_LATENCY_FILE nor TILE_PARTITION_FLOP_LATENCY gives the earliest and latest partition flop behind its clock pin"
}
lassign $latency ::tile_clock_partition_early ::tile_clock_partition_late
puts [format "tile_clock: partition flops %.1f to %.1f ps behind the clock pin (Liberty view %.1f ps)" \
    $::tile_clock_partition_early $::tile_clock_partition_late $liberty_late]

# Limits of the flat tile in ps, nominal at the slow corner. The margin covers
# the difference between placement estimates and extracted wires.
set ::tile_clock_insertion_limit 600.0
set ::tile_clock_skew_limit 100.0
set ::tile_clock_margin 25.0

# LEGAL SPOTS
# Buffers are dropped at the nearest row, never on a partition or in the notch.
set ::tile_clock_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::tile_clock_rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}

proc tile_clock_spot {width x y} {
    set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set site_width [$site getWidth]
    set best {}
    set best_distance -1
    foreach row $::tile_clock_rows {
        lassign $row left bottom right orient
        if {$right - $left < $width} continue
        set spot_x [expr {min(max($x, $left), $right - $width)}]
        set spot_x [expr {$left + (($spot_x - $left) / $site_width) * $site_width}]
        set distance [expr {abs($spot_x - $x) + abs($bottom - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set best [list $spot_x $bottom $orient]
        }
    }
    return $best
}

proc tile_clock_place {inst x y} {
    lassign [tile_clock_spot [[$inst getMaster] getWidth] $x $y] spot_x spot_y orient
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus PLACED
}

# NETLIST EDITS
proc tile_clock_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "tile_clock: net $name exists already"
    }
    $net setSigType CLOCK
    return $net
}

proc tile_clock_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    if {$inst eq "NULL"} {
        error "tile_clock: instance $name exists already"
    }
    tile_clock_place $inst $x $y
    $inst setSourceType TIMING
    return $inst
}

proc tile_clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "tile_clock: [$inst getName] has no clock input"
}

proc tile_clock_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tile_clock_centre_bterm {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# BISECTION
# Items are {x y payload}. The set is cut at the median of its longer side until
# every group has at most count items and spans at most span on each side.
proc tile_clock_split {items count span} {
    set span [expr {round($span * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && ($span <= 0 || max($width, $height) <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    set span [expr {$span / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [concat [tile_clock_split [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [tile_clock_split [lrange $sorted $half end] $count $span]]
}

proc tile_clock_centroid {items} {
    set n [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $n}]
    return [list $x $y]
}

# TREE NODES
# A node is an instance of the tree (buffer or clock gate) with its input pin
# and its children: other nodes, or the register clock pins it drives. The
# partition pins count as registers, with the partition's own latency on top.
set ::tile_clock_nodes {}
set ::tile_clock_count 0

proc tile_clock_node {inst children kind} {
    dict set ::tile_clock_nodes $inst [dict create children $children kind $kind pads {}]
}

# OBSTACLES
# tile_channels.tcl blocks every layer over the partitions, M7 included, and
# nothing crosses the notch, so a trunk keeps to the channels. A wire drawn
# straight across a partition was routed round it, or up the partition's
# unblocked edge on M5, and came out far slower than estimated: in run
# signoff-4 the clock pin of partition 3 arrived 65 ps after the tree's estimate.
set ::tile_clock_obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::tile_clock_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] partition]
    }
}
set die [$block getDieArea]
lappend ::tile_clock_obstacles [list [expr {[$die xMin] + 2 * [$die dx] / 3}] [expr {[$die yMin] + [$die dy] / 2}] [$die xMax] [$die yMax] notch]

proc tile_clock_blocked {x1 y1 x2 y2} {
    set left [expr {min($x1, $x2)}]
    set right [expr {max($x1, $x2)}]
    set bottom [expr {min($y1, $y2)}]
    set top [expr {max($y1, $y2)}]
    foreach obstacle $::tile_clock_obstacles {
        lassign $obstacle xl yl xh yh kind
        if {$right > $xl && $left < $xh && $top > $yl && $bottom < $yh} {
            return 1
        }
    }
    return 0
}

proc tile_clock_length {way} {
    set length 0
    for {set k 1} {$k < [llength $way]} {incr k} {
        lassign [lindex $way $k-1] xa ya
        lassign [lindex $way $k] xb yb
        set length [expr {$length + abs($xb - $xa) + abs($yb - $ya)}]
    }
    return $length
}

# The way from a driver to a child: an L where its legs are free, otherwise a Z
# whose middle leg runs along the middle of the nearest free channel, and
# otherwise the shortest way along the channels' middle lines.
proc tile_clock_way {x0 y0 x y} {
    set margin [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows [list $y0 $y]
    set columns [list $x0 $x]
    set die [[ord::get_db_block] getDieArea]
    foreach obstacle $::tile_clock_obstacles {
        lassign $obstacle xl yl xh yh
        foreach level [list [expr {$yl - $margin}] [expr {$yh + $margin}]] {
            if {$level > [$die yMin] && $level < [$die yMax]} {
                lappend rows $level
            }
        }
        foreach level [list [expr {$xl - $margin}] [expr {$xh + $margin}]] {
            if {$level > [$die xMin] && $level < [$die xMax]} {
                lappend columns $level
            }
        }
    }
    set best {}
    set best_length -1
    foreach level $rows {
        if {[tile_clock_blocked $x0 $y0 $x0 $level] || [tile_clock_blocked $x0 $level $x $level] || [tile_clock_blocked $x $level $x $y]} continue
        set way [list [list $x0 $y0] [list $x0 $level] [list $x $level] [list $x $y]]
        set length [tile_clock_length $way]
        if {$best_length < 0 || $length < $best_length} {
            set best_length $length
            set best $way
        }
    }
    foreach level $columns {
        if {[tile_clock_blocked $x0 $y0 $level $y0] || [tile_clock_blocked $level $y0 $level $y] || [tile_clock_blocked $level $y $x $y]} continue
        set way [list [list $x0 $y0] [list $level $y0] [list $level $y] [list $x $y]]
        set length [tile_clock_length $way]
        if {$best_length < 0 || $length < $best_length} {
            set best_length $length
            set best $way
        }
    }
    if {$best_length < 0} {
        set best [tile_clock_search $x0 $y0 $x $y [lsort -integer -unique $columns] [lsort -integer -unique $rows]]
    }
    # Corners where the way goes straight on are dropped.
    set way [list [lindex $best 0]]
    foreach point [lrange $best 1 end] {
        if {$point eq [lindex $way end]} continue
        if {[llength $way] >= 2} {
            lassign [lindex $way end-1] xa ya
            lassign [lindex $way end] xb yb
            lassign $point xc yc
            if {($xa == $xb && $xb == $xc) || ($ya == $yb && $yb == $yc)} {
                lset way end $point
                continue
            }
        }
        lappend way $point
    }
    return $way
}

# Shortest way over the grid of the given lines, each turn counted as 10 um
# so that of two equal ways the straighter one wins.
proc tile_clock_search {x0 y0 x y columns rows} {
    set turn [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set start [list [lsearch -exact $columns $x0] [lsearch -exact $rows $y0]]
    set goal [list [lsearch -exact $columns $x] [lsearch -exact $rows $y]]
    set cost [dict create "$start -" 0]
    set open [list [list 0 {*}$start -]]
    set from {}
    set done {}
    while {[llength $open]} {
        set open [lsort -integer -index 0 $open]
        lassign [lindex $open 0] distance i j heading
        set open [lrange $open 1 end]
        if {[dict exists $done "$i $j $heading"]} continue
        dict set done "$i $j $heading" 1
        if {[list $i $j] eq $goal} {
            set way {}
            set state "$i $j $heading"
            while {1} {
                lassign $state i j
                set way [linsert $way 0 [list [lindex $columns $i] [lindex $rows $j]]]
                if {![dict exists $from $state]} break
                set state [dict get $from $state]
            }
            return $way
        }
        foreach {di dj direction} {1 0 x -1 0 x 0 1 y 0 -1 y} {
            set ni [expr {$i + $di}]
            set nj [expr {$j + $dj}]
            if {$ni < 0 || $nj < 0 || $ni >= [llength $columns] || $nj >= [llength $rows]} continue
            set xa [lindex $columns $i]
            set ya [lindex $rows $j]
            set xb [lindex $columns $ni]
            set yb [lindex $rows $nj]
            if {[tile_clock_blocked $xa $ya $xb $yb]} continue
            set step [expr {$distance + abs($xb - $xa) + abs($yb - $ya) + ($heading ne "-" && $heading ne $direction ? $turn : 0)}]
            set state "$ni $nj $direction"
            if {[dict exists $cost $state] && [dict get $cost $state] <= $step} continue
            dict set cost $state $step
            dict set from $state "$i $j $heading"
            lappend open [list $step $ni $nj $direction]
        }
    }
    error "tile_clock: no way along the channels from ($x0, $y0) to ($x, $y)"
}

# The point at a distance along a way.
proc tile_clock_along {way distance} {
    lassign [lindex $way 0] x y
    foreach corner [lrange $way 1 end] {
        lassign $corner cx cy
        set step [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$step >= $distance && $step > 0} {
            set fraction [expr {double($distance) / $step}]
            return [list [expr {round($x + ($cx - $x) * $fraction)}] [expr {round($y + ($cy - $y) * $fraction)}]]
        }
        set distance [expr {$distance - $step}]
        lassign $corner x y
    }
    return [list $x $y]
}

# A way that turns back on itself is cut at that corner, so that each net of
# the tree is as long as the placement estimate takes it to be.
proc tile_clock_pieces {way} {
    set pieces {}
    set piece [list [lindex $way 0]]
    set sense {x 0 y 0}
    foreach point [lrange $way 1 end] {
        lassign [lindex $piece end] xa ya
        lassign $point xb yb
        set step [list x [expr {$xb > $xa ? 1 : ($xb < $xa ? -1 : 0)}] y [expr {$yb > $ya ? 1 : ($yb < $ya ? -1 : 0)}]]
        set back 0
        foreach axis {x y} {
            if {[dict get $step $axis] != 0 && [dict get $sense $axis] == -[dict get $step $axis]} {
                set back 1
            }
        }
        if {$back} {
            lappend pieces $piece
            set piece [list [lindex $piece end]]
            set sense {x 0 y 0}
        }
        lappend piece $point
        foreach axis {x y} {
            if {[dict get $step $axis] != 0} {
                dict set sense $axis [dict get $step $axis]
            }
        }
    }
    lappend pieces $piece
    return $pieces
}

# Drive each child from the net, with repeaters at even spacing along its way.
proc tile_clock_connect {prefix net driver_xy children} {
    set limit [expr {round($::tile_clock_repeat * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set nodes {}
    lassign $driver_xy x0 y0
    foreach child $children {
        lassign $child x y iterm node
        set way [tile_clock_way $x0 $y0 $x $y]
        set spots {}
        set pieces [tile_clock_pieces $way]
        foreach piece $pieces {
            set length [tile_clock_length $piece]
            set stages [expr {int(ceil(double($length) / $limit)) - 1}]
            for {set k 1} {$k <= $stages} {incr k} {
                lappend spots [tile_clock_along $piece [expr {$length * $k / ($stages + 1)}]]
            }
            if {$piece ne [lindex $pieces end]} {
                lappend spots [lindex $piece end]
            }
        }
        set feed $net
        set chain {}
        foreach spot $spots {
            lassign $spot rx ry
            set name "${prefix}_rep[incr ::tile_clock_count]"
            set repeater [tile_clock_buffer $name $::tile_clock_trunk $rx $ry]
            [$repeater findITerm A] connect $feed
            set feed [tile_clock_net "${name}_net"]
            [$repeater findITerm Y] connect $feed
            lappend chain $repeater
        }
        $iterm connect $feed
        # A chain of repeaters becomes nodes of one child each, top first.
        set below $node
        foreach repeater [lreverse $chain] {
            tile_clock_node $repeater [list $below] repeater
            set below $repeater
        }
        lappend nodes $below
    }
    return $nodes
}

# Build a tree over taps {x y iterm node}, fed from a point, and return its top
# node. Each node stands at the point of its taps' box nearest to its feed, so
# that no path turns back on itself, and the balancing below pads the near ones.
proc tile_clock_nearest {from taps} {
    set xs [lmap tap $taps {lindex $tap 0}]
    set ys [lmap tap $taps {lindex $tap 1}]
    lassign $from x y
    set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    return [list $x $y]
}

# A point inside an obstacle goes to the middle of the nearest channel.
proc tile_clock_outside {x y} {
    set margin [expr {6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach obstacle $::tile_clock_obstacles {
        lassign $obstacle xl yl xh yh
        if {$x <= $xl || $x >= $xh || $y <= $yl || $y >= $yh} continue
        set best {}
        foreach point [list [list [expr {$xl - $margin}] $y] [list [expr {$xh + $margin}] $y] \
                           [list $x [expr {$yl - $margin}]] [list $x [expr {$yh + $margin}]]] {
            lassign $point px py
            set die [[ord::get_db_block] getDieArea]
            if {$px <= [$die xMin] || $px >= [$die xMax] || $py <= [$die yMin] || $py >= [$die yMax]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $px $py]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

proc tile_clock_tree {prefix from taps} {
    lassign [tile_clock_nearest $from $taps] x y
    # A node that the way from its feed can reach only by turning back stands
    # at the turn, so that its wire to the feed runs straight or round one corner.
    lassign [tile_clock_outside $x $y] x y
    set pieces [tile_clock_pieces [tile_clock_way {*}$from $x $y]]
    if {[llength $pieces] > 1} {
        lassign [lindex $pieces 0 end] x y
    }
    set name "${prefix}_[incr ::tile_clock_count]"
    set buffer [tile_clock_buffer $name $::tile_clock_trunk $x $y]
    set net [tile_clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    # Fan out as wide as the wire that the node drives allows: up to its
    # fanout near the registers, down to two over long distances.
    set groups [list $taps]
    if {[llength $taps] > 1} {
        foreach fanout [list $::tile_clock_fanout [expr {$::tile_clock_fanout / 2}] 2] {
            set count [expr {int(ceil(double([llength $taps]) / $fanout))}]
            set groups [tile_clock_split $taps $count 0]
            set wire 0.0
            foreach group $groups {
                lassign [tile_clock_nearest [list $x $y] $group] gx gy
                set wire [expr {$wire + min(abs($gx - $x) + abs($gy - $y), $::tile_clock_repeat * [[ord::get_db_block] getDbUnitsPerMicron])}]
            }
            if {$wire <= $::tile_clock_node_wire * [[ord::get_db_block] getDbUnitsPerMicron]} break
        }
    }
    set children {}
    foreach group $groups {
        if {[llength $group] == 1} {
            lappend children [lindex $group 0]
            continue
        }
        set child [tile_clock_tree $prefix [list $x $y] $group]
        lappend children [list {*}[tile_clock_centre [$child findITerm A]] [$child findITerm A] $child]
    }
    # The node may stand well away from its spot after legalizing, so the
    # wires to its children are measured from where it stands.
    tile_clock_node $buffer [tile_clock_connect $name $net [tile_clock_centre [$buffer findITerm Y]] $children] trunk
    return $buffer
}

# SINKS OF EACH CLOCK
set clock_sinks {}
foreach port {clk axi_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "tile_clock: clock port $port is missing or unconnected"
    }
    set net [$bterm getNet]
    set partitions {}
    set gates {}
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq "rht_subch"} {
            lappend partitions $iterm
        } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gates $inst
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $iterm
        } else {
            error "tile_clock: $port reaches [$inst getName]/[[$iterm getMTerm] getName], which is no register, gate or partition clock pin"
        }
    }
    foreach iterm [concat $partitions $flops [lmap gate $gates {$gate findITerm CLK}]] {
        $iterm disconnect
    }
    dict set clock_sinks $port [dict create net $net partitions $partitions gates $gates flops $flops]
    puts "tile_clock: $port reaches [llength $partitions] partitions, [llength $gates] clock gates and [llength $flops] registers"
}

# LEAF LEVEL
# Registers hang on leaf buffers at the centre of their group. A clock gate
# drives its registers itself when they form one group, and leaf buffers
# otherwise, which makes its output a trunk net too.
proc tile_clock_leaf_buffers {prefix pins} {
    set items [lmap iterm $pins {list {*}[tile_clock_centre $iterm] $iterm}]
    set taps {}
    foreach group [tile_clock_split $items $::tile_clock_leaf_count $::tile_clock_leaf_span] {
        lassign [tile_clock_centroid $group] x y
        set name "${prefix}_leaf[incr ::tile_clock_count]"
        set buffer [tile_clock_buffer $name [lindex $::tile_clock_leaves 0] $x $y]
        set net [tile_clock_net "${name}_net"]
        [$buffer findITerm Y] connect $net
        set sinks {}
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
            lappend sinks $iterm
        }
        tile_clock_node $buffer $sinks leaf
        lappend taps [list {*}[tile_clock_centre [$buffer findITerm A]] [$buffer findITerm A] $buffer]
    }
    return $taps
}

proc tile_clock_leaf_taps {prefix flops gates} {
    set taps {}
    if {[llength $flops]} {
        set taps [tile_clock_leaf_buffers $prefix $flops]
    }
    foreach gate $gates {
        set gated [[$gate findITerm GCLK] getNet]
        set pins {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![[[$iterm getInst] getMaster] isSequential]} {
                error "tile_clock: clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
            }
            lappend pins $iterm
        }
        $gated setSigType CLOCK
        set items [lmap iterm $pins {list {*}[tile_clock_centre $iterm] $iterm}]
        # The gate moves to the middle of its registers, as its enable logic
        # sits among them anyway.
        lassign [tile_clock_centroid $items] x y
        tile_clock_place $gate $x $y
        if {[llength [tile_clock_split $items $::tile_clock_leaf_count $::tile_clock_leaf_span]] == 1} {
            tile_clock_node $gate $pins gate
        } else {
            set name [regsub -all {[\\\[\]/.$]} [$gate getName] _]
            # The tree's top buffer would stand on the gate and add a stage
            # without covering any distance, so a larger gate drives the top
            # buffer's children itself. The event counters' gates spread their
            # registers over up to 130 um, and this stage was 30 ps of it.
            set leaves [tile_clock_leaf_buffers "clktree_${name}" $pins]
            set top [tile_clock_tree "clktree_${name}" [tile_clock_centre [$gate findITerm GCLK]] $leaves]
            set net [[$top findITerm Y] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $gated
            }
            set children [dict get $::tile_clock_nodes $top children]
            dict unset ::tile_clock_nodes $top
            odb::dbInst_destroy $top
            odb::dbNet_destroy $net
            $gate swapMaster [[ord::get_db] findMaster $::tile_clock_tree_gate]
            tile_clock_node $gate $children gate
        }
        lappend taps [list {*}[tile_clock_centre [$gate findITerm CLK]] [$gate findITerm CLK] $gate]
    }
    return $taps
}

# PARTITION DRIVERS
# The net into a partition clock pin drives a register pin, so the router
# treats it as a leaf and would route it on any layer. Its driver stands right
# below the pin, so that all of that net lies within pin access.
set partition_taps {}
foreach iterm [dict get $clock_sinks clk partitions] {
    lassign [tile_clock_centre $iterm] x y
    set box [[$iterm getInst] getBBox]
    set name "clktree_clk_partition[incr ::tile_clock_count]"
    set master [[ord::get_db] findMaster $::tile_clock_trunk]
    set buffer [tile_clock_buffer $name $::tile_clock_trunk \
        [expr {$x - [$master getWidth] / 2}] [expr {[$box yMin] - round(1.5 * $dbu)}]]
    set net [tile_clock_net "${name}_net"]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    tile_clock_node $buffer [list $iterm] partition
    lappend partition_taps [list {*}[tile_clock_centre [$buffer findITerm A]] [$buffer findITerm A] $buffer]
}

# BRANCHES
# clk has three branches from its port: the partition pins, the tile's own
# registers in the channels, and those in the top-logic region. The tile's
# registers must arrive later by about the partition's latency. axi_clk has
# one. The port drives the top node of each branch directly.
set clk [dict get $clock_sinks clk]
set from [tile_clock_centre_bterm [$block findBTerm clk]]
set branches {}
set partition_top ""
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# The partition pins of each row sit in one channel, the lower row's in the
# bottom channel and the upper row's in the middle one. Each row gets a tree
# of its own, so that a wire climbs between the rows once, in a free channel,
# rather than once for each pair of pins across the rows.
if {[llength $partition_taps]} {
    set rows {}
    foreach tap $partition_taps {
        dict lappend rows [expr {[lindex $tap 1] > $die_middle ? "upper" : "lower"}] $tap
    }
    set partition_top [tile_clock_buffer clktree_clk_part_root $::tile_clock_trunk {*}$from]
    set net [tile_clock_net clktree_clk_part_root_net]
    [$partition_top findITerm Y] connect $net
    set children {}
    dict for {row taps} $rows {
        set top [tile_clock_tree clktree_clk_part_$row [tile_clock_centre [$partition_top findITerm Y]] $taps]
        set input [$top findITerm A]
        lappend children [list {*}[tile_clock_centre $input] $input $top]
    }
    tile_clock_node $partition_top [tile_clock_connect clktree_clk_part_root $net [tile_clock_centre [$partition_top findITerm Y]] $children] trunk
    dict lappend branches clk $partition_top
}

# The top-logic region lies left of the upper row and above the lower one, the
# farthest corner from the port. Hung off the channel tree, its trunk took a
# detour round the first partition, and its registers came last at 587 ps
# before balancing. Its own trunk runs from a root buffer at the port straight
# to the region.
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set logic_right [$die xMax]
set logic_bottom [$die yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > $die_middle} {
        set logic_right [expr {min($logic_right, [$box xMin])}]
    } else {
        set logic_bottom [expr {max($logic_bottom, [$box yMax])}]
    }
}
set logic_taps {}
set channel_taps {}
foreach tap [tile_clock_leaf_taps clktree_clk [dict get $clk flops] [dict get $clk gates]] {
    lassign $tap x y
    if {$x < $logic_right && $y > $logic_bottom} {
        lappend logic_taps $tap
    } else {
        lappend channel_taps $tap
    }
}
puts "tile_clock: [llength $channel_taps] clk taps in the channels, [llength $logic_taps] in the top-logic region"
dict lappend branches clk [tile_clock_tree clktree_clk_tile $from $channel_taps]
if {[llength $logic_taps]} {
    set logic_top [tile_clock_tree clktree_clk_logic $from $logic_taps]
    set root [tile_clock_buffer clktree_clk_logic_root $::tile_clock_trunk {*}$from]
    set net [tile_clock_net clktree_clk_logic_root_net]
    [$root findITerm Y] connect $net
    set input [$logic_top findITerm A]
    tile_clock_node $root [tile_clock_connect clktree_clk_logic_root $net [tile_clock_centre [$root findITerm Y]] \
        [list [list {*}[tile_clock_centre $input] $input $logic_top]]] trunk
    dict lappend branches clk $root
}
set axi [dict get $clock_sinks axi_clk]
dict lappend branches axi_clk [tile_clock_tree clktree_axi [tile_clock_centre_bterm [$block findBTerm axi_clk]] \
    [tile_clock_leaf_taps clktree_axi [dict get $axi flops] [dict get $axi gates]]]
dict for {port tops} $branches {
    foreach top $tops {
        [$top findITerm A] connect [dict get $clock_sinks $port net]
    }
}

detailed_placement
puts "tile_clock: [dict size $::tile_clock_nodes] tree nodes placed"

# MEASUREMENT
# Latency of a register pin in ps: midway between the early and late rising
# arrival at the slowest corner, as the flat timing and the sign-off measure
# it. A partition pin is measured at the pin itself.
proc tile_clock_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "tile_clock: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![string match "*(clock prop)*" [$path tag]]} continue
            if {![regexp {^\S+ (\S+) } [$path tag] -> corner]} {
                error "tile_clock: cannot read the corner of path tag [$path tag]"
            }
            set time [expr {[$path arrival] * 1e12}]
            if {$side eq "min"} {
                dict set early $corner [expr {[dict exists $early $corner] ? min($time, [dict get $early $corner]) : $time}]
            } else {
                dict set late $corner [expr {[dict exists $late $corner] ? max($time, [dict get $late $corner]) : $time}]
            }
        }
        $paths finish
    }
    set latest ""
    dict for {corner time} $late {
        if {![dict exists $early $corner]} continue
        set middle [expr {($time + [dict get $early $corner]) / 2.0}]
        if {$latest eq "" || $middle > $latest} {
            set latest $middle
        }
    }
    if {$latest eq ""} {
        error "tile_clock: no propagated clock reaches [[$iterm getInst] getName]"
    }
    return $latest
}

proc tile_clock_update {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Latest and earliest latency under each node, children first.
proc tile_clock_measure {node} {
    set kind [dict get $::tile_clock_nodes $node kind]
    set latest {}
    set earliest {}
    foreach child [dict get $::tile_clock_nodes $node children] {
        if {[dict exists $::tile_clock_nodes $child]} {
            lassign [tile_clock_measure $child] low high
        } else {
            set high [tile_clock_arrival $child]
            set low $high
        }
        lappend latest $high
        lappend earliest $low
    }
    set range [list [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest]]
    dict set ::tile_clock_nodes $node range $range
    return $range
}

# SLEW
# Every node is sized up until the pins it drives see a slew within the limit
# at the slow corner.
# The slew is returned as a share of its limit.
proc tile_clock_slew {node} {
    set worst 0.0
    foreach child [dict get $::tile_clock_nodes $node children] {
        if {[dict exists $::tile_clock_nodes $child]} {
            set iterm [tile_clock_input $child]
            set limit $::tile_clock_trunk_slew
        } else {
            set iterm $child
            set limit $::tile_clock_slew
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max] / $limit)}]
    }
    return $worst
}

set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
    tile_clock_update
    set resized 0
    set worst 0.0
    set worst_node ""
    dict for {node data} $::tile_clock_nodes {
        set slew [tile_clock_slew $node]
        if {$slew > $worst} {
            set worst $slew
            set worst_node [$node getName]
        }
        if {$slew <= 1.0} continue
        switch [dict get $data kind] {
            leaf { set sizes $::tile_clock_leaves }
            gate { set sizes $::tile_clock_gates }
            default { set sizes $::tile_clock_trunks }
        }
        set index [lsearch $sizes [[$node getMaster] getName]]
        if {$index < 0 || $index + 1 >= [llength $sizes]} continue
        $node swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
    }
    puts [format "tile_clock: slew round %d, worst %.0f%% of the limit at %s, %d nodes sized up" \
        $round [expr {100 * $worst}] $worst_node $resized]
    if {!$resized} break
}
detailed_placement

# The tree stays where it now stands. Legalizing the pads below, and every later
# repair, then moves logic cells and pads only, so that a balanced branch is not
# shifted again by its neighbours.
dict for {node data} $::tile_clock_nodes {
    $node setPlacementStatus FIRM
}

# BALANCING
# Every child of a node is delayed to the latest child by a chain of buffers in
# front of its input: slow ones for the bulk and fast ones for the rest. The clk
# branch of the tile's own registers thereby takes up the partition's latency,
# and axi_clk is brought to clk's registers, since data crosses between the two
# with no synchronizer.
set ::tile_clock_pad_delays [dict create $::tile_clock_pad 22.0 $::tile_clock_mid_pad 19.0 $::tile_clock_fine_pad 15.0]

proc tile_clock_pad_chain {node masters} {
    set pads [dict get $::tile_clock_nodes $node pads]
    if {[lmap pad $pads {[$pad getMaster] getName}] eq $masters} {
        return 0
    }
    set input [tile_clock_input $node]
    foreach pad [lreverse $pads] {
        set feed [[$pad findITerm A] getNet]
        set net [[$pad findITerm Y] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $feed
    }
    lassign [tile_clock_centre $input] x y
    set pads {}
    foreach master $masters {
        set name [regsub -all {[\\\[\]/.$]} "[$node getName]_pad[incr ::tile_clock_count]" _]
        set pad [tile_clock_buffer $name $master [expr {$x - 400}] $y]
        set feed [$input getNet]
        $input disconnect
        [$pad findITerm A] connect $feed
        set net [tile_clock_net "${name}_net"]
        [$pad findITerm Y] connect $net
        $input connect $net
        lappend pads $pad
    }
    dict set ::tile_clock_nodes $node pads $pads
    return 1
}

# The delay of each kind of pad is taken from the chains as built.
proc tile_clock_learn_pad_delays {} {
    set sums {}
    dict for {node data} $::tile_clock_nodes {
        set stages [concat [lmap pad [dict get $data pads] {$pad findITerm A}] [list [tile_clock_input $node]]]
        for {set k 0} {$k + 1 < [llength $stages]} {incr k} {
            set master [[[[lindex $stages $k] getInst] getMaster] getName]
            set delay [expr {[tile_clock_arrival [lindex $stages $k+1]] - [tile_clock_arrival [lindex $stages $k]]}]
            dict lappend sums $master $delay
        }
    }
    dict for {master delays} $sums {
        dict set ::tile_clock_pad_delays $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
}

# The plan never passes the wanted delay by more than 2 ps: a node that ends up
# late would drag every other branch after it, while one that ends up early
# leaves the rest to its children.
proc tile_clock_pad_plan {wanted} {
    set slow [dict get $::tile_clock_pad_delays $::tile_clock_pad]
    set middle [dict get $::tile_clock_pad_delays $::tile_clock_mid_pad]
    set fast [dict get $::tile_clock_pad_delays $::tile_clock_fine_pad]
    set best {}
    set best_total 0.0
    for {set mid 0} {$mid <= 2} {incr mid} {
        for {set fine 0} {$fine <= 3} {incr fine} {
            set coarse [expr {int(floor(($wanted + 2.0 - $fine * $fast - $mid * $middle) / $slow))}]
            if {$coarse < 0} continue
            set total [expr {$coarse * $slow + $mid * $middle + $fine * $fast}]
            if {$total > $best_total + 0.5} {
                set best_total $total
                set best [concat [lrepeat $coarse $::tile_clock_pad] [lrepeat $mid $::tile_clock_mid_pad] [lrepeat $fine $::tile_clock_fine_pad]]
            }
        }
    }
    return $best
}

# A node gets the pads that bring its latest register to the target. What its
# pads do not reach is left to its children, whose measured latencies move
# with the pads in front of them.
proc tile_clock_plan_delay {masters} {
    return [tcl::mathop::+ 0.0 {*}[lmap master $masters {dict get $::tile_clock_pad_delays $master}]]
}

proc tile_clock_balance {node target tolerance} {
    set range [dict get $::tile_clock_nodes $node range]
    set present [lmap pad [dict get $::tile_clock_nodes $node pads] {[$pad getMaster] getName}]
    set missing [expr {$target - [lindex $range 1]}]
    set shift 0.0
    set changed 0
    if {abs($missing) > $tolerance} {
        set plan [tile_clock_pad_plan [expr {max(0.0, [tile_clock_plan_delay $present] + $missing)}]]
        set shift [expr {[tile_clock_plan_delay $plan] - [tile_clock_plan_delay $present]}]
        if {abs($shift) > $tolerance} {
            set changed [tile_clock_pad_chain $node $plan]
        } else {
            set shift 0.0
        }
    }
    foreach child [dict get $::tile_clock_nodes $node children] {
        if {[dict exists $::tile_clock_nodes $child]} {
            incr changed [tile_clock_balance $child [expr {$target - $shift}] $tolerance]
        }
    }
    return $changed
}

proc tile_clock_report {label branches partition_top} {
    set found {}
    dict for {port tops} $branches {
        foreach top $tops {
            lassign [tile_clock_measure $top] low high
            set kind [expr {$top eq $partition_top ? "partition pins" : "$port registers"}]
            puts [format "tile_clock: %s %s latency %.1f to %.1f ps, skew %.1f ps" $label $kind $low $high [expr {$high - $low}]]
            dict set found $top [list $low $high]
        }
    }
    return $found
}

# Flat figures expected from the tile's own registers and the partition pins.
proc tile_clock_flat {label found partition_top} {
    set low {}
    set high {}
    dict for {top range} $found {
        if {$top eq $partition_top} {
            lappend low [expr {[lindex $range 0] + $::tile_clock_partition_early}]
            lappend high [expr {[lindex $range 1] + $::tile_clock_partition_late}]
        } elseif {$top in [dict get $::tile_clock_branches clk]} {
            lappend low [lindex $range 0]
            lappend high [lindex $range 1]
        }
    }
    set low [tcl::mathfunc::min {*}$low]
    set high [tcl::mathfunc::max {*}$high]
    puts [format "tile_clock: %s flat clk flops %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" \
        $label $low $high $high [expr {$high - $low}]]
}

# TARGETS
# No pad can make a register earlier, so the tile's registers are balanced to
# the latest of them in the unpadded tree, axi_clk with clk since data crosses
# between the two with no synchronizer. The partition pins go where the
# middle of the partition's flops meets the tile's registers, but no later
# than the insertion limit allows. Targets stay fixed, so that rounding errors
# are taken back rather than built upon.
set ::tile_clock_branches $branches
tile_clock_update
set found [tile_clock_report unpadded $branches $partition_top]
set tile_latest 0.0
dict for {top range} $found {
    if {$top ne $partition_top} {
        set tile_latest [expr {max($tile_latest, [lindex $range 1])}]
    }
}
set targets {}
dict for {top range} $found {
    dict set targets $top $tile_latest
}
if {$partition_top ne ""} {
    set middle [expr {($::tile_clock_partition_early + $::tile_clock_partition_late) / 2.0}]
    set allowed [expr {$::tile_clock_insertion_limit - $::tile_clock_partition_late - $::tile_clock_margin}]
    set pin_target [expr {min($tile_latest - $middle, $allowed)}]
    set pin_latest [lindex [dict get $found $partition_top] 1]
    if {$pin_target < $pin_latest} {
        puts [format "tile_clock: the partition pins arrive at %.1f ps unpadded, later than the %.1f ps wanted" $pin_latest $pin_target]
        set pin_target $pin_latest
    }
    dict set targets $partition_top $pin_target
    # Registers that the tree reaches early are padded to the middle of the
    # partition's flops, so that both levels share one spread.
    set tile_latest [expr {max($tile_latest, $pin_target + $middle)}]
    dict for {top range} $found {
        if {$top ne $partition_top} {
            dict set targets $top $tile_latest
        }
    }
    set spread [expr {max($tile_latest, $pin_target + $::tile_clock_partition_late) - min($tile_latest, $pin_target + $::tile_clock_partition_early)}]
    puts [format "tile_clock: registers balanced to %.1f ps, partition pins to %.1f ps, which gives a flat skew of about %.1f ps" \
        $tile_latest $pin_target $spread]
    if {$spread > $::tile_clock_skew_limit - $::tile_clock_margin} {
        puts "tile_clock: the tile's registers arrive too late for the partitions' flops to stay within the skew limit"
    }
}

for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    dict for {top target} $targets {
        incr changed [tile_clock_balance $top $target [expr {$top eq $partition_top ? $::tile_clock_pin_tolerance : $::tile_clock_tolerance}]]
    }
    puts "tile_clock: round $round, $changed pad chains rebuilt"
    if {!$changed} break
    detailed_placement
    tile_clock_update
    tile_clock_learn_pad_delays
    tile_clock_flat "round $round" [tile_clock_report "round $round" $branches $partition_top] $partition_top
}
dict for {node data} $::tile_clock_nodes {
    foreach pad [dict get $data pads] {
        $pad setPlacementStatus FIRM
    }
}

# TREE CHECK
# Every net of the tree above the leaf level must drive buffers, clock gates or
# partition pins only, since the router keeps exactly those nets on the trunk
# layers. Leaf nets drive registers only.
set trunk_nets 0
set leaf_nets 0
dict for {node data} $::tile_clock_nodes {
    set output [expr {[dict get $data kind] eq "gate" ? "GCLK" : "Y"}]
    set net [[$node findITerm $output] getNet]
    set kinds {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set tree [expr {[dict exists $::tile_clock_nodes $inst] || [string match BUF* [[$inst getMaster] getName]]}]
        dict set kinds [expr {$tree ? "tree" : "register"}] 1
    }
    if {[dict size $kinds] != 1} {
        error "tile_clock: net [$net getName] drives registers and tree cells together"
    }
    if {[dict exists $kinds tree]} {
        incr trunk_nets
    } else {
        incr leaf_nets
    }
    foreach pad [dict get $data pads] {
        incr trunk_nets
    }
    set_dont_touch [get_nets [$net getName]]
}
puts "tile_clock: $trunk_nets trunk nets and $leaf_nets leaf nets"

# The tree is complete. The stock tree builder is handed the nets below the
# top nodes only, and leaves them alone because a clock buffer drives them
# already (CTS-0105).
set ::env(CTS_ARGS) [list -clk_nets [lmap top [concat {*}[dict values $branches]] {[[$top findITerm Y] getNet] getName}]]
