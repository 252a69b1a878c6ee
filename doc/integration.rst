Innisfail-RHT integration notes
===============================

``rht_tile`` tracks row-hammer victims for the eight DDR5 sub-channels of one
memory controller. It takes the ACTs of the scheduler, counts weighted
activations of the neighbouring rows, and sends victim refresh requests back to
the scheduler under credit. These notes give what the SoC must provide and keep
to. Signal-level rules are in *Innisfail-RHT interface*, and the floorplan and
budgets in *Innisfail-RHT plan*. Both levels have been routed to GDS, and the
sizes, pin positions and chain counts below are those of the layout. Measured
figures come from the runs of the hand-off set, named under Hand-off views.
Figures that rest on the SRAM's typical-only view are estimates, marked (e).

Clocks
------

.. csv-table::
   :header: "Clock", "Functional", "Scan shift", "Pin"

   ``clk``, 1.111 ns (900 MHz), 10 ns, "bottom edge, near the middle"
   ``axi_clk``, 2.222 ns (450 MHz), 10 ns, left edge

Both clocks must come from one source. Each rising edge of ``axi_clk`` must fall
on a rising edge of ``clk`` at the tile pins, one ``clk`` edge in two, within
20 ps. The same holds in scan shift. Data crosses between the two with no
synchronizer, and sign-off covers an offset of 20 ps and no more.

The arrivals below are at SS, with no source latency at the pins. Sign-off
gives the first two rows, and our flat timing of both levels' netlists and
parasitics the last two (run signoff-12, estimates).

.. csv-table::
   :header: "Figure", "``clk``", "``axi_clk``"

   "mean arrival at the port registers, the reference of the port budgets", 495.3 ps, 530.8 ps
   spread of the port registers about that mean, 33.6 ps, 9.6 ps
   "insertion to the latest register, flat (limits 600 ps and 710 ps)", 570.9 ps, 533.7 ps
   "skew among all registers, flat (limit 100 ps)", 95.2 ps, 16.1 ps

The Liberty views of both levels are written from the routed layout with
propagated clocks and no source latency, so their arcs already hold the
insertion delay behind each clock pin and the SoC adds none for the tile.

The tile is built and timed with the partition's own views. They assume the
partition's port budgets, under Port budgets, and a clock pin reached with no
source latency, behind which the partition's flops sit 216.2 to
290.7 ps at SS (e, runs signoff-1 and signoff-2, which built the same partition). The tile balances its registers to the middle of that
range and reaches the partition pins by at most 600 ps less the latest flop and
25 ps of margin. The SDC's port drivers are left out when the views of either
level are written, so no driver delay is folded into their arcs.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a two-flop
synchronizer in the domain of its clock. The synchronizer has no asynchronous
path, so a reset acts only while its clock runs.

- A reset must be held low for at least 4 cycles of its clock, with the clock
  running.
- It acts 2 to 3 cycles after the pin falls and is released 2 to 3 cycles after
  the pin rises. The ACT and refresh port registers follow one cycle later.
  ``act_ready`` is low from 4 cycles after ``rst_n`` falls, and stays low for a
  few cycles after the release, until the partitions have left reset.
  ``vrr_valid`` is low from the same cycle until the port registers leave reset.
- The AXI ready and valid outputs are low while the AXI logic is in reset. The
  first ACT or AXI request offered once its ready rises is accepted in that
  cycle.

.. csv-table::
   :header: "Reset alone", "Effect"
   :widths: 15, 85

   ``rst_n``, "All counts, victim tables, credits, event counters, port registers
   and the epoch timer restart, and ``STATUS.CORE_RESET`` is set. ACTs in flight
   are dropped, and a request not yet in its refresh port register is never
   sent. The AXI registers are kept."
   ``axi_rst_n``, "The AXI registers return to their reset values, and the core
   uses those values from then on. An AXI transaction in progress gets no
   response. Software must write its configuration again."

The refresh queue and credit state of the scheduler must be reset together with
the core reset of the tile (``rst_n``). The credit protocol cannot recover from a
reset of one side:

- If the tile is reset alone while requests are outstanding, it reloads its full
  credits, and the late returns then leave it with more credits than the
  scheduler has slots. The scheduler queue overflows.
- If the scheduler is reset alone, the credits and flagged ACTs of the requests
  it held never come back. The tile stops sending, and its victim table fills.

A core reset discards every count, so the protection restarts from zero for all
rows. ``STATUS.CORE_RESET`` tells software that it happened.

