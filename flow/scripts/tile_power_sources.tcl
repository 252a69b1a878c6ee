foreach name {TILE_POWER_ODB TILE_POWER_TOML} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "tile_power_sources: $name is not set"
    }
}
read_db $::env(TILE_POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUMPS
# Each rail has a bump every 50 um in both directions, VSS offset from VDD by
# half a pitch each way. A bump counts where its centre lies on the tile and
# off the notch. The array starts a quarter pitch in, so that both rails land
# about as many bumps on each partition: from half a pitch in, the lower left
# partition had 12 VDD bumps and 6 VSS bumps over it.
set pitch 50.0
set pad 16.0
set offsets {VDD {12.5 12.5} VSS {37.5 37.5}}
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set notch_x [expr {2.0 * $width / 3.0}]
set notch_y [expr {$height / 2.0}]

# SOURCE POINTS
# A bump is modelled as points on every M9 strap of its rail under its pad:
# four along each strap, on the strap's centre line.
set lines {}
dict for {rail offset} $offsets {
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "tile_power_sources: the database has no $rail net"
    }
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} {
        error "tile_power_sources: $rail has no vertical M9 strap"
    }

    set points {}
    set bumps 0
    lassign $offset x0 y0
    for {set x $x0} {$x < $width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y < $height} {set y [expr {$y + $pitch}]} {
            if {$x >= $notch_x && $y >= $notch_y} continue
            set found 0
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {abs($strap_x - $x) > $pad / 2.0} continue
                foreach step {-6.0 -2.0 2.0 6.0} {
                    set point_y [expr {$y + $step}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    set found 1
                }
            }
            if {!$found} {
                error [format "tile_power_sources: the %s bump at %.1f %.1f um lands on no %s strap" $rail $x $y $rail]
            }
            incr bumps
        }
    }
    lappend lines "sources.$rail = \[\n    [join $points ",\n    "],\n\]"
    puts "tile_power_sources: $rail has $bumps bumps and [llength $points] source points"
}

set file [open $::env(TILE_POWER_TOML) w]
puts $file "# Written by flow/scripts/tile_power_sources.tcl from the tile's power grid"
puts $file "# (make tile-power-sources). Edit the script, not this file."
puts $file ""
puts $file "\[power\]"
puts $file [join $lines "\n"]
close $file
