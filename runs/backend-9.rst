Routed clean: route-global-9's global routes through detailed routing
=====================================================================

Run backend-9 builds the frozen RTL (3f4ad13) with make from an empty build
folder at 59d4daf (the flow of route-global-9, 6e9b0e7) through global
routing, then routes in detail to convergence at 34b0ac8 (the same stage
script; the commit restores the iteration limit of 30), finishes without
the ECO stage, builds the views and reports, and runs the sign-off
command's groups. It is the first layout of this design that the router
leaves with no marker.

Build
-----

The build machine was new (15 cores, 48 GB, a 32 GB swap file made by
hand outside the repository), and ran the stages markedly faster than the
machines of the earlier runs::

   make cts THREADS=4 BACKEND_THREADS=4
   make route_global THREADS=4 BACKEND_THREADS=10
   make route                     # ROUTE_THREADS=14, ROUTE_END_ITER=30, jemalloc
   make finish                    # ECO=0

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Figures (repeat route-global-9's rebuild exactly)
   * - synthesis
     - 17:13
     - 148,280 cells, 28,315 um2
   * - floorplan, grid
     - 17:15
     -
   * - placement
     - 17:25
     - setup -151.6 ps, 147,909 cells
   * - placement repair, scan
     - 17:33
     -
   * - clock tree
     - 17:46
     - setup -2.8 ps, hold -63.7 ps at FF
   * - global routing (10 threads)
     - 17:59
     - no overflow; setup -23.4 ps (TNS -0.65 ns) at SS, hold -14.1 ps (TNS
       -0.16 ns) at FF after repair and pads
   * - detailed routing (14 threads)
     - 19:48
     - 0 markers
   * - finishing (4 threads)
     - 19:52
     - see below

The whole build, synthesis to GDS, took 2 h 43 min, 1 h 35 min of it in
detailed routing. A first start of detailed routing at 5a523a1, with the
limit lowered to two iterations, was stopped after 9 minutes, when the
first iteration's pace on this machine showed that the whole route would
fit; 34b0ac8 put the limit back.

Detailed routing
----------------

Pin access took 2 min 42 s and track assignment 25 s (``route.log``). The
iterations, on 14 threads under jemalloc:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed
     - backend-7
   * - 0
     - 41,780
     - 23 min 55 s
     - 50,264 (74.6 min)
   * - 1
     - 3,863
     - 36 min 10 s
     - 6,336 (116.7 min)
   * - 2
     - 2,035
     - 20 min 51 s
     - not run
   * - 3
     - 34
     - 10 min 12 s
     - not run
   * - 4
     - 8
     - 2 min 30 s
     -
   * - 5
     - 8
     - 4 s
     -
   * - 6 (stubborn tiles)
     - 0
     - 46 s
     -

Iteration 0 repeats route-global-9's count exactly (41,780), with the same
table by type and layer. After iteration 1, end-of-line keep-out on M2 was
1,029 markers (backend-7: 1,824), recheck 722 on M2 and 441 on M3, metal
spacing 350 on M1. In all 1 h 34 min 36 s elapsed and 19 h 42 min of CPU
time. The log's peak was 47.8 GB, reached at the end of each quarter of
the die in iterations 0 and 1, and under 15 GB from iteration 3 on; the
swap file held at most 0.7 GB during the route. Wire length 1,251,134 um
(M2 146,414, M3 327,994, M4 309,737, M5 231,724, M6 204,599, M7
30,663), 1,749,789 vias, nothing on M1, M8 or M9. Against backend-7, the
higher global-route derates moved wire from M2 (220,412 um there) to M5
and M6, for 0.4% more wire.

Finishing
---------

``flow/finish.tcl`` placed the fillers, extracted the wires and streamed
the GDS in 4 min 30 s (``final_summary.rpt``)::

   setup_wns_ss_ps -15.3
   setup_tns_ss_ps -151.5
   hold_wns_ff_ps -15.4
   hold_tns_ff_ps -847.9
   cells 162185
   cell_area_um2 26368.0

Setup came out 8.1 ps better on the extracted wires than on the global
routes (-15.3 against -23.4 ps at SS), where backend-7 had lost 15 ps
(-27.7 to -42.8 ps); hold at FF stayed at about -15 ps, with its total
grown from -0.16 to -0.85 ns. The worst setup endpoint is again the
intersector's edge alignment (``stage10_edge_products[75]`` to
``stage11_edge_aligned[5]``, -15.3 ps), then the any-hit park's head
pointer (``u_hit_commit.head[17]``, -11.2 ps). The worst hold endpoint at FF
is a scan path: ``u_apb_regs.g_counter[4].value[31]`` to the SI pin of
``u_hit_commit.u_park.entry[4].prim[24]`` through one hold pad, whose
capture clock arrives 86 ps after the launch clock (246.7 and 333.0 ps).
The ECO stage was not run (see signoff/pending).

