add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP TRACKS
# M7 straps are single-track wires, VDD on track 32k + 2 and VSS on track 32k + 18,
# counted from the tile's first M7 track. Both lie off the reserved tracks 4k. The
# first track comes from the rebuilt grid, and pdngen measures the offset from the
# core edge to the centre line of the first strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
if {[$tracks getNumGridPatternsX] != 3} {
    error "tile_pdn: the M7 track grid has not been rebuilt by reserve_tracks.tcl"
}
lassign [$tracks getGridPatternX 0] first_kept count group
set step [expr {$group / 4}]
set first_track [expr {$first_kept - $step}]
set core_left [[$block getCoreArea] xMin]
set m7_width 0.032
set m7_pitch [expr {32.0 * $step / $dbu}]
set m7_spacing [expr {16.0 * $step / $dbu - $m7_width}]
set m7_offset [expr {($first_track + 2 * $step - $core_left) / double($dbu)}]
while {$m7_offset < 0} {
    set m7_offset [expr {$m7_offset + $m7_pitch}]
}

# TILE GRID
# Rails and M5/M6 straps in the channels, M7 straps over everything down to the
# partitions' M6 pins, M8 and M9 for the bumps. M9 straps are the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins M9
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid tile -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with POWER
# M8 and M9 straps are near the deck's 2 um width limit and twice as dense as
# first planned: with 1.6 um every 12.5 um, the drop from the bumps to the
# partitions' centres read 2.9% on VDD and 3.7% on VSS (trial run tile-route-2).
add_pdn_stripe -grid tile -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid tile -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# Vias from M6 up are spread to the deck's cut spacing, which pdngen's default arrays break.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid tile -layers {M7 M8}
add_pdn_connect -grid tile -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partitions' M6 supply pins take vias from the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells rht_subch -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.08
