rht_tile hold at the partition pins, closure of run tile-route-3
================================================================

Run tile-route-3 missed hold at FF and TT in both modes on paths from the tile
into partition input pins, and flat timing read the same paths about 12 ps worse
than the partition's Liberty view. ``signoff/pending`` holds, among others:

::

   rht_tile:slack:hold/func/FF  -10.2 ps at FF, 27 of 9,032 endpoints, TNS -97.2 ps (run tile-route-3): scan_in ports and tile config registers into partition input pins; the flow's repair read them as met with global-route parasitics
   rht_tile:slack:hold/func/TT  -0.4 ps at TT, 1 endpoint (run tile-route-3): scan_in[1] into partition 0's scan input, whose Liberty hold time exceeds the port's path
   flat_hold  -22.9 ps at FF on 61 endpoints and -2.2 ps at SS on 5, tile config registers and scan_in ports into partition input registers, where the partition's Liberty view reads -10.2 ps (flat_timing.sh on run tile-route-3)

Cause
-----

The tile's hold repair kept 10 ps in hand and read these paths with placement
and global-route parasitics, and the routed tile read them 10 to 25 ps shorter at
FF. The partition's inputs took a minimum delay of 0, so no copy held a margin of
its own, and the gap between its view and flat timing fell to the tile.

A timing view written with several corners loaded takes the slow corner's
clock-to-output at the fast corner as well, which hides hold at the tile. That
is not the cause here. ``write_abstract.tcl`` and the abstract targets of
``flow/rht_subch.mk`` and ``flow/rht_tile.mk`` already write one corner per
session, as they have since commit 2c55602, before run route-2.

Fix
---

- Commit 40ae6a6 gives the partition's inputs a minimum delay of -25 ps against
  the mean clock arrival, in the functional and the scan SDC. Every copy then
  carries its own margin, paid for with hold buffers on the pin-to-register paths
  inside the partition (*Innisfail-RHT plan*, Port budgets). It counts only once
  the tile is timed with views rebuilt from the changed partition.
- Commit 321d3cd raises the tile's ``HOLD_SLACK_MARGIN`` in
  ``flow/rht_tile/config.mk`` from 10 to 20 ps.

Figures
-------

Timing rests on the SRAM's typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 and tile-route-3
     - closure build
   * - tile hold, func and scan, FF
     - -10.2 ps, 27 endpoints, TNS -97.2 ps
     - +5.9 ps, 0 endpoints (signoff-4, partition views of the closing build)
   * - tile hold, func and scan, TT
     - -0.4 ps, 1 endpoint
     - +15.6 ps (signoff-4)
   * - flat hold, FF and SS
     - -22.9 ps on 61 and -2.2 ps on 5 endpoints
     - +0.8 ps at FF and +12.9 ps at SS, 0 endpoints (flat_timing.sh on signoff-4)
   * - partition hold, func, FF
     - +2.9 ps (route-2)
     - +9.57 ps (signoff-1, ECO variant of route-3)
   * - partition hold buffers, tree and global route
     - 885 and 83 (route-2)
     - 943 and 60 (route-3), 55 more in its ECO
   * - tile hold buffers at global route
     - 214
     - 1,893, after 2,252 at the tree (tile-route-4)

Not run or not checked
----------------------

- The margin takes up the 12 ps between the partition's view and flat timing,
  but nothing explains that gap yet.
- No tile figure with the margin is recorded before the closure build.
