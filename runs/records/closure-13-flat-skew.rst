Run signoff-12: flat clk skew and the clock trim
================================================

Run signoff-11 passed sign-off at both levels, but flat timing read 100.7 ps of
clk skew over the flat tile's flops at SS, against the 100 ps limit::

  flat_skew_clk  100.7 ps of clk skew over the flat tile's flops at SS against the 100 ps limit ...
                 from u_event_counters/g_counter[1].value[20] at 470.2 ps to a flop of g_subch[7] at 570.9 ps

The machine had been replaced, so ``make tile-eco`` rebuilt both levels on
commit ddcfa7b in an empty build folder at 8 threads. The rebuilt layout is that
of run signoff-11: flat timing of its tile read the same 470.2 ps and 570.9 ps.

Trace (trial flat-trace-1)
--------------------------

Flat timing (``scripts/flat_timing.sh``, functional mode, SS only, the
partition's sign-off netlist and parasitics) was run twice on the tile of that
build: on the tree-stage database, with placement parasitics written by the
script's stand-in step, and on the routed base variant, with the flow's
extraction. Each register's latency was then compared between the two.

=====================================  =================  =================
clk latency, SS                        tree stage         routed (base)
=====================================  =================  =================
tile registers                         524.0 to 546.1 ps  470.2 to 542.2 ps
partition flops                        486.3 to 572.0 ps  475.6 to 570.9 ps
flat skew over flops                   85.6 ps            100.7 ps
``g_counter[1].value[20]``             524.0 ps           470.2 ps
=====================================  =================  =================

Of the 3,596 tile registers that both files list, 2,565 arrive 40 to 60 ps
earlier once routed (median 51.3 ps earlier). The partition flops move by a
median of 10.5 ps. The tree script's own estimate on the same placement was a
flat skew of 86.5 ps, with the tile registers balanced to 514 to 551 ps, near
the middle of the partition's flops.

The clock path to ``g_counter[1].value[20]``, read on both databases with
``report_checks`` at SS (late derate included), shows where the time goes. The
path runs from the port through the root of the top-logic region and two BUFx24
repeaters about 180 um apart. Each net of that trunk carries less load once
routed, and each stage is faster:

=====================================  =================  =================
stage: load of the net into it, delay  tree stage         routed
=====================================  =================  =================
``clktree_clk_logic_root_rep725``      33.2 fF, 73.3 ps   19.2 fF, 53.3 ps
``clktree_clk_logic_root_rep726``      33.4 fF, 74.0 ps   21.1 fF, 59.2 ps
``clktree_clk_logic_681``              33.4 fF, 66.7 ps   27.3 fF, 65.9 ps
=====================================  =================  =================

The channel branch behaves in the same way (``clktree_clk_tile_528`` 58.2 to
47.7 ps, ``clktree_clk_tile_530`` 57.4 to 44.4 ps). The tree is built with
every clock wire estimated as M6 (``set_wire_rc -clock -layer M6``, 0.176 fF/um
in the platform's figures). The trunks are routed on M6 and M7, and the
extraction gives them far less capacitance. The partition branch does not gain
the same time: the clock pin of ``g_subch[7]`` is reached at 300.2 ps on the
tree stage and at 302.4 ps routed, since the hops into the partition pins read
slower once routed (``clktree_clk_partition1_pad1175`` 49.7 to 57.2 ps). So the
tile's registers, balanced to the middle of the partition's flops, come out at
their early edge, and the earliest event counters fall below it.

The event counters are the earliest because their leaves are the latest child
of their clock gate at the tree stage and get no pad. The databases of run
signoff-9, whose earliest flop sat at 482.0 ps, were lost with the machine, so
the 12 ps between the two layouts were not traced branch by branch.

The mend
--------

``flow/scripts/tile_clock_trim.tcl`` runs on the routed database of the second
ECO round, with that round's extracted parasitics, as the tile's variant
``eco3`` (``make tile-trim``). It measures every clk register as the flat timing
does, and each partition pin plus the partition's flop latency (216.2 to
290.7 ps). Each leaf that drives a register earlier than the latest flop less
100 ps and a 4 ps margin moves from LVT to the RVT cell of the same footprint:
first the leaf's own buffer or clock gate, then the pads that feed it alone,
one cell a round. No cell moves and no wire changes, so the routed database is
written as it is and only the final report and the GDS are made again. The
partition pins' estimate reads the latest flop 3.5 ps later than flat timing
does, which adds to the margin.

On the base tile (trial tile-trim-1, 4 threads) the trim swapped 41 and then 2
leaf buffers. On the second round's database in run signoff-12 it swapped 43
``BUFx6f_ASAP7_75t_L`` leaf buffers to ``BUFx6f_ASAP7_75t_R``, all under
event-counter clock gates but one (``clktree_clk_leaf95``), in two rounds::

  tile_clock_trim: before: latest flop 574.4 ps, earliest tile register 470.2 ps (under clktree_u_event_counters_g_counter__1___u_icg_u_cell_leaf476), earliest partition flop 478.2 ps, flat skew about 104.2 ps
  tile_clock_trim: every tile register at 478.4 ps or later, none after 574.4 ps
  tile_clock_trim: round 1, 42 cells swapped: ... earliest tile register 478.3 ps ...
  tile_clock_trim: round 2, 1 cells swapped: ... earliest tile register 478.5 ps ...
  tile_clock_trim: 43 cells swapped, 0 leaves still early

Each swap delays its leaf by about 8 ps (``g_counter[1].value[20]`` from
470.2 ps to 478.6 ps). In the trim's session the worst hold at the inputs of the
trimmed registers is +15.1 ps, on the scan input of ``g_counter[7].value[6]``,
and the worst hold of the whole tile stays +10.30 ps, as after the second round.

Run signoff-12
--------------

``make signoff SIGNOFF_RECORD=--record`` on commit cac6ae5, in the build folder
of trial flat-trace-1, took every stage of both levels up to the second ECO
round as it was, and built the trim, the tile's views and every run (06:03 to
07:19 UTC). Summary, with the row ``flat_skew_clk`` taken out of
``signoff/pending`` afterwards (the run itself ended in MAKE SIGNOFF FAIL, since
that row then covered no failure)::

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
  flat-timing            PASS setup WNS 9.1 ps, hold WNS 7.6 ps, axi_clk insertion 533.7 ps, axi_clk skew 16.1 ps, clk insertion 570.9 ps, clk skew 95.2 ps
  check-ir-sum           PASS VDD 1.7407%, VSS 2.1706% summed
  MAKE SIGNOFF OPEN (not signed off): every miss is listed in signoff/pending (dfm_trunk_rht_subch, dfm_trunk_rht_tile)