At power-up both resets are applied together, along with the reset of the
scheduler's refresh queue and credit state. They are held for at least 4 cycles
of ``axi_clk`` with both clocks running, and may then be released in either
order. Software writes the configuration afterwards. A ``CREDITS`` value other
than its reset value of 4 is loaded only at the next core reset, which the
scheduler must take too.

Scheduler link
--------------

Each sub-channel has an ACT link into the tile and a refresh link out of it, on
``clk``. The scheduler must keep to these rules:

- It sends at most one ACT every two cycles on each sub-channel. The tile takes
  that rate on all eight sub-channels at once, whatever the rows. A faster offer
  is held off with ``act_ready`` low, and the ACT must then stay on the link
  unchanged.
- It answers each refresh request with one ACT of the same rank, bank and row
  with ``act_vrr`` set, once it has refreshed the row. Until that flagged ACT
  arrives, the request holds an entry of the victim table. An unanswered request
  holds its entry until the next core reset, and a table that fills loses
  detections.
- It returns one credit on ``vrr_credit`` for each request slot that its queue
  frees, and never more credits than it has been given.

``CREDITS`` must equal the depth of the refresh queue of the scheduler for one
sub-channel. The register serves all eight sub-channels, so their queues must be
equally deep, with a depth from 1 to 15. The value is loaded at the end of each
core reset, and a new value takes effect at the next core reset of both sides.

Counts clear at the end of each refresh window, while the DRAM refreshes each row
at some time within the window. A row can therefore take up to 2T-2 weighted
disturbances between two of its refreshes without a detection, where T is
``THRESHOLD`` (Mazurok, *Protection of DRAM from Rowhammer attacks*, Section
3.4). Software must set ``THRESHOLD`` to at most half the weighted count that a
row tolerates, with the weights ``NEAR`` and ``FAR`` chosen to express the
disturbance of the DRAM in use. The reset values (T = 2,048, ``NEAR`` = 2,
``FAR`` = 1) suit rows that tolerate at least 4,096 weighted disturbances.
``WINDOW`` must not be shorter than the refresh window of the DRAM (32 ms at
reset). A shorter window lets two window changes fall between refreshes of one
row, and the bound no longer holds.

Port budgets
------------

Delays count from the mean arrival of the named clock at the port registers,
given under Clocks, and not from the clock pin. A minimum of 0 means that the
SoC must hold an input until that arrival. Sign-off drives every input with
``BUFx4_ASAP7_75t_R`` and loads every output with 5 fF, and a weaker driver or a
larger load takes from the budget.

.. csv-table::
   :header: "Ports", "Clock", "Functional, max / min", "Scan shift, max / min"

   "``act_*``, ``vrr_credit`` (in)", ``clk``, 450 / 0 ps, 3 / 0 ns
   "``act_ready``, ``vrr_valid``, ``vrr_rank``, ``vrr_bank``, ``vrr_row`` (out)", ``clk``, 500 / 0 ps, 3 / 0 ns
   ``s_axi_*`` (in and out), ``axi_clk``, 1.1 / 0 ns, 3 / 0 ns
   "``scan_en``, ``scan_in[0]`` to ``scan_in[34]``", ``clk``, 450 / 0 ps, 3 / 0 ns
   ``scan_out[0]`` to ``scan_out[34]``, ``clk``, 500 / 0 ps, 3 / 0 ns
   "``scan_in[35]``, ``scan_out[35]``", ``axi_clk``, "450 / 0 ps in, 500 / 0 ps out", 3 / 0 ns
   "``rst_n``, ``axi_rst_n``", none, "at most 1,111 ps and 2,222 ps to the first
   synchronizer stage, no hold check", as functional

The partition's own SDCs give every input 550 ps and -25 ps, and every output
550 ps and 0 ps, against ``clk``, with 3 ns in place of 550 ps in scan shift.
The -25 ps keeps hold margin at the input registers of every copy. The tile's
slack with these budgets has not been measured on the closing build.

Placement
---------

The tile is an L in a box of 737.280 x 368.640 um (271,790.9 um2, of which the L
covers 226,492.4 um2). The notch, from x = 491.520 um to the right edge and from
y = 184.320 um to the top edge, belongs to the training controller of the DDR
PHY. The tile puts no cell, wire, power shape or pin on it.

The eight partitions are 133.440 x 166.848 um each and are all placed ``R0``.
Sub-channels 0, 2, 4, 6 and 7 form the lower row, and 1, 3 and 5 the upper row
against the notch. The channels are 11.712 and 11.520 um wide (floorplan check
of run tile-route-3).

