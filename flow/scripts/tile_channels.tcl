# CHANNEL ROUTING
# Below M7 the partitions' abstracts block every layer, so the router could only
# cross a partition on M7, where no repeater can stand. In run tile-route-3 the
# event and stall links did so and left 43 pins over the slew limit, and at global
# route of the early run a stall link crossed a lower partition with 570 ps of
# slew. M7 is blocked over every partition as well, so that every tile net keeps
# to the channels, where repair can buffer it. The partitions' own M7 supply
# straps and their vias are already in place.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M7]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rht_subch"} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
}
if {$count != 8} {
    error "tile_channels: expected 8 partitions, found $count"
}
puts "tile_channels: M7 blocked over $count partitions"

# PARTITION EDGES
# The abstract's blockages on M1 to M6 stop 1.08 um short of the partition's
# left and right edges, where its core margin lies. In run signoff-4 the clock
# trunk and other tile nets ran up those strips on M5, over the partition, which
# put 2,329 um of trunk wire on M5 and made the clock pin of partition 3 65 ps
# late. Whatever part of a partition's box its abstract leaves open below M7 is
# blocked here, so that those layers belong to the partition alone.
set strips 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "rht_subch"} continue
    set box [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set mirrored [expr {[$inst getOrient] in {MY R180}}]
    if {!$mirrored && [$inst getOrient] ni {R0 MX}} {
        error "tile_channels: [$inst getName] stands in orientation [$inst getOrient]"
    }
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [$tech findLayer $name]
        set left {}
        set right {}
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] ne $layer} continue
            if {[$obstruction yMin] > 0 || [$obstruction yMax] < $height} {
                error "tile_channels: the abstract's $name blockage of [$inst getName] does not span its height"
            }
            set low [expr {$mirrored ? $width - [$obstruction xMax] : [$obstruction xMin]}]
            set high [expr {$mirrored ? $width - [$obstruction xMin] : [$obstruction xMax]}]
            set left [expr {$left eq "" ? [$box xMin] + $low : min($left, [$box xMin] + $low)}]
            set right [expr {$right eq "" ? [$box xMin] + $high : max($right, [$box xMin] + $high)}]
        }
        if {$left eq ""} {
            set left [$box xMax]
            set right [$box xMax]
        }
        if {$left > [$box xMin]} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] $left [$box yMax]
            incr strips
        }
        if {$right < [$box xMax]} {
            odb::dbObstruction_create $block $layer $right [$box yMin] [$box xMax] [$box yMax]
            incr strips
        }
    }
}
puts "tile_channels: $strips edge strips of the partitions blocked on M1 to M6"
