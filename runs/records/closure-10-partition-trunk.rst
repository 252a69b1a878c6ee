rht_subch clock trunk off M5-M6, closure of run signoff-6
=========================================================

Run signoff-6 passed sign-off at both levels. Our own DFM script still read
clock trunk wire off its layers at both levels, and ``signoff/pending`` held for
the partition:

::

   dfm_trunk_rht_subch  31.171 um of clock trunk wire off M5-M6 beyond pin access, on 41 of 252 trunk nets, short M4 pieces up to 5.2 um beside leaf buffers after the double-spacing rule on the trunk ...

The requirements (Physical, the product DFM rules) keep clock trunks inside a
partition on M5-M6, down to each clock gate, and ask for zero off-layer trunk
length beyond pin access.

Cause
-----

The global route guides were clean where we read them: on the routed database
of signoff-6 the guides of the eight trunk nets with the most off-layer wire
held M4 only in the one-gcell via stacks at their pins (``route.guide`` of the
partition's base variant). The off-layer wire came
from the detailed router, which is not bound by ``set_routing_layers`` and
leaves a guide where another way costs less. ``check_dfm.tcl`` listed 27.691 um
of M4, 2.895 um of M3 and 0.585 um of M2 on 41 nets (routed database before the
ECO, the same figure as after it). We read the wires of the largest ones with the
router's own wire decoder and the DEF:

- ``delaynet_1_clk`` (5.184 um of M4): its M6 guide lay in the gcell row from
  y 114.57 to 115.14 um, which the grid's M6 strap pair (VSS at y 114.476 um,
  VDD at 114.860 um, 0.288 um wide) fills but for one or two tracks. With the
  rule's double spacing no M6 track was left there, and the router ran the
  trunk along M4 at y 115.164 um between two M5 wires.
- ``clknet_6_30__leaf_clk_regs`` (4.016 um): two loads near y 50 um, under the
  M6 strap row, were joined by a 3.4 um M4 wire at y 48.972 um, where the guide
  had them reach M6 3.5 um lower.
- Most of the rest are jogs of 0.096 to 0.24 um on M4 in the middle of an M5
  wire, where the router changes M5 track by way of M4 rather than M6.

We take the common cause to be that the trunk's own layers were the dearer
ones for the router: the rule ``trunk_spacing`` (record closure-6) gave the
trunk double spacing on M5 and M6, and default spacing on M4. The trials below
test that reading.

Fix
---

This fix was in the flow from commit f669304 and was taken out again (see
Decision). The global router keeps rule ``trunk_spacing``, which is what keeps the guides
off M4 (record closure-6); it gains triple spacing on M3 and M4. Before detailed
routing, the new hook ``subch_trunk_rule.tcl`` (``PRE_DETAIL_ROUTE_TCL``) moves
every trunk net to rule ``trunk_detail``, with default spacing on M5 and M6 and
triple spacing on M3 and M4. M5 and M6 are then the cheapest layers for a trunk
net, and a wire on M3 or M4 needs three times the spacing. The partition's ECO routes any
trunk net that loses its wires with the same rule (``subch_eco.tcl``).

Both trials routed signoff-6's tree database (commit 6731398 flow) at 7 threads
each, side by side, and were judged with ``check_dfm.tcl`` on the routed
database of the stock steps (``5_route.odb``):

.. list-table::
   :header-rows: 1

   * - run
     - rule in detailed routing
     - trunk wire off M5-M6
     - router markers
     - total wire
   * - signoff-6 (route-3 database)
     - ``trunk_spacing``: M5-M6 double
     - 31.171 um on 41 nets (M4 27.691, M3 2.895, M2 0.585)
     - 0
     - 301,122 um
   * - subch-trunk-2
     - ``trunk_spacing`` with M3-M4 triple added
     - 15.087 um on 31 nets (M4 11.228, M3 3.490, M2 0.369)
     - 0
     - 301,332 um
   * - subch-trunk-3
     - ``trunk_detail``: M3-M4 triple only
     - 6.024 um on 13 nets (M4 5.750, M3 0.274)
     - 0
     - 301,235 um

Global routing was the same in both trials (384,682 um, no overflow after 4
extra iterations), since M3 and M4 carry only the trunk's pin stacks there. One
more idea was tried at global route only: capacity adjustments over the M5 and
M6 straps (``set_global_routing_region_adjustment``, 112 regions) left the
resources, the guides and the congestion report exactly as before. Why the
router took no account of them was not traced, and the idea was dropped.

