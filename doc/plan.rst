Innisfail-RHT plan
==================

Innisfail-RHT is the row-hammer victim tracker of one memory-controller tile. It
counts weighted activations of the neighbours of each DRAM row and asks the
scheduler to refresh a row before its count can reach the disturbance limit. One
tile, ``rht_tile``, serves eight DDR5 sub-channels at 900 MHz on ASAP7. Each
sub-channel has a hardened partition, ``rht_subch``, and one layout is placed
eight times. Ports, registers and the rules seen at them are given in
*Innisfail-RHT interface*, which takes precedence over this plan where the two
differ.

Sizes, delays and drops below are plan figures or estimates unless a run is
named with them. Figures that rest on the SRAM's typical-only view are estimates.

Data flow
---------

Each sub-channel has a separate path from the ACT link to the refresh link:

- The tile registers the ACT at the bottom edge and passes it across the channel
  to the partition input register.
- The router turns an ACT to row ``r`` into five updates: a clear of ``r``, an add
  of ``NEAR`` to ``r-1`` and ``r+1``, and an add of ``FAR`` to ``r-2`` and ``r+2``.
  The five rows differ in ``r[2:0]`` and reach five different sub-banks in the
  same cycle.
- Sub-bank ``b`` holds the counts of the rows with ``r[2:0] = b`` in one 256x64
  single-port SRAM, one word per set. An update waits in a queue of
  ``QUEUE_DEPTH`` entries while its sub-bank is busy.
- A new count at or above ``THRESHOLD`` raises a detection. The victim table
  merges the detections of the eight sub-banks, drops duplicates, and sends each
  new victim on the refresh link when a credit is available.
- The scheduler returns each refresh as a flagged ACT. It is counted like any
  other ACT, and its clear frees the table entry when it leaves S2.

The tile holds what the partitions share: the AXI4-Lite register file, the epoch
timer, the event counters and the port registers of both links.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - ``rht_subch``
     - ``rht_subch``
     - port registers, router, eight sub-banks, victim table
   * -
     - ``rht_router``
     - skid buffer, five updates per ACT, queue admission, ``act_ready``
   * -
     - ``rht_subbank``
     - queue, read-modify-write pipeline, forward (eight instances)
   * -
     - ``rht_set_update``
     - S1 arithmetic of one set, with parity correction and way replacement
   * -
     - ``rht_epoch_bits``
     - epoch and hold bits of the 256 words of one sub-bank
   * -
     - ``rht_victim_table``
     - detection merge, deduplication, credits, ``vrr_`` link
   * -
     - ``rht_sram_256x64``
     - wrapper of ``fakeram_256x64``
   * - ``rht_tile``
     - ``rht_tile``
     - eight partitions, refresh port registers, reset and config fan-out
   * -
     - ``rht_act_port``
     - ACT port register with a skid entry behind a registered ``act_ready``
   * -
     - ``rht_axi_regs``
     - AXI4-Lite slave and register file, on ``axi_clk``
   * -
     - ``rht_config``
     - config shadow in the ``clk`` domain and a two-stage broadcast
   * -
     - ``rht_epoch_timer``
     - window counter, 28,800,000 cycles (32 ms) after reset
   * -
     - ``rht_event_counters``
     - 64 counters of 32 bits, eight events per partition
   * - both
     - ``rht_sync``, ``rht_icg``
     - two-flop synchronizer and clock gate wrappers

Sub-bank pipeline
-----------------

The SRAM address of a set is ``{rank, bank, r[4:3]}`` and the tag is ``r[16:5]``.
A word holds two ways and a floor, each with an even parity bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [11:0]
     - way 0 count
   * - [23:12]
     - way 0 tag
   * - [24]
     - way 0 parity, over bits [23:0]
   * - [36:25]
     - way 1 count
   * - [48:37]
     - way 1 tag
   * - [49]
     - way 1 parity, over bits [48:25]
   * - [61:50]
     - floor
   * - [62]
     - floor parity, over bits [61:50]
   * - [63]
     - spare, written 0

An update passes three stages:

- **S0.** The queue head, or an update that bypasses an empty queue, sits in the
  issue register and drives the SRAM read.