The layout picture ``doc/salon_itu_final.png`` is this run's, drawn by
``flow/finish.tcl``.

Sign-off groups
---------------

The sign-off command (signoff 1.6d) ran on this layout in groups side by
side, each with ``--only``, ``--record`` and a folder of its own
(``build/so/GROUP``), started once finishing had ended. The function group
(lock, design, size, bench, coverage, mutants) ran on the synthesized
netlist while the layout was being built, and goals ran again with bench
and placement, since it needs the bench's and the layout's figures in one
run. ``runs/signoff.csv`` holds the figures that these runs recorded. Times
are each group's own, with up to fourteen groups sharing the machine.

.. list-table::
   :header-rows: 1

   * - Group (``--only``)
     - Verdict
     - Items and figures
   * - lock, design, size, bench, coverage, mutants
     - PASS
     - 148,275 synthesized cells, 97.9% lines, 96.0% branches, mutants
       96.7% and 95.0% (two survivors, in ``box_setup`` and
       ``omm_expand``, listed by the check)
   * - lock, bench, placement, goals
     - PASS
     - triangle interval 6.0, box interval 0.999, opaque-hit latency 59
       cycles, die 63,510.5 um2
   * - gatesim
     - PASS
     - 24 of 24 (465 s)
   * - structure, equiv, crossings
     - PASS
     - 7, 6 and 11 of as many (152 s)
   * - rtl
     - PASS
     - 7 of 7: the final netlist matches the RTL, 44 of 95,004 compare
       points on 20,000 random cycles where the proof is incomplete (1,065 s)
   * - placement, grid, macros (frozen, antenna N/A)
     - PASS
     - 4, 7 and 11 of as many; cell area 26,368 um2
   * - power, ir
     - PASS
     - 70.8 mW on the bench workload (28.5 mW in the macros, as their
       Liberty states); static drop 1.86% (11.7 mV) (922 s)
   * - lvs
     - PASS on its items
     - 7 of 8: no short and no open; the eighth item failed because the
       pending row from backend-7's 254 shorts no longer matched a miss,
       and the row was taken out (280 s)
   * - routing
     - PASS on its items
     - 5 of 6: no short, no open, no rule of the technology LEF broken,
       wire 1,251,134 um; the sixth failed on the stale pending row from
       backend-7, which was taken out (1,034 s)
   * - drc
     - PASS on its items
     - 3 of 4: no marker beyond the 16 rules that stock blocks break too
       (59,472 markers there, not judged) on the 130 of 648 windows that
       the deck ran on; the fourth failed on the stale pending row from
       backend-7's 8 rules, which was taken out (2,453 s)
   * - corners, parasitics
     - PASS
     - 11 and 3 of as many
   * - slack
     - OPEN
     - 35 of 42: func setup -17.1 ps at SS (36 of 63,465 endpoints, -0.24
       ns in all, worst ``shd_ahit_ready`` to
       ``u_hit_commit.u_park.budget_used[5]``); no shift-mode setup miss;
       hold -22.7, -12.6 and -15.4 ps at SS, TT and FF in both modes (68,
       81 and 351 endpoints) (1,663 s)
   * - electrical
     - OPEN
     - 102 slew pins at SS in each mode, none at TT or FF, worst
       ``_245084_/Y`` at 0.385 ns against 0.32 ns; one output at 25.0 fF
       against 23.04 fF at every corner (1,655 s)
   * - clocks
     - OPEN
     - 13 of 16: 11 of 31,127 clock pins over the 60 ps slew limit at TT
       in each mode (worst ``u_boundary_cand.q[182]_reg/CLK`` at 130.8 ps,
       behind the leaf balancing pad ``clkpad1_61_0``, a BUFx4f driving 9
       registers); in func mode at SS the port register
       ``u_hit_commit.u_park.entry[4].u[14]`` 51.4 ps after the mean
       arrival against 50 ps (1 of 2,084) (7,120 s)
   * - sdc, constrained, exceptions
     - PASS
     - 21, 19 and 3 of as many; 159,040 timed endpoints, 20 exceptions
       (7,122 s)
   * - rebuilt, levels, faults
     - N/A
     - no rebuilt view, no hardened block, no fault listed

The clocks and sdc groups each took just under two hours, one OpenROAD
session at a time, most of it in the audit that searches paths from every
input port before and after the exceptions (about 40 minutes a mode at SS,
slowed by swap while the ECO trial below ran). Both ended, so the time is
the command's own at this size and not a search that never ends.
``scripts/clock_report.tcl`` counts 2,068 ``clk`` port registers, 16 fewer
than the clocks check, and passed without the late park register, so the
own check's port set is narrower than the command's; this was not traced.

