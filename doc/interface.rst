Innisfail-RHT interface
=======================

Innisfail-RHT tracks DRAM rows that neighbour frequently activated rows, and asks
the scheduler to refresh a row once its weighted count of neighbour activations
reaches a threshold. One tile, ``rht_tile``, serves eight DDR5 sub-channels. Each
sub-channel has its own partition, ``rht_subch``. This document gives what is seen
at the ports and registers of both levels, with every rule that a testbench
needs. The floorplan, clocking and sizing are in the Innisfail-RHT plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.111 ns (900 MHz). 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous to ``clk`` at the port.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 2.222 ns, from the same source as ``clk``. 10 ns in scan shift.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low, asynchronous to ``axi_clk`` at the port.

Every rising edge of ``axi_clk`` coincides with a rising edge of ``clk`` at the
ports, within 20 ps. The two clocks are timed together, with that offset added to
the uncertainty of every path between them, and data crosses between them with
no synchronizer.

Each reset passes a two-flop synchronizer in its own clock domain, and all logic
behind it is reset synchronously. A reset must be held low for at least 4 cycles
of its clock with the clock running. It acts on the logic 2 to 3 cycles after
the port falls and is released 2 to 3 cycles after the port rises. The ACT and
refresh port registers of each sub-channel take a registered copy of the core
reset, one cycle later: 3 to 4 cycles after each edge of ``rst_n``.

The effect of each reset alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared
     - Kept
   * - ``rst_n`` alone
     - every count (all epoch bits), every victim table entry, the credit
       counters (reloaded from ``CREDITS``), the event counters, the ACT and
       refresh port registers, the epoch timer. ``STATUS.CORE_RESET`` is set.
     - every AXI register. The config path keeps running, so each partition
       leaves reset with the current register values.
   * - ``axi_rst_n`` alone
     - every AXI register returns to its reset value, and any AXI transaction
       in progress is dropped. The core then runs with the reset values as if
       they had been written.
     - counts, victim tables, credits, event counters.

No port accepts a transfer while the logic behind it is in reset: ``act_ready``
is low from 4 cycles after ``rst_n`` falls until the partition behind it has
left reset, and ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low
while the AXI logic is in reset. ``vrr_valid`` is low from 4 cycles after
``rst_n`` falls until the port registers leave reset, and ``s_axi_bvalid`` and
``s_axi_rvalid`` are low while the AXI logic is in reset. The first ACT offered
after ``act_ready`` rises is accepted in that cycle, and the first AXI request
after reset is accepted in the cycle that its ready rises.

The scheduler's refresh queue and credit state must be reset with the tile's
core reset. The credit protocol cannot recover from a reset of one side, as
described under the refresh link.

Tile ports
----------

Link ports are packed vectors indexed by sub-channel ``s`` (0 to 7). A field of
width ``w`` for sub-channel ``s`` occupies bits ``[w*s+w-1 : w*s]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``act_valid``
     - 8
     - in
     - ACT offered
   * - ``act_ready``
     - 8
     - out
     - ACT accepted in this cycle when ``act_valid`` is also high
   * - ``act_vrr``
     - 8
     - in
     - ACT is the return of a victim refresh request (flagged ACT)
   * - ``act_rank``
     - 8
     - in
     - rank
   * - ``act_bank``
     - 40
     - in
     - bank, 5 bits per sub-channel
   * - ``act_row``
     - 136
     - in
     - row, 17 bits per sub-channel
   * - ``vrr_valid``
     - 8
     - out
     - one refresh request in this cycle
   * - ``vrr_rank``
     - 8
     - out
     - rank of the row to refresh
   * - ``vrr_bank``
     - 40
     - out
     - bank of the row to refresh
   * - ``vrr_row``
     - 136
     - out
     - row to refresh
   * - ``vrr_credit``
     - 8
     - in
     - one credit returned in this cycle
   * - ``s_axi_*``
     -
     -
     - AXI4-Lite slave: AW, W, B, AR and R channels, 12-bit address, 32-bit data
       (``awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``, ``wvalid``,
       ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``, ``arvalid``,
       ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``). No ``prot``
       signals.
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 36
     - in, out
     - chains ``4*s`` to ``4*s+3`` run through partition ``s``, chains 32 to 35
       through the tile's own logic

Partition ports
---------------