- **S1.** The read data is checked and updated, and the result is loaded into the
  write-data register. When the previous update went to the same word and has not
  been written yet, the forwarded word is used in place of the read data. A word
  whose epoch bit is clear is taken as the start state (tags 0, counts 0, floor
  0), and its SRAM contents are ignored, parity included. The epoch bit is read
  from its flop in S1, so a window end or a write in the cycle before is seen.
- **S2.** The write-data register is written back, with the three parity bits
  generated on the way. The new count is compared with ``THRESHOLD`` from the
  same register, and a detection goes to the victim table.

A read cannot share a cycle with a write. An update whose read would fall on a
write slot waits one cycle in its queue. Each update takes a read slot and, two
cycles later, a write slot. A sub-bank can therefore take one update in two
cycles, which is the rate at which ACTs arrive, and the queue only has to hold
collisions.

The forward from the write-data register into S1 is fixed at one cycle. An
update read two or more cycles after the previous write of its word finds the new
word in the SRAM. The forwarded word is not parity-checked, because its parity is
only made in S2.

This forward closes the critical loop of the design. An add that misses must
choose the way with the smaller count, raise the floor to the evicted count and
start the new row at the new floor plus the weight. Built in series after the way
select, that path is about 26 gates deep. To avoid this, S1 forms all candidates
in parallel with the parity checks and the tag compare:

- for each way as the hit way, ``min(count + weight, 4095)``,
- for each way as the evicted way, ``min(max(floor, count) + weight, 4095)``,
- the same values with the corrections for a parity error, which use
  ``THRESHOLD`` in place of the bad field.

The hit bits, the victim bit (the way with the smaller count, way 1 on a tie) and
the parity results then drive one select at the end of the cycle.

S1 starts from the SRAM read data. The kit gives ``fakeram_256x64`` a typical view
only, with 218 ps from clock to ``rd_out`` and 50 ps of setup and hold on the
inputs. Sign-off derates such a view by 10%, and we count 240 ps. That leaves
1,111 - 33 - 240 - 30 = 808 ps to the setup of the write-data register, or about
770 ps of logic after the 5% late derate. These figures rest on the typical view
and are estimates.

Two properties of the kit's SRAM model matter for simulation. ``rd_out`` is
unknown in any cycle after one without ``ce_in``, so read data is used in the
cycle after the read and never later. The kit's model also ORs each write into
the old word. All our simulations therefore use an overwriting model of the
macro, written from its Liberty view.

Epoch and hold bits
-------------------

Each word has two flops beside its SRAM, an epoch bit and a hold bit. That is 512
flops per sub-bank and 4,096 per partition.

- A write of a word sets its epoch bit. A core reset clears all epoch bits. The
  end of a window clears every epoch bit except those of held words and of the
  words with an update in S1 or S2 in that cycle. No SRAM sweep or
  initialization is needed, and the SRAM contents after power-up or scan are not
  used.
- The hold bit is set when a detection from an update of the word is lost for a
  full table. Only the end of a window and a core reset clear it, so a held word
  keeps its counts for one more window. The DRAM refreshes each row once in every
  window, which makes one more window enough.
- A word with an update in S1 or S2 at the end of a window is kept too, because
  the table has not judged its detection yet. Its update completes in the old
  window, and a loss then sets the hold bit in the new one.

The answer of the table for a detection comes one cycle after S2, and the hold
bit is written one cycle after the word. A loss judged in the cycle of a window
end counts for the window that ends.

Resets
------

Each reset port passes an ``rht_sync`` in the domain of its clock. The ``rst_n``
input of a partition is synchronous. It is driven by a register placed beside the
partition, and is released 8 cycles after the synchronized core reset of the
tile. The config shadow and the broadcast registers have no reset and copy the
AXI registers in every cycle. A partition thus loads the current ``CREDITS`` when
it leaves reset, even after a core reset alone. The shadow, the two broadcast
stages and the partition input register take 4 cycles, well inside the 8-cycle
hold.

Latency
-------

An uncontended ACT that raises a detection passes nine registers. With the
handshake at edge ``k``, the scheduler samples ``vrr_valid`` at edge ``k+9``,
one cycle inside the limit of ``k+10`` in the specification.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - k
     - tile ACT register, at the bottom edge
   * - k+1
     - partition input register
   * - k+2
     - issue register (router, queue bypass)
   * - k+3
     - SRAM read data (S0)
   * - k+4
     - write-data register (S1)
   * - k+5
     - detection register (threshold compare and SRAM write, S2)
   * - k+6
     - victim table entry (insert with deduplication)
   * - k+7
     - partition refresh output register, under credit
   * - k+8
     - tile refresh register, at the bottom edge