.. csv-table::
   :header: "Edge", "Pins"
   :widths: 20, 80

   bottom, "475 pins on M5, 0.432 um apart. Link groups of sub-channels 0 to 7,
   in that order from left to right. A group holds the ``act_`` and ``vrr_`` pins
   of one sub-channel and is about 25 um wide, under its own partition, in the
   order of the partition pins that it serves. Scan chains ``4s`` to ``4s+3``
   sit at the right end of the group of sub-channel ``s``."
   "bottom, near the middle", "``rst_n``, ``clk`` and ``scan_en``, in that order,
   between the groups of sub-channels 4 and 5"
   left, "116 pins on M4, 0.96 um apart, centred on the upper row. From the top
   down: the ``s_axi_`` write channels, ``axi_clk``, ``axi_rst_n``, the read
   channels, and scan chains 32 to 35."
   "top, right and notch", none

The exact position and layer of each pin are in the pin order file of the
hand-off (``rht_tile_pins.csv``, and ``rht_subch_pins.csv`` for the partition).
It has one line for each pin shape with the columns ``edge``, ``order``,
``pin``, ``direction``, ``layer``, ``x_um`` and ``y_um``. The order counts from
0 along each edge, left to right on the bottom and top and upwards on the left
and right, so the first pin of the left edge is ``scan_out[35]``. Positions are
the centres of the shapes. The partition has 119 pins on M5 at a 0.576 um pitch. Its
clock, reset, link and scan pins are on its bottom edge, and its event and
configuration pins on its top edge, over the channels between its SRAM columns.

Every fourth M7 track belongs to the SoC mesh, over the whole tile including the
partitions. These are the M7 tracks whose index from the first M7 track of the
tile is a multiple of 4, that is every 0.256 um from the first track at 0.016 um
with the kit's track offsets. The tile puts no signal, clock or power wire on
them. That is 2,880 of the 11,520 M7 tracks of the box. The tile's M7 power
straps are single-track wires on tracks 32k + 2 (VDD) and 32k + 18 (VSS), and
the partitions have no M7.

The tile routes signals up to M7. M8 and M9 carry only power. The SoC routes
nothing over the L except its mesh on the reserved M7 tracks.

Supply
------

The tile takes VDD and VSS from bumps on M9 at a 50 um pitch for each rail, with
16 um pads, VSS offset from VDD by half a pitch each way. Its M8 and M9 straps
are 1.8 um wide, and those of one rail are 6.25 um apart, so each pad lands on
two or three straps of its rail wherever the bump grid falls. The M9 straps are
the tile's supply pins. Sign-off modelled the bumps with the array starting
12.5 um from the lower left corner, which puts 100 VDD and 82 VSS bumps on the
L, each as four source points on every strap of its rail under the pad. The
static drop is budgeted at 2.5% in the tile and 0.5% in each partition, for 3%
in all, with 3 mW for each of the 64 SRAMs. That budget holds only with bumps on
this pitch. A wider pitch must be checked again with the tile's power grid.

Below M8 the tile has single-track M7 straps every 2.048 um for each rail, which
land on the M6 straps of the partitions and the channels. The partition grid is
M1 and M2 rails with M5 straps of 0.12 um and M6 straps of 0.288 um, both every
5.376 um for each rail, and its M6 straps are its supply pins. The channels of
the tile carry rails, M5 straps every 5.4 um and M6 straps every 4.32 um.

.. csv-table::
   :header: "Static IR drop", "Share", "VDD", "VSS"

   ``rht_subch``, 0.5%, "0.328% (e), worse rail", "below VDD's figure"
   ``rht_tile``, 2.5%, "1.42% (9.94 mV) (e)", "1.84% (12.90 mV) (e)"
   both levels, 3%, "1.74% (12.19 mV) (e)", "2.17% (15.19 mV) (e)"

Test
----

The tile is full scan, with 36 chains. Chains ``4s`` to ``4s+3`` run through
partition ``s``, and chains 32 to 35 through the logic of the tile. Shift runs at
10 ns on both clocks with ``scan_en`` high. All gated clocks run while ``scan_en``
is high. The scan flops have only an inverted output, so data inverts at each
stage. ``scan_en`` must be held low in functional mode, where the SDC fixes it
at 0. In scan mode it is timed from the port to every SE pin and clock gate test
enable, at both levels, with 7 ns inside the tile.

