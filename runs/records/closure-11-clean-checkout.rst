Run signoff-9: ``make signoff`` from a clean checkout
====================================================

Run
---

A fresh clone of commit 1b362cf, with ``build/`` pointing at an empty folder,
ran ``make signoff SIGNOFF_RECORD=--record`` at ``NUM_CORES=8`` (the tile's
sign-off run at 12 jobs, as the Makefile sets). Every stage of both levels was
built from the committed files: partition synthesis to routing, fill, the
partition ECO and its views; tile synthesis to routing, the tile ECO and its
views; then the sign-off run of each level, the own scripts and the summary.
The whole chain took 3 h 11 min (07:20 to 10:31 UTC) and ended with exit code
0. ``make handoff`` then wrote the hand-off set from the same build folder; both
manifests name commit 1b362cf with a clean tree.

Run signoff-9 repeats run signoff-6, whose stages came from three builds of
different commits with the same content, to the last digit: every figure below
is the same, ``runs/signoff.csv`` was rewritten unchanged, and the hand-off
files are the same bytes apart from the date in the SPEF header and the dates
in the GDS records (compared record by record), and the path of the build
folder in the DFM compliance report. The routed pictures ``rht_subch_route.png``
and ``rht_tile_route.png`` halved from this run's ``final_all`` reports are the
same bytes as the committed ones.

Summary
-------

::

  rht_subch              SIGNOFF PASS, 28 of 34 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  rht_tile               SIGNOFF PASS, 29 of 34 checks passed; not applicable: frozen, antenna, rebuilt, faults, record
  check-dfm-subch        FAIL unpadded 0, reserved-track wire 0.000 um, off-layer trunk 31.171 um [pending: dfm_trunk_rht_subch]
  check-slvt-subch       PASS SLVT 2.45% of 47487 logic cells
  scan-shift-subch       PASS 4 chains, 6183 flops
  subch-check-floorplan  PASS 23 of 23 items pass
  fourstate              PASS 394 cycles
  check-dfm-tile         FAIL unpadded 0, reserved-track wire 0.000 um, off-layer trunk 54.731 um [pending: dfm_trunk_rht_tile]
  check-slvt-tile        PASS SLVT 0.00% of 25696 logic cells
  scan-shift-tile        PASS 36 chains, 53673 flops
  check-tile-floorplan   PASS 15 of 15 items pass
  flat-timing            PASS setup WNS 9.1 ps, hold WNS 4.1 ps, axi_clk insertion 530.1 ps, axi_clk skew 15.6 ps, clk insertion 572.8 ps, clk skew 90.8 ps
  check-ir-sum           PASS VDD 1.7407%, VSS 2.1702% summed
  MAKE SIGNOFF OPEN (not signed off): every miss is listed in signoff/pending (dfm_trunk_rht_subch, dfm_trunk_rht_tile)

Timing, power and IR drop rest on the SRAM's typical-only view and are
estimates.

Timing per mode and corner
--------------------------

Worst slack from the slack check of each level's sign-off run. No endpoint
fails in any mode or corner, so TNS is 0 throughout.

============  ==========  ==========  ==========  ==========
level, mode   setup SS    setup TT    setup FF    hold SS / TT / FF
============  ==========  ==========  ==========  ==========
subch, func   +8.9 ps     +156.1 ps   +189.9 ps   +22.1 / +14.0 / +9.6 ps
subch, scan   +6,494 ps   +6,595 ps   +6,629 ps   +22.1 / +14.0 / +9.6 ps
tile, func    +37.3 ps    +246.6 ps   +352.9 ps   +5.3 / +12.9 / +10.2 ps
tile, scan    +592.0 ps   +684.5 ps   +748.3 ps   +5.3 / +12.9 / +10.2 ps
============  ==========  ==========  ==========  ==========

The worst setup path of the partition runs from
``g_subbank[3].u_subbank.s1_addr[0]`` to ``wd_count0[5]`` of the same sub-bank
at SS; that of the tile from the core reset synchronizer's second stage to the
port groups' reset copies. The tile's worst hold paths at SS and TT are
``act_row`` inputs into the port registers of sub-channel 3, and at FF a
``stage1_events`` scan path of the event counters.

Flat timing of both levels' netlists and parasitics (``flat-timing``): setup
+9.1 ps (func SS), +340.0 ps (func FF), +592.0 ps (scan SS), +748.3 ps (scan
FF); hold +14.8 ps at SS and +4.1 ps at FF in both modes; TNS 0 in every run.
clk insertion 572.8 ps (limit 600 ps) at
``g_subch[3].u_subch/g_subbank[5].u_subbank.g_slot[1].slot_entry[10]``, clk skew
90.8 ps (limit 100 ps), axi_clk insertion 530.1 ps (limit 710 ps), axi_clk skew
15.6 ps.

Other figures
-------------

=================================  ======================================  ======================================
figure                             rht_subch                               rht_tile
=================================  ======================================  ======================================
worst slew (limit 320 ps)          303.1 ps SS, 309.1 ps FF, 0 pins over   317.6 ps SS, 0 pins over
worst capacitance (23.04 fF)       9.6 fF                                  4.0 fF
clock slew, TT (limit 60 ps)       40.5 ps                                 39.1 ps
clock port skew, clk, SS           22.7 ps                                 28.2 ps (41.0 ps at FF)
DRC                                0 markers in judged rules, 48 of 238    0 markers in judged rules, 548 of
                                   windows (15,428 in 14 unjudged rules)   2,738 windows (296,028 in 17 unjudged
                                                                           rules)
LVS                                clean (metal traced to pins)            clean (metal traced to pins)
IR drop, VDD / VSS                 0.320% / 0.328%                         1.421% / 1.843%; summed 1.741% / 2.170%
power, bench workload, TT          58.72 mW                                479.8 mW
SLVT share                         2.45%                                   0.00%
unpadded cells, reserved M7 wire   0, 0.000 um                             0, 0.000 um
trunk wire off its layers          31.171 um off M5-M6 (pending)           54.731 um off M6-M7 (pending)
die area                           22,264 um2                              271,790.9 um2
=================================  ======================================  ======================================

What stays open
---------------

The two DFM rows for clock trunk wire off its layers stay in
``signoff/pending`` after three attempts each (records closure-6, closure-9 and
closure-10); the design is not signed off against that rule.

Not run or not checked
----------------------

- The DRC deck ran on the sampled windows that the sign-off command draws (48
  of 238 and 548 of 2,738); other seeds were not run.
- The run was made at 8 threads only; other thread counts give other routes
  and were not run.
