ECO stage on backend-9: edits on the extracted wires, the whole design routed again
===================================================================================

Run backend-10 runs the ECO stage of 07683fd on backend-9's routed database
(the frozen RTL of 3f4ad13; every stage before it repeats backend-9, since
their inputs are unchanged), then finishes, builds the views and reports and
runs the sign-off command's groups. It was built in a copy of backend-9's
flow folder::

   make eco FLOW_DIR=build/flow10 THREADS=4 BACKEND_THREADS=4
   make finish FLOW_DIR=build/flow10 BACKEND_THREADS=4

ECO edits
---------

``flow/eco.tcl`` read backend-9's routed database, renamed the nets that
shared an instance's name (on backend-9 the timer had dropped their SPEF
nodes with STA-1652 warnings in the earlier ECO trial; with the rename the
routed figures below equal the sign-off command's), extracted the wires and
timed both corners from the file (``eco_summary.rpt``)::

   routed setup_wns_ss_ps -15.3     edited setup_wns_ss_ps -7.3
   routed setup_tns_ss_ps -151.5    edited setup_tns_ss_ps -7.3
   routed hold_wns_ss_ps  -22.7     edited hold_wns_ss_ps   5.4
   routed hold_tns_ss_ps  -351.2    edited hold_tns_ss_ps   0.0
   routed hold_wns_ff_ps  -15.4     edited hold_wns_ff_ps  -5.0
   routed hold_tns_ff_ps  -847.9    edited hold_tns_ff_ps  -5.0

The edits, in order (``eco.log``):

- 16 clock leaf nets with more than 70 ps at a register clock pin at SS
  were split, each by a copy of its driver (all were clock-leaf balancing
  pads, ``clkpad1_*``, BUFx4f), which took the farther half of the sinks;
  the worst was ``clkpad1net_61_0``, 162.5 ps at SS.
- Useful-skew stages came off three clock gates where the setup slack of
  the gate's enable and of the registers behind it allowed: one of the two
  stages at the any-hit park's ``entry[4].u_fill_gate`` (148 registers,
  28.6 ps of slack with the margin), and the single stage at
  ``u_omm_decode.u_expand.u_line_gate`` (552 registers) and
  ``u_states_gate`` (288). Two gates kept theirs (3.5 and 26.8 ps).
- repair_design with the scan case analysis lifted and 10% slew and
  capacitance margins found 176 slew and 36 capacitance misses, inserted
  348 buffers on 200 nets and resized 35 cells.
- With 8 ps added to the setup uncertainty, 44 SLVT swaps and useful skew
  at 23 registers (6 left as they were).
- With 5 ps added to the hold uncertainty, 1,830 HB4xp67 pads on 1,828
  endpoints in three rounds (36 left for setup, under 100 ps of setup
  slack), then 49 BUFx2 pads on 41 endpoints where setup had 40 ps (4 left).
- 4,311 nets changed. Global routing of the changed nets with the routing
  stage's layer adjustments ended with congestion (GRT-0115), which the
  stage allows; the first start without the adjustments and without
  allowing overflow had stopped there with GRT-0232.

