rht_subch ECO on the routed database, runs eco-1 to eco-5
==========================================================

The ECO stage (``make subch-eco``, ``flow/scripts/subch_eco.tcl``) starts from the
routed database of run route-1 with the flow's SPEF, and writes a variant of its
own, whose final report and GDS come from the stock steps. It was to close the
two misses of the first sign-off run: setup at SS (-16.0 ps in sign-off's
extraction, -8.1 ps in the flow's) and the four scan_out ports without a
buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - eco-1
     - port buffers, ``repair_timing`` setup and hold at the flow's margins
     - stopped by hand: the flow read -8.1 ps where sign-off read -16.0 ps, so a
       margin was needed
   * - eco-2
     - setup repaired with 12 ps in hand (+12.0 ps), 79 hold buffers, 559 nets
       rerouted after legalization
     - detailed routing stopped in its third pass with DRT-1231 on
       ``g_subbank[2].u_subbank.g_slot[0].slot_entry[5]$_DFF_P_/SI``, a pin of
       a cell that the ECO did not touch, after 50 minutes
   * - eco-3
     - port buffers legalized with every other cell locked, setup by
       same-footprint Vt swaps only (82 cells, +12.35 ps), 8 nets rerouted
     - the same DRT-1231 on the same pin in the third pass, after 38 minutes.
       The retry did not start, because the Tcl error carries only the message
       code and not the pin
   * - eco-4
     - the nets of every cell that changed flavour lose their wires too (245
       nets), and the router's log is captured so that the cell's nets can be
       routed afresh
     - stopped at once on a Tcl error: ``tee`` takes its command as a list
   * - eco-5
     - as eco-4, with the command passed as a list
     - the third pass hit DRT-1231 on the same pin again, after 57 minutes; the
       retry unrouted that flop's nets and routed again for 67 minutes, but 311
       markers (M1 and M2 spacing between clock nets and the rails, 90 and 176)
       stayed from the second pass to the 64th. The script wrote that database
       all the same, so it was not used

The pin is the scan input of an RVT ``SDFHx1`` in channel A that no ECO run
changed. Before the next attempt it should be checked whether the flop can reach
its pin at all in the routed database, for example with ``pin_access`` alone,
instead of paying for a full route to find out.

In every run the first pass of the router reported 1,400 to 1,650 markers
although only a few nets had changed, and took about 25 minutes at 8 threads on
a loaded machine. The pass count and time are those of a full route, which is
what makes each attempt cost most of an hour.

Since then the routing of both levels' ECOs is in ``eco_route.tcl``, which
retries after DRT-1231 as eco-5 did and stops with an error when the router
leaves any marker. The partition's misses were closed in the flow instead (run
route-2, record subch-route-2), so no partition ECO was needed.
