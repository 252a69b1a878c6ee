Innisfail-RHT design review
===========================

Before design work started, the plan was reviewed by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete
cases through it and reported only faults they could show with a case. Rows R1 to
R14 are their findings. Rows R15 to R19 came from a second reading of the plan
against the interface. Each of them held for the plan as it stood, and each is
fixed in *Innisfail-RHT interface*. Rows from R20 on come from a review, by the same
method, of the changes made to the architecture during layout closure.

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
   * - R20
     - Configuration link of sub-channel 7, the far lower partition. Its
       ``cfg_`` pins stand at x = 680 to 703 um on y = 178.560 um and face the
       5.760 um of the middle channel left under the notch, which ends at
       x = 491.520 um. From the far corner of the upper-left region the link is
       at most about 890 um along the channels, or 445 ps at 0.5 ps/um, so even
       the last stage alone fits the partition's 550 ps input budget from
       anywhere on the route, and the shadow and two broadcast stages give
       three cycles of 1,078 ps. Left unrepeated under the notch, 211 um of M4
       from a ``BUFx8`` at the notch corner gives 234 ps of slew at SS (limit
       320 ps). The 97 nets of sub-channels 6 and 7 there take about two thirds
       of the strip's M4 and M6 tracks. The change holds here.
     - none
     - No change needed.
     - tile sign-off run of the closure build (setup, slew, routing)
     - passes: tile setup +16.8 ps at SS, no slew miss, no overflow, routed (signoff-12)
   * - R21
     - Event link of sub-channel 7. Its ``evt_`` pins at x = 621 to 631 um also
       face the strip under the notch, and the partition drives them from
       ``BUFx2`` cells. From the farthest pin, 139 um of M4 to the notch corner
       gives 233 ps of slew with an RVT ``BUFx2`` at SS, and the 320 ps limit is
       reached at about 175 um. The farthest point of the region is about 820 um
       from the pins, 410 ps at 0.5 ps/um, inside the 550 ps left outside the
       partition for the first stage, and ``stage1_events`` and
       ``stage2_events`` add two more cycles. The change holds as long as the
       first repeater or ``stage1_events`` stands right of x = 456 um whenever
       the strip takes no cells.
     - none
     - No change needed. The limit of x = 456 um is noted for the tile
       placement.
     - tile sign-off run of the closure build (slew on the event nets)
     - passes: no pin over the slew limit, worst 317.7 ps at SS (signoff-12)
   * - R22
     - Links of sub-channel 5, the upper partition nearest the notch. Its
       ``evt_`` pins at x = 376 to 385 um and ``cfg_`` pins at x = 434 to 457 um
       on y = 357.120 um face the full 11.520 um top channel, which stops 34 um
       short of the notch. Each link to the region is at most about 630 um, or
       315 ps, with room for repeaters along all of it. At the left end the
       middle channel carries 268 of the moved nets and the top channel 171,
       against about 540 and 530 horizontal tracks on M2, M4 and M6 after the
       router's 25% adjustment. The change holds here.
     - none
     - No change needed.
     - tile sign-off run of the closure build (setup, slew, routing)
     - passes: tile setup +16.8 ps at SS, no slew miss, no overflow, routed (signoff-12)
   * - R23
     - The plan still says that a partition has all its pins on its bottom edge
       (Floorplan, Tile), and places the port logic in the lower band beside the
       bottom-edge pins (Floorplan, Partition). A tile floorplan or abstract
       checked against the plan expects the 57 ``evt_`` and ``cfg_`` pins on the
       wrong edge. Scan, ``clk``, ``rst_n`` and the tile's link groups are not
       affected, and the interface gives no pin side.
     - low
     - The plan describes the two top-edge groups, their channels, the
       placement of the partition's ``cfg_`` and ``evt_`` registers, and the
       routes along the middle and top channels of the tile.
     - floorplan check in CI (pin sides), tile sign-off run of the closure
       build
     - fixed in the plan (Floorplan, Tile); floorplan check passes and the tile passes sign-off (signoff-12)
   * - R24
     - The scheduler holds ``act_valid`` high from the fall of a 4-cycle
       ``rst_n`` pulse until ``act_ready`` rises. ``EVENT[0][6]`` then reads 9
       with the change and 10 without it (directed simulation of the tile RTL
       before and after). The counters leave reset one edge before the port's
       stall register, so the stall of the first counted cycle is lost. The
       interface does not say from which cycle after a core reset stalls are
       counted, so neither figure can be checked, and ``core_reset`` never
       offers an ACT between the fall of ``rst_n`` and the rise of
       ``act_ready``.
     - low
     - The interface states that after a core reset event 6 counts the cycles
       sampled from 3 to 4 cycles after ``rst_n`` rises, when the port
       registers leave reset. ``core_reset`` offers ACTs across the release and
       checks ``EVENT[s][6]``.
     - ``core_reset``, with that step added
     - passes (bench in signoff-4, signoff-9, signoff-11 and signoff-12)
   * - R25
     - Entry into a core reset with traffic, ``rst_n`` falling just before edge
       1. The core logic and the event counters are reset from edge 3, the
       partition and the port group from edge 4. An ACT offered through the
       fall is taken at edges 1 to 4 and the one taken at edge 4 is dropped
       with the port register, as an ACT in flight. ``act_ready`` is sampled
       low from edge 5. A request loaded in the partition at edge 2 is seen by
       the scheduler at edge 4, inside even a 4-cycle pulse, so a scheduler
       reset with the tile drops it and returns no credit for it. A
       ``vrr_credit`` pulse sampled at edge 4, between the core and port
       resets, is cleared, and the partition reloads ``CREDITS`` from edge 4.
       The change holds.
     - none
     - No change needed.
     - ``core_reset``
     - passes (bench in signoff-4, signoff-9, signoff-11 and signoff-12)
   * - R26
     - Release and short pulses. With a 4-cycle ``rst_n`` pulse every port
       register still sees 4 reset edges. At power-up ``act_ready`` and
       ``vrr_valid`` are unknown until the fourth edge and 0 from then on, one
       edge later than before, which a 4-cycle power-up reset still covers. The
       port group leaves reset about 8 cycles before the partitions, and
       ``act_ready`` still rises with them (sampled high 12.6 cycles after
       ``rst_n`` rose in the directed simulation). ``STATUS.CORE_RESET`` is set
       from edge 3 until the partitions leave reset, which covers the port
       group's reset, also with ``axi_rst_n`` low at the same time. The path
       that failed in run tile-route-3 (core reset synchronizer to
       ``g_subch[5].u_act_port.stall_q``, -8.3 ps at SS) now ends at that
       group's own ``port_rst_q`` with no gate before it, and the 8 copies stay
       separate flops through Yosys. The change holds.
     - none
     - No change needed.
     - ``core_reset``, ``axi_reset``, four-state simulation, tile sign-off run of
       the closure build
     - passes: ``core_reset``, ``axi_reset``, four-state run of 394 cycles, tile setup +16.8 ps (signoff-12)
   * - R27
     - Partition input hold margin. In run tile-route-3, ``scan_in[1]`` to
       ``g_subch[0].u_subch/scan_in[1]`` missed hold at FF by 10.2 ps with the
       partition's views and by about 22 ps in flat timing (27 endpoints). With
       25 ps held inside the partition the flat figure comes to about +3 ps.
       Nothing in the plan conflicts. The scan inputs pass no tile register,
       the tile keeps its 0 ps minimum and its own hold repair, and the hold
       buffers go on the pin-to-register paths of the 72 partition inputs,
       whose 528 ps inside budget they barely touch. The margin counts only once
       the tile is timed with views rebuilt from the new partition. The change
       holds.
     - none
     - No change needed. The tile's sign-off uses partition views written
       after the change.
     - partition and tile sign-off runs of the closure build (hold at FF, both
       modes)
     - passes: hold at FF +9.6 ps in the partition and +10.4 ps in the tile, flat +7.6 ps (signoff-12)
   * - R28
     - The plan still says that the minimum delay is 0 on every port (Port
       budgets), while the partition SDC now gives its inputs -25 ps. The
       margin and its reason appear only in the SDC, so a reader of the plan
       cannot derive the partition's hold budget.
     - low
     - The plan's Port budgets give the partition's minimum input delay of
       -25 ps against the mean clock arrival, with its reason and figures.
     - partition sign-off run of the closure build (sdc and hold checks)
     - fixed in the plan (Port budgets); partition sdc and hold checks pass (signoff-12)
