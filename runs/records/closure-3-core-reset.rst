rht_tile core reset to the port groups, closure of run tile-route-3
===================================================================

Run tile-route-3 missed setup at SS on the release of the core reset, and flat
timing put the flop skew of ``clk`` just over its limit because the reset
synchronizer was clocked early. ``signoff/pending`` holds:

::

   rht_tile:slack:setup/func/SS  -8.3 ps at SS in func, 3 of 9,034 endpoints, TNS -16.7 ps (run tile-route-3): the core reset release to the far port registers of sub-channel 5 and one second-stage event register to its counter
   flat_skew_clk  101.9 ps of clk skew among flops at SS against 100 ps, from the core reset synchronizer's second stage, clocked 30 ps ahead on purpose, to a partition 0 register (flat_timing.sh on run tile-route-3)

The worst path runs from ``u_core_reset_sync`` to
``g_subch[5].u_act_port.stall_q`` (*Innisfail-RHT design review*, row R26).

Cause
-----

The second stage of the core reset synchronizer, in the top-logic region, reset
every core register of the tile within one cycle, the port registers of all
eight groups along the bottom channel included. ``tile_clock.tcl`` clocked that
stage 30 ps ahead of the other tile registers to give the reset more of the
cycle. The far group still missed by 8.3 ps, and the early clock set the flat
skew.

Fix
---

- Commit 889977b changes the RTL after freeze, with the reason in the RTL. Each
  port group resets its ACT and refresh registers from a registered copy of the
  core reset (``port_rst_q``), which gives the reset a whole cycle to each group
  and another for the group's fan-out. The port registers follow each edge of ``rst_n`` by
  3 to 4 cycles (*Innisfail-RHT interface*, Clocks and resets).
- Commit 321d3cd places each ``port_rst_q`` in its group's link region.
- Commits 6bc8839 and 5d7609c bring the bench to the new reset timing. A refresh
  request meets the port reset at each of four cycles, and ACTs are held across
  the release with event 6 checked exactly. Both steps fail on port-reset RTL one
  cycle early or late and pass on the RTL (12 of 12 runs).
- ``tile_clock.tcl`` no longer clocks the synchronizer ahead. It is balanced like
  any other tile register, since its far loads are now the eight ``port_rst_q``.

Figures
-------

Timing rests on the SRAM's typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-3
     - closure build
   * - setup, func, SS
     - -8.3 ps, 3 endpoints, TNS -16.7 ps
     - +47.6 ps, 0 endpoints (signoff-4); the worst path no longer starts at the reset synchronizer
   * - flat setup, SS
     - -8.3 ps, 3 endpoints
     - +9.0 ps (flat_timing.sh on signoff-4)
   * - flat flop skew of ``clk``, SS
     - 101.9 ps
     - 173.6 ps, from ``u_config.shadow_window[1]`` to a link-stage register of sub-channel 3, not from the synchronizer (signoff-4); pending, record closure-8
   * - equiv, gatesim
     - pass
     - pass (signoff-4); both failed on the base variant in signoff-2 on a netlist loop (record closure-8)
   * - four-state simulation
     - not in the run's record
     - passes, 394 cycles (signoff-1)

Not run or not checked
----------------------

- The bench runs of 6bc8839 and 5d7609c are on the RTL only.
- Hold on the new ``port_rst_q`` paths at FF is known only from the closure
  build's sign-off.