.. csv-table::
   :header: "Chains", "Flops of", "Clock", "Length (flops)"

   0 to 31, one partition each, ``clk``, "1,545 or 1,546 in the partition"
   32 to 34, the tile, ``clk``, "1,342, 1,343 and 1,343"
   35, the tile's AXI registers, ``axi_clk``, 182

The chain list of the hand-off (``rht_tile_scan_chains.tsv``) is tab-separated
with the columns ``chain``, ``scan_in``, ``scan_out``, ``flops`` and ``clock``.
The flops of chains 0 to 31 are taken from the partition's own list
(``rht_subch_scan_chains.tsv``), which gives its four chains by its own pins. A
list is written only when every chain runs from its ``scan_in`` port to the
``scan_out`` port of the same number without a fork, and every scan flop is on a
chain, clocked from a clock port and enabled from ``scan_en``.

Hand-off views
--------------

``make handoff`` writes one folder for each level, ``build/handoff/rht_subch``
and ``build/handoff/rht_tile``, from the final database of the level, the ECO's
where one was taken. This set comes from run signoff-12 (both levels, ECO
variants), and each manifest names the commit that it was written from.
``NAME`` below is the level.

.. csv-table::
   :header: "File", "Contents"
   :widths: 40, 60

   ``NAME.gds``, Layout. The tile GDS contains the eight copies of the partition.
   ``NAME.lef``, "Abstract with pins, obstructions and supply pins."
   "``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``", "One view per corner
   (SS, TT and FF), each written with that corner alone loaded (e)."
   ``NAME.v``, "Final Verilog, with scan."
   ``NAME.spef``, Extracted by the flow from the routed layout.
   "``NAME_func.sdc``, ``NAME_scan.sdc``", Functional and scan shift modes.
   ``NAME_pins.csv``, "Pin order, as under Placement."
   ``NAME_scan_chains.tsv``, "Chain list, as under Test."
   "``NAME_compliance.txt``, ``NAME_compliance.tsv``", "DFM compliance report, and
   its detail with the columns rule, object, layer and figure."
   ``MANIFEST.txt``, "Run folder, commit (marked dirty if the checkout differed
   from it) and the SHA-256 of every other file."

The compliance report goes with the set whatever its verdict. Each count must be
0.

.. csv-table::
   :header: "Count", "``rht_subch``", "``rht_tile``"

   unpadded instances, 0, 0
   wire on reserved M7 tracks, 0 um, 0 um
   "clock trunk wire off its layers, beyond pin access", 31.171 um, 54.731 um

Two things about the views need care:

- The LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which
  puts one obstruction over the whole box on each layer that the tile uses. It
  shows the notch and the reserved M7 tracks as blocked, although the layout
  leaves both free. The SoC must take them from these notes.
- The partition's LEF leaves its core margin, 1.08 um at each side edge, open
  on M1 to M6. The tile blocks those strips in its own flow, so that nothing of
  the tile runs over a partition below M7. Any other user of the partition's
  views must do the same.
- The SDCs set their port delays through ``at_mean_arrival`` from
  ``/opt/signoff/sdc.tcl``, which comes with the installed sign-off command.
  Elsewhere the delays must be set against the mean arrivals under Clocks.

SRAM timing view
----------------

Each partition holds eight ``fakeram_256x64`` macros, for which the kit gives a
typical view only. Sign-off uses that view at every corner with a 10% derate in
place of the 5% on cells. Every timing figure of both levels, the clock
arrivals, the slow and fast Liberty views, the power and the static IR drop are
therefore estimates. The outline, pin positions, chain lengths, compliance counts
and the DRC and LVS results do not rest on it.

What is not signed off
----------------------

The sign-off verdict of each level, with every open miss and its figure, is in
the Status section of *Innisfail-RHT*, the overview of the block. Beyond it, these
notes rest on items that no run of ours checks in full:

- SRAM timing, from a typical view only.
- DRC, which sign-off runs on a sample of windows (48 of 238
  in the partition, 548 of 2,738 in the tile) and judges only
  on the rules that a stock ASAP7 block keeps.
- Clock trunk wire off its layers: 31.171 um in each partition and 54.731 um
  in the tile, against 0.
- Antennas, for which the kit's technology LEF has no rules.
- Test, which our checks cover only by a shift simulation of every chain. No
  test patterns or fault coverage come with the set.
- The SoC side: the real bump map, the 20 ps clock offset, port drivers and
  loads, and the reset of the scheduler with the tile.
