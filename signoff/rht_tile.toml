include = ["signoff/rht_tile.limits.toml", "signoff/rht_tile.power.toml"]
design = "designs/rht_tile.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[vars]
subch_views = "build/handoff/rht_subch"
variant = "base"                # -D variant=eco judges the ECO's database

[files]
synth = "build/rht_tile/results/asap7/rht_tile/base/1_2_yosys.v"
odb = "build/rht_tile/results/asap7/rht_tile/$variant/6_final.odb"
gds = "build/rht_tile/results/asap7/rht_tile/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rht_tile_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/rht_tile_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# The partition is a hardened block, judged by its own run first. Its views are the
# hand-off set that `make handoff-subch` writes; -D subch_views=DIR names another set.
[[macro]]
name = "rht_subch"
lef = "$subch_views/rht_subch.lef"
gds = "$subch_views/rht_subch.gds"
lib = { slow = "$subch_views/rht_subch_slow.lib", typical = "$subch_views/rht_subch_typ.lib", fast = "$subch_views/rht_subch_fast.lib" }

# Scan flops are swapped in after the floorplan and the chains stitched after global
# placement. The RTL declares the scan ports and ties the tile's own scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan swap and chain stitching are flow steps after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset port enters a two-flop synchronizer of its own clock"

# In scan mode scan_en switches, so the first stage of each synchronizer takes its
# reset port through the D input of its scan flop as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["scan"]
reason = "in scan mode each reset port still enters only the two-flop synchronizer of its own clock"

# AXI4-Lite slave (interface specification, Registers)
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at offsets that are multiples of 4, and WSTRB selects the bytes"
