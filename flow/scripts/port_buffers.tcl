# PORT BUFFERS
# The flow buffers the ports at global placement, before the scan chains are
# stitched, so a chain's last flop (or, at the tile, a partition's scan_out pin)
# would drive its scan_out port directly. port_buffers gives every output that is
# not driven by a buffer of its own one beside its pin, and returns the new cells,
# which the caller legalizes.
proc port_buffers {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
    set added {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $drivers] != 1} {
            error "$prefix: output [$bterm getName] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} continue
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        set buffer [odb::dbInst_create $block $master output_${name}buf]
        set port_net [odb::dbNet_create $block ${name}port]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        # Inside the core, one micron in from the pin's edge.
        set box [$bterm getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin] + $dbu), [$core yMax] - [$master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend added $buffer
        puts "$prefix: buffer added at output [$bterm getName] after [$driver getName]"
    }
    global_connect
    return $added
}
