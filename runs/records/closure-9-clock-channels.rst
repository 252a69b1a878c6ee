rht_tile clock tree in the channels, closure of run signoff-4
==============================================================

Run signoff-4 passed sign-off at both levels, but flat timing missed the clock
limits and the tile's trunk wire was far off its layers. ``signoff/pending`` held:

::

   dfm_trunk_rht_tile  2459.612 um of clock trunk wire off M6-M7 beyond pin access, on 46 of 1,068 trunk nets, 2,329 um of it on M5 ...
   flat_insertion_clk  612.5 ps of clk insertion at SS against 600 ps, at u_config.g_subch[3].stage2_errinj_field[1] ...
   flat_skew_clk  173.6 ps of clk skew among flops at SS against 100 ps ...

Cause
-----

We compared each register's clock latency in flat timing of signoff-4 with the
tree script's own estimate on the tree database (placement parasitics, clock
wire on M6). The registers of the top-logic region agreed within 4 ps. The
link-stage registers in the channels were up to 101 ps late, and the partition
clock pins, which the script had balanced to 240 to 257 ps, came out at about
226 to 305 ps (partition 3 the latest, partition 5 the earliest).

Every net that was late crossed a partition. ``tile_clock.tcl`` drew trunk wires
straight up across the partitions on the understanding that M7 stays open there,
but ``tile_channels.tcl``, which runs after the tree, blocks M7 over every
partition (record closure-2). The router found another way: the partition's
abstract blocks M1 to M6 only from 1.08 um to 132.354 um of its 133.44 um width,
and leaves its core margin open at both side edges. The global route guides ran
those wires up the open strip on M5, 170 to 185 um at a time (for example
``clktree_clk_part_12_net`` at x 289.56 um, the right edge of partition 2), and
the detailed router followed. That gave the 2,329 um of M5 trunk wire and the
late pins, since M5 has 1.6 times the resistance of M7 and the wires were longer
than the straight lines that the estimate had used. The two slew buffers that the
ECO placed in signoff-3 had met the same strip (record closure-8).

Under the strips, a second cause remained. Even with the strips blocked, the
global router laid about 280 um of planar trunk guide on M4 and M5 (trial global
route on the same tree), on nets that drive only buffers, in the channels and in
the top-logic region, although ``set_routing_layers -clock M6-M7`` was in force.
We take it to be the behaviour that record closure-6 found at the partition, the
router moving edges out of the clock range in its overflow passes, and did not
trace it further.

Fix
---

- ``tile_channels.tcl`` blocks, on M1 to M6, whatever part of each partition's
  box its abstract leaves open, found from the abstract's own blockages. A
  partition's box now belongs to the partition below M7 on every layer.
- ``tile_clock.tcl`` treats the partitions as obstacles in both directions.
  A way that an L or a Z cannot make is searched over the grid of the channels'
  middle lines. Where a way turns back on itself, a repeater stands at the turn,
  so that each net is as long as the placement estimate takes it to be. A node
  that its feed could reach only by turning back stands at the turn.
- The partition pins of each row get their own subtree below a root at the port,
  so that the trunk climbs from the bottom channel to the middle one once, in the
  channel beside the port.
- A third pad size (``BUFx6f_ASAP7_75t_R``, about 19 ps) and a tolerance of 3 ps
  at the partition pins bring the pins within 11 ps of each other. A trial that
  aimed the pins 8 ps after the latest unpadded pin, so that near pins could stay
  unpadded, left them 13.7 ps apart and was dropped (commit 2d45648).
- ``tile_trunk_guides.tcl`` (after global routing) moves every planar guide of
  a trunk net below M6 to M6 or M7 by its direction, with a via stack at each
  end, before the detailed router reads the guides.

Figures
-------

