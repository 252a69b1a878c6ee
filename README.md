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

Both levels pass sign-off: one `make signoff SIGNOFF_RECORD=--record` from a
clean checkout of commit 1b362cf, built in an empty build folder at 8 threads
(run signoff-9, 3 h 11 min), ends in SIGNOFF PASS at `rht_subch` (28 checks
passed, 6 not applicable) and at `rht_tile` (29 passed, 5 not applicable). Each
level is judged as its ECO variant: the routed block after one scripted ECO round
(`make subch-eco`, `make tile-eco`). Flat timing of both levels passes, clock
insertion and skew included. Two targets of our own DFM script are still missed
and listed below, so the whole of `make signoff` ends in MAKE SIGNOFF OPEN
(record closure-11).

Run signoff-9 gives the same figures, to the last digit, as run signoff-6
(commit 3cb75ca), whose stages came from builds of three commits with the same
content. The tile's clock tree keeps to the channels, and its trunk guides are
moved up to M6 and M7 after global routing (record closure-9). Release 1.0 (tag
`release-1.0`) is the earlier signed-off state of run signoff-4. The hand-off
set in `build/handoff` comes from run signoff-9, and both manifests name commit
1b362cf with a clean checkout. The figures below come from run signoff-9 on
commit 1b362cf unless another run is named; the commits after it change
documents, run records and the reasons in `signoff/pending` only.

Runs signoff-7 and signoff-8 (commits f669304 and 202a337) tried a
detailed-routing rule of its own for the partition's clock trunk, which took
the partition's off-layer trunk wire to 7.400 um, and a second tile ECO round.
Both levels passed sign-off in signoff-8, but the tile, rebuilt on the new
partition views, missed flat clk skew (120.1 ps against 100 ps): the tile's
tree is balanced on placement parasitics, and once routed its eight partition
clock pins spread 40.5 ps (11.7 ps at the tree stage; 16.3 ps in signoff-6). The
flow and the databases were therefore set back to those of run signoff-6 (record
closure-10). A weakness that signoff-7 showed stands in that flow: the tile's
one-round ECO keeps reading the routed parasitics of nets that it changes, so its
hold repair can pass a path that then misses once routed again (-16.5 ps at FF
in signoff-7).

Open, listed in `signoff/pending` (our own DFM script; `make signoff` ends in
MAKE SIGNOFF OPEN):

- clock trunk wire off its layers beyond pin access: 31.171 um off M5-M6 on 41
  of 252 partition trunk nets, and 54.731 um off M6-M7 on 27 of 995 tile trunk
  nets, 40.9 um of it on M4 (2,459.612 um in run signoff-4). The specification
  asks for 0. Both figures stand after three attempts each (records closure-9
  and closure-10), so the design is not signed off against this rule.

Mutants: the tile's bench catches 30 of 30 and 20 of 20 (runs function-2,
signoff-6 and signoff-9). Three partition mutants survive, and no test written
from the specification can catch them: 7 (a sub-bank's SRAM write enable stuck
at 1) and 24 (a sub-bank's verdict valid stuck at 1) change nothing at the
ports, and 21 (a bit of the victim table's pick index stuck at 1) changes only
the order of waiting refresh requests, which the specification leaves free.
Record function-2 gives the reasons.

The RTL is frozen at commit f09c715. One change followed, at commit 889977b: a
registered copy of the core reset for each port group, because the core reset
missed setup to the far port registers by 8.3 ps at SS in run tile-route-3.

Timing, power and IR drop rest on the SRAM's typical-only view and are
estimates (e).

| target | limit | rht_subch | rht_tile |
|---|---|---|---|
| sustained ACT rate, every sub-channel | 500 per 1000 cycles | 500 (bench) | 500 (bench, tile testbench) |
| ACT to refresh request, uncontended | at most 10 cycles | 7 at its own ports (the bench's 9 at the tile ports, less the two port registers) | 9 (bench) |
| setup, func, SS / TT / FF | no violation | +8.9 / +156.1 / +189.9 ps (e) | +37.3 / +246.6 / +352.9 ps (e); flat +9.1 ps at SS (e) |
| hold, func, SS / TT / FF | no violation | +22.1 / +14.0 / +9.6 ps (e) | +5.3 / +12.9 / +10.2 ps (e); flat +4.1 ps at FF (e) |
| setup and hold, scan | no violation | +6.49 ns, +9.6 ps (e) | +592 ps, +5.3 ps (e) |
| slew, capacitance | Liberty and SDC limits | pass, worst 309 ps | pass, worst 317.6 ps at SS |
| clock insertion, SS | 600 ps (710 ps on AXI4-Lite) | 258.9 ps mean (e) | 572.8 ps flat, 530.1 ps on AXI4-Lite (e) |
| clock skew, SS | 100 ps across the flat tile | 74.5 ps (e) | 90.8 ps flat (e) |
| clock port skew, SS | 55.5 ps on clk | 22.7 ps | 28.2 ps (mean arrival 501.8 ps) |
| static IR drop per rail | 3% summed (0.5% partition, 2.5% tile) | 0.328% (2.29 mV) (e) | 1.84% (VSS, 12.9 mV) (e); summed 2.17% (VSS, 15.19 mV) (e) |
| DRC, LVS | clean | 0 markers in judged rules (48 of 238 windows), LVS clean | 0 markers in judged rules (548 of 2,738 windows), LVS clean |
| SLVT share | at most 25% | 2.45% | 0.00% |
| unpadded cells, reserved M7 wire | 0, 0 | 0, 0 | 0, 0 |
| clock trunk wire off its layers | 0 | 31.171 um off M5-M6 (open) | 54.731 um off M6-M7 (open) |
| scan shift, 100 MHz | every chain | 4 chains of 1545/1546/1546/1546 pass | 36 chains pass; tile chains 1342/1343/1343/181 |
| coverage, lines and branches | 90% | 99.6%, 98.4% | 99.8%, 99.0% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 100%, 100% |
| power on the bench workload, TT | | 58.72 mW (e) | 479.8 mW (e) |

The partition is 133.440 x 166.848 um (22,264 um2) with 47,495 placed cells. The
tile is 737.280 x 368.640 um (271,790.9 um2). Run records are in `runs/`; the
closing runs are described in records closure-8 to closure-11.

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
| `make tile-final`, `tile-eco`, `tile-abstract` | the tile's flow (about 45 minutes at 8 threads from the tree stage), its scripted ECO and its views; they build the partition's hand-off first |
| `make signoff-tile` | the full `signoff run` of the tile, which needs the partition's own run |
| `make own-checks-tile` | tile floorplan, DFM compliance, SLVT share, scan shift of all 36 chains, summed IR drop and flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and DFM compliance report of both levels in `build/handoff` |
| `make check-bad-cases`, `make scan-bad-cases`, `make flat-bad-cases` | our own checks on their planted faults, each of which must fail |
| `make model` | the Murphi models; installs the Debian package rumur when it is missing |

Tools the project needs, all on the `chip` machine image: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang built in), Verilator 5, Icarus Verilog, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`.
