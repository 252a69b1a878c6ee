# M8 AND M9 RESISTANCE
# The platform gives the mesh layers none, which stops the flow's own drop
# analysis (PSM-0021). The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# NETS THAT KEEP A PORT'S NAME
# port_buffers moves an output port onto a new net behind its buffer, and the
# net that the port left keeps the port's name. The Verilog writer then gives the
# port and that inner net one name, which joins them: in the first tile of run
# signoff-2 the epoch timer's cycle[21] drove scan_out[34] through such a net, and
# the netlist looped through the port buffer (structure, equiv, rtl and the
# gate-level runs failed, while the database was right). Each such net is renamed
# before the netlist is written.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net eq "NULL" || [$net getName] eq [[$bterm getNet] getName]} continue
    set inner "[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]inner"
    if {![$net rename $inner]} {
        error "tile_final_report: net [$net getName] can't take the name $inner"
    }
    puts "tile_final_report: net [$bterm getName], not the port's own, renamed $inner"
}
