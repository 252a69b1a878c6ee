Runs
====

Each run that decided something has a record in ``records/``. Timing is at SS with
5% OCV, 10% on the SRAM and 33 ps setup uncertainty; hold at FF. Every timing
figure rests on the SRAM's typical-only view and is an estimate. Pictures in
``pictures/`` are the flow's own reports, halved by ``scripts/shrink_png.py``:
``rht_subch_route.png`` and ``rht_tile_route.png`` are the ``final_all`` report
of each level's ECO variant, the partition's from runs signoff-6 and signoff-9
(the same bytes) and the tile's from runs signoff-11 (variant eco2) and
signoff-12 (variant eco3, the same bytes), ``rht_tile_clock.png`` the tile's
``final_clocks`` report of the same two runs (the same bytes), and
the two placement pictures come from runs subch-place-r4 and tile-place-1.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - subch-place-r4
     - rht_subch
     - 481631a RTL
     - placement, repaired
     - -3.2
     - -3.9
     - +3.3
     - 0 (trial global route)
     - not run
     - 22,267 die, 6,169 cells
   * - tile-place-1
     - rht_tile
     - 481631a RTL, placeholder partition
     - placement, setup repaired
     - -61.7
     - -570
     - not run
     - 0 (trial global route)
     - not run
     - 226,309 die, 2,607 cells
   * - function-1
     - both
     - af8a172
     - bench 16/16, mutants 18/30
     -
     -
     -
     -
     -
     -
   * - ci-1
     - both
     - a0ea8f5, 685f949
     - CI through global placement; mutants 25/30 partition, 29/30 tile
     -
     -
     -
     -
     -
     -
   * - cts-1
     - rht_subch
     - 41ffdc6 flow, frozen RTL
     - clock tree, SRAMs on leaf nets, repaired
     - +0.02
     - 0
     - -16.8
     -
     -
     -
   * - cts-2
     - rht_subch
     - 2c55602
     - clock tree, SRAMs from their write-data gate's net, repaired
     - +0.23
     - 0
     - +9.96
     -
     -
     -
   * - route-1
     - rht_subch
     - 2c55602
     - GDS, full sign-off run (FAIL: slack, electrical, mutants row)
     - -16.0
     - -571
     - +3.3
     - 0
     - 0
     - 22,264 die, 6,480 cells
   * - eco-1 to eco-5
     - rht_subch
     - b7525ff to 9de2025
     - ECO on route-1; eco-2, eco-3 and eco-5 met DRT-1231 in routing, eco-5
       ended with 311 markers
     - +12.35 (flow's view, before routing)
     -
     -
     -
     - 311 (eco-5)
     -
   * - route-2
     - rht_subch
     - a5bf633
     - GDS, full sign-off run: SIGNOFF PASS
     - +17.9
     - 0
     - +2.9
     - 0
     - 0
     - 22,264 die, 6,486 cells
   * - tile-cts-8
     - rht_tile
     - 0515380 flow, routed partition's views
     - clock tree, repaired
     - +11.4
     - 0
     - +10.0
     -
     -
     - 273,490 die box
   * - tile-route-2
     - rht_tile
     - a5bf633, partition views of route-1
     - GDS, trial sign-off without bench, coverage and mutants, DRC stopped at
       61 of 548 windows
     - -31.2
     - -51
     - -25.2
     - 0
     - 30 markers of V7.M7.EN.1 in 61 windows
     - 271,791 die
   * - tile-route-3
     - rht_tile
     - 4632bed, partition views of route-2
     - GDS, full sign-off run: SIGNOFF FAIL (drc, slack, electrical), 26 checks pass
     - -8.3
     - -16.7
     - -10.2
     - 0
     - 18 (M4.S.2, 548 of 2,738 windows)
     - 271,791 die
   * - tile-eco-1
     - rht_tile
     - 86330ba
     - ECO on tile-route-3, sign-off of slack, electrical, clocks and routing
     - -13.1
     - -31.6
     - met
     -
     - 0 router markers
     -

   * - route-3
     - rht_subch
     - aa34b53
     - GDS, setup -58.45 ps in the flow's final report (one 66-load net on M2-M3)
     - -58.45
     - -1,958
     - +9.6 (flow)
     - 0
     - 0 router markers
     - 22,264 die
   * - signoff-1
     - both
     - f439726
     - ``make signoff``: rht_subch ECO variant of route-3 SIGNOFF PASS (29 checks); tile stopped at its fill step (make -j2 race), resumed run cut off before the tile's run
     - +8.9
     - 0
     - +9.6
     - 0
     - 0 (48 of 238 windows)
     - 22,264 die
   * - tile-route-4
     - rht_tile
     - f439726, partition views of signoff-1
     - routed and filled, sign-off not run
     - +18.1 (global route, flow)
     - 0
     - +20.0 (global route, flow)
     - 0
     - not run
     - 271,791 die
   * - signoff-2
     - both
     - 6731398
     - ``make signoff`` from synthesis on a fresh machine: rht_subch ECO variant SIGNOFF PASS (29 checks, figures equal to signoff-1); rht_tile base variant failed structure, equiv, rtl, gatesim, power and IR (netlist loop at ``scan_out[34]``), slew (18 pins) and hold (-16.7 ps at FF), and its run was stopped before drc; record closure-8
     - +8.9 / +48.0
     - 0
     - +9.6 / -16.7
     - 0
     - 0 (partition)
     - 22,264 / 271,791 die
   * - signoff-2b
     - rht_tile
     - 258af19
     - first tile ECO variant; run stopped after electrical failed on 2 pins (366.6 ps); 18 checks had passed
     - +47.6
     - 0
     - pass
     - 0
     - not run
     - 271,791 die
   * - signoff-3
     - rht_tile
     - 64cd0a1
     - second tile ECO variant; run stopped after electrical failed on 2 pins (443.6 ps, buffers legalized beside their loads); 22 checks had passed
     - +47.6
     - 0
     - pass
     - 0
     - not run
     - 271,791 die
   * - signoff-4
     - both
     - 8e5f562 (tile), 6731398 (partition stages); summary rewritten on 98efd54
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS at both levels (29 checks each); own scripts pass but for flat clk insertion 612.5 ps and skew 173.6 ps and off-layer trunk wire (pending); tile scan shift passes on 9e27fe1
     - +8.9 / +47.6
     - 0
     - +9.6 / +5.9
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - release-1
     - both
     - databases of signoff-4, from checkouts of 70e1f46 (partition) and 9e27fe1 (tile)
     - ``signoff run --release`` on the ECO variants of signoff-4: SIGNOFF PASS at rht_subch (29 checks) and rht_tile (30 checks, record compared)
     - +8.9 / +47.6
     - 0
     - +9.6 / +5.9
     - 0
     - 0
     - 22,264 / 271,791 die
   * - tile-trunk-1
     - rht_tile
     - 2d45648
     - tree to final at 8 threads, base variant; partition edge strips blocked, tree in the channels (record closure-9); flat clk 572.8 ps insertion, 90.8 ps skew
     - +9.1 flat
     - 0
     - -8.8 flat, before the ECO
     - 0
     - not run
     - 271,791 die
   * - tile-trunk-2
     - rht_tile
     - 2d45648 and the guide step of 41f49ef
     - detailed route of tile-trunk-1's global route after ``tile_trunk_guides.tcl``, at 4 threads; trunk wire off M6-M7 54.731 um (465.433 um in tile-trunk-1)
     - not run
     - not run
     - not run
     - 0
     - not run
     - 271,791 die
   * - signoff-5
     - both
     - 8a32126 (tile stages of 2d45648 and 41f49ef at 8 threads), 6731398 (partition stages)
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS at both levels (28 and 29 checks); flat clk insertion 572.8 ps and skew 90.8 ps pass; flat hold -2.1 ps at FF on 5 event-stage registers fed from partition outputs (not in pending); trunk wire off M6-M7 54.731 um
     - +8.9 / +37.3
     - 0
     - +9.6 / +10.2 (+6.6 at SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - signoff-6
     - both
     - 3cb75ca (tile ECO of b1c693f, bench of function-2)
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS at both levels (28 and 29 checks); every own script passes but for off-layer trunk wire (pending); flat setup +9.1 ps, hold +4.1 ps, clk insertion 572.8 ps, skew 90.8 ps; tile mutants 30 of 30 and 20 of 20
     - +8.9 / +37.3
     - 0
     - +9.6 / +10.2 (+5.3 at SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - subch-trunk-2
     - rht_subch
     - 35b39c0 and triple spacing on M3-M4 in rule trunk_spacing
     - global and detailed route of signoff-6's partition tree database at 7 threads (record closure-10); trunk wire off M5-M6 15.087 um on 31 nets (31.171 um before)
     - not run
     - not run
     - not run
     - 0
     - 0 router markers
     - 22,264 die
   * - subch-trunk-3
     - rht_subch
     - f669304 (flow of the partition)
     - as subch-trunk-2, with rule trunk_detail (triple spacing on M3-M4 only) in detailed routing; trunk wire off M5-M6 6.024 um on 13 nets
     - not run
     - not run
     - not run
     - 0
     - 0 router markers
     - 22,264 die
   * - signoff-7
     - both
     - f669304 (partition routes of subch-trunk-3)
     - ``make signoff SIGNOFF_RECORD=--record``, partition from fill, tile from floorplan: SIGNOFF PASS at rht_subch (28 checks; trunk wire off M5-M6 7.400 um), rht_tile's slack check failed on one scan hold path (-16.5 ps at FF) after the ECO round (record closure-10), and the run was stopped before its DRC check and flat timing ended, with no verdict
     - +7.4 / +37.8
     - 0
     - +10.0 / -16.5
     - 0
     - 0 (48 of 238 / not reached)
     - 22,264 / 271,791 die
   * - signoff-8
     - both
     - 202a337 (tile ECO variant eco2)
     - ``make signoff SIGNOFF_RECORD=--record``: SIGNOFF PASS at both levels (28 and 29 checks); flat setup +7.5 ps, hold +4.2 ps, clk insertion 594.1 ps; flat clk skew 120.1 ps at SS against 100 ps (MAKE SIGNOFF FAIL); trunk wire off its layers 7.400 um and 46.953 um; not adopted (record closure-10)
     - +7.4 / +37.8
     - 0
     - +10.0 / +10.1 (+12.2 at SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - signoff-9
     - both
     - 1b362cf (flow of 35b39c0), clean checkout, empty build folder
     - ``make signoff SIGNOFF_RECORD=--record`` at 8 threads, every stage built (3 h 11 min; record closure-11): SIGNOFF PASS at both levels (28 and 29 checks); every own script passes but for off-layer trunk wire (pending); the same figures as signoff-6 to the last digit; flat setup +9.1 ps, hold +4.1 ps, clk insertion 572.8 ps, skew 90.8 ps; hand-off of both levels from this run
     - +8.9 / +37.3
     - 0
     - +9.6 / +10.2 (+5.3 at SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - tile-scan-en-1
     - rht_tile
     - 269c8c1 (content of 8ae6f50), on the partition's early views
     - tree stage at 4 threads, then scan mode read with the scan SDC and placement parasitics (record closure-12): ``scan_en`` hold +31.0 ps at SS and +46.9 ps at FF after three hold buffers at the port, setup +4,190 ps; scan mode worst setup +590.5 ps, hold +14.6 ps
     - +590.5 (scan)
     - 0
     - +14.6 (scan, SS)
     -
     -
     -
   * - signoff-10
     - both
     - 8ae6f50, empty build folder
     - ``make signoff SIGNOFF_RECORD=--record`` at 8 threads (record closure-12): SIGNOFF PASS at rht_subch (28 checks, figures of signoff-9); rht_tile's one-round ECO variant failed hold at FF (-5.4 ps, ``u_event_counters/stage1_events[49]`` to ``[47]``), slew on 3 pins (346.9 ps at SS) and the scan-mode reset crossing; stopped before its DRC check ended
     - +8.9 / +16.8 (flow's final report)
     - 0
     - +9.6 / -5.4
     - 0
     - 0 (48 of 238 / not reached)
     - 22,264 / 271,791 die
   * - signoff-11
     - both
     - 8c408e5 (tile ECO variant eco2), partition stages of signoff-10
     - ``make signoff SIGNOFF_RECORD=--record`` at 8 threads (record closure-12): SIGNOFF PASS at both levels (28 and 29 checks), ``scan_en`` timed in scan mode (worst hold +4.2 ps at SS in the tile); flat setup +9.1 ps, hold +7.6 ps, clk insertion 570.9 ps, flat clk skew 100.7 ps against 100 ps (MAKE SIGNOFF OPEN, pending); trunk wire off its layers 31.171 um and 20.545 um; hand-off of both levels from this run
     - +8.9 / +16.8
     - 0
     - +9.6 / +4.2 (scan, SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - flat-trace-1
     - rht_tile
     - ddcfa7b, empty build folder
     - ``make tile-eco`` at 8 threads, then flat timing (func, SS) of the tree stage with placement parasitics and of the routed base variant with the flow's extraction (record closure-13): tile registers 524.0 to 546.1 ps at the tree stage and 470.2 to 542.2 ps routed, partition flops 486.3 to 572.0 ps and 475.6 to 570.9 ps, flat clk skew 85.6 ps and 100.7 ps
     - +9.1 (flat, routed)
     - 0
     - -2.7 (flat, routed base, before the ECO rounds)
     -
     -
     -
   * - tile-trim-1
     - rht_tile
     - content of cac6ae5, on the base variant of flat-trace-1
     - clock trim at 4 threads (record closure-13): 43 leaf buffers from LVT to RVT, earliest tile register 470.2 to 478.3 ps by the trim's own reading; setup and hold of the base variant unchanged
     - +16.9 (flow)
     - 0
     - -2.7 (flow, before the ECO rounds)
     -
     -
     -
   * - signoff-12
     - both
     - cac6ae5 (tile variant eco3: two ECO rounds and the clock trim), partition and tile stages of flat-trace-1
     - ``make signoff SIGNOFF_RECORD=--record`` at 8 threads (record closure-13): SIGNOFF PASS at both levels (28 and 29 checks); the trim swapped 43 leaf buffers; flat setup +9.1 ps, hold +7.6 ps, clk insertion 570.9 ps, flat clk skew 95.2 ps; scan_en hold +3.1 ps at SS in the tile; trunk wire off its layers 31.171 um and 20.545 um (MAKE SIGNOFF OPEN, pending); hand-off of both levels from this run
     - +8.9 / +16.8
     - 0
     - +9.6 / +3.1 (scan, SS)
     - 0
     - 0 (48 of 238 / 548 of 2,738 windows)
     - 22,264 / 271,791 die
   * - function-2
     - both
     - 1fc57b9
     - bench 16/16 and 15/15; mutants 30/30 and 20/20 tile, 27/30 and 20/20 partition (7 and 24 equivalent, 21 only reorders requests); coverage unchanged
     -
     -
     -
     -
     -
     -

Protocol models
---------------

``make model`` on commit dab9dec (Rumur 2025.02.02, one thread each):

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (s)
     - Result
   * - refresh_protocol
     - 273,918
     - 15
     - no error
   * - subbank_pipeline
     - 930,137
     - 100
     - no error
   * - tile reset alone
     - 2,418
     - 0
     - credit overflow, as expected
   * - scheduler reset alone
     - 508,032
     - 38
     - liveness violated, as expected
   * - hold released by another update
     - 72,323
     - 1
     - detected row forgotten, as expected
   * - in-flight set cleared (protocol)
     - 50,657
     - 1
     - detected row forgotten, as expected
   * - in-flight set cleared (pipeline)
     - 1,131
     - 0
     - stored word differs from the in-order result, as expected
