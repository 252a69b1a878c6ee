set block [ord::get_db_block]
set regions [$block getRegions]
if {![llength $regions]} {
    error "tile_global_place: the floorplan has no placement regions"
}

foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside {}
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            incr members
            set cell [$inst getBBox]
            set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
            set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
            if {$x < [$box xMin] || $y < [$box yMin] || $x > [$box xMax] || $y > [$box yMax]} {
                lappend outside [$inst getName]
            }
        }
    }
    set name [$region getName]
    if {[llength $outside]} {
        error "tile_global_place: [llength $outside] of $members cells of region $name have their centre outside it, for example [lrange $outside 0 4]"
    }
    # The regions steer global placement only. Detailed placement crashes on a region
    # whose cells carry padding (signal 11 in its padding check), so each region is
    # dropped here, once its cells are inside it.
    odb::dbRegion_destroy $region
    puts "tile_global_place: $members cells inside region $name, region released"
}

# EVENT REGISTERS
# The first event pipeline register of each partition, and the gates between it
# and the partition pin that feeds it, go right below that pin, and legalization
# takes them from there. Left where global placement put them, they were drawn
# towards the counters at the upper left, and the partition at the far end lost
# a quarter of the cycle on the wire from its pin. A placement region per
# partition made the global placer diverge.
proc tile_event_cone {net depth} {
    set cells {}
    if {$net eq "NULL" || $depth > 2} {
        return $cells
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lappend cells $inst
        if {[$master isSequential]} continue
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                lappend cells {*}[tile_event_cone [$other getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $cells
}

# The row right below a pin
proc tile_row_below {block x y} {
    set found ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $y || [$box xMin] > $x || [$box xMax] < $x} continue
        if {$found eq "" || [$box yMin] > $found} {
            set found [$box yMin]
        }
    }
    if {$found eq ""} {
        error "tile_global_place: no row below the pin at $x $y (database units)"
    }
    return $found
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rht_subch"} continue
    set moved 0
    foreach iterm [$inst getITerms] {
        if {![string match evt_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [tile_row_below $block $x [$box yMin]]
        set cone [lsort -unique [tile_event_cone [$iterm getNet] 0]]
        if {![llength [lmap cell $cone {expr {[[$cell getMaster] isSequential] ? $cell : [continue]}}]]} {
            error "tile_global_place: no event register behind [$inst getName]/[[$iterm getMTerm] getName]"
        }
        foreach cell $cone {
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
            incr moved
        }
    }
    puts "tile_global_place: $moved event registers and gates of [$inst getName] moved below its event pins"
}

# SECOND EVENT STAGE
# The second register of each event, with the gates between the two stages, goes
# 55% of the way from the first register to the counter logic that it feeds, on
# the nearest row. Global placement put it beside the counters, which left the
# whole crossing of the tile, about 850 um from the far partition, to the first
# stage (-31 ps at SS in run tile-route-2).
proc tile_event_forward {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return [list {} $inst]
        }
        if {$depth >= 3} continue
        foreach other [$inst getITerms] {
            if {![$other isOutputSignal]} continue
            lassign [tile_event_forward [$other getNet] [expr {$depth + 1}]] gates register
            if {$register ne ""} {
                return [list [linsert $gates 0 $inst] $register]
            }
        }
    }
    return [list {} ""]
}

proc tile_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "tile_global_place: [$inst getName] drives no net"
}

# The nearest legal spot on any row, so that legalization need not travel
proc tile_nearest_spot {block x y width} {
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} continue
        set spot_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set distance [expr {abs($spot_x - $x) + abs([$box yMin] - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $spot_x [$box yMin]]
        }
    }
    return [lrange $best 1 2]
}

set stage2_moved 0
foreach inst [$block getInsts] {
    if {![string match *stage1_events* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [tile_event_forward [tile_output_net $inst] 0] gates stage2
    if {$stage2 eq "" || ![string match *stage2_events* [$stage2 getName]]} {
        error "tile_global_place: no second event register behind [$inst getName]"
    }
    set load_x 0
    set load_y 0
    set loads 0
    foreach iterm [[tile_output_net $stage2] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr loads
    }
    if {!$loads} {
        error "tile_global_place: [$stage2 getName] has no load"
    }
    lassign [$inst getLocation] first_x first_y
    set x [expr {round($first_x + 0.55 * ($load_x / double($loads) - $first_x))}]
    set y [expr {round($first_y + 0.55 * ($load_y / double($loads) - $first_y))}]
    foreach cell [concat $gates [list $stage2]] {
        $cell setLocation {*}[tile_nearest_spot $block $x $y [[$cell getMaster] getWidth]]
    }
    incr stage2_moved
}
puts "tile_global_place: $stage2_moved second-stage event registers moved between the first stage and the counters"

source $::env(TILE_SCRIPTS)/tile_scan_stitch.tcl