The spare cycle is kept for timing and is not planned for any function.

Sizing
------

The first plan figures, as placed, were 26,000 cells per partition and 14,000 at
the top, about 222,000 cells with the 64 SRAMs. The first synthesis showed both
to be low, and the planned size is corrected here:

.. list-table::
   :header-rows: 1

   * - Level
     - First plan
     - Synthesized
     - Placed and repaired
   * - ``rht_subch``, ``QUEUE_DEPTH`` 2
     - 26,000
     - 43,721 (run subch-place-r4)
     - 44,516 (run subch-place-r4)
   * - ``rht_tile`` without the partitions
     - 14,000
     - 19,458 (run tile-place-1)
     - not measured with the real partition
   * - tile with eight partitions
     - 222,000
     - about 375,600 placed
     -

The epoch and hold bits are most of the difference. They are 512 flops per
sub-bank with their decode and read multiplexer, about 2,600 cells per sub-bank
and 20,700 per partition, and the first estimate did not count the hold bits.
The 64 event counters of 32 bits are 14,565 cells of the top. The corrected plan
is therefore about 44,500 cells per partition and 19,500 at the top, which the
specification's planned sizes (52,000 and 28,000) cover.

``QUEUE_DEPTH`` moves the size most. It is planned at 2 and accepted from 1 to 4.
A depth of 1 covers the regular pattern at the full rate, in which every second
update waits one cycle. A deeper queue absorbs longer bursts of collisions. The
first synthesis counted cells at each depth (Yosys with the SS RVT library, the
SRAMs as black boxes): 38,389 at depth 1, 38,170 at depth 2 and 39,644 at depth
4. The flop count grows by 176 per step, and the difference between depths 1 and
2 is within the mapper's noise. Every depth is far from 26,000, so the depth stays
at 2, the nearest, and the planned size is corrected above. Nothing is padded or
cut to meet it.

We expect about 6,000 flops per partition, two thirds of them epoch and hold
bits, and about 4,000 in the tile, half of them event counter bits. About 200 of
the tile flops are on ``axi_clk``. These figures set the scan chains below.

Floorplan
---------

Partition
~~~~~~~~~

The partition area follows from the synthesized netlist and the utilization
target. ``subch_size.tcl`` takes the cell and SRAM area of the netlist, sizes the
core for 52% at a height of 1.25 times the width, and rounds both sides of the
die to 0.192 um. For the netlist of run subch-place-r4 (43,721 cells, 6,169 um²
of cells with the eight SRAMs of 16.72 x 42 um) this gives a die of 133.440 x
166.848 um and a core inset by 1.08 um, at 52.0% utilization.

The SRAMs stand in four columns of two, flush with the top of the core, and fill
a band 84 um tall. The SRAM pins are all on one edge of the macro, on M4, so the
columns face each other in pairs, an ``MY`` column beside an ``R0`` column,
across a logic channel. The two middle columns stand back to back. SRAM origins
are on the 0.048 um M4 pitch in y, so that the pins sit on tracks.

.. list-table::
   :header-rows: 1

   * - x from the left edge (um)
     - Contents
   * - 1.152 to 17.872
     - SRAM column, sub-banks 0 and 1, ``MY``, pins facing right
   * - 17.872 to 49.728
     - logic channel A, 31.856 um
   * - 49.728 to 66.448
     - SRAM column, sub-banks 2 and 3, ``R0``, pins facing left
   * - 66.624 to 83.344
     - SRAM column, sub-banks 4 and 5, ``MY``
   * - 83.344 to 115.200
     - logic channel B, 31.856 um
   * - 115.200 to 131.920
     - SRAM column, sub-banks 6 and 7, ``R0``

With 2 um of halo on each side, a channel keeps about 28 x 84 um of rows. It holds
what must sit at the SRAM pins: the S1 cones, the issue and write-data registers
and the S2 parity of its four sub-banks, and one epoch array. Each SRAM input
also needs room for hold buffers, since the typical view asks 50 ps of hold. The
channels stayed under 47% density at the first placement (limit 60%). The
queues, the rest of the epoch and hold bits, the threshold compare, the router,
the victim table and the port logic fill the lower band of about 131 x 80 um,
beside the pins on the bottom edge.

