rht_tile clock insertion, closure of run tile-route-3
=====================================================

Sign-off's clock check passed on tile-route-3 (mean arrival 544 ps on ``clk`` at
SS), but flat timing, which follows the clock into the partitions, read the
insertion of ``clk`` just over the 600 ps limit. ``signoff/pending`` holds:

::

   flat_insertion_clk  602.3 ps of clk insertion at SS against 600 ps, at a partition 0 register (flat_timing.sh on run tile-route-3)

Cause
-----

The notes in ``tile_clock.tcl`` name three places where the tree lost time. The
top-logic region hung off the channel tree, whose trunk took a detour round the
first partition, so its registers came last (587 ps before balancing), and the
other tile registers were balanced up to them. Repeaters 130 um apart added
stages, which made the clock pin of the first upper-row partition 40 ps later
than at 180 um. Under each large clock gate the top buffer of the gate's tree
added a stage without covering distance, 30 ps of the event counters' subtrees.
The partition's flop latency was typed in by hand from run route-1, and only its
latest figure was checked, against the Liberty view.

Fix
---

- The top-logic region gets its own branch of ``clk``, from a root buffer at the
  port straight to the region, and repeaters stand up to 180 um apart.
- A clock gate whose registers need a tree is swapped to ``ICGx4`` and drives
  the children of the tree's top buffer, which is removed.
- ``scripts/partition_latency.tcl`` measures the earliest and latest partition
  flop behind ``clk`` on the hand-off set (netlist, SPEF and SDC), with ``clk``
  driven by a ``BUFx16f`` as in the tile. ``flow/rht_tile.mk`` writes the figure
  before the tree stage, which depends on it. A pair given as
  ``TILE_PARTITION_FLOP_LATENCY`` on make's command line stands in for views
  without a netlist, such as the early views.

Figures
-------

Timing rests on the SRAM's typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-route-3
     - closure build
   * - flat insertion at SS, ``clk`` / ``axi_clk``
     - 602.3 / 582.8 ps
     - 612.5 / 504.6 ps (flat_timing.sh on signoff-4); 64 link-stage registers in the channels arrive at 560 to 613 ps, pending
   * - sign-off mean arrival at SS, ``clk`` / ``axi_clk``
     - 544 / 578 ps
     - 488.7 / 497.9 ps (signoff-4)
   * - tree estimate at SS, partition pins (cap 296 ps) and tile registers
     - 287.2 to 300.8 ps and 571.0 to 592.5 ps
     - pins 239.9 to 256.9 ps, registers 489.5 to 520.3 ps, flat flops 456.1 to 547.6 ps (tile-route-4)
   * - partition flop latency behind ``clk``
     - 225 to 279 ps, set by hand
     - 216.2 to 290.7 ps (signoff-1 hand-off set)
   * - clock slew at SS (sign-off)
     - 38.3 ps
     - 36.6 ps at TT, the corner that sign-off reads it at (signoff-4)

Not run or not checked
----------------------

- The 587, 40 and 30 ps above, the 21 ps by which the SDC's ``BUFx4`` put the
  partition's flops late, and the 110 ps of slew at a ``BUFx24`` at the end of
  180 um of trunk are figures from the scripts' notes without a named run.
- The tree is balanced at SS only. Insertion and skew at FF are read by flat
  timing and sign-off alone.
