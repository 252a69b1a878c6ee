Runs signoff-10 and signoff-11: STATUS.CORE_RESET and scan_en
==============================================================

Two faults
----------

``STATUS.CORE_RESET`` read 0 after a core reset that ended while the AXI reset
was still asserted. The register process set the bit while ``core_in_reset``
was high and cleared it in every cycle of the AXI reset. ``core_in_reset`` falls
when the partitions leave reset, 10 to 11 cycles after ``rst_n`` rises, and the
AXI reset still held then cleared the bit at the next ``axi_clk`` edge. The
bench's ``axi_reset`` run, extended with a core reset inside a longer AXI reset
and with both release orders at power-up and from a quiet state, failed on the
RTL of commit b01917c::

  BENCH FAIL cycle 80 (axi_reset): STATUS reads 00000000 after power-up, rst_n released 20 cycles before axi_rst_n, expected 00000001
  BENCH FAIL cycle 4020 (axi_reset): STATUS reads 00000000 after rst_n low for 6 cycles inside a 20-cycle AXI reset, expected 00000001
  BENCH FAIL: 5 error(s) in axi_reset

The bit was lost whenever ``axi_rst_n`` rose 9 or more cycles after ``rst_n``.
The AXI reset now clears the bit only in its first cycle, taken from a
registered copy of the synchronized AXI reset, so that a core reset later in the
same AXI reset stays reported. A write of 1 while the core reset acts still
leaves the bit set, since the set comes first. With the change the run passes,
and every other run of the bench passes unchanged.

The scan SDCs of both levels held ``scan_en`` at 1 by case analysis, so no path
started at the port in scan mode, and the functional SDCs hold it at 0. Its paths
to the SE pin of every scan flop, to the test enable of every clock gate and, at
the tile, to the partitions' ``scan_en`` pins were timed in no mode. The case
analysis is gone from both scan SDCs. Scan mode now times the shift paths, the
capture paths and the ``scan_en`` paths together, at 10 ns with the 3 ns / 0 ns
budget at the tile and 3 ns / -25 ps at the partition.

The partition's flow already leaves ``scan_en`` switching in its functional SDC,
so its paths were repaired there against the tighter functional budget. The
partition's timing views are written in the same way and carry setup and hold
arcs on ``scan_en``. The tile's flow held it at 0 everywhere except in the
resize step. Its tree stage now lifts that hold for hold repair, and the SDC that
the stage writes carries it into every later stage. The setup of those paths is
cut in the flow (``set_false_path -setup -from scan_en``), because it is judged
at the 10 ns scan clock in sign-off, while the flow times the 1.111 ns clock.

Trial tile-scan-en-1
--------------------

The tile of this commit was built to its clock tree at 4 threads on the
partition's early views (from the partition's tree stage, placement
parasitics), while the partition was routed. Scan mode was then read on the tree
database with the scan SDC and placement parasitics:

======================================  ==========  ==========
``scan_en`` paths at the tree stage     SS          FF
======================================  ==========  ==========
hold, worst (``g_subch[5].u_act_port``  +31.0 ps    +46.9 ps
SE pins near the port)
setup, worst (clock gate test enable    +4,190 ps
of the event counters)
======================================  ==========  ==========

Hold repair put three ``BUFx2`` at the port (86.3 ps at SS), ahead of the
net's repair buffers. The worst hold in the whole scan mode was +14.6 ps, on a
functional input path, and setup +590.5 ps.

Run signoff-10: the tile's one-round ECO
----------------------------------------

``make signoff SIGNOFF_RECORD=--record`` on commit 8ae6f50 rebuilt both levels at
8 threads in an empty build folder (the machine had been replaced). The
partition passed sign-off (28 checks). The tile's sign-off run of variant
``eco``, the routed tile after one ECO round, failed three checks, and the run
was stopped before its DRC check ended::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 3 pins over; worst u_event_counters/_20209_/A 0.3469 ns (at most 0.32), u_event_counters/stage1_events[48]$_SDFF_PN0_/SI 0.3383 ns (at most 0.32)
  FAIL  slack        28 of 30 items passed
        fail hold/func/FF: -0.005396 ns (at least 0), u_event_counters/stage1_events[49]$_SDFF_PN0_/QN to u_event_counters/stage1_events[47]$_SDFF_PN0_/SI; 1 of 9050 endpoints miss
  FAIL  crossings    4 of 5 items passed
        fail unlisted/scan: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_reset_sync.meta (clk), rst_n (asynchronous) to u_core_reset_sync.meta (clk)

