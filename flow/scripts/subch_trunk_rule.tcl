# TRUNK RULE FOR DETAILED ROUTING
# The global router keeps the trunk on M5-M6 with rule trunk_spacing (double
# spacing there). In detailed routing that rule made M5 and M6 the costlier
# layers for a trunk net, and the router took short ways on M4 instead. Here each
# trunk net gets rule trunk_detail: default spacing on M5 and M6, triple spacing
# on M3 and M4, so that its own layers are the cheapest for it.
set block [ord::get_db_block]
set global_rule [$block findNonDefaultRule trunk_spacing]
if {$global_rule eq "NULL"} {
    error "subch_trunk_rule: rule trunk_spacing is missing; the route-layer hook sets it"
}
set detail_rule [$block findNonDefaultRule trunk_detail]
if {$detail_rule eq "NULL"} {
    create_ndr -name trunk_detail -width *1 -spacing {M3:M4 *3}
    set detail_rule [$block findNonDefaultRule trunk_detail]
}
set moved 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "trunk_spacing"} {
        $net setNonDefaultRule $detail_rule
        incr moved
    }
}
if {!$moved} {
    error "subch_trunk_rule: no net carries rule trunk_spacing"
}
puts "subch_trunk_rule: $moved trunk nets moved to rule trunk_detail"
