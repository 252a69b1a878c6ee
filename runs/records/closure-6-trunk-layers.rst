Clock trunks off their layers at both levels, closure of run tile-route-3
=========================================================================

The DFM rule keeps clock trunks, down to each clock gate, on M5-M6 inside the
partition and on M6-M7 in the tile. ``check_dfm.tcl`` measured routed trunk wire
off those layers, beyond 1 um of a pin, at both levels. ``signoff/pending``
holds:

::

   dfm_trunk_rht_subch  71.9 um of clock trunk wire off M5-M6 beyond pin access, on 20 of 219 trunk nets, most of it M4 near leaf buffers (check_dfm.tcl on run route-2)
   dfm_trunk_rht_tile  440.7 um of clock trunk wire off M6-M7 beyond pin access, on 42 of 1,027 trunk nets, mostly M5 and M4 near clock gates of the event counters (check_dfm.tcl on run tile-route-3)

Cause
-----

Both levels give the trunk its layers with ``set_routing_layers -clock``. In its
overflow passes the global router moves an edge that finds no room on those
layers one layer down, out of the clock range. On the partition's tree database
the guides had 145.9 um of M4 on 9 trunk nets (commit 15a5773). The tile's M5 and
M4 near the event counters' clock gates are taken to have the same cause.

Fix
---

The partition's route-layer hook finds the trunk nets by walking from the clock
pin through buffers, inverters and clock gate clock pins, as ``check_dfm.tcl``
counts the trunk. Every trunk net without wire gets the rule ``trunk_spacing``,
with double spacing on the trunk layers. Each trunk edge then costs two tracks, and the router looks for that room
on the net's own layers.

- Commit 15a5773 adds the rule on M5-M6 in ``subch_route_layers.tcl``. On the
  tree database it left 0 um of M4 guide on trunk nets, with no overflow. In the
  closure build the hook gave the rule to 252 trunk nets, and global routing had
  no overflow after 4 extra iterations.
- The same rule on M6-M7 in ``tile_route_layers.tcl`` did not serve the tile. On
  the early-view database of the closure build it went to 1,037 trunk nets, and
  global routing was still overflowing after more than 60 extra iterations,
  dropping the rule net by net (``GRT-0273 Disabled NDR (to reduce congestion)``).
  The same database without the rule reached no overflow after 17 iterations,
  and with the rule but without the M7 blockages it was still overflowing at
  67. The tile's trunk runs in 11.7 um channels beside every
  link, so two tracks an edge do not fit there, and the tile keeps no rule.

The partition's ECO script sources its hook. Nets that already have wires keep
the rule they were routed with.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2 and tile-route-3
     - closure build
   * - partition trunk wire off M5-M6
     - 71.9 um on 20 of 219 nets (route-2)
     - 31.171 um on 41 of 252 nets (signoff-1 and signoff-4)
   * - tile trunk wire off M6-M7
     - 440.7 um on 42 of 1,027 nets (tile-route-3)
     - 2,459.612 um on 46 of 1,068 nets, 2,329 um of it on M5 (signoff-4, ECO variant), still pending
   * - global route overflow, partition and tile
     - 0 and 0
     - 0 and 0 (route-3, tile-route-4)

Not run or not checked
----------------------

- The partition's trial judged guides only, and its tree database is not named
  by run. Route-2's off-layer wire was mostly short M4 near leaf buffers, so only
  ``check_dfm.tcl`` on the routed closure build shows whether the rule removes it.
- The tile's rule was judged at global route only, on the early-view database,
  and its runs were stopped before they ended.
- The extra track that each trunk edge takes is not measured in the channels.
