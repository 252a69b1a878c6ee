# Innisfail-RHT

Innisfail-RHT is the DDR5 row-hammer victim tracker tile of a server memory
controller. One tile serves eight sub-channels. For each ACT it clears the
opened row's count and adds weights to the rows at distance one and two, keeps
the counts in eight SRAM sub-banks per sub-channel, and asks the scheduler to
refresh a row once its count reaches the threshold. The tile `rht_tile` holds
eight copies of the hardened partition `rht_subch` (eight 256x64 SRAMs each), the
AXI4-Lite registers, the epoch timer, the event counters and the port pipelines.
It is implemented on ASAP7 at 900 MHz with OpenROAD-flow-scripts and our own Tcl
hooks.

![rht_tile after routing](runs/pictures/rht_tile_route.png)

## Status

Each level passes its sign-off run: one `make signoff SIGNOFF_RECORD=--record`
of commit cac6ae5 at 8 threads (run signoff-12, in a build folder that started
empty) ends in SIGNOFF PASS at `rht_subch` (28 checks passed, 6 not applicable)
and at `rht_tile` (29 passed, 5 not applicable). Every own script passes except
the two DFM targets listed below, so the whole of `make signoff` ends in MAKE
SIGNOFF OPEN and the design is not signed off. The partition is judged as its ECO
variant, the routed block after one scripted ECO round (`make subch-eco`). The
tile is judged after two rounds of its own ECO script (`make tile-eco`), the
second on the first round's routed and extracted database, and a clock trim on
the second round's database (`make tile-trim`, variant `eco3`). Flat timing of
both levels passes setup, hold, clock insertion and clock skew (95.2 ps over the
flat tile's flops at SS, against 100 ps).

The tile's clock tree is balanced on placement parasitics. Routed, the trunks to
the tile's own registers arrive about 50 ps earlier than that estimate, while
the partition pins keep their latency. The trim measures every register on the
extracted parasitics and moves 43 leaf buffers, 42 of them under event-counter
clock gates, from LVT to the RVT cell of the same footprint, with no cell moved
and no wire changed. The earliest tile register now arrives at 478.5 ps (470.2 ps
before), and the flat skew is set by the partitions' own flops, from 475.7 ps to
570.9 ps (record closure-13).

Scan mode times `scan_en`: the scan SDCs leave it switching, so its 3 ns / 0 ns
budget is checked from the port to every SE pin, clock gate test enable and
partition pin at the slow and fast corners. Its worst hold is +3.1 ps at SS in
the tile (at `g_subch[5].u_act_port`, near the port) and +21.3 ps at SS in the
partition.

The figures below come from run signoff-12 on commit cac6ae5 unless another run
is named; the commits after it change documents, run records and
`signoff/pending` only. The hand-off set in `build/handoff` comes from the same
run. The partition's stages are built from the same files as in runs
signoff-6, signoff-9 and signoff-11, and its figures are the same to the last
digit. Release 1.0 (tag `release-1.0`) is the earlier signed-off state of run
signoff-4.

Open, listed in `signoff/pending` (our own DFM script; `make signoff` ends in
MAKE SIGNOFF OPEN):

- clock trunk wire off its layers beyond pin access: 31.171 um off M5-M6 on 41
  of 252 partition trunk nets, and 20.545 um off M6-M7 on 25 of 1,043 tile trunk
  nets, 14.2 um of it on M4 (54.731 um in run signoff-9, 2,459.612 um in run
  signoff-4). The specification asks for 0. Both rules have had three attempts
  each (records closure-9 and closure-10), so the design is not signed off
  against this rule.

Mutants: the tile's bench catches 30 of 30 and 20 of 20, with one more proved
equivalent (run signoff-12). Three partition mutants survive. 7 (a sub-bank's
SRAM write enable stuck at 1) and 24 (a sub-bank's verdict valid stuck at 1)
change nothing at the ports. 21 (a bit of the victim table's pick index stuck at
1) changes the order of waiting refresh requests. The specification now bounds
that order (no waiting entry passed over by more than seven other requests).
Whether mutant 21 breaks that bound was not checked, and the bench was not
extended to test it. Record function-2 gives the reasons for the rest.

The RTL is frozen at commit f09c715. Two changes followed: at commit 889977b a
registered copy of the core reset for each port group, because the core reset
missed setup to the far port registers by 8.3 ps at SS in run tile-route-3; and
at commit 8ae6f50 the AXI reset clears `STATUS.CORE_RESET` only in its first
cycle, because a core reset that ended inside a longer AXI reset was not
reported (record closure-12).

Timing, power and IR drop rest on the SRAM's typical-only view and are
estimates (e).

| target | limit | rht_subch | rht_tile |
|---|---|---|---|
| sustained ACT rate, every sub-channel | 500 per 1000 cycles | 500 (bench) | 500 (bench, tile testbench) |
| ACT to refresh request, uncontended | at most 10 cycles | 7 at its own ports (the bench's 9 at the tile ports, less the two port registers) | 9 (bench) |
| setup, func, SS / TT / FF | no violation | +8.9 / +156.1 / +189.9 ps (e) | +16.8 / +224.1 / +320.0 ps (e); flat +9.1 ps at SS (e) |
| hold, func, SS / TT / FF | no violation | +22.1 / +14.0 / +9.6 ps (e) | +5.4 / +15.5 / +10.4 ps (e); flat +7.6 ps at FF (e) |
| setup and hold, scan, `scan_en` included | no violation | +6.45 ns, +9.6 ps (e) | +566 ps, +3.1 ps (e) |
| slew, capacitance | Liberty and SDC limits | pass, worst 309 ps | pass, worst 317.7 ps at SS |
| clock insertion, SS | 600 ps (710 ps on AXI4-Lite) | 258.9 ps mean (e) | 570.9 ps flat, 533.7 ps on AXI4-Lite (e) |
| clock skew, SS | 100 ps across the flat tile | 74.5 ps (e) | 95.2 ps flat (e) |
| clock port skew, SS | 55.5 ps on clk | 22.7 ps | 33.6 ps (mean arrival 495.3 ps) |
| static IR drop per rail | 3% summed (0.5% partition, 2.5% tile) | 0.328% (2.29 mV) (e) | 1.84% (VSS, 12.9 mV) (e); summed 2.17% (VSS, 15.19 mV) (e) |
| DRC, LVS | clean | 0 markers in judged rules (48 of 238 windows), LVS clean | 0 markers in judged rules (548 of 2,738 windows), LVS clean |
| SLVT share | at most 25% | 2.45% | 0.00% |
| unpadded cells, reserved M7 wire | 0, 0 | 0, 0 | 0, 0 |
| clock trunk wire off its layers | 0 | 31.171 um off M5-M6 (open) | 20.545 um off M6-M7 (open) |
| scan shift, 100 MHz | every chain | 4 chains of 1545/1546/1546/1546 pass | 36 chains pass; tile chains 1342/1343/1343/182 |
| coverage, lines and branches | 90% | 99.6%, 98.4% | 99.8%, 99.0% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 100%, 100% |
| power on the bench workload, TT | | 58.72 mW (e) | 479.8 mW (e) |

The partition is 133.440 x 166.848 um (22,264 um2) with 47,495 placed cells. The
tile is 737.280 x 368.640 um (271,790.9 um2). Run records are in `runs/`; the
closing runs are described in records closure-8 to closure-13.

## Documents

| document | contents |
|---|---|
| doc/interface.rst | ports, registers and the rules seen at them (the specification) |
| doc/plan.rst | data flow, pipeline, word format, floorplan, clocking, power and test, with the main sizes derived |
| doc/design_review.rst | faults found in the plan, their fixes and the tests or runs that cover them |
| doc/models.rst | the Murphi models of the refresh protocol and the sub-bank pipeline |
| doc/integration.rst | notes for the SoC team |
| runs/runs.rst | the table of runs and the record of each run that decided something |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs these side by side, each at a fixed thread count:

- `signoff run --only lock,design,bench,mutants,coverage` on both levels (the partition is tested where it stands in the tile's testbench)
- the four-state Icarus run of the tile (`scripts/fourstate.sh`)
- the partition flow through global placement, which stops on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply, then the floorplan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed database
- the tile's synthesis and `signoff run --early` on its netlist

Other targets:

| target | what it does |
|---|---|
| `make subch-final` | partition to routing, fill and GDS (about 100 minutes at 8 threads from the clock tree) |
| `make subch-eco` | scripted ECO on the routed partition, written as the variant `eco` |
| `make subch-abstract` | partition LEF and Liberty, one corner a session |
| `make signoff-subch` | the partition rebuilt to its views, then the full `signoff run` (about 25 minutes) |
| `make own-checks-subch` | DFM compliance, SLVT share and scan shift on the final partition |
| `make tile-final`, `tile-eco`, `tile-trim`, `tile-abstract` | the tile's flow (about 45 minutes at 8 threads from the tree stage), its two scripted ECO rounds, its clock trim and its views; they build the partition's hand-off first |
| `make signoff-tile` | the full `signoff run` of the tile, which needs the partition's own run |
| `make own-checks-tile` | tile floorplan, DFM compliance, SLVT share, scan shift of all 36 chains, summed IR drop and flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and DFM compliance report of both levels in `build/handoff` |
| `make check-bad-cases`, `make scan-bad-cases`, `make flat-bad-cases` | our own checks on their planted faults, each of which must fail |
| `make model` | the Murphi models; installs the Debian package rumur when it is missing |

Tools the project needs, all on the `chip` machine image: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang built in), Verilator 5, Icarus Verilog, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`.