The flow's and flat timing's figures rest on the SRAM's typical-only view, so
they are estimates. Trial runs tile-trunk-1 and tile-trunk-2 were made from the
tree stage of commit 2d45648 at 8 threads; tile-trunk-2 is the detailed route of
tile-trunk-1's global route after ``tile_trunk_guides.tcl``, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - tile-trunk-1
     - tile-trunk-2
   * - tree estimate, partition pins (ps)
     - 239.9 to 256.9
     - 273.3 to 284.4
     - same tree
   * - tree estimate, flat clk flops (ps)
     - 456.1 to 547.6
     - 489.5 to 575.1
     - same tree
   * - flat clk insertion at SS (ps)
     - 612.5 (ECO variant)
     - 572.8 (base variant)
     - not run
   * - flat clk skew at SS (ps)
     - 173.6
     - 90.8
     - not run
   * - flat setup at SS / hold at FF (ps)
     - +9.0 / +0.8
     - +9.1 / -8.8 (base variant, before the ECO)
     - not run
   * - trunk wire off M6-M7 (um)
     - 2,459.612
     - 465.433
     - 54.731

Flat timing of tile-trunk-1 read the tile's base variant with the flow's one
SPEF; its 23 hold misses at FF (-8.8 ps) are scan and configuration paths inside
the tile, which the ECO stage repairs. The remaining off-layer wire of
tile-trunk-2 is mostly ``clktree_clk_tile_563_net`` (27.5 um of M4 in the bottom
channel below partition 0), where the detailed router left the M6 guide.

Closing runs
------------

Run signoff-5 (``make signoff SIGNOFF_RECORD=--record`` on commit 8a32126, the
tile rebuilt from its tree stage at 8 threads with the guide step of commit
41f49ef) passed sign-off at both levels, and flat clock insertion and skew
passed. Flat hold did not:

::

   flat-timing  FAIL setup WNS 9.1 ps, hold WNS -2.1 ps, ... clk insertion 572.8 ps, clk skew 90.8 ps [not in signoff/pending: flat_hold]

The five endpoints are event-stage registers of the tile fed from partition
outputs (``g_subch[5].u_subch/evt_parity[0]`` to ``stage1_events[101]`` and four
more). The tile's sign-off read the same path at +10.2 ps at FF, through the
partition's Liberty view, 12.3 ps more than flat timing, as record closure-5
found for inputs of the partition. The tile's ECO now keeps 16 ps of hold at
every register fed from a partition output, with a ``BUFx2`` before its data pin
(commit b1c693f, 9 buffers). Run signoff-6 (commit 3cb75ca, which also carries
the bench tests of record function-2) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-6
   * - tile setup, func, SS / TT / FF (ps)
     - +47.6 / +258.1 / +363.2
     - +37.3 / +246.6 / +352.9
   * - tile hold, func, SS / TT / FF (ps)
     - +11.0 / +15.6 / +5.9
     - +5.3 / +12.9 / +10.2
   * - tile slew, worst at SS (ps)
     - 313.1
     - 317.6
   * - clock port skew of ``clk`` at SS (ps)
     - 53.6 at a mean of 488.7
     - 28.2 at a mean of 501.8
   * - flat setup at SS / hold at FF (ps)
     - +9.0 / +0.8
     - +9.1 / +4.1
   * - flat clk insertion / skew at SS (ps)
     - 612.5 / 173.6
     - 572.8 / 90.8
   * - flat axi_clk insertion / skew at SS (ps)
     - 504.6 / 19.4
     - 530.1 / 15.6
   * - trunk wire off M6-M7 (um)
     - 2,459.612
     - 54.731
   * - tile power at TT (mW)
     - 479.7
     - 479.8

Both levels pass sign-off in signoff-6 (28 and 29 checks), and every own script
passes but for the trunk wire of both levels, which stays in
``signoff/pending``. The tile's worst hold is now +5.3 ps at SS, on the
``act_row`` input into a port register, which the ECO does not treat. The
partition's own trunk wire (31.171 um) was not worked on.