Tile
~~~~

The tile box is W by H with W = 2H. The notch, from x = 2W/3 to W and from
y = H/2 to H, belongs to the DDR PHY's training controller and is kept free of
our cells, wires, power and pins. Five partitions form the lower row and three
the upper row, against the notch, with channels of width c between them and
along the edges:

- W = 5w + 6c and H = 2h + 3c. W = 2H then gives 5w = 4h, that is h = 1.25w.
- With w = 120 um and c = 12 um as the first estimate, W = 672 um and H = 336 um.

The measured partition is 133.440 x 166.848 um (run subch-place-r4). With
channels of at most 62 grid steps (11.904 um), the lower row needs W = 738.624 um
and the side H = 369.408 um. H is rounded down to a multiple of 1.152 um, so that
H/2, W and 2W/3 all stay on the 0.192 um grid, which gives W = 737.280 um and
H = 368.640 um (271,790.9 um², of which the L covers 226,492.4 um²). What the
partitions leave is spread in whole grid steps: five channels of 11.712 um and
one of 11.520 um across the lower row, and 11.712, 11.712 and 11.520 um from the
bottom up. Rounding up instead would have widened the last channels past 12 um.
The notch starts at x = 491.520 um and y = 184.320 um. The upper row ends one
channel short of the notch, which leaves a region 56 um wide at the upper left,
beside the AXI pins, for the AXI slave, the register file, the event counters
and the epoch timer. Config and events reach the partitions through pipeline
registers in the channels.

.. list-table::
   :header-rows: 1

   * - Slot
     - Row
     - x (um)
     - y (um)
     - Sub-channel
   * - L0
     - lower
     - 11.712 to 145.152
     - 11.712 to 178.560
     - 0
   * - U0
     - upper
     - 56.064 to 189.504
     - 190.272 to 357.120
     - 1
   * - L1
     - lower
     - 156.864 to 290.304
     - 11.712 to 178.560
     - 2
   * - U1
     - upper
     - 201.216 to 334.656
     - 190.272 to 357.120
     - 3
   * - L2
     - lower
     - 302.016 to 435.456
     - 11.712 to 178.560
     - 4
   * - U2
     - upper
     - 346.368 to 479.808
     - 190.272 to 357.120
     - 5
   * - L3
     - lower
     - 447.168 to 580.608
     - 11.712 to 178.560
     - 6
   * - L4
     - lower
     - 592.320 to 725.760
     - 11.712 to 178.560
     - 7

All partitions are placed ``R0``. Slot origins and partition sizes are multiples of
0.192 um, the smallest length that is a whole number of the M4 to M7 pitches
(0.048 and 0.064 um). The pins of each copy then stay on the M5 and M7 tracks of
the tile.

Under the notch only 5.760 um of the middle channel remains, and no tile logic is
planned there.

Sub-channels alternate between the rows. The link groups on the bottom edge can
then stay in sub-channel order while each sits under its own partition. A group
is about 25 um wide and centred under its partition, with the four scan chains
of that partition beside it. ``clk``, ``rst_n`` and ``scan_en`` sit near the
middle of the bottom edge, between the groups of sub-channels 4 and 5. The
AXI4-Lite pins, ``axi_clk``, ``axi_rst_n`` and the four scan chains of the tile
logic are on the left edge beside the upper-left region. A partition has its
clock, reset, link and scan pins on its bottom edge, with ``clk`` at the centre.
Its event and configuration pins are on its top edge, each group centred in a
channel between two SRAM columns. The lower row's events and configuration then
run along the middle channel to the upper-left region, and the upper row's along
the top channel, so that every stage and repeater of those links can stand
where the wire runs. With those pins on the bottom edge, run tile-route-3 took
the event links across the partitions and left 43 pins over the slew limit.

The ACT and refresh registers of the tile sit in the bottom channel under each
link group. A link to a lower partition is then about 30 um long. A link to an
upper partition runs straight up on M7 over the lower row and is about 190 um
long. Repeaters can only stand in the channels, and the longest unbuffered
stretch is the 150 um across a lower partition. We estimated the worst link at
SS in RVT from the Liberty tables, with M7 at 12.5 Ω and 0.15 fF per um.

