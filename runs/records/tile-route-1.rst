rht_tile routing and sign-off, runs tile-route-2 and tile-route-3
=================================================================

Run tile-route-1 was stopped in detailed routing when the outline was found to
widen two channels past 12 um (record tile-cts-1). Both runs here use the
outline that is rounded down, 737.280 x 368.640 um, with channels of 11.712 um
and one of 11.520 um in each direction, which ``check_tile_floorplan.tcl``
passes on the placed tile.

Run tile-route-2
----------------

Commit a5bf633, with the views of partition run route-1, 6 threads. It went from
synthesis to GDS in 66 minutes: 31 to the end of global routing and 29 in
detailed routing, which ended with 0 markers after four passes (5,767, 510, 119
and 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree repair
     - -3.0
     - +9.9
     - 1,286 hold buffers
   * - global route repair
     - +1.9
     - +10.0
     - no overflow, 443 hold buffers
   * - final report
     - -31.2, TNS -51.0
     - not reported
     - event counter read into the AXI read data

A trial sign-off run on it (every check except bench, coverage and mutants,
which CI runs on the same RTL) showed what the next run had to change:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Change
   * - structure
     - the AXI responses are constant and the two byte-offset bits of both
       addresses are unread
     - both as specified, listed under ``[[allow]]`` with their reasons
   * - crossings
     - a scan-mode entry for the reset ports matched nothing, since the scan
       mode is not searched
     - entry dropped
   * - slack
     - setup -31.2 ps at SS on the event links (``stage1_events`` to
       ``stage2_events``, 5 endpoints); hold -25.2 ps at FF on 270 endpoints,
       tile config registers into the partitions' config pins; hold -13.8 ps at
       SS from ``scan_in[9]`` to partition 2
     - setup repair with 20 ps in hand; the second event register placed
       between the first and the counters; hold left to the flow's repair and
       the ECO
   * - electrical
     - 24 pins over the 320 ps slew limit at SS (up to 503 ps), all on repeaters
       of event links that cross partition L1, 200 um from their driver
     - as for setup
   * - ir
     - 2.91% on VDD and 3.67% on VSS against 2.5%, worst at the centres of
       partitions 7 and 0
     - M8 and M9 straps of 1.8 um every 6.25 um instead of 1.6 um every 12.5
       um; bump array a quarter pitch in, which gives partition 0 as many VSS
       bumps as VDD bumps
   * - drc
     - stopped after 61 of 548 windows (25 minutes at 6 threads); one rule that
       stock blocks keep, V7.M7.EN.1, fired 30 times at the ends of the M7
       straps under the outermost M8 straps
     - the 1.8 um M8 straps fit two more cuts, which leaves the end cut
       enclosed; markers of four other rules were left at the windows' edges
       and lie outside the windows that sign-off counts

Placement, grid, routing, power, gatesim, LVS, equiv, rtl, clocks, sdc,
constrained, exceptions, macros and corners passed.

At FF the flow's last repair had read hold as met on the config pins, while a
session with the routed SPEF read -25.2 ps and mended every endpoint with 191
hold buffers. The routed clock wires account for the change, since the tile's
registers hang on chains of pad buffers and the partition pins on long trunks.

Run tile-route-3
----------------

Commit 4632bed, with the hand-off views of partition run route-2, 6 threads,
from synthesis (the grid and the setup margin are in the first stages). Against
tile-route-2 it has the denser M8 and M9 grid and the moved bump array, setup
repair with 20 ps in hand, the second event register placed 55% of the way from
the first to the counters, and a clock tree script that balances the tile's
registers to the partition's flops (225 to 279 ps behind its pin) and caps the
partition pins at 296 ps, with repeaters spaced evenly along ways that cross no
partition. Placement took 14 minutes, the tree 7, global routing 9, detailed
routing 30 (5,116, 512, 150 and 0 markers) and the final report 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - clock tree
     - +20.1
     - -55.0
     - partition pins 287.2 to 300.8 ps, tile registers 571.0 to 592.5 ps, axi_clk
       582.9 to 590.3 ps (script's estimate at SS); hold repair stopped at the
       ``scan_in`` ports of chains 32 to 34 (RSZ-0064)
   * - global route repair
     - +20.0
     - +10.0
     - no overflow (M2 11%, M3 15%, M7 2%), 214 hold buffers
   * - routed, own session with the flow's SPEF
     - -8.3, TNS -16.8
     - -17.7, TNS -114
     - slew over the limit on the repeaters of the event links

The routed tile has 329,887 um of wire and 229,440 vias. The design area is
182,316 um² of cells and macros (68% of the core).

ECO, run tile-eco-1
-------------------

``make tile-eco`` on the routed database of tile-route-3 (``tile_eco.tcl``, 4
threads, 47 minutes with the final report and GDS). The round read the flow's
SPEF for each corner, fixed 17 slew violations with 11 buffers, resized 4 cells
for setup (the repair could not buffer the event repeaters' nets, RSZ-0075),
added 201 hold buffers, legalized only new and resized cells with every other
cell locked and padded, and routed the 424 nets that changed again. The router
went 1,140, 19, 16 and 0 markers. A first start stopped before routing because
``detailed_route`` no longer takes ``-bottom_routing_layer`` (DRT-0509).

``signoff run -D variant=eco --only slack,electrical,clocks,routing`` on the
result:

.. list-table::
   :header-rows: 1

   * - Item
     - tile-route-3
     - tile-eco-1
   * - setup, func, SS
     - -8.3 ps, 3 endpoints
     - -13.1 ps, 5 endpoints, all second-stage event registers into counters
   * - hold, TT and FF
     - -0.4 ps and -10.2 ps (27 endpoints)
     - met at every corner
   * - slew over 320 ps at SS
     - 43 pins, worst 442 ps
     - 14 pins, worst 617 ps
   * - routing
     - pass
     - pass

The ECO closes hold but leaves the event links, whose repeaters cannot stand
over the partitions they cross, slightly worse in setup and with fewer but
slower slew misses. The full sign-off run stands on tile-route-3; the ECO
database is not taken further.

Sign-off of tile-route-3
------------------------

``signoff run signoff/rht_tile.toml -j 10 --record`` took 90 minutes, 64 of them
in DRC on 548 of the die's 2,738 windows, beside the ECO and flat timing. It
ended in SIGNOFF FAIL: 26 checks passed, and drc, slack and electrical failed.
The pending rows for slack and electrical were written while the run was in
progress, and the DRC markers were new.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup SS -8.3 ps (3 endpoints, TNS -16.7 ps), TT +166.2, FF +270.8 ps;
       hold SS +0.2, TT -0.4 ps (1 endpoint), FF -10.2 ps (27 endpoints, TNS
       -97.2 ps); scan setup +580 ps at SS, hold as in func
   * - electrical
     - 43 pins over the 320 ps slew limit at SS, worst 442 ps, on event repeaters
   * - drc
     - 18 markers of M4.S.2 (40 nm horizontal M4 spacing), all at the left edge
       of an SRAM inside partition copies 1 and 6 (x 49.76 um in the partition),
       where the partition's wires reach the SRAM's M4 pins; 300,289 markers in
       17 rules that stock blocks break too
   * - ir
     - 1.42% (9.96 mV) on VDD and 1.84% (12.9 mV) on VSS, from 1,170 and 641
       source points
   * - clocks
     - mean arrival 544 ps on clk and 578 ps on axi_clk at SS, skew 74.2 ps among
       the tile's own registers, port skew 40 ps, clock slew 38.3 ps
   * - power
     - 479.15 mW on the bench workload, 470.19 mW of it in the eight partitions
   * - lvs, equiv, rtl, gatesim, crossings, levels
     - pass; levels found the partition's own run passing on the same GDS
   * - coverage, mutants
     - 99.8% of lines and 99.0% of branches; 96.7% of 30 and 90% of 20 caught

The tile's own checks on the same database: ``check_tile_floorplan`` passes
(channels 11.712 and 11.520 um, notch empty, pins on their edges);
``check_dfm`` finds 0 unpadded of 6,238 padded cells and no wire on reserved M7
tracks, but 440.7 um of trunk wire off M6-M7 on 42 of 1,027 trunk nets, most of
it M5 and M4 on the nets below the event counters' clock gates; ``check_slvt``
0.00% SLVT; ``scan_shift.sh`` shifts all 36 chains (53,665 flops, 32 through the
partitions, three of 1,340 and one of 181 in the tile) under Verilator;
``check_ir_sum`` gives 1.77% on VDD and 2.19% on VSS for both levels together.

Flat timing (``make flat-timing`` on both levels' sign-off netlists and SPEFs,
41 minutes at 2 threads) reads setup -8.3 ps at SS, hold -2.2 ps at SS and
-22.9 ps at FF (61 endpoints, tile config registers and ``scan_in`` ports into
partition input registers), clk insertion 602.3 ps at a partition 0 register
and flop skew 101.9 ps from the reset synchronizer's second stage, which is
clocked 30 ps ahead on purpose. ``axi_clk`` reaches 582.8 ps with 8.6 ps of
skew. The partition's Liberty view reads the same hold paths about 12 ps better
than flat timing.
