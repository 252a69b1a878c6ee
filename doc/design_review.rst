Innisfail-RHT design review
===========================

Before design work started, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show with a case. Rows R1 to
R14 are their findings. Rows R15 to R19 came from a second reading of the plan
against the interface. Each of them held for the plan as it stood, and each is
fixed in *Innisfail-RHT interface*.

T is the value of ``THRESHOLD``. Bench runs are named by their ``+test`` value in
the tile testbench.

The last column gives the state of each covering test or run, with the run
whose record is in ``runs/``. Runs not made yet are marked so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 31 16 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The kit's model of ``fakeram_256x64`` ORs each write into the old word and
       starts unknown. A row hammered with weight 1 stores 1, 3, 7, 15 and
       reaches 2,048 after 12 adds, a clear has no effect, and ``vrr_valid``
       goes unknown after the first ACT.
     - high
     - All simulations use our overwriting model of the macro, written from its
       Liberty view.
     - bench run ``rows`` with exact counts after a clear, four-state simulation
     - passes (function-1); four-state run passes
   * - R2
     - Counts clear at the window change, not when the row is refreshed. A
       victim refreshed 1 ms into each window takes T-1 before the change and
       T-1 after it, 2T-2 in all, with no detection.
     - high
     - No hardware change. The interface states the 2T-2 bound and requires T
       to be at most half the tolerated count (Mazurok, *Protection of DRAM from
       Rowhammer attacks*, Section 3.4).
     - ``window``
     - passes (function-1)
   * - R3
     - Counts were kept or dropped at a core reset depending on the epoch, and
       power-up or scan contents were taken as valid. A 10-cycle ``rst_n`` pulse
       dropped all counts in an odd window and kept them in an even one, and
       random words flooded the victim table.
     - high
     - An epoch bit per word, in flops, cleared by the core reset and at each
       window end. A core reset discards all counts and sets
       ``STATUS.CORE_RESET``.
     - ``core_reset``, with ``rst_n`` alone in mid-traffic and an ACT in the
       first cycle after it
     - passes (function-1)
   * - R4
     - A floor in units of 64 floods the scheduler. Random rows into one set at a
       tenth of the full rate raise it by 64 every two misses, to 2,048 after 65
       adds, and then 98% of the adds raise a detection.
     - high
     - An exact 12-bit floor beside 12-bit counts in the 64-bit word.
     - ``random``
     - passes (function-1)
   * - R5
     - A miss that raises the floor does not fit in S1. Built after the way
       select, ``max(floor, 3000)`` plus the weight is 26 gates in series, 1.41 ns
       in RVT at SS against about 770 ps.
     - high
     - S1 forms the hit sum and the replacement value of each way in parallel
       with the tag compare, and selects last.
     - placed timing of the S1 loop at SS (run record), ``rows``
     - bench passes; S1 loop -3.2 ps after repair at placement (subch-place-r4)
   * - R6
     - A forwarded word fails its own parity check. Under hammering, S1 takes the
       new count from the write-data register with the old parity, because
       parity is made in S2. Each such update counts a parity error and raises
       the floor to T.
     - high
     - Parity is checked on SRAM read data only. A forwarded word is taken as
       correct.
     - ``hammer`` with the parity counter at 0, pipeline model
     - passes (function-1)
   * - R7
     - A sweep of stale words starves in a busy sub-bank. Rows equal to 0 mod 8
       at the full rate leave no free slot in four sub-banks, and after a window
       change 256 stolen slot pairs cost one ACT each.
     - medium
     - No sweep. The epoch bits are flops (R3).
     - ``workload`` across a window change, with ``act_rate_permille`` at least
       500
     - passes, 500 per 1000 cycles (function-1)
   * - R8
     - Freeing an entry when the flagged ACT arrives lets an older add insert
       the victim again. An add of row v, compared in cycle 6 and inserted in
       cycle 7, finds the entry freed in cycle 5 and sends v a second time.
     - medium
     - The entry is freed when the clear of the flagged ACT leaves S2.
     - ``hammer`` on both sides with prompt returns, one request per victim and
       crossing
     - passes (function-1)
   * - R9
     - A flipped epoch or floor bit loses a set silently, and error injection
       cannot choose which of five writes it hits.
     - medium
     - Epoch bits in flops (R3). The floor has its own parity. Error injection
       names a sub-bank and a field and acts on the next update write of that
       sub-bank.
     - ``errinj`` in each field
     - passes (function-1)
   * - R10
     - With 14-bit counts and an 8-bit floor in units of 64, thresholds from
       16,321 to 16,383 are never reached after a parity error.
     - medium
     - Floor, counts and ``THRESHOLD`` are all 12 bits.
     - ``saturate`` at T = 4095
     - passes (function-1)
   * - R11
     - The credit protocol cannot recover from a reset of one side. With 4
       requests outstanding, a tile reset alone reloads 4 credits and the 4 late
       returns raise them to 8. A scheduler reset alone never returns credits
       or flagged ACTs.
     - medium
     - None in hardware, because neither side can tell the other's state. The
       scheduler's refresh queue and credit state must be reset with the core
       reset of the tile, as the integration notes require.
     - protocol model with and without a one-sided reset, ``core_reset`` with
       both sides reset in mid-traffic
     - models pass and show both counterexamples; bench passes
   * - R12
     - The channels between SRAM columns cannot hold the sub-bank pipelines. Two
       channels of 16 x 84 um take about 1,400 um² of cells at 52%, against
       2,400 um² or more of sub-bank logic and 216 um² of hold buffers.
     - medium
     - The channels hold only the S1 cones, the issue and write-data registers
       and the S2 parity, under 60% density at the first placement. The rest
       goes to the lower band, and the partition grows with h = 1.25w if needed.
     - density map of the channels after the first placement (run record)
     - 46.1% and 46.6% (subch-place-r4)
   * - R13
     - The first IR split starved the tile. The SRAM rows draw about
       2.7 W/mm², and one source point per bump at 50 um read 2.7% at
       1.6 W/mm² on this kit, against a share of 2.0%.
     - medium
     - 0.5% in the partition and 2.5% in the tile. Bumps modelled as points on
       the straps under each 16 um pad, straps sized for 2.7 W/mm², single-track
       M7 straps.
     - static IR drop of both levels and their sum, in the first full sign-off
       run
     - the first routed tile read 2.91% and 3.67% (tile-route-2); with 1.8 um
       M8 and M9 straps every 6.25 um, 1.42% and 1.84% in the tile and 1.77%
       and 2.19% summed with the partition's 0.349% (tile-route-3, route-2)
   * - R14
     - Upper-row slots at x = 52, 184 and 316 um are 1083.33, 3833.33 and
       6583.33 M5 pitches, so the pins of three copies sit 16 nm off the tracks
       of the tile.
     - medium
     - Slot origins and partition sizes on multiples of 0.192 um.
     - floorplan check in CI, global route of the tile
     - floorplan check passes; the routed tile has 0 router markers and passes
       sign-off's routing check (tile-route-3)
   * - R15
     - A refreshed row inherits the floor again. The clear of a flagged ACT
       emptied the way, and the next add of the row missed and restarted at a
       floor at or above T. Two such rows in one set kept requesting refreshes
       of each other until the window ended.
     - high
     - A clear keeps the tag and sets the count to 0, and a way hits whatever
       its count. A way with bad parity keeps its tag and takes T as its count.
     - ``rows``
     - passes (function-1)
   * - R16
     - A detection lost for a full table is forgotten at the window change. It
       is raised again only at the next update of the row, and a window change
       in between clears the count, which breaks the 2T-2 bound.
     - high
     - A set whose last detection was lost keeps its counts across window
       changes until an update of it raises a detection that is accepted, or
       raises none (hold bit per word).
     - ``table``
     - passes (function-1)
   * - R17
     - Hold between ``clk`` and ``axi_clk`` was timed with coincident edges at
       the ports. The edges can be up to 20 ps apart, and a crossing could fail
       hold in silicon while passing sign-off.
     - medium
     - An offset of at most 20 ps at the ports, added to the setup and hold
       uncertainty between the two clocks in both modes.
     - sign-off timing of the tile
     - in the tile SDC; the clk to axi_clk paths pass at every corner in the
       tile's sign-off run (tile-route-3), whose misses lie elsewhere
   * - R18
     - After a core reset alone, a partition could load its credits before the
       value of ``CREDITS`` reached it, and then send more requests than the
       scheduler queue holds, or fewer.
     - high
     - The config shadow and broadcast registers are not reset by the core reset
       and keep copying the registers. Each partition is held in reset until the
       current values have reached it.
     - ``core_reset`` with a value of ``CREDITS`` other than its reset value
     - passes (function-1)
   * - R19
     - The effect of clearing a bit of ``ENABLE`` was not defined. If a disabled
       sub-channel ignored its flagged ACTs, its entries were never freed and the
       victim table stayed full.
     - medium
     - A disabled sub-channel still accepts ACTs. Flagged ACTs still clear their
       rows and free their entries, and waiting entries are still sent. Adds,
       and with them detections, stop. The values after an AXI reset alone are
       defined.
     - ``table``, ``axi_reset``
     - passes (function-1)
