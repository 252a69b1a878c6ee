ECO stage of both levels, closure of run tile-route-3
=====================================================

The scripted ECO on the routed tile, run tile-eco-1 (record tile-route-1), closed
hold at every corner with 201 buffers and routed clean. It could not buffer the
event repeaters' nets (RSZ-0075), so setup at SS fell to -13.1 ps on five
second-stage event registers and 14 pins stayed over the slew limit, the worst at
617 ps. The partition's ECO runs eco-1 to eco-5 never gave a clean database
either (record subch-eco-1), and the full sign-off of the tile stood on
tile-route-3. The misses of tile-route-3 came from the floorplan, the clock tree
and the RTL, and were fixed there (records closure-1 to closure-6).

Partition route-3
-----------------

The partition of the closure build (run route-3, from synthesis on commit
aa34b53, 8 threads) routed with no marker, but its final report read setup at SS
-58.45 ps, TNS -1,958 ps, on 60 endpoints of one sub-bank. All of them start at
``g_subbank[4].u_subbank.s1_addr[0]``, whose placement buffer drives 66 loads.
The router ran that net 101 um on M2 and M3 (46 ohm/um), and its farthest load
saw 354 ps of slew and 118 ps of wire delay. Global routing had read setup at
-23.5 ps, and the tree stage at +24.95 ps.

::

   118.0   485.53 v place11149/A (BUFx2_ASAP7_75t_SL)     slew 354.35
   net11150 {'M2': 49.6, 'M3': 51.7, 'M4': 13.6, 'M5': 0.2}   (um, from 6_final.def)

``subch_eco.tcl`` had only swapped threshold voltages. It now repairs slew and
setup on the routed block with buffering and sizing, and three attempts followed.

1. The resizer stopped at once with RSZ-0074 (no global route for the routed net
   ``net11147``), because the router keeps no routes for nets that have wires.
2. The data nets of every path under 12 ps (287 nets) lose their wires and get
   fresh global routes, and the routed parasitics are read again for the rest.
   The repair reached +13.94 ps in the flow's view with 161 cells changed, but
   after detailed routing the same net came out as before: -23.61 ps, TNS
   -252.8 ps, and sign-off of that variant (commit a4b9507) failed on slack
   (-23.6 ps, 31 endpoints) and slew (33 pins over 320 ps, worst 388 ps at SS).
3. Each failing-path net with more than 24 loads is split by location into
   groups of at most 16, each driven by a ``BUFx6f`` at the group's centre, before
   the repair (three nets of 66, 57 and 25 loads, 12 buffers). The repair then
   reached +15.04 ps setup and +10.01 ps hold with 67 cells changed and 408 nets
   routed again.

The third attempt is the committed script. It was run with the same commands as
``make subch-eco`` under a scratch variant name, and its results were moved to
the variant ``eco`` before the closing run.

Tile
----

The tile is now judged as its ECO variant too. ``tile_eco.tcl`` follows the
partition's script and adds a buffer halfway along each long routed wire still
over the slew limit; record closure-8 gives its three rounds in the closing runs
and their figures (SIGNOFF PASS in run signoff-4).

Figures
-------

Timing rests on the SRAM's typical-only view, so these figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3 (base)
     - ECO, attempt 2
     - ECO, attempt 3
   * - setup, func, SS, flow's final report
     - -58.45 ps, TNS -1,958 ps
     - -23.61 ps, TNS -252.8 ps
     - +6.92 ps, TNS 0
   * - setup, func, SS, sign-off
     - not run
     - -23.6 ps, 31 endpoints
     - +8.9 ps (signoff-1)
   * - slew over 320 ps, SS, sign-off
     - not run
     - 33 pins, worst 388 ps
     - 0 (signoff-1)
   * - cells changed, nets routed again
     -
     - 161, 615
     - 67, 408

Not run or not checked
----------------------

- The tile ECO of run signoff-4 is recorded in closure-8.
- The split is a repair on the routed block. The cause, a high-fanout net that
  the router keeps on M2 and M3, is still in the flow and will come back in a
  new build wherever placement repair leaves such a net.
