source $::env(SUBCH_SCRIPTS)/dfm_padding.tcl

# CLOCK TRUNK LAYERS
# The global router gives this range to every clock net that drives no register,
# which is the trunk from the clock pin down to the clock gates.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M6

# TRUNK NETS
# The nets from the clock pin whose loads are all buffers, inverters or clock
# gate clock pins.
set block [ord::get_db_block]
set clock_pin [$block findBTerm clk]
if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    error "subch_route_layers: the block has no connected clk pin"
}
set trunk_nets {}
set visited {}
set pending [list [$clock_pin getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited $net]} continue
    dict set visited $net 1
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                incr inputs
            }
        }
        set gate [expr {[regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {![$master isCore] || ($inputs != 1 && !$gate)} {
            set leaf 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$loads && !$leaf} {
        lappend trunk_nets $net
    }
}
if {![llength $trunk_nets]} {
    error "subch_route_layers: no clock trunk net found from the clk pin"
}

# TRUNK RULE
# In its overflow passes the global router moves a clock edge that finds no room
# on M5 or M6 down to M4, out of the clock range. A rule with double spacing on
# M5 and M6 makes each trunk edge cost two tracks, and the router then checks
# that room on the layers of the net's own range, so the trunk keeps to M5 and M6.
# Nets that already have wires, as in an ECO, keep the rule they were routed with.
set trunk_rule [$block findNonDefaultRule trunk_spacing]
if {$trunk_rule eq "NULL"} {
    create_ndr -name trunk_spacing -width *1 -spacing {M5:M6 *2}
    set trunk_rule [$block findNonDefaultRule trunk_spacing]
}
set ruled 0
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        $net setNonDefaultRule $trunk_rule
        incr ruled
    }
}
puts "subch_route_layers: [llength $trunk_nets] clock trunk nets, $ruled of them given rule trunk_spacing"