``rht_subch`` has the ACT and refresh link of one sub-channel with the same names
and single-bit or 5- and 17-bit fields, plus:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - core clock; reset, active low, synchronous to ``clk`` and held low for at
       least 2 cycles
   * - ``cfg_enable``
     - 1
     - in
     - sub-channel enable
   * - ``cfg_threshold``
     - 12
     - in
     - detection threshold
   * - ``cfg_near_weight``, ``cfg_far_weight``
     - 8
     - in
     - weights added to rows at distance 1 and 2
   * - ``cfg_credits``
     - 4
     - in
     - credits loaded while ``rst_n`` is low
   * - ``cfg_epoch``
     - 1
     - in
     - one-cycle pulse: the refresh window ends
   * - ``cfg_errinj_valid``
     - 1
     - in
     - one-cycle pulse: arm an error injection
   * - ``cfg_errinj_subbank``, ``cfg_errinj_field``
     - 3, 2
     - in
     - sub-bank, and field (0 way 0, 1 way 1, 2 floor, 3 none)
   * - ``evt_act``, ``evt_flagged``, ``evt_request``, ``evt_unmatched``
     - 1
     - out
     - one event in this cycle
   * - ``evt_duplicate``, ``evt_lost``
     - 4
     - out
     - number of events in this cycle, 0 to 8
   * - ``evt_parity``
     - 5
     - out
     - number of parity errors in this cycle, 0 to 24
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - scan

Every partition input is captured by a register before any logic, and every
partition output comes straight from a register. ``evt_act`` and
``evt_flagged`` are high two cycles after the ACT's handshake, and
``evt_request`` with ``vrr_valid``. The delay of the other ``evt_`` outputs is
free. The ``cfg_`` inputs other than the two pulses are static for many cycles. The tile's stall event is formed at
the tile port, so the partition has no stall output.

ACT link
--------

An ACT is transferred at a rising edge of ``clk`` where ``act_valid`` and
``act_ready`` are both high. While ``act_valid`` is high and ``act_ready`` is
low, the scheduler holds ``act_valid`` and the ACT fields stable. ``act_ready``
does not depend combinationally on ``act_valid``. The scheduler sends at most one
ACT every two cycles on each sub-channel, and the tile accepts that rate on all
eight sub-channels at once, whatever the rows. A sub-channel whose ACTs all keep
to that rate sees ``act_ready`` high in every cycle out of reset. It also
accepts faster offers, with ``act_ready`` low as needed.

Updates
-------

An accepted ACT to row ``r`` of a rank and bank makes five updates:

.. list-table::
   :header-rows: 1

   * - Row
     - Update
   * - ``r``
     - clear
   * - ``r-1``, ``r+1``
     - add ``NEAR``
   * - ``r-2``, ``r+2``
     - add ``FAR``

An update whose row lies outside 0 to 131,071 is dropped. While the sub-channel's
enable bit is clear, only the clear is made.

Each rank and bank has its own set of counts. Rows ``r`` with equal
``{rank, bank, r[4:3]}`` and equal ``r[2:0]`` share one set, which tracks up to
two rows by tag (``r[16:5]``) and keeps a floor for rows it does not track. The
rules, for an update of row ``x`` with tag ``t`` in its set:

- A set starts each refresh window, and after a core reset, with both ways
  tracking tag 0 at count 0 and a floor of 0.
- A way hits when its tag equals ``t``, whatever its count. When both ways hit,
  way 0 is used.