Run signoff-7
-------------

``make signoff SIGNOFF_RECORD=--record`` on commit f669304 took the partition's
routed database of subch-trunk-3 (same content of every route input) and went on
from fill: partition ECO and views, then the whole tile from its floorplan,
since the partition's views had changed.

- ``rht_subch``: SIGNOFF PASS, 28 checks. Setup at SS +7.4 ps, hold at FF
  +10.0 ps, worst slew 316.7 ps at SS (limit 320). ``check_dfm.tcl`` on the ECO
  variant: 7.400 um of trunk wire off M5-M6 on 14 of 252 trunk nets (M4 7.126,
  M3 0.274). The ECO rerouted 510 nets and added 1.376 um on
  ``clknet_6_20__leaf_clk_regs``.
- ``rht_tile``: the slack check failed, and every other check that had ended
  passed; the run was stopped before its DRC check ended, so it wrote no
  verdict. One endpoint missed hold in both modes: the scan path from
  ``u_event_counters/stage1_events[45]`` QN to ``stage1_events[47]`` SI, -16.5 ps
  at FF and -9.7 ps at TT. Trunk wire off M6-M7 was 46.953 um on the tile's own
  rebuilt tree.

The run was stopped there, before flat timing.

Tile hold after the ECO
-----------------------

On the tile's routed base variant the path read +27.8 ps at FF (OpenROAD on that
variant's SPEF): the launching register drove a NOR gate and the SI pin over
24.1 fF, with a slew of 391 ps against the 320 ps limit. In the ECO round the
slew repair (``repair_design``) sized the register up to SDFHx2, and the hold
repair put a buffer (``hold5129``) in front of the NOR gate, for a path of its
own. That left the SI pin alone on a short net (netlists of both variants).
The round kept reading the parasitics that it had read from the routed
database, which still gave the net its long wire, and its hold repair ended at
+10.0 ps, its margin. Once routed and extracted again, the path read -16.5 ps
(OpenROAD on the round's own SPEF, and sign-off, agree to 0.1 ps). The launch
and capture clocks were the same in both: 277 ps and 329 ps.

Commit 202a337 added a second ECO round: the same script ran on the first
round's routed database with that round's extracted parasitics, and wrote the
variant ``eco2``. In run signoff-8 it found the path at -16.5 ps and five
endpoints under its 10 ps margin, added 7 hold buffers, rerouted 12 nets, and
ended at +10.0 ps.

Run signoff-8
-------------

``make signoff SIGNOFF_RECORD=--record`` on commit 202a337, from the same build
folder: the partition's stages were current, and the tile ran both ECO rounds
again (the first gave the same result as in signoff-7).

- ``rht_subch``: SIGNOFF PASS, 28 checks, the same database as signoff-7.
  Setup func SS / TT / FF +7.4 / +141.7 / +182.3 ps, hold +15.8 / +12.0 /
  +10.0 ps, scan setup +6.47 ns, slew 316.7 ps, IR drop 0.328%, power 58.75 mW.
- ``rht_tile`` (variant ``eco2``): SIGNOFF PASS, 29 checks. Setup func SS / TT /
  FF +37.8 / +250.5 / +319.2 ps, hold +12.2 / +18.7 / +10.1 ps, scan setup
  +569.5 ps, slew 302.6 ps at SS, IR drop 1.42% VDD and 1.84% VSS, clk port skew
  29.2 ps at a mean of 509.9 ps, power 480.3 mW, DRC 0 markers in the judged
  rules (548 of 2,738 windows), LVS clean.
- Own scripts: trunk wire off its layers 7.400 um (partition) and 46.953 um on 25
  of 1,113 tile trunk nets (M4 36.567 um); SLVT 2.45% and 0.00%; scan shift of
  all chains, four-state run, floorplan checks and summed IR drop (2.17% VSS)
  pass.
- Flat timing: setup +7.5 ps at SS, hold +4.2 ps at FF, clk insertion 594.1 ps
  (limit 600), axi_clk insertion 541.0 ps, all passing; **clk skew over flops
  120.1 ps at SS against 100 ps** (101.6 ps at FF), from
  ``g_subch[7].u_subch/u_table.pending_victims[58]`` to
  ``g_subch[3].u_subch/g_subbank[5].u_subbank.g_slot[1].slot_entry[10]``.
  ``make signoff`` ended in MAKE SIGNOFF FAIL on ``flat_skew_clk``.

Decision
--------

The tile, rebuilt from its floorplan on the new partition views, came out with
its latest flop, in partition 3, at 594.1 ps against 572.8 ps in signoff-6, and
flat clk skew missed its limit, which run signoff-6 met with 90.8 ps. The new
tree was not traced further at the time (see below). A design that meets the
clock limits and misses the DFM rule by 31.171 um is the better hand-off than
one that misses both, so the flow was set back to the state of run signoff-6
(commit 35b39c0's flow, with its databases), and the partition's rule and the
tile's second ECO round stay in commits f669304 and 202a337 for the next build.
The partition's row stays in ``signoff/pending`` with its figure of signoff-6
and the three attempts.

The tile's second ECO round is kept out with them, although it fixed a real
hold miss: that miss arose on signoff-7's tile, and signoff-6's tile, judged on
its one-round variant, passes hold (+5.3 ps at SS). The same stale-parasitics
risk stands in the one-round ECO and is listed as a weakness.

Flat skew of signoff-8, read afterwards
---------------------------------------

Read after run signoff-8 from its databases (build of commit 202a337): the
flat latency table of ``flat-timing`` at SS, and OpenSTA path reports at SS into
a data pin of partitions 2, 3, 6 and 7, once on the tile's tree database with
placement parasitics and once on the routed ECO variant with its extracted
parasitics. The same reports were run on signoff-6's routed tile.

================================  ==============  ==============
figure (SS)                       signoff-6       signoff-8
================================  ==============  ==============
partition flops, each copy        74.5 ps spread  79.8 ps spread
partition clock pins, 8 copies    16.3 ps spread  40.5 ps spread
flat clk skew                     90.8 ps         120.1 ps
================================  ==============  ==============

The flat skew is about the sum of the two rows: the partition's own spread, 5.3 ps
wider under the new trunk rule, and the spread of the tile's tree across the
eight partition clock pins, 24.2 ps wider. The tree stage balanced those pins
to 11.7 ps in signoff-8 (11.1 ps in signoff-6) on placement parasitics. Routed,
the long M6 and M7 trunk stages take 20 to 70 ps more than their estimate, by
branch: partition 3's pin went from 1,261.0 ps (estimate, with the clock edge at
1,111 ps) to 1,385.3 ps, and partition 7's from 1,290.0 ps to 1,348.2 ps. The
trunk nets have the same length and layers in both builds (for example 145.4 um
of M6 between ``clktree_clk_part_lower_11`` and ``clktree_clk_part_lower_12``),
yet that stage reads 51.8 ps in signoff-6 and 39.1 ps in signoff-8. The tile's
tree is balanced only on placement parasitics, and signoff-6 met the skew limit
because the routed errors of its branches happened to cancel. What would be
tried next: balance the partition-pin branch again after global routing, on
global-route parasitics, before detailed routing.

What is left
------------

The 6.024 um of subch-trunk-3 lie on 13 nets, and the ECO of run signoff-7 left
7.400 um on 14. The largest are M4 wires beside clock buffers, some under the M6
strap rows: ``clknet_6_19__leaf_clk_regs`` runs 3.6 um of M4 at y 23.3 um, under
the pair at 22.94 to 23.61 um (0.644 um of it beyond pin access), and
``clknet_6_21__leaf_clk_regs`` 2.9 um at y 9.3 um (1.850 um beyond). The rest
are short M4 jogs. Three different attempts have now been made (the
double-spacing rule of record closure-6, M3-M4 spacing added to it, and the
separate detailed rule), and the row stays in ``signoff/pending`` with the
figure of the flow in force and the three attempts. What would be tried next:
the rule of subch-trunk-3 again, with the tile's tree checked for flat skew
before routing; keep clock buffers out from under the M6 strap rows at the tree
stage; or place the M6 straps clear of the leaf buffers' rows.

Not run or not checked
----------------------

- The trials were judged on their routed databases only; runs signoff-7 and
  signoff-8 give the timing and sign-off of subch-trunk-3's rule.
- The tile's trees of signoff-8 and signoff-6 were compared on four of the
  eight partition pins only (2, 3, 6 and 7); why the same trunk stage reads
  12.7 ps apart in the two builds was not traced.
- The stale parasitics that the tile's one-round ECO reads for nets it changes
  can hide a hold miss in any rebuild (signoff-7); the flow in force has no
  second round to catch it.
- The extra tracks that the M3-M4 spacing takes beside the trunk's pin stacks
  were not measured.