.. list-table::
   :header-rows: 1

   * - Part of the upper link
     - Estimate (ps)
   * - tile register, clock to output
     - 65
   * - first repeater, driving 165 um of M7 to the middle channel
     - 68
   * - second repeater, slowed by the slew of the long wire, and 25 um to the
       partition input register
     - 98
   * - setup at the partition input register
     - 30
   * - total, against 1,078 ps (1,111 less 33 of uncertainty)
     - 261

With 100 ps of skew between the two registers and the 5% derate added, a link
still fits in one cycle with more than half of it to spare.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, scan shift
     - Insertion budget
     - Serves
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - 600 ps
     - partitions and the core logic of the tile
   * - ``axi_clk``
     - 2.222 ns
     - 10 ns
     - 710 ps
     - AXI slave and register file only

Both clocks come from one source. A rising edge of ``axi_clk`` falls on every
other rising edge of ``clk`` at the ports, within 20 ps. The two are timed
together in one SDC, with no clock groups and no synchronizers between them. The
20 ps offset is added to the setup and hold uncertainty of the paths between the
clocks, in both modes, which gives 53 ps for setup and 28 ps for hold there.

``clk`` enters near the middle of the bottom edge. Its trunk runs on M6 along the
horizontal channels and on M7 along the vertical ones, to the clock pin of each
partition and to the clock gates of the tile. Inside a partition the trunk
continues on M5 and M6 from the clock pin to the clock gates. Of the 600 ps from
the port to any register, about 280 ps are spent in the tile up to a partition
clock pin and up to 291 ps inside the partition. The tile registers are balanced to the insertion of the
partitions, which keeps the skew over the flat tile, registers of both levels
together, within 100 ps. ``axi_clk`` enters on the left edge and only reaches
the upper-left region.

Inside the partition the tree is built by ``clock_tree_synthesis`` from our hooks,
with LVT buffers and clock wires estimated on M5. Every net of the tree that
drives no register, from the clock pin through the upper levels to the 51 clock
gates, is routed on M5 and M6. The SRAM clock pins are taken off the clock net
before the tree is built. Each SRAM then gets a buffer beside its clock pin, fed
from the net that clocks its sub-bank's write-data gate, so that it is clocked
about 40 ps ahead of the gated registers that launch into it. Hold at the SRAM
inputs then needs few buffers, and the read path, which starts the S1 loop, gains
the same time. A leaf net of the ungated tree clocked the SRAM 110 ps after those
registers at FF instead (run cts-1).

The tile's tree is built by our own script before the stock step, which then
finds the clock nets buffered. It reads each latency as flat timing does, midway
between early and late arrival at SS. The partition's flops sit 216 to 291 ps
behind its clock pin, as ``partition_latency.tcl`` measures them on the
partition's hand-off set, so the partition pins are reached by 284 ps at most
(600 ps less 291 ps and 25 ps of margin), and the tile's registers are balanced
to the middle of the partition's flops, or to the latest unpadded tile register
if that is later. The Liberty view's minimum clock tree path is an SRAM clock
pin and is not used.

Every layer is blocked over the partitions, so the trunk keeps to the channels.
Repeaters are spaced evenly, up to 180 um apart, along a way that follows the
middle of the channels, and a way that turns back on itself gets a repeater at
the turn, so that each net is as long as its placement estimate. Each row of
partition pins has a subtree of its own below one root at the port, the lower
row's in the bottom channel and the upper row's in the middle channel, so the
trunk climbs between the rows once, in the channel beside the port. Pads of
about 15, 19 and 22 ps bring the partition pins within a few ps of the latest.
On the tile's placement the tree's own estimate gives 575.3 ps of insertion and
86.5 ps of flat flop skew.

The estimate takes every clock wire as M6. Routed on M6 and M7, the trunks to
the tile's own registers carry less capacitance and arrive about 50 ps earlier,
while the partition pins keep their latency, so the tile's registers come out
at the early edge of the partition's flops. A clock trim on the routed tile,
after the two ECO rounds, measures every register on the extracted parasitics
and moves each leaf that clocks a register earlier than the latest flop less
96 ps from LVT to the RVT buffer of the same footprint, which adds about 8 ps
and moves no cell and no wire (record closure-13).

