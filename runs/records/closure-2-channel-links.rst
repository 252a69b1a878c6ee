rht_tile links over the partitions, closure of run tile-route-3
===============================================================

The electrical check of run tile-route-3 found slew over the limit at every
corner in both modes, always on the repeaters of the event links.
``signoff/pending`` holds six such rows, among them:

::

   rht_tile:electrical:slew/func/SS  43 pins over the 320 ps limit, worst 442 ps (run tile-route-3): repeaters of event links whose wire crosses a partition, where no repeater can stand

The ECO round tile-eco-1 could not buffer these nets (RSZ-0075). The message of
commit 0baac81 also gives "-8.3 ps event setup" for tile-route-3. That figure is
wrong. The -8.3 ps is the core reset path to the port registers of sub-channel 5
(record closure-3), not an event link.

Cause
-----

Every partition pin was on the bottom edge, while the event counters and
configuration registers are in the top-logic region at the upper left. The lower
row's links therefore started in the bottom channel, below the partitions they had
to pass. The partition abstracts block every layer below M7, so the router took
these links over the partitions on M7, where repair cannot place a repeater.

Fix
---

- Commit 0baac81 puts the partition's ``evt_`` and ``cfg_`` pins on its top edge,
  the events in the channel between SRAM columns 0 and 1 and the configuration
  between columns 2 and 3. The lower row's links then run along the middle
  channel and the upper row's along the top channel. ``check_floorplan.tcl`` now
  judges the pin groups on both edges and fails a top pin within 0.5 um of an
  SRAM column.
- Commit 321d3cd places each first event stage on the row just outside its pin
  and the second 55% of the way to the counters on the same row. Both
  configuration broadcast stages go on the pin's channel row.
- Commit aa34b53 blocks M7 over every partition after the tree
  (``tile_channels.tcl``), so that every tile net keeps to the channels, and puts
  the first stall event stage beside its ACT port register. A tile run to global
  route on the early partition views (``make subch-early-abstract``) had shown a
  stall link across a lower partition with 570 ps of slew.

Figures
-------

Slew is read with partition views that rest on the SRAM's typical-only view, so
these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-3
     - closure build
   * - slew over 320 ps, SS / TT / FF, func and scan alike
     - 43 / 39 / 43 pins, worst 442 ps at SS
     - 0 pins, worst 313.1 ps at SS (signoff-4, ECO variant); the base variant had 18 pins, worst 417.5 ps (signoff-2), and the ECO mended them (record closure-8)
   * - global route overflow
     - 0
     - 0 (tile-route-4 and signoff-2)
   * - partition floorplan check, pin items
     - pass, every pin on the bottom edge
     - all items pass (signoff-1 and signoff-4)

Not run or not checked
----------------------

- The early-view run has no record of its own. Its 570 ps is a global-route
  figure on views from the partition's tree stage with placement parasitics.
- The channel track figures in *Innisfail-RHT design review*, rows R20 to R22,
  are estimates. No routed tile with M7 closed over the partitions is recorded
  before the closure build.
