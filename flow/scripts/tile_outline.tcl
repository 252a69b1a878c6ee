set master [[ord::get_db] findMaster rht_subch]
if {$master eq "NULL"} {
    error "tile_outline: no rht_subch abstract is loaded (ADDITIONAL_LEFS)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set grid 0.192
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {floor($::env(TILE_CHANNEL) / $grid) * $grid}]
set logic_width $::env(TILE_LOGIC_MIN_WIDTH)

# Five partitions and six channels across the lower row, two rows and three channels
# up the side. The upper row of three ends one channel short of the notch at two
# thirds of the width, and the top-logic region to its left keeps what remains, but
# never less than its minimum width.
set lower_row [expr {5 * $partition_width + 6 * $channel}]
set upper_row [expr {1.5 * ($logic_width + 3 * $partition_width + 4 * $channel)}]
set rows [expr {2 * $partition_height + 3 * $channel}]
set height [expr {max(max($lower_row, $upper_row) / 2.0, $rows)}]

# H is a multiple of 1.152 um, so that H/2, W = 2H and 2W/3 all land on the 0.192 um grid.
# It is rounded down: the floorplan then spreads what the partitions leave over the
# channels of each direction, which all stay at or under the channel width. Rounded
# up, the same spread would widen them past it.
set step [expr {6 * $grid}]
set height [expr {floor($height / $step + 1e-9) * $step}]
set width [expr {2 * $height}]
if {$width < 5 * $partition_width + 6 * ($channel - 2 * $grid) ||
    $height < 2 * $partition_height + 3 * ($channel - 2 * $grid)} {
    error "tile_outline: die $width x $height um leaves channels narrower than [expr {$channel - 2 * $grid}] um"
}

set margin $::env(TILE_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts "tile_outline: partition $partition_width x $partition_height um, channel $channel um, die $::env(DIE_AREA)"