Port budgets
------------

The tile budgets are those of the specification. Delays count from the mean
clock arrival at the port registers, and the minimum delay is 0 on all ports.
The partition's own inputs take a minimum delay of -25 ps instead, so that every
copy keeps that much hold margin at its input registers. The tile's sign-off with
the partition's views read the tile's launches into partition pins 10 ps short
of hold at FF, and flat timing 12 ps worse again (run tile-route-3).
Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs are loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``act_*``, ``vrr_credit``
     - functional
     - 450 ps
     -
   * - ``vrr_*``, ``act_ready``
     - functional
     -
     - 500 ps
   * - ``s_axi_*``
     - functional
     - 1.1 ns
     - 1.1 ns
   * - all ports
     - scan shift
     - 3 ns
     - 3 ns

The partition budgets follow from the links. A link runs from a tile register to
a partition register, or back, in one cycle. Of the 1,111 ps, 33 ps go to
uncertainty, and the rest is split about evenly at the partition pin:

- 550 ps outside, for the clock to output of the tile register and up to about
  190 um of buffered M7 over the lower row, or for that wire and the setup of
  the tile register on the way back,
- 528 ps inside, for the pin wire and the partition port register.

The partition therefore takes 550 ps of input delay and 550 ps of output delay on
its functional ports, and 3 ns on all ports in scan shift. Partition inputs are
registered before any logic and outputs come straight from registers, so the
inside half is far more than needed. The link estimate above uses 231 ps of the
outside half.

Power
-----

The static IR drop limit is 3% on each rail. The drops of the two levels add, and
we share the limit out as 0.5% in the partition and 2.5% in the tile. Drop is
judged at the typical supply of 0.7 V, which gives 3.5 mV and 17.5 mV.

The specification fixes 3 mW for each SRAM. Eight SRAMs put 24 mW into the SRAM
band of a partition, about 120 x 84 um, which is 2.4 W/mm². The logic in the
channels brings it to about 2.7 W/mm². We size the grid for that density over the
whole tile, which is 3.9 uA/um² at 0.7 V. This is an estimate until the first
power run.

The technology LEF carries no resistance, and we take the sheet resistances from
the extraction rules of the kit: about 0.55 Ω/sq on M1 to M3, 0.45 on M4 and M5,
0.38 on M6, 0.40 on M7, and 0.4 on M8 and M9 as sign-off reads them. The grid
below is an estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
     - Role
   * - partition
     - M1, M2
     - horizontal
     - rails
     - 0.54
     - cell rows
   * - partition
     - M5
     - vertical
     - 0.12
     - 5.4
     - picks up the rails and the M4 stripes of the SRAMs
   * - partition
     - M6
     - horizontal
     - 0.288
     - 4.32
     - supply pins of the partition
   * - tile
     - M7
     - vertical
     - 0.032, one track
     - 2.048
     - from M8 down to the partition M6 and the channel grid
   * - tile
     - M8
     - horizontal
     - 1.8
     - 6.25
     - mesh
   * - tile
     - M9
     - vertical
     - 1.8
     - 6.25
     - mesh and bump landing

The channels of the tile carry the same M1, M2, M5 and M6 grid as a partition.

The SoC feeds the tile from bumps on M9 at a 50 um pitch for each rail, VSS
offset from VDD by half a pitch each way, and the array starts a quarter pitch
from the lower left corner. For sign-off, each bump is modelled as source points
on the M9 straps under its 16 um pad. The straps of one rail are 6.25 um apart,
less than the pad, so a pad lands on two or three straps of its rail wherever the
SoC puts it.

The first grid had 1.6 um straps every 12.5 um on M8 and M9 and the bump array
half a pitch in. On the first routed tile (run tile-route-2) sign-off read 2.9%
on VDD and 3.7% on VSS, with the worst points at the centres of the lower
partitions, against the 2.5% share. The sheet model below had assumed an even
load, where a partition draws 2.6 W/mm², and with the array half a pitch in the
lower left partition had 12 VDD bumps over it but only 6 VSS bumps. The straps
were then widened to 1.8 um, under the deck's 2 um limit, at twice the density,
and the array was moved a quarter pitch in.