The ``scan_out`` gates' shared ``scan_en`` branch, which gave backend-7's
worst slew pins (1.43 ns), is gone since the routing stage repairs the
``scan_en`` wires (route-global-8). The remaining slew pins, flop QN and SI
pins and gate pins between 0.33 and 0.39 ns, were not traced one by one.

Views and reports
-----------------

``make handoff`` built every view from this layout (GDS, abstract, Liberty
at SS and FF each in its own OpenROAD session, netlist, SPEF at SS and FF,
the SDC of each mode) and read each back: all rules of the netlist, LEF and
both Liberty checks passed (``VIEWS PASS``), with setup, hold and late
clock-to-output of the 16 sampled ports within 2.0 ps of the block's own
timing at SS and FF::

   PASS netlist_link           salon_itu linked, 162190 instances, 5 macros
   PASS pins_on_edges          1268 signal pins (M4 251, M5 1017), 0 off their edge or layer
   PASS notch_obstructed       notch above x 237.6 and y 106.92 um, open on 0 of 10 routing layers
   PASS lib_vs_block           setup, hold and late clock-to-output within 2.0 ps of the model column, 0 outside

``make reports`` on the final database at SS, every report passing::

   floorplan check: all 20 rules passed (63.9% of the 52,752 um2 L-shaped core)
   regions: macro_row 33.8%, north_band 60.7%, south_centre 61.4%, under_notch 57.5%
   vt: SLVT cells over logic cells at most 32%, measured 8.37%
   fanout: worst register drives 23 sinks
   stage: shortest 787.5 ps (stage 7), longest 962.2 ps (stage 11), at least 679 ps
   clock: clk ss 2068 port registers, mean 446.5 ps, -25.5 to +21.5 ps
   clock: clk ff 2068 port registers, mean 270.1 ps, -16.7 to +20.9 ps

The flop arrivals of ``clk`` spread over 451.4 to 564.4 ps at SS (113.1
ps; backend-7 69.6 ps). The routing stage delays the clocks of 192
failing capture registers (useful skew, route-global-9), which widens the
spread; how much of the 113.1 ps it accounts for was not measured.

Own checks on the netlist
-------------------------

``scripts/scan_shift.sh build/flow/final.v build/flow/scan_chains.txt``
shifted 64 bits through each of the 17 chains (1,941 to 1,942 flops on
``clk``, 56 on ``pclk``) with no error (``SCAN PASS``), and
``scripts/four_state_reset.sh build/flow/final.v`` found no unknown in 251
``clk`` and 50 ``pclk`` samples after reset (``FOUR-STATE PASS``). The
other own checks ran as the reports above. The broken-input runs of
``make own-checks-bad`` were not repeated on this layout.

ECO stage on this layout, stopped
---------------------------------

``flow/eco.tcl`` (as committed) was run by hand on a copy of this run's
folder (``build/flow_eco``; ``ECO_END_ITER=0``, 14 threads, jemalloc)
while the clocks and sdc groups ran, to see whether its detailed route
behaves on a layout without markers. Its edits on the extracted wires
closed setup and most of hold (``eco_summary.rpt``)::

   routed setup_wns_ss_ps -15.3     edited setup_wns_ss_ps 3.8
   routed setup_tns_ss_ps -45.6     edited setup_tns_ss_ps 0.0
   routed hold_wns_ff_ps  -15.4     edited hold_wns_ff_ps  -5.0
   routed hold_tns_ff_ps  -848.3    edited hold_tns_ff_ps  -11.9

repair_design with the scan case analysis lifted buffered 61 nets (103
buffers, 55 slew and 6 capacitance misses) and resized 10 cells, 25 cells
went to SLVT, 4 registers got clock delay and 360 endpoints a hold pad,
so 993 nets were rerouted and 163,263 kept their wires with their guides
cleared. Pin access and track assignment saw only the changed nets (4,558
pins, 9 s of track assignment). The router's first iteration then counted
no marker at 10% and 20% of the die (5 min 53 s, 44 GB resident and up to
21 GB of swap) and 1,910,315 at 30%, as backend-6 and backend-8 had on
layouts that carried markers. It was stopped there, to keep the machine's
memory for the sign-off groups; no database was written. The log's
warnings at that point ("marker bloat 4x width but could not find two
grids") name the ``scan_en`` fanout nets (``fanout_137589_0_*``) among
others. A clean base does not change the outcome, so the cause lies in how
this router's first iteration treats the kept wires, and it was not traced
further. The stage stays off by default.
