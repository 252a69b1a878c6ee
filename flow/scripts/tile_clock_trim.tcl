source $::env(SCRIPTS_DIR)/load.tcl

# CLOCK TRIM ON THE ROUTED TILE
# The tree is balanced on placement parasitics, with every clock wire taken as
# M6. Routed, the trunks to the tile's own registers carry less capacitance than
# that estimate and arrive some 50 ps earlier, while the partition branch keeps
# its latency, so the earliest event-counter registers fall below the latest
# partition flop less the flat skew limit. The trim measures every clk register
# on the routed parasitics, as the flat timing does, and delays each leaf that
# drives a register earlier than the latest flop less the limit and a margin:
# the leaf's own cell, and then the pads that feed it alone, move from LVT to
# the RVT cell of the same footprint, one cell a round. Such a swap leaves every
# cell in place and every wire as it is.

# ROUTED DATABASE
# The trim starts from the final database of the variant TILE_TRIM_FROM, with
# that variant's extracted parasitics, and writes the 6_1 database of its own,
# which the final report and GDS steps then take up.
set from $::env(TILE_TRIM_FROM)
set base [file join [file dirname $::env(RESULTS_DIR)] $from]
foreach name {6_final.odb 6_final.sdc 6_final.spef} {
    if {![file readable $base/$name]} {
        error "tile_clock_trim: $base/$name is missing, so the variant $from has not been finished"
    }
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}
set block [ord::get_db_block]

# LIMITS, in ps at the slow corner
# The partition's flops are taken here as its clock pin's arrival plus the
# latency below, which read the latest 3.5 ps later and the earliest 2.6 ps
# later than the flat timing did on the base tile of commit ddcfa7b. With the
# margin, the registers then stand some 7 ps clear of the limit there. The slew
# limit is the tree's own.
set limit 100.0
set margin 4.0
set slew_limit 75.0

# PARTITION LATENCY
# The partition's flops sit some way behind its clock pin, by the figures that
# the tree was balanced with: the file that partition_latency.tcl writes, or a
# pair given by hand.
if {[info exists ::env(TILE_PARTITION_LATENCY_FILE)] && $::env(TILE_PARTITION_LATENCY_FILE) ne ""} {
    set file [open $::env(TILE_PARTITION_LATENCY_FILE)]
    set latency [string trim [read $file]]
    close $file
} elseif {[info exists ::env(TILE_PARTITION_FLOP_LATENCY)]} {
    set latency $::env(TILE_PARTITION_FLOP_LATENCY)
} else {
    error "tile_clock_trim: neither TILE_PARTITION_LATENCY_FILE nor TILE_PARTITION_FLOP_LATENCY gives the partition's flop latency"
}
if {[llength $latency] != 2 || ![string is double -strict [lindex $latency 0]] || ![string is double -strict [lindex $latency 1]]} {
    error "tile_clock_trim: the partition's flop latency must be the earliest and latest flop in ps, not \"$latency\""
}
lassign $latency partition_early partition_late

# MEASUREMENT
# Latency of a clock pin: midway between the early and late rising arrival at
# the slowest corner, as the flat timing measures it.
proc tile_clock_trim_arrival {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        error "tile_clock_trim: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
                error "tile_clock_trim: cannot read the corner of path tag [$path tag]"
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
        error "tile_clock_trim: no propagated clock reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $latest
}

# THE TREE OF clk
# Every register clock pin on a clock net, with the cell that drives the net.
# Partition pins count with the partition's earliest and latest flop behind
# them. The tree's cells are the buffers and gates that drive clock nets.
proc tile_clock_trim_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

set clk_net [[$block findBTerm clk] getNet]
set sinks {}
set partitions {}
set driver_of {}
set parent_of {}
set open [list [list $clk_net ""]]
while {[llength $open]} {
    set open [lassign $open item]
    lassign $item net driver
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend partitions [list $iterm $driver]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend sinks [list $iterm $driver]
        } else {
            set out [tile_clock_trim_output $inst]
            if {$out eq "NULL"} {
                error "tile_clock_trim: clock cell [$inst getName] drives no net"
            }
            dict set parent_of $inst $driver
            lappend open [list $out $inst]
        }
    }
}
puts "tile_clock_trim: clk reaches [llength $sinks] registers, [llength $partitions] partition pins and [dict size $parent_of] tree cells"

proc tile_clock_trim_measure {} {
    upvar 1 sinks sinks partitions partitions partition_early partition_early partition_late partition_late
    sta::worst_slack_cmd max
    set times {}
    foreach item $sinks {
        lassign $item iterm driver
        dict lappend times $driver [tile_clock_trim_arrival $iterm]
    }
    set latest 0.0
    foreach item $partitions {
        lassign $item iterm driver
        set latest [expr {max($latest, [tile_clock_trim_arrival $iterm] + $partition_late)}]
    }
    set partition_first inf
    foreach item $partitions {
        lassign $item iterm driver
        set partition_first [expr {min($partition_first, [tile_clock_trim_arrival $iterm] + $partition_early)}]
    }
    dict for {driver values} $times {
        set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
    }
    return [list $times $latest $partition_first]
}

