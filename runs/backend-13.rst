Backend-13: the mended reset readies laid out from synthesis
============================================================

Run backend-13 builds the RTL of 41be8f5, whose port readies clear at the
first clock edge of a reset (``runs/reset-edge.rst``), with make from an
empty build folder, on a build machine of 15 cores and 48 GB with a 32 GB
swap file. The constraints of 41be8f5 bound the reset pins at their
synchronizers' clear pins, which changes no timed path, because OpenSTA
does not time through the asynchronous clear arcs. It was finished without
the ECO stage, and the sign-off command's groups ran on that layout::

   make route                                   # 41be8f5, ROUTE_THREADS=14
   make finish ECO=0 FLOW_DIR=build/flow0       # a copy of the routed folder

The finished layout is the hand-off layout of this RTL. The ECO stage was
run on the same routed database for its edits, and its route was stopped
(see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Figures
     - backend-9 (3f4ad13's RTL)
   * - synthesis
     - 4 min 30 s
     - 148,343 cells, 28,313 um2 (63 cells more for the ready registers' reset terms)
     - 148,280 cells
   * - floorplan, grid, placement
     - 12 min
     - 148,000 cells, setup -183.9 ps, hold +4.6 ps
     - setup -151.6 ps
   * - placement repair, scan
     - 8 min
     - setup +6.9 ps, 31,123 scan flops, chains of 1,941 and 1,942
     -
   * - clock tree
     - 11 min
     - setup -11.2 ps (TNS -0.61 ns), hold -56.3 ps before the routing stage's pads
     - setup -2.8 ps
   * - global routing, repair and hold pads
     - 20 min
     - no overflow; setup -46.2 ps (TNS -3.87 ns), hold -6.3 ps at FF
     - setup -23.4 ps, hold -14.1 ps
   * - detailed routing
     - 1 h 35 min 52 s
     - 41,673 / 4,039 / 2,004 / 44 / 1 / 1 / 0 markers, 1,222,714 um, peak 47.8 GB
     - 41,780 / 3,863 / 2,035 / 34 / 8 / 8 / 0, 1,251,134 um
   * - finishing (ECO=0)
     - 6 min
     - setup -24.5 ps (TNS -0.69 ns) at SS, hold -22.8 ps (TNS -0.97 ns) at FF, 161,410 cells
     - setup -15.3 ps, hold -15.4 ps

The layout starts from the same floorplan and flow as backend-9, but the 63
new cells move the placement, and the worst paths differ. The setup misses
after finishing are in the intersector's stage-13 edge product
(``u_tri_isect.stage13_product_edge_significand``, -24.5 ps) and the
divider's reciprocal residual (``u_fp_divider.u_recip.residual_carry``,
-21.3 ps). The port window at SS: all 2,027 ``clk`` port registers within
-20.1 to +27.0 ps of the mean arrival (446.7 ps), and the 51 ``pclk`` ones
within -1.7 to +1.5 ps (``final_port_window.rpt``).

ECO stage
---------

``make eco-edit ECO_REROUTE=nets`` on the routed database (``eco_summary.rpt``)::

   routed setup_wns_ss_ps -24.5     edited setup_wns_ss_ps -23.4
   routed setup_tns_ss_ps -691.4    edited setup_tns_ss_ps -294.0
   routed hold_wns_ff_ps  -22.8     edited hold_wns_ff_ps    0.1
   routed hold_tns_ff_ps  -974.6    edited hold_tns_ff_ps    0.0
   changed_nets 4642, changed_nets_without_guides 0

The setup edits left the worst endpoint 1 ps better. The route that keeps
the unchanged nets' wires and every net's guides (``ECO_REROUTE=nets``)
was started beside the sign-off groups. Its track assignment still took
every net (844,099 vertical and 642,525 horizontal wire segments, as a full
route does), and 30 s into its first iteration the machine had 25 MB of
memory left, so it was stopped by a watcher before it could count a marker.
Started again at lower priority beside the two sign-off groups that were
still running, it reached 10% of its first iteration in 1 min 45 s at
24.8 GB, where the routing stage's full route had taken 55 s and 16.7 GB,
and the watcher stopped it at 1.3 GB of memory left. The kept wires
therefore save neither the router's memory nor its track assignment, and a
changed-net route is about as costly as the whole design's.
No routed layout of the ECO stage exists for this RTL, and make's default
(``ECO=1``, the whole design routed again) has not run on it.

Sign-off groups
---------------

Each group ran with ``--only`` and its own ``--out`` folder on the
finished layout of ``build/flow0``, several side by side.

PASS: bench, coverage and mutants (at 41be8f5, before the layout), gatesim,
size, structure, equiv, rtl, crossings, placement, grid, macros, routing,
drc, lvs, power, ir, corners, parasitics, sdc, constrained and exceptions,
and clocks on all 17 of its items (worst clock pin slew 48.4 ps against
60 ps, port registers within 47.3 ps of the mean arrival against 50 ps, flop
skew 98.2 ps). The clocks group failed only on the pending row of
backend-10's clock pins, which nothing now fails under, and the row was
removed. N/A: antenna (the kit has no antenna rules) and frozen (nothing is
frozen). The clocks and sdc groups took 2 h each.

Open::

   slack       setup/func/SS -24.5 ps, 71 of 63,463 endpoints, -0.691 ns in all
               hold SS -9.9 ps (30), TT -6.6 ps (47), FF -22.8 ps (328), func and shift alike
   electrical  slew/SS 98 pins, worst _164299_/Y 0.398 ns (at most 0.32)
               capacitance 1 pin at each corner, 23.27 / 23.32 / 23.73 fF (at most 23.04)

The crossings check lists ``rst_n`` and ``presetn`` in functional mode only
at the clear pins of their synchronizers' two stages, which the narrowed
reset entry names. Power at SS on the bench workload is 71.05 mW and the
static drop 2.11% (13.3 mV).

Hand-off and own checks
-----------------------

On ``build/flow0`` (``ECO=0`` on each make command): ``make reports`` passed
all six reports (floorplan 63.8% of the L-shaped core, regions 32.1% to
61.5%, SLVT 8.02%, stage paths 801.7 to 938.1 ps, worst register fanout 21
sinks, clock report with every port register within 30 ps), ``make
handoff`` ended with VIEWS PASS, and the scan shift check (64 bits through
all 17 chains) and the four-state reset check passed on ``final.v``.

Not run
-------

No whole sign-off run was made, and the record group (figures against
``runs/signoff.csv``) was not run on this layout. The
crossings check was not run on 3f4ad13's netlist, so it was not shown that
the narrowed entry reports the old gate from a reset pin to the ports.