M7 straps are single-track wires on unreserved tracks, because every fourth M7
track is reserved. VDD is on track 32k + 2 and VSS on 32k + 18, counted from the
first M7 track of the tile, which takes 2 of each 32 tracks.

The first estimate of the drop, for each rail at 3.9 uA/um² on the first grid:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (mV)
   * - partition, rails between M5 straps
     - 0.1
   * - partition, via stack from M2 to M5
     - 0.5
   * - partition, M5 between M6 straps
     - 0.2
   * - partition, M5 to M6 vias and M6 between M7 straps
     - 0.3
   * - **partition total, against 3.5**
     - **1.1**
   * - tile, M9 and M8 mesh from the pad to the farthest point
     - 6.9
   * - tile, M7 from an M8 strap to the M6 straps
     - 2.0
   * - tile, V6 and V7
     - 0.2
   * - **tile total, against 17.5**
     - **9.1**

The mesh figure comes from a sheet model. A bump feeds 50 x 50 um, or 9.6 mA.
With 1.6 um straps every 12.5 um, each layer covers 12.8% for each rail, and the
mesh acts as a sheet of 0.4 / 0.128 = 3.1 Ω/sq. For a sheet fed on a 16 um line
at a 50 um pitch, the worst drop is about 0.23 times the bump current times the
sheet resistance, a factor we took from a numerical solution of the sheet. On
M7, each crossing with an M8 strap feeds 2.048 x 12.5 um, or 100 uA, which runs
up to 6.25 um each way on a wire of 12.5 Ω/um. Both levels together come to about
10 mV, or 1.5%, against the 3% limit.

DFM rules
---------

The DFM rules of the product are applied by scripts that read the installed kit
at build time. A compliance script reports three counts for each level from the
routed database, and each must be 0.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is held
     - What is counted
   * - A cell with five or more signal pins, scan flops included, keeps one
       padding site (0.054 um) on each side.
     - The script finds these masters from their LEF pins and sets their padding
       before each placement, legalization, repair and ECO step.
     - Instances whose nearest neighbour in the row, fill cells aside, is closer
       than one site.
   * - Every fourth M7 track, counted from the first M7 track of the tile,
       belongs to the SoC mesh, over the partitions too.
     - Those tracks are removed from the router grid over the whole tile, and the
       power script leaves them empty.
     - Wire of any net on a reserved track.
   * - Clock trunks stay on M6 and M7 in the tile, from the port to the clock
       pin of each partition and to the clock gates of the tile, and on M5 and M6
       in a partition, from its clock pin to its clock gates.
     - The trunk nets get their layer range before global routing, the tile's
       trunk guides are moved up to M6 and M7 after it, and the nets keep their
       wires through all repairs and ECOs.
     - Trunk wire on any other layer, beyond pin access (within 1 um of a pin of
       the net).

A partition routes no M7, and the count of the tile covers the M7 over the
partitions. The script still reports the count for the partition, and fails if
it cannot.

Test
----

The design is full scan.

- Yosys maps flops to ``DFFHQN``, with ``DFFHQx4`` excluded because it has no scan
  twin. A script of ours swaps each flop for an ``SDFH`` cell after the floorplan,
  and stitches the chains in placement order after global placement. OpenROAD's
  ``scan_replace`` fails on this kit.
- Each partition has 4 chains and the tile logic has 4, 36 in all. A partition
  chain is then about 1,500 flops long. Three of the tile chains take its ``clk``
  flops (about 1,250 each) and one takes its ``axi_clk`` flops, and no chain
  mixes the two clocks.
- ``SDFH`` has only an inverted output, and data inverts at each stage of a chain.
  The scan shift simulation allows for it.
- No chain ends on the first stage of a synchronizer.
- Clock gates are ``rht_icg`` instances on the ICG cell of the kit, with
  ``scan_en`` as the test enable, so that all gated clocks run in shift.
- The scan mode runs both clocks at 10 ns and leaves ``scan_en`` switching, so
  that shift, capture and the ``scan_en`` paths to every SE pin and test enable
  are timed there with the 3 ns port budget. The functional mode holds it at 0.

Vt
--

Synthesis maps to RVT and LVT cells. SLVT cells are used only where timing repair
needs them, which we expect on the S1 loop. SLVT must stay at or below 25% of
the cells on each level, as counted by a script of ours from the final netlist.
