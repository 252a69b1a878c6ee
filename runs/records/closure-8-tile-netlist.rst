rht_tile netlist, slew and hold on the routed tile, closing runs signoff-2 to signoff-4
=======================================================================================

The closing build was rebuilt from synthesis on a fresh machine: ``make signoff``
on commit 6731398 (run signoff-2, partition at 8 threads, tile at 6). The
partition came out as in run signoff-1, stage for stage (tree stage +24.95 ps
setup and +9.59 ps hold, 12 split buffers and 67 cells changed by its ECO,
sign-off +8.921 ps setup and +9.573 ps hold), and passed again. The tile's first
sign-off run of the closure build failed on three counts.

Findings of run signoff-2 (tile, base variant)
----------------------------------------------

::

   FAIL  structure  fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (output_scan_out_34_buf)
                    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[34]
   FAIL  equiv      fail registers: 1 of 4209 registers' next states differ from the synthesised netlist: u_epoch_timer.cycle[21]
   FAIL  gatesim    fail final/test=workload: fails from seed1, seed2, seed3: BENCH FAIL cycle 640 (workload) ...
   FAIL  electrical fail slew/func/SS: 18 pins over; worst u_config.g_subch[2].stage2_far_weight[7]$_DFF_P_/D 0.4175 ns (at most 0.32) ...
   FAIL  slack      fail hold/func/FF: -0.016675 ns (at least 0), u_event_counters/stage2_events[119]$_SDFF_PN0_/QN to u_event_counters/stage2_events[118]$_SDFF_PN0_/SI; 42 of 9048 endpoints miss

1. **Netlist.** ``port_buffers.tcl`` puts a buffer before each output port that
   is not driven by a buffer of its own, and moves the port onto a new net
   (``scan_out_34_port``). The net that the port left kept the port's name,
   ``scan_out[34]``, and the tree-stage repair had driven it from a wire buffer
   after the epoch timer's ``cycle[21]``, the last flop of chain 34. The database
   held two nets, but the Verilog writer gave the inner net and the port one
   name, which joined them: the port buffer's input read its own output, and
   ``cycle[21]`` read its scan output back through that loop. structure, equiv,
   rtl, the gate-level runs, power and IR drop (which run the workload on the
   final netlist) all failed on it; the layout was as intended. The partition
   has no such net, since its chain ends already had buffers.
2. **Slew.** 18 pins over 320 ps at SS, the worst 417 ps: second-stage
   configuration registers of sub-channel 2 and first-stage event registers
   whose routed wires came out longer than global routing had them. The flow's
   repair at global route had mended all 48 nets that it saw.
3. **Hold.** -16.7 ps at FF on 42 endpoints, mostly scan-in pins of event
   counter stages, read with the routed parasitics. The flow's repair before
   routing had kept 20 ps.

Fixes
-----

- ``tile_final_report.tcl`` (the tile's hook before the final database and
  netlist are written) renames any net that carries an output port's name
  without being that port's net, to ``<port>_inner``, and stops if it can't.
  ``port_buffers.tcl`` is left as it is, since the partition's stages read it;
  the hook covers the tile, the only level where the case arose.
- ``tile_eco.tcl`` follows the partition's ECO (record closure-7): the data nets
  of setup paths under 12 ps get fresh global routes, high-fanout nets on those
  paths are split, then slew, setup (12 ps margin) and hold (10 ps margin) are
  repaired on the routed parasitics, only new and resized cells are legalized,
  with the DFM padding, and their nets are routed again. The tile is judged as
  its ECO variant (``TILE_FINAL_VARIANT ?= eco``).
- The first ECO variant (commit 258af19, run signoff-2b) left two pins over the
  slew limit, and the tile's run failed on those alone among the checks that had
  finished when it was stopped (structure, equiv, rtl, slack, clocks, bench and
  12 more passed). Both are single-load nets from ``wire`` buffers in the AXI
  region to config shadow registers 138 um away. ``repair_design`` on a routed
  block judges nets by their pins alone (EST-0027), so it did not see the wire.
  Commit 64cd0a1 adds a step after the repair: each net with an input pin still
  over the limit on the routed parasitics gets a ``BUFx6f`` halfway between its
  driver and those pins. In run signoff-3 that made it worse: the straight line
  crosses partition 1, so both buffers were legalized beside their loads, and
  their inputs saw 443 ps and 432 ps at SS. electrical was again the only failed
  check among the 23 that had finished (gatesim, power, coverage and routing
  among them). The wires run 286 um, up the left edge of partition 1, along
  the top channel and down again.
- Commit 8e5f562 places the buffer halfway along the routed wire: the wire's
  segments become a graph, and the shortest path from the driver's pin to the
  loads is walked to half its length. For both nets that point lies in the top
  channel at about (123, 358) um.

Figures
-------