# The delay of a leaf is raised from its own cell upwards, one cell a round,
# through the pads that feed it alone, so that no other leaf moves with it.
proc tile_clock_trim_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $name {_ASAP7_75t_R} twin]} {
        return ""
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
        return ""
    }
    return $master
}

proc tile_clock_trim_chain {driver} {
    upvar 1 parent_of parent_of
    set chain [list $driver]
    set cell [dict get $parent_of $driver]
    while {$cell ne ""} {
        set loads 0
        foreach iterm [[tile_clock_trim_output $cell] getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        lappend chain $cell
        set cell [dict get $parent_of $cell]
    }
    return $chain
}

proc tile_clock_trim_report {label times latest partition_first} {
    set first inf
    set first_driver ""
    dict for {driver values} $times {
        set low [tcl::mathfunc::min {*}$values]
        if {$low < $first} {
            set first $low
            set first_driver $driver
        }
    }
    set flat [expr {$latest - min($first, $partition_first)}]
    puts [format "tile_clock_trim: %s: latest flop %.1f ps, earliest tile register %.1f ps (under %s), earliest partition flop %.1f ps, flat skew about %.1f ps" \
        $label $latest $first [expr {$first_driver eq "" ? "the port" : [$first_driver getName]}] $partition_first $flat]
}

puts "tile_clock_trim: routed timing before the trim"
report_worst_slack -max
report_worst_slack -min
lassign [tile_clock_trim_measure] times latest partition_first
tile_clock_trim_report "before" $times $latest $partition_first
set floor [expr {$latest - $limit + $margin}]
set ceiling $latest
puts [format "tile_clock_trim: every tile register at %.1f ps or later, none after %.1f ps" $floor $ceiling]

set swapped {}
for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    dict for {driver values} $times {
        if {[tcl::mathfunc::min {*}$values] >= $floor} continue
        if {$driver eq ""} {
            error "tile_clock_trim: a register on the clk port's own net arrives before [format %.1f $floor] ps"
        }
        foreach cell [tile_clock_trim_chain $driver] {
            set twin [tile_clock_trim_twin $cell]
            if {$twin eq ""} continue
            set old [[$cell getMaster] getName]
            $cell swapMaster $twin
            lappend swapped [list $cell $old [$twin getName] $driver]
            incr changed
            break
        }
    }
    if {!$changed} break
    set previous $times
    lassign [tile_clock_trim_measure] times latest partition_first
    tile_clock_trim_report "round $round, $changed cells swapped" $times $latest $partition_first
}
if {$latest > $ceiling + 0.05} {
    error [format "tile_clock_trim: the latest flop moved from %.1f ps to %.1f ps" $ceiling $latest]
}
foreach item $swapped {
    lassign $item cell old new driver
    puts [format "tile_clock_trim: %s %s to %s, leaf %s now %.1f to %.1f ps" [$cell getName] $old $new [$driver getName] \
        [tcl::mathfunc::min {*}[dict get $times $driver]] [tcl::mathfunc::max {*}[dict get $times $driver]]]
}
set short 0
dict for {driver values} $times {
    if {[tcl::mathfunc::min {*}$values] < $floor} {
        puts [format "tile_clock_trim: leaf %s still starts at %.1f ps, with no cell left to swap" [$driver getName] [tcl::mathfunc::min {*}$values]]
        incr short
    }
}
puts "tile_clock_trim: [llength $swapped] cells swapped, $short leaves still early"

# SLEW AND SLACK
# A swapped leaf drives its registers more slowly. Each of its pins stays within
# the tree's own limit at the slow corner.
foreach item $swapped {
    lassign $item cell old new driver
    foreach iterm [[tile_clock_trim_output $cell] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
            error [format "tile_clock_trim: %s sees %.1f ps of slew after the swap of %s, over the tree's %.0f ps" \
                [get_full_name $pin] $slew [$cell getName] $slew_limit]
        }
    }
}
# Each swapped leaf's registers capture later, so their hold is shown.
set trimmed {}
foreach item $swapped {
    lassign $item cell old new driver
    foreach iterm [[tile_clock_trim_output $driver] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} continue
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] eq "CLK"} continue
            lappend trimmed $pin
        }
    }
}
if {[llength $trimmed]} {
    puts "tile_clock_trim: hold at the inputs of the trimmed registers"
    report_checks -path_delay min -to $trimmed -group_path_count 5 -endpoint_path_count 1 -format end
}
puts "tile_clock_trim: routed timing after the trim"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# No cell moved and no wire changed, so the routed database is written as it is.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