The one setup endpoint left (``u_hit_commit.head[29]``, -7.3 ps) and the
one hold endpoint (``u_omm_decode.read_hit``, -5.0 ps at FF, whose setup
slack leaves no room for a pad at the endpoint) are on nets whose new wires
were estimated. The port window at SS (``eco_port_window.rpt``): all 2,068
``clk`` port registers within -24.6 to +34.1 ps of the mean arrival (one
outside the own report's 30 ps, none outside the sign-off limit of 50 ps).

Detailed routing of the whole design
------------------------------------

With ``ECO_REROUTE=all`` every signal wire was dropped and
``flow/route_detail.tcl`` routed the design again from the kept global
routes in a session of its own (``eco_route.log``; 14 threads, jemalloc),
started at 23:07 and ended at 00:54. Pin access took 3 min 10 s and track
assignment 25 s; 1,862,876 guides (backend-9: 1,846,887).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Elapsed
     - backend-9
   * - 0
     - 43,170
     - 27 min 45 s
     - 41,780 (23 min 55 s)
   * - 1
     - 3,899
     - 43 min 44 s
     - 3,863 (36 min 10 s)
   * - 2
     - 2,275
     - 22 min 57 s
     - 2,035 (20 min 51 s)
   * - 3
     - 27
     - 12 min 8 s
     - 34 (10 min 12 s)
   * - 4 (guide tiles)
     - 0
     - 51 s
     - 8, then 8 and 0 in two more

In all 1 h 47 min 30 s elapsed, peak 47.8 GB as in backend-9, with at most
about 1 GB of swap. Wire length 1,261,253 um (M2 152,085, M3 335,996, M4
312,751, M5 229,791, M6 200,328, M7 30,301), 1,771,432 vias, nothing on
M1, M8 or M9: 0.8% more wire than backend-9, for the 2,240 cells that the
edits added.

Finishing
---------

``flow/finish.tcl`` (``make finish FLOW_DIR=build/flow10``, 5 min 11 s)::

   setup_wns_ss_ps -4.8
   setup_tns_ss_ps -20.0
   hold_wns_ff_ps -20.9
   hold_tns_ff_ps -65.4
   cells 164450
   cell_area_um2 26592.4

Against backend-9 (-15.3 and -151.5 ps; -15.4 and -847.9 ps) setup gained
10.5 ps and its total fell to an eighth, and the total hold miss at FF to
under a tenth, but the worst hold endpoint is worse. Seven setup endpoints
miss, all in ``u_hit_commit`` (the park's ``send_at_read`` bits and the
head pointer) and ``u_cmd_if``'s request queue, by up to 4.8 ps. The worst
hold endpoint at FF is a scan path with no pad,
``u_omm_decode.fill_level[0]`` to the SI pin of
``u_tri_isect.stage19_candidate_hold.value[251]``, whose capture clock
arrives 56 ps after the launch clock (301.5 against 245.1 ps); in the ECO
session it had met hold, since the timing there did not yet see the new
clock wires. The next, at -6.4 ps, is ``u_omm_decode.read_hit``, whose
setup slack left no room for a pad in the ECO.

The flow's own check (``final_timing.rpt``) lists 37 pins over the
Liberty slew limit at SS, none over a capacitance limit. 26 are pins of the
ECO's hold pads in front of the micromap cache's write-data pins
(``hold_pad_eco_1_*`` at up to 438.9 ps on their outputs and 391.9 ps on
their inputs): these pads sit at the macro's pins, about 75 um from the
cells that drive them (for example ``hold_pad_eco_1_178_0`` at (191.8,
32.1) um, driven from (192.4, 107.2) um), and the ECO's slew repair ran
before the pads were added, so nothing rebuffered the long wire into a
delay cell.

The layout picture ``doc/salon_itu_final.png`` is this run's, drawn by
``flow/finish.tcl``.

Sign-off groups
---------------

The sign-off command (signoff 1.6d) ran on this layout in groups side by
side, each with ``--only``, ``--record`` and a folder of its own
(``build/so10/GROUP``, ``-D flow=build/flow10``), started once finishing
had ended; up to fourteen groups shared the machine, with up to 10 GB of
swap in the first half hour. The function group (lock, design, size,
coverage, mutants) was not run again, since the RTL and testbench are
backend-9's. Groups that write no figure end with a failed ``record`` item
under ``--record``; their own items are given here.

.. list-table::
   :header-rows: 1

   * - Group (``--only``)
     - Verdict
     - Items and figures
     - backend-9
   * - lock, bench, placement, grid, macros, goals
     - PASS
     - 2, 16, 4, 7, 11 and 4 of as many; triangle interval 6.0, box
       interval 0.999, opaque-hit latency 59 cycles, cell area 26,592 um2
     - PASS
   * - gatesim
     - PASS on its items
     - 24 of 24 (499 s)
     - PASS
   * - structure, equiv, crossings
     - PASS on their items
     - 7, 6 and 11 of as many
     - PASS
   * - rtl
     - PASS on its items
     - 7 of 7 (1,156 s)
     - PASS
   * - power, ir
     - PASS
     - 70.9 mW on the bench workload; static drop 1.87% (11.8 mV)
     - 70.8 mW, 1.86%
   * - lvs
     - PASS on its items
     - 7 of 7, no short and no open
     - PASS on its items
   * - routing
     - PASS
     - 5 of 5, wire 1,261,253 um
     - PASS on its items
   * - corners, parasitics
     - PASS on their items
     - 11 and 3 of as many
     - PASS
   * - slack
     - OPEN
     - 35 of 42: func setup -3.4 ps at SS (1 of 63,465 endpoints,
       ``u_hit_commit.queue_read[0]`` to ``u_hit_commit.head[29]``), no
       shift-mode setup miss; hold -2.9, -8.3 and -20.9 ps at SS, TT and
       FF in both modes (1, 4 and 15 endpoints, -65.8 ps in all at FF)
     - setup -17.1 ps (36); hold -22.7, -12.6, -15.4 ps (68, 81, 351)
   * - electrical
     - OPEN
     - 11 of 13: 37 slew pins at SS in each mode, worst
       ``hold_pad_eco_1_178_0/Y`` at 0.439 ns against 0.32 ns; no
       capacitance miss
     - 102 slew pins, one output at 25.0 fF
   * - clocks
     - OPEN
     - 14 of 16: 6 of 31,127 clock pins over the 60 ps slew limit at TT in
       each mode, worst ``u_boundary_cand.q[182]_reg/CLK`` at 99.2 ps; the
       port window passes (6,701 s)
     - 11 clock pins over 60 ps at TT (130.8 ps), one port register 51.4 ps late
   * - sdc, constrained, exceptions
     - PASS
     - 21, 19 and 3 of as many; 159,040 timed endpoints, 20 exceptions
       (6,700 s)
     - PASS
   * - drc
     - PASS on its items
     - 3 of 3: no marker beyond the 16 rules that stock blocks break too
       (60,314 markers there, not judged) on the 130 of 648 windows that
       the deck ran on (2,450 s)
     - PASS on its items (59,472 markers in those rules)

Views and reports
-----------------

``make handoff FLOW_DIR=build/flow10`` built every view from this layout
and read each back; every rule passed (``VIEWS PASS``), with setup, hold
and late clock-to-output of the 16 sampled ports within 2.0 ps of the
block's own timing at SS and FF::

   PASS netlist_link           salon_itu linked, 164455 instances, 5 macros
   PASS pins_on_edges          1268 signal pins (M4 251, M5 1017), 0 off their edge or layer
   PASS notch_obstructed       notch above x 237.6 and y 106.92 um, open on 0 of 10 routing layers
   PASS lib_vs_block           setup, hold and late clock-to-output within 2.0 ps of the model column, 0 outside

``make reports FLOW_DIR=build/flow10`` on the final database at SS passed
five of its six reports and **failed the clock report**::

   floorplan check: all 20 rules passed (64.4% of the 52,752 um2 L-shaped core)
   regions: macro_row 34.1%, north_band 61.0%, south_centre 62.2%, under_notch 58.0%
   vt: SLVT cells over logic cells at most 32%, measured 8.47%
   fanout: worst register drives 23 sinks
   stage: shortest 789.6 ps (stage 7), longest 964.9 ps (stage 11), at least 679 ps
   clock: clk ss 2068 port registers, mean 446.1 ps, -25.1 to +37.7 ps, 1 outside
   clock: clk ff 2068 port registers, mean 269.9 ps, -15.8 to +21.0 ps
   CLOCK FAIL

The clock report holds port registers to 30 ps of the mean arrival, inside
the 50 ps (5% of the period) of the sign-off clocks check, and one register
lies 37.7 ps after the mean at SS, inside the sign-off limit, where the
clocks check passes the port window. The clocks check names the latest
port register, ``u_hit_commit.u_park.budget_used[5]`` (483.8 ps against a
mean of 446.1 ps at SS, 0 of 2,084 over 50 ps). It captures the paths from
``shd_ahit_ready`` that led backend-9's setup misses, so useful skew at that
register is the likely cause; the chain in front of it was not checked.
Flop arrivals spread over 436.6 to 557.1 ps at SS (120.5 ps;
backend-9 113.1 ps).

Own checks on the netlist
-------------------------

``scripts/scan_shift.sh build/flow10/final.v build/flow10/scan_chains.txt``
shifted 64 bits through each of the 17 chains (31,123 flops; 1,941 to
1,942 on ``clk``, 56 on ``pclk``) with no error (``SCAN PASS``), and
``scripts/four_state_reset.sh build/flow10/final.v`` found no unknown in 251
``clk`` and 50 ``pclk`` samples after reset (``FOUR-STATE PASS``).

``make own-checks-bad`` (``tests/own_checks/run_bad_inputs.sh`` with
``FLOW_DIR=build/flow10``) ran every own check on broken copies of this
run's place-repair and tree databases and of its final netlist: each good
input passed, and each broken one failed as it must, 20 cases in all
(``OWN CHECKS ON BAD INPUTS: PASS``, 34 minutes, most of it the shift of a
broken chain). The full shift of the good netlist is left to
``scripts/scan_shift.sh`` above.
