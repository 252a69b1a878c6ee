rht_subch M4.S.2 at the SRAM pin edge, closure of run tile-route-3
==================================================================

The DRC check of the tile's sign-off run tile-route-3 found one rule that stock
blocks do not break. The markers lie inside the partition copies, so the fix
belongs to the partition's floorplan. ``signoff/pending`` holds:

::

   rht_tile:drc:rule/M4.S.2  18 markers of the 40 nm horizontal M4 spacing in 548 of 2,738 windows (run tile-route-3), all at the left edge of an SRAM inside a partition copy (x 49.76 um in the partition, beside the pins of the SRAMs of sub-banks 2 and 3): the partition's wires to the SRAM's M4 pins, which the partition's own sample of 48 windows did not reach

Cause
-----

The kit's KLayout deck, cut down to M4.S.2 alone, was run on the whole GDS of
partition run route-2. It found exactly 18 markers, all at x 49.74 and 49.777 um
and y 81.456 to 161.904 um. This is where the partition's M5 VSS strap (x 49.704
to 49.824 um) crosses the M4 pin stripes of the second SRAM column, which holds
sub-banks 2 and 3 in R0 with their pin edge at x 49.728 um. The router ends each
pin wire at the pin centre (x 49.740 um), and the VIA45 pads that join the strap
to the SRAM's M4 stripes begin at x 49.777 um. That is 37 nm against the 40 nm
rule. The router does not hold this spacing between its wire ends and the grid's
vias. Every copy in the tile is the same GDS, so all eight carry the markers, and
the tile's windows caught 18 of them in copies 1 and 6.

In route-2, 110 supply vias stood within 64 nm of an SRAM pin edge, all of them
at the second column.

Fix
---

Commit 718232c moves the partition's M5 straps from an offset of 0.3 um to
0.5 um in ``subch_pdn.tcl``, which takes the VSS strap off the pin edge of the
second column.

``sram_pin_clearance.tcl`` lists every supply via from M4 that stands less than
64 nm beyond the pin edge of an SRAM, with the edge taken from the SRAM's
orientation (left for R0, right for MY). Two scripts use it:

- ``subch_global_place.tcl`` stops the partition flow after global placement on
  any such via, before anything is routed to the pins.
- ``check_floorplan.tcl`` reports the count as its item "SRAM pin clearance".

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 and tile-route-3
     - closure build
   * - supply vias within 64 nm of an SRAM pin edge
     - 110 (route-2)
     - 0 (closure build, placement hook and floorplan check)
   * - M4.S.2 markers, one-rule deck on the whole partition GDS
     - 18 (route-2)
     - 0 on 132,407 M4 shapes (ECO variant of route-3)
   * - M4.S.2 markers in the tile's DRC sample
     - 18 in 548 of 2,738 windows (tile-route-3)
     - 0 in 548 of 2,738 windows, drc passes (signoff-4)
   * - partition DRC, judged rules
     - 0 in 48 of 238 windows (route-2)
     - 0 in 48 of 238 windows (signoff-1 and signoff-4)

Not run or not checked
----------------------

- Sign-off samples DRC windows at both levels, so a clean sample does not reach
  every SRAM pin edge. For this rule only the one-rule deck on the whole
  partition GDS does. ``scripts/drc_rule_study.sh`` cuts it from the kit's deck
  at run time, and reports one marker pair on ``tests/cases/m4_tip_spacing.py``,
  two M4 wire ends 37 nm apart.
- The clearance script judges supply vias only. Other M4 spacing at the SRAM
  pins is left to DRC.