Timing rests on the SRAM's typical-only view, so these figures are estimates.
The flow's figures are its final report, which reads the SPEF once for both
corners; sign-off's are its own runs, one corner each.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (base)
     - signoff-2b (ECO, 258af19)
     - signoff-4 (ECO, 8e5f562)
   * - setup, func, SS, flow
     - +48.04 ps
     - +47.56 ps
     - +47.56 ps
   * - hold, flow (ECO's own reading, all corners)
     - -16.67 ps
     - +10.19 ps
     - -1.04 ps after the halfway buffers, which no hold repair follows
   * - slew over 320 ps, SS, sign-off
     - 18 pins, worst 417.5 ps
     - 2 pins, worst 366.6 ps
     - 0 pins, worst 313.1 ps
   * - hold, func, FF, sign-off
     - -16.7 ps, 42 endpoints
     - passes (slack check 30 of 30)
     - +5.9 ps, 0 endpoints
   * - structure, equiv, rtl
     - fail (scan_out[34] loop)
     - pass
     - pass
   * - cells changed by the ECO, nets routed again
     -
     - 147, 290
     - 150, 295 (3 halfway buffers)

Run signoff-4
-------------

``make signoff SIGNOFF_RECORD=--record`` on commit 70e1f46 rebuilt the tile from
its final stage (commit 8e5f562's ECO) and took the partition's stages, whose
inputs had not changed, from signoff-2. Both levels end in SIGNOFF PASS with 29
checks passed. The tile's flow read +47.56 ps setup and no slew, capacitance or
hold violation in its final report. Sign-off read setup +47.6 ps at SS, hold
+5.9 ps at FF, worst slew 313.1 ps, IR drop 1.42% (VDD) and 1.84% (VSS), and no
marker in the judged DRC rules on 548 of 2,738 windows. The ECO's "removed"
count includes the 152,298 fill cells that it takes out and puts back.

Our own scripts in that run: the tile's scan shift could not compile, since
the tree now has ICGx4 and ICGx5 gates with no simulation model; commit 9e27fe1
adds the models and the script passes on the same netlist (36 chains, 53,673
flops). Flat timing passes setup (+9.0 ps at SS) and hold (+0.8 ps at FF) but
reads clk insertion 612.5 ps and skew 173.6 ps at SS, and the tile's trunk wire
off M6-M7 is 2,459.612 um; all three are in ``signoff/pending``.


Worst paths of run signoff-4, func mode, from sign-off's report (estimates):

::

   rht_tile  setup/func/SS  0.047562 ns (at least 0), u_event_counters/stage2_events[126]$_SDFF_PN0_/QN to u_event_counters/g_counter[56].value[31]$_SDFF_PN0_/D
   rht_tile  hold/func/SS   0.011003 ns (at least 0), act_row[56] to g_subch[3].u_act_port.skid_act[5]$_DFF_P_/D
   rht_tile  setup/func/FF  0.36324 ns (at least 0), u_core_reset_sync.sync$_DFF_P_/QN to u_event_counters/g_counter[10].u_icg.u_cell/ENA
   rht_tile  hold/func/FF   0.005934 ns (at least 0), u_config.g_subch[0].stage2_threshold[0]$_DFF_P_/QN to u_config.g_subch[0].stage2_threshold[2]$_DFF_P_/SI
   rht_subch setup/func/SS  0.008921 ns (at least 0), g_subbank[3].u_subbank.s1_addr[0]$_DFF_P_/QN to g_subbank[3].u_subbank.wd_count0[5]$_DFF_P_/D
   rht_subch hold/func/SS   0.02207 ns (at least 0), g_subbank[2].u_subbank.wd_addr[5]$_DFF_P_/QN to g_subbank[2].u_subbank.s1_addr[4]$_DFF_P_/SI
   rht_subch setup/func/FF  0.18986 ns (at least 0), rst_n to g_subbank[4].u_subbank.u_epoch.epoch[228]$_DFF_P_/D
   rht_subch hold/func/FF   0.009573 ns (at least 0), rst_n to g_subbank[5].u_subbank.u_epoch.epoch[216]$_DFF_P_/D

The release bars (``signoff run --release``, run release-1) pass on both levels
with the same databases: 29 checks at ``rht_subch`` and 30 at ``rht_tile``,
whose record check compares the figures that signoff-4 wrote.

Not run or not checked
----------------------

- The halfway buffers come after the hold repair, and the ECO's own reading
  after them was -1.04 ps of hold. Sign-off, one corner at a time with the
  routed parasitics, read +5.9 ps at FF; the script does not repair hold again.

- Runs signoff-2b and signoff-3 were stopped once their electrical check had
  failed, so their drc, IR, levels and mutants checks did not finish (nor
  gatesim and power in signoff-2b).
- ``port_buffers.tcl`` still leaves the port's name on the inner net; a rebuilt
  partition whose chain end lacks a buffer would meet the same case, and its
  final stage has no such hook.