Timing, power and IR drop rest on the SRAM's typical-only view and are
estimates. The partition's figures are those of run signoff-11 to the last
digit.

=================================  =========================================
tile figure                        run signoff-12 (signoff-11)
=================================  =========================================
setup, func, SS / TT / FF          +16.8 / +224.1 / +320.0 ps (the same)
hold, func, SS / TT / FF           +5.4 / +15.5 / +10.4 ps (+6.4 / +15.1 /
                                   +10.4 ps)
scan setup / hold, SS              +565.8 ps / +3.1 ps (+565.8 / +4.2 ps)
worst slew (limit 320 ps)          317.7 ps at SS, 0 pins over (the same)
clock slew, TT (limit 60 ps)       46.5 ps at ``u_config.shadow_window[9]``
                                   (42.0 ps)
clock port skew, clk, SS           33.6 ps at a mean of 495.3 ps (34.5 ps at
                                   494.4 ps)
DRC                                0 markers in judged rules, 548 of 2,738
                                   windows (the same)
LVS                                clean (metal traced to pins)
IR drop, VDD / VSS                 1.421% / 1.843%; summed 1.741% / 2.171%
power, bench workload, TT          479.8 mW (the same)
trunk wire off M6-M7               20.545 um on 25 of 1,043 nets (the same)
flat clk insertion / skew, SS      570.9 ps / 95.2 ps (570.9 / 100.7 ps)
earliest tile register, flat, SS   478.5 ps (470.2 ps)
flat setup / hold                  +9.1 ps at SS / +7.6 ps at FF (the same)
=================================  =========================================

The flat skew now runs from a partition flop, ``g_subch[0]``'s
``g_subbank[7].u_subbank.issue_tag[2]`` at 475.7 ps, to ``g_subch[7]``'s
``g_subbank[5].u_subbank.g_slot[1].slot_entry[10]`` at 570.9 ps. Both ends lie
inside the partitions, so the 4.8 ps left under the limit are the partition
pins' own spread (about 21 ps routed) and the partition's 74.5 ps of flop
latency spread.

The worst hold paths of the tile's ports lost about 1 ps: ``scan_en`` to
``g_subch[5].u_act_port.skid_act[19]`` in scan mode from +4.2 ps to +3.1 ps, and
``act_row[114]`` to ``g_subch[6].u_act_port.skid_act[12]`` in the functional
mode from +6.4 ps to +5.4 ps at SS. The trim touched neither path. The port
budgets count from the register nearest the mean clk arrival, and that mean
rose from 494.4 ps to 495.3 ps with the 43 swaps. We take the reference's
move to be the cause; it was not traced further. The clock slew at TT rose to
46.5 ps at a register under the one swapped leaf outside the event counters.

What stays open
---------------

The two trunk-wire rows stay listed (records closure-9 and closure-10), and the
design is not signed off against that rule.

Not run or not checked
----------------------

- The trim measures the partitions as their clock pin plus the partition's
  flop latency, not flat. It read the latest flop 3.5 ps later and the earliest
  2.6 ps later than the flat timing did.
- The databases of run signoff-9 were gone, so why that layout's earliest flop
  sat 12 ps later was not traced.
- The trim's arrival procedure repeats the one in ``tile_clock.tcl``, and its
  loading repeats that of ``tile_eco.tcl``. A shared file would change the
  inputs of the tree stage and of both ECO rounds, and rebuild the tile from
  its tree, so they were left as they are.
- The DRC deck ran on the sampled windows of the sign-off command only, and
  only 8 threads were run.