The hold and slew misses are the weakness that run signoff-7 showed (record
closure-10). The round's hold repair ended at +10.0 ps, its slew repair then
buffered five nets halfway on their old routed parasitics (``worst slack min
-1.82`` in the round's log), and the final report read -5.53 ps after routing.
The second round of commit 202a337 (variant ``eco2``), which runs the same
script on the first round's routed database and extracted parasitics, is now
the tile's signed-off variant.

The crossing miss comes from the scan SDC change. With ``scan_en`` switching,
the first stage of each reset synchronizer takes its reset port through the D
input of its scan flop in scan mode too. The tile's configuration lists that
reset crossing for scan mode in an entry of its own, as for the functional mode.

Run signoff-11
--------------

The same command on commit 8c408e5, in the build folder of signoff-10, took the
partition's stages as they were and rebuilt the tile's two ECO rounds, its views
and every run (00:35 to 01:58 UTC). The second round found the first round's
miss and mended it::

  tile_eco: routed timing before the round
  worst slack min -5.40
  [INFO RSZ-0032] Inserted 3 hold buffers.
  worst slack min 10.30
  tile_eco: 1 halfway buffers
  tile_eco: 9 nets routed again

Summary::

  rht_subch              SIGNOFF PASS, 28 of 34 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  rht_tile               SIGNOFF PASS, 29 of 34 checks passed; not applicable: frozen, antenna, rebuilt, faults, record
  check-dfm-subch        FAIL unpadded 0, reserved-track wire 0.000 um, off-layer trunk 31.171 um [pending: dfm_trunk_rht_subch]
  check-slvt-subch       PASS SLVT 2.45% of 47487 logic cells
  scan-shift-subch       PASS 4 chains, 6183 flops
  subch-check-floorplan  PASS 23 of 23 items pass
  fourstate              PASS 394 cycles
  check-dfm-tile         FAIL unpadded 0, reserved-track wire 0.000 um, off-layer trunk 20.545 um [pending: dfm_trunk_rht_tile]
  check-slvt-tile        PASS SLVT 0.00% of 25936 logic cells
  scan-shift-tile        PASS 36 chains, 53674 flops
  check-tile-floorplan   PASS 15 of 15 items pass
  flat-timing            FAIL setup WNS 9.1 ps, hold WNS 7.6 ps, axi_clk insertion 533.7 ps, axi_clk skew 16.1 ps, clk insertion 570.9 ps, clk skew 100.7 ps [pending: flat_skew_clk]
  check-ir-sum           PASS VDD 1.7407%, VSS 2.1706% summed
  MAKE SIGNOFF OPEN (not signed off): every miss is listed in signoff/pending (dfm_trunk_rht_subch, dfm_trunk_rht_tile, flat_skew_clk)

The run itself ended in MAKE SIGNOFF FAIL, because the flat skew was not yet
listed. The summary above was written again from the same results once
``flat_skew_clk`` stood in ``signoff/pending``. Timing, power and IR drop rest on
the SRAM's typical-only view and are estimates.

============  ==========  ==========  ==========  =======================
level, mode   setup SS    setup TT    setup FF    hold SS / TT / FF
============  ==========  ==========  ==========  =======================
subch, func   +8.9 ps     +156.1 ps   +189.9 ps   +22.1 / +14.0 / +9.6 ps
subch, scan   +6,446 ps   +6,557 ps   +6,618 ps   +21.3 / +14.0 / +9.6 ps
tile, func    +16.8 ps    +224.1 ps   +320.0 ps   +6.4 / +15.1 / +10.4 ps
tile, scan    +565.8 ps   +664.2 ps   +730.9 ps   +4.2 / +15.1 / +10.4 ps
============  ==========  ==========  ==========  =======================

In the partition's scan mode the worst setup (+6,446 ps) and the worst hold at
SS (+21.3 ps) are both ``scan_en`` paths, to a clock gate's SE pin and to a slot
flop's SE pin. In the tile's scan mode the worst hold at SS is ``scan_en`` to
``g_subch[5].u_act_port.skid_act[19]`` (+4.2 ps, +24.0 ps at the tree stage on
placement parasitics), and the worst setup is the ``rst_n`` bound. Every other
figure of the partition is that of runs signoff-6 and signoff-9.

=================================  =========================================
tile figure                        run signoff-11 (signoff-9)
=================================  =========================================
worst slew (limit 320 ps)          317.7 ps at SS, 0 pins over (317.6 ps)
clock slew, TT (limit 60 ps)       42.0 ps (39.1 ps)
clock port skew, clk, SS           34.5 ps at a mean of 494.4 ps (28.2 ps)
DRC                                0 markers in judged rules, 548 of 2,738
                                   windows (0)
LVS                                clean (metal traced to pins)
IR drop, VDD / VSS                 1.421% / 1.843%; summed 1.741% / 2.171%
power, bench workload, TT          479.8 mW (479.8 mW)
trunk wire off M6-M7               20.545 um on 25 of 1,043 nets (54.731 um)
flat clk insertion / skew, SS      570.9 ps / 100.7 ps (572.8 / 90.8 ps)
scan chain 35                      182 flops (181)
=================================  =========================================

What stays open
---------------

Flat clk skew over flops is 100.7 ps at SS against 100 ps, from
``u_event_counters/g_counter[1].value[20]`` at 470.2 ps to a partition flop of
``g_subch[7]`` at 570.9 ps. In run signoff-9 the earliest flop sat at 482.0 ps,
so the rebuilt tile clocks its earliest event-counter flops about 12 ps earlier,
while the latest partition flop moved by 1.9 ps. The tile's tree is balanced on
placement parasitics, as record closure-10 found. The cause of the 12 ps was not
traced, and no attempt was made on it. The miss is listed in
``signoff/pending`` as ``flat_skew_clk``. The two trunk-wire rows stay listed,
and the design is not signed off.

Not run or not checked
----------------------

- The tile's one-round variant ``eco`` was not judged to the end in run
  signoff-10: its DRC, mutants and the own scripts did not run.
- ``scan_en`` slack at FF and TT is covered only by the worst hold of the whole
  mode, which lies on other paths; its own figure there was not read.
- The DRC deck ran on the sampled windows of the sign-off command only, and
  only 8 threads were run.
- The bench's new cases were run on the RTL, in the sign-off runs and in a run
  of ``make ci-function-tile`` (tile mutants: 50 caught, one proved
  equivalent); the partition mutants were the same as before (7, 21 and 24
  survive).
