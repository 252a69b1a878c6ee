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

The partition `rht_subch` passes its own full `signoff run` on run route-2
(SIGNOFF PASS, all 27 checks that apply). Its DRC sample of 48 of 238 windows
did not reach the left edges of the SRAMs, where the tile's own DRC sample later
found 18 markers of M4.S.2 in two partition copies; the same wires are in every
copy, so this miss belongs to the partition and is open. The tile `rht_tile`
is routed to GDS with the partition's hand-off views (run tile-route-3) and has
had a full `signoff run`, which ends in SIGNOFF FAIL: 26 checks pass, among them
LVS, IR drop, power, clocks, equivalence, gate-level simulation, crossings and
levels, and drc, slack and electrical fail. Its misses are small setup and hold
violations, slew on the repeaters of the event links, 18 DRC markers at SRAM
pins inside two partition copies, clock trunk wire off M6-M7, and a flat clock
insertion and skew 2.3 ps and 1.9 ps over their limits.
Each miss is listed with its figure in `signoff/pending`, and the record of each
run is in `runs/records`.

The RTL is frozen at commit f09c715: `rtl/` is unchanged since then, and a
later RTL change needs a reason from a report, a review or a failing test.

Partition figures come from run route-2 (flow of commit a5bf633, sign-off on
commit 3ad8364), tile figures from run tile-route-3 (flow of commit 4632bed,
sign-off on commit 1479df9), unless another run is named. Timing, power and IR
drop rest on the SRAM's typical-only view and are estimates (e).

| target | limit | rht_subch (route-2) | rht_tile (tile-route-3) |
|---|---|---|---|
| sustained ACT rate, every sub-channel | 500 per 1000 cycles | 500 (bench) | 500 (bench) |
| ACT to refresh request, uncontended | at most 10 cycles | 9 (bench) | 9 (bench) |
| setup, func, SS | no violation | +17.9 ps (e) | -8.3 ps, 3 endpoints, TNS -16.7 ps (e) |
| setup, func, TT and FF | no violation | +112.5 ps, +154.8 ps (e) | +166.2 ps, +270.8 ps (e) |
| hold, func, SS / TT / FF | no violation | +18.8 / +11.8 / +2.9 ps (e) | +0.2 / -0.4 / -10.2 ps, 27 endpoints at FF, TNS -97.2 ps (e) |
| setup and hold, scan | no violation | +6.46 ns, +2.9 ps (e) | +580 ps, -10.2 ps at FF (e) |
| slew, capacitance | Liberty and SDC limits | pass | 43 pins over 320 ps slew at SS, worst 442 ps |
| clock insertion, SS | 600 ps (710 ps on AXI4-Lite) | 263 ps mean inside the partition (e) | flat: 602.3 ps on `clk`, 582.8 ps on `axi_clk` (e) |
| clock skew, SS | 100 ps across the flat tile | 52 ps (e) | flat: 101.9 ps among flops on `clk`, 8.6 ps on `axi_clk` (e) |
| static IR drop per rail | 3% summed (0.5% partition, 2.5% tile) | 0.349% (2.45 mV) (e) | 1.42% VDD, 1.84% VSS (e) |
| DRC, LVS | clean | 0 markers in judged rules, LVS clean | 18 markers of M4.S.2 at SRAM pins inside two partition copies (548 of 2,738 windows), LVS clean |
| SLVT share | at most 25% | 1.84% | 0.00% |
| unpadded cells, reserved M7 wire | 0, 0 | 0, 0 | 0, 0 |
| clock trunk wire off its layers | 0 | 71.9 um off M5-M6 | 440.7 um off M6-M7 |
| scan shift, 100 MHz | every chain | 4 chains of 1545/1546/1546/1546 pass | 36 chains pass (32 through the partitions, 3 of 1340 and one of 181 flops) |
| coverage, lines and branches | 90% | 99.6%, 98.4% | 99.8%, 99.0% |
| mutants caught | 85% of 30, 70% of 20 | 90%, 100% | 96.7%, 90% |
| utilization at start, channels | 52%, at most 12 um | 52.0% (subch-place-r4) | channels 11.712 and 11.520 um |
| power on the bench workload | | 58.77 mW (e) | 479.15 mW, 470.19 mW of it in the partitions (e) |

The partition is 133.440 x 166.848 um (22,264 um2) with 46,985 placed cells. The
tile is 737.280 x 368.640 um (271,790.9 um2, of which the L covers 226,492.4 um2).
Flat timing (`make flat-timing`, both levels' sign-off netlists and SPEFs) reads
setup -8.3 ps at SS and hold -22.9 ps at FF (61 endpoints, tile config registers
into partition input registers), where the tile's own sign-off, which times the
partition by its Liberty view, reads -10.2 ps on 27 endpoints.

The scripted ECO on the routed tile (run tile-eco-1, `make tile-eco`) closes hold
at every corner in sign-off's view with 201 buffers and routes clean, but leaves
setup at -13.1 ps on five event-link endpoints and 14 slew misses up to 617 ps,
so the full sign-off run stands on tile-route-3.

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
| `make tile-final`, `tile-eco`, `tile-abstract` | the tile's flow (about 70 minutes at 6 threads), its scripted ECO and its views; they build the partition's hand-off first |
| `make signoff-tile` | the full `signoff run` of the tile, which needs the partition's own run |
| `make own-checks-tile` | tile floorplan, DFM compliance, SLVT share, scan shift of all 36 chains, summed IR drop and flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC, pin order and DFM compliance report of both levels in `build/handoff` |
| `make check-bad-cases`, `make scan-bad-cases`, `make flat-bad-cases` | our own checks on their planted faults, each of which must fail |
| `make model` | the Murphi models; installs the Debian package rumur when it is missing |

Tools the project needs, all on the `chip` machine image: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang built in), Verilator 5, Icarus Verilog, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`.
