# TRUNK GUIDES
# The global router is given M6-M7 for the clock trunk, yet it lays some trunk
# segments on M4 and M5, and the detailed router follows: 465 um off M6-M7 in
# trial run tile-trunk-1, 55 um with this step. Every planar guide of a trunk net
# below M6 is moved to M6 if it runs across and to M7 if it runs up, with a via
# stack at both ends down to the layer it came from.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set upper [dict create HORIZONTAL [$tech findLayer M6] VERTICAL [$tech findLayer M7]]
set lowest [[$tech findLayer M6] getRoutingLevel]

proc tile_trunk_guides_layer {level} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
            return $layer
        }
    }
    error "tile_trunk_guides: no routing layer at level $level"
}

proc tile_trunk_guides_add {net layer via xl yl xh yh} {
    set box [odb::new_Rect $xl $yl $xh $yh]
    if {[odb::dbGuide_create $net $layer $via $box 0] eq "NULL"} {
        error "tile_trunk_guides: no guide made for [$net getName] on [$layer getName]"
    }
}

# A trunk net is a clock net that reaches no register but clock gates,
# buffers and partition pins, as tile_clock.tcl builds it.
set nets 0
set moved 0
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sinks 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr sinks
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            set leaf 1
        }
    }
    if {!$sinks || $leaf} continue
    incr nets
    set guides [$net getGuides]
    if {![llength $guides]} {
        error "tile_trunk_guides: trunk net [$net getName] has no guides"
    }
    set cell -1
    foreach guide $guides {
        set box [$guide getBox]
        set size [expr {min([$box dx], [$box dy])}]
        if {$cell < 0 || $size < $cell} {
            set cell $size
        }
    }
    set planar {}
    foreach guide $guides {
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] >= $lowest} continue
        set box [$guide getBox]
        set direction [$layer getDirection]
        set span [expr {$direction eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
        if {$span <= $cell} continue
        lappend planar [list $guide [$layer getRoutingLevel] $direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach item $planar {
        lassign $item guide level direction xl yl xh yh
        odb::dbGuide_destroy $guide
        set target [dict get $upper $direction]
        tile_trunk_guides_add $net $target [tile_trunk_guides_layer [expr {[$target getRoutingLevel] - 1}]] $xl $yl $xh $yh
        # Stacks at both ends, one gcell each, from the old layer up to the new.
        if {$direction eq "HORIZONTAL"} {
            set ends [list [list $xl $yl [expr {$xl + $cell}] $yh] [list [expr {$xh - $cell}] $yl $xh $yh]]
        } else {
            set ends [list [list $xl $yl $xh [expr {$yl + $cell}]] [list $xl [expr {$yh - $cell}] $xh $yh]]
        }
        foreach end $ends {
            for {set step $level} {$step <= [$target getRoutingLevel]} {incr step} {
                set layer [tile_trunk_guides_layer $step]
                tile_trunk_guides_add $net $layer $layer {*}$end
            }
        }
        incr moved
        set length [expr {$length + max($xh - $xl, $yh - $yl)}]
    }
}
puts [format "tile_trunk_guides: %d planar guides below M6 moved up on %d trunk nets, %.1f um" \
    $moved $nets [expr {double($length) / [$block getDbUnitsPerMicron]}]]
