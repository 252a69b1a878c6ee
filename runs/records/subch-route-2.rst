rht_subch second routing and sign-off run, run route-2
======================================================

Run route-1 missed setup at SS by 16.0 ps in sign-off's extraction and left the
four ``scan_out`` ports without a buffer. The ECO that was to mend both on the
routed block never produced a clean database (record subch-eco-1), so we fixed
both in the flow and took the partition again from its clock tree, on the
placement of route-1 and commit a5bf633.

- Setup repair keeps 25 ps in hand after the tree and after global routing
  (``SETUP_SLACK_MARGIN``). In route-1 the worst path lost 11 ps from global
  route to the routed block in the flow's view, and sign-off read it 5 ps slower
  again.
- ``port_buffers.tcl``, sourced in the POST_CTS hook, puts a ``BUFx4`` beside
  each output pin that is not driven by a buffer of its own. The flow buffers
  the ports at global placement, before the chains are stitched, so only the
  four scan outputs needed one.

The tree is the same as in route-1, since its inputs did not change. The run
took 99 minutes at 8 threads, 70 of them in detailed routing (18.5 GB).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells changed
   * - clock tree repair
     - +25.5
     - +9.96
     - 520 resized (476 Vt swaps), 885 hold buffers
   * - global route repair
     - +25.0
     - +10.0
     - 454 resized, 5 buffers, 83 hold buffers
   * - final report
     - +17.95
     - not reported
     - none

Global routing had no overflow (M2 39%, M3 41%, M4 12%, M5 10%, M6 3%). The
router's passes went 13,710, 1,941, 1,277, 19, 2, 2 and 0 markers. Wire length is
299,718 um with 527,031 vias.

Sign-off
--------

``signoff run signoff/rht_subch.toml -j 8 --record`` ended in SIGNOFF PASS after
24 minutes: 27 checks passed and frozen, antenna, rebuilt, levels, goals,
faults and record had nothing to judge. A first start of the run was stopped by
hand, because the two pending rows of route-1 would have failed as stale.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - setup, func, SS / TT / FF (ps)
     - -16.0 / +85.9 / +136.0
     - +17.9 / +112.5 / +154.8
   * - hold, func, SS / TT / FF (ps)
     - +3.3 at FF
     - +18.8 / +11.8 / +2.9
   * - setup, scan, SS (ns)
     - +6.42
     - +6.46
   * - TNS, every mode and corner (ps)
     - -571 at SS in func
     - 0
   * - electrical
     - four scan outputs without a buffer
     - pass
   * - clock latency (mean) and skew at SS (ps)
     - 264, 53
     - 263, 52
   * - static IR drop
     - 0.349% (2.45 mV)
     - 0.349% (2.45 mV)
   * - DRC (judged rules), LVS
     - 0, clean
     - 0 (14,970 markers in stock rules), clean
   * - power on the workload
     - 58.75 mW
     - 58.77 mW, 44.57 mW of it in the SRAMs
   * - coverage, lines and branches
     - 99.6%, 98.4%
     - 99.6%, 98.4%
   * - mutants caught, main and control
     - 90%, 100%
     - 90%, 100%
   * - placed cells, utilization
     - 46,923, 56.4%
     - 46,985, 56.5%

Timing, power and IR drop rest on the SRAM's typical-only view, so they are
estimates. DRC ran on 48 of the die's 238 windows, as sign-off samples a die of
this size.

Own checks on the routed block
------------------------------

- ``check_slvt``: 1.84% SLVT (864 of 46,977 logic cells), limit 25%.
- ``check_dfm``: 0 unpadded of 13,334 padded cells, no M7 wire, but 71.850 um
  of trunk wire off M5-M6 beyond 1 um of a pin, on 20 of 219 trunk nets, most of
  it short M4 stretches near leaf buffers (up to 10.8 um on one net). This stays
  in signoff/pending as ``dfm_trunk_rht_subch``.
- ``scan_shift.sh``: four chains of 1545, 1546, 1546 and 1546 flops shift zeros,
  ones and a random pattern at 10 ns under Verilator.

The hand-off views (``make handoff-subch``) were written from this database and
are what the tile flow reads.