- An add that hits gives the way ``min(count + weight, 4095)``.
- An add that misses replaces the way with the smaller count (way 1 on equal
  counts). The floor becomes ``max(floor, evicted count)``, and the new row starts
  at ``min(floor' + weight, 4095)`` where ``floor'`` is the new floor.
- A clear that hits sets the way's count to 0 and keeps its tag. A clear that
  misses changes nothing.
- An add whose new count is at least ``THRESHOLD`` raises a detection of row ``x``.
  A clear raises none.

The count of a row that the set does not track is at most the floor, so a row
is never under-counted within a window. Two updates of one set are applied in
the order of their ACTs. Updates of different sets are independent.

Refresh windows
---------------

The epoch timer ends a window every ``WINDOW`` cycles of ``clk``, counted from
the end of the core reset. At the end of a window every set returns to its start
state, except a set that lost a detection for a full victim table during that
window. Such a set keeps its counts for one more window, and returns to its start
state at the end of that window unless it loses a detection again. Because the
DRAM refreshes every row once in each window, one more window is enough: a row
that lost its detection is either detected again or refreshed by the DRAM before
its carried count is dropped.

A set with an update in flight when the window ends (read from the SRAM but not
yet written) keeps its counts for one more window too, because the table has not
yet judged the detection that the update may raise. Clearing such a set would
drop a row whose detection a full table then loses. The update itself is counted
in the old window.

The window end reaches the sets a few cycles after the timer's count, and which
updates are in flight then depends on the queues. At the ports, an ACT accepted
within 16 cycles of the window end, on either side, may be counted in either
window, and the sets that it updates may keep their counts for one more window.

Counts clear at the window change, while the DRAM refreshes each row at some
time within the window. A row can therefore take up to ``2*THRESHOLD - 2``
weighted disturbances between two of its own refreshes without a detection
(Mazurok, *Protection of DRAM from Rowhammer attacks*, Section 3.4). Software
must set ``THRESHOLD`` to at most half the weighted count that a row tolerates.
Within that rule, no row exceeds its tolerated count without a refresh request,
provided that the victim table has room and credits come back.

Parity
------

Each way's tag and count, and the floor, are stored with an even parity bit.
Parity is checked only on data read from the SRAM, not on a word forwarded from
the previous update. Each bad field counts one parity error.

- A way with bad parity keeps its tag as read, takes ``THRESHOLD`` as its count,
  and the floor becomes at least ``THRESHOLD``.
- A floor with bad parity becomes ``THRESHOLD``.

The update is then applied to the corrected set. Every untracked row of the set
therefore raises a detection at its next add.

Error injection: a write of ``ERRINJ`` with ``GO`` set arms sub-bank ``SUBBANK``
of sub-channel ``SUBCH``. The next update written to that sub-bank (any update,
of any set in it) stores the chosen field with its parity bit inverted, and the
arming ends. Each sub-channel keeps its own arming, and a second write for the
same sub-channel before that replaces the first. A core reset drops an arming
that has not been used. Sub-bank ``b`` holds the rows with ``r[2:0] = b``.

Victim table and refresh link
-----------------------------

Each partition has an 8-entry victim table. A detection of a row whose rank,
bank and row already stand in the table is dropped and counted as a duplicate.
Otherwise it takes a free entry, or, with none free, it is dropped and counted as
lost. Detections made in the same cycle are of different rows, and take free
entries in any order.

An entry waits until a credit is available, and is then sent once as a one-cycle
pulse of ``vrr_valid`` with its rank, bank and row. At most one request is sent
per cycle. The order among waiting entries is free, but no waiting entry is
passed over by more than seven other requests.

The credit counter is loaded from ``CREDITS`` at the end of the core reset, drops
by one for each request sent, and rises by one for each cycle with ``vrr_credit``
high. The scheduler returns each credit when its queue frees the request's slot,
and never returns more credits than it has been given. A one-sided reset breaks
this: a tile reset alone with requests outstanding leaves the tile with more
credits than the scheduler has slots, and a scheduler reset alone never returns
the outstanding credits. The two must be reset together.

The scheduler answers each request with a flagged ACT of that row once it has
refreshed it. A flagged ACT is an ordinary ACT for counting, and its clear of its
own row also frees the table entry of that row, sent or still waiting. The entry
is freed when that clear is applied to the set, never earlier, so an older add
of the same row that is still in flight finds the entry and counts as a
duplicate. A flagged ACT whose row has no entry is counted as unmatched and has
no other effect. A freed entry can take a new detection from the next cycle on.

A cleared enable bit stops adds and so new detections. Flagged ACTs still clear
their rows and free their entries, and waiting entries are still sent.

Latency
-------

An ACT accepted at a rising edge ``k`` whose add raises a detection, with the
table empty and a credit available, is sent with ``vrr_valid`` sampled high at
the tile port at edge ``k+9``. The specification's limit is ``k+10``. The
detection of an add to row ``r+1`` or ``r-1`` and of ``r+2`` or ``r-2`` have the
same latency. With several waiting entries, the later ones follow at one per
cycle as credits allow.

Registers
---------

The AXI4-Lite slave has one write and one read in progress at a time. AW and W
may arrive in either order or together. The write is made when both have
arrived, and ``BRESP`` follows. ``WSTRB`` selects the bytes written. Every
response is OKAY. The low two address bits are ignored. A read of an unmapped
address returns 0, and a write to an unmapped or read-only address is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ENABLE``
     - [7:0]
     - RW
     - 0xFF
     - sub-channel enable, one bit each
   * - 0x004
     - ``THRESHOLD``
     - [11:0]
     - RW
     - 0x800
     - detection threshold
   * - 0x008
     - ``WEIGHTS``
     - [7:0] ``NEAR``, [15:8] ``FAR``
     - RW
     - 0x0102
     - weights for distance 1 and 2
   * - 0x00C
     - ``WINDOW``
     - [31:0]
     - RW
     - 28,800,000
     - refresh window in ``clk`` cycles (32 ms at 900 MHz); 0 and 1 both end a
       window every cycle
   * - 0x010
     - ``CREDITS``
     - [3:0]
     - RW
     - 4
     - credits loaded at the end of a core reset
   * - 0x014
     - ``ERRINJ``
     - [2:0] ``SUBBANK``, [5:4] ``FIELD``, [10:8] ``SUBCH``, [31] ``GO``
     - RW, ``GO`` write-only
     - 0
     - error injection; ``FIELD`` 0 way 0, 1 way 1, 2 floor, 3 none; ``GO``
       reads 0
   * - 0x018
     - ``STATUS``
     - [0] ``CORE_RESET``
     - W1C
     - 0
     - set in every cycle from 2 to 3 cycles after ``rst_n`` falls until the
       partitions leave reset, 10 to 11 cycles after it rises, also during an
       AXI reset; otherwise cleared by writing 1
   * - 0x100 + 0x20*s + 4*e
     - ``EVENT[s][e]``
     - [31:0]
     - RO
     - 0
     - event counter ``e`` of sub-channel ``s``

Unused bits read 0. After power-up with both resets, ``STATUS.CORE_RESET`` reads 1.
A register write reaches the partitions within 8 cycles of ``clk`` after BVALID
rises. ACTs accepted from 16 cycles before the write's AW and W handshakes until
8 cycles after BVALID rises may use the old or the new value. A write of
``WINDOW`` takes effect at the timer's next comparison, so a new value below the
current count ends the window at once. A write of ``WINDOW`` made within 16
cycles before the end due under the old value may or may not end the window
there.

Event counters wrap at 2^32, are cleared by the core reset, and count:

.. list-table::
   :header-rows: 1

   * - e
     - Event
   * - 0
     - ACTs accepted
   * - 1
     - flagged ACTs accepted
   * - 2
     - refresh requests sent
   * - 3
     - detections dropped as duplicates
   * - 4
     - detections lost to a full table
   * - 5
     - parity errors, one for each bad field
   * - 6
     - cycles with ``act_valid`` high and ``act_ready`` low at the tile port
   * - 7
     - flagged ACTs whose row had no table entry

A counter read returns a value that includes every event up to 8 cycles of
``clk`` before its AR handshake. After a core
reset the counters count from the first clock edge at which the core logic is
out of reset, except event 6, which counts from the edge one later, at which the
port registers leave reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two updates of one set in successive cycles
     - applied in ACT order; the second sees the first's result (forwarded)
   * - Flagged ACT of row ``v`` with an older add of ``v`` in flight
     - the add is applied first; a detection from it is a duplicate; the entry
       is freed by the flagged ACT's clear
   * - Flagged ACT of a row whose entry has not been sent
     - the entry is freed and never sent
   * - Detections in one cycle, fewer free entries than detections
     - which of them are lost is free; the count of lost ones is exact
   * - Register write during traffic
     - ACTs accepted from 16 cycles before the write's AW and W handshakes until
       8 cycles after BVALID rises may use the old or the new value
   * - Window end during traffic
     - an ACT within 16 cycles of the window end may count in either window, and
       its sets may keep their counts for one more window
   * - ``rst_n`` alone during traffic
     - ACTs in flight are dropped, and a request not yet in the refresh port
       register when its reset acts is never sent; counts, table and credits
       restart; AXI registers kept
   * - ``axi_rst_n`` alone during traffic
     - registers take reset values and the core uses them from then on; an AXI
       transaction in progress gets no response
   * - Access in the first cycle after a reset
     - accepted
   * - ``vrr_credit`` and a request in the same cycle
     - both counted
