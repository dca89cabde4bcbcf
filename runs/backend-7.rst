Layout of the frozen RTL
========================

Run backend-7 takes the global routes of route-global-7 C (frozen RTL
3f4ad13, its own synthesis, the flow of b83bacc to global routing) through
two iterations of detailed routing, finishing, the views, the own checks and
the sign-off command's groups (``build/flow9``). It is the first layout of
the frozen RTL that reaches a GDS.

Global routes
-------------

C's routing stage had ended within its slack limit (setup -27.7 ps at SS,
TNS -2.0 ns, hold -27.5 ps at FF, no overflow; ``route-global-7.rst``).
Its folder (``build/flow8``) was copied to ``build/flow9`` and one
``global_connect`` was run on ``route_global.odb``, as the routing stage
does since 1cf8251, so that the supply pins of the cells that its repairs
added are on their nets. Detailed routing was then run on it directly,
outside make, with the stage's script as committed at db866d1::

   FLOW_DIR=build/flow9 ROUTE_THREADS=14 ROUTE_END_ITER=1 \
     openroad -no_init -exit flow/route_detail.tcl

make would have placed the design again, since C's ``place.odb`` is gone
(``route-global-7.rst``). The stages' scripts that C ran differ from
those of this commit in a comment of ``flow/vt_swap.tcl`` and in the two
``global_connect`` calls of 1cf8251; a make run from a clean checkout was
not made, so that it gives this layout is not shown. ``ROUTE_END_ITER=1`` stops the router after its
second iteration (iterations 0 and 1), so that the run ended within the
time left for finishing and sign-off.

Detailed routing
----------------

The routing layers come from the database (M2 to M7, as the routing stage
sets them); M1 is reached only for pin access. Pin access took 10 minutes,
track assignment one, and the two iterations 74.6 and 116.7 minutes, 3
hours 24 minutes in all on 14 threads (``route.log``)::

   iteration 0   Number of violations = 50264   elapsed 01:14:34   peak 47.8 GB
   iteration 1   Number of violations = 6336    elapsed 01:56:41

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    182      0    100      0     20      0      2      0
   EOL                  0    376      0     66      0     94      0     14      0      4      0      1
   Metal Spacing      419    120      0    329      0    186      0     36      0     10      0      1
   Recheck             21    823      0    570      0     58      0      0      0      0      0      0
   Short                0    203      6     53      2     71      0     12      0      4      0      1
   eolKeepOut           0   1824      0    263      0    384      0     66      0     12      0      3

backend-5 had left 58,721 and 8,323 markers after the same two
iterations. The resident set peaked at 48.9 GB and up to 20 GB went to
swap during the second iteration. Wire length 1,245,750 um (M2 220,412,
M3 411,276, M4 333,019, M5 153,029, M6 116,020, M7 11,991), 1,814,680
vias, no wire on M1, M8 or M9. The DRC report lists all 6,336 markers:
end-of-line keep-out 2,552, recheck 1,472, metal spacing 1,101,
end-of-line spacing 555, shorts 344 (and 8 cut shorts), cut spacing 304.

Finishing
---------

The ECO stage was not run (``eco.odb`` is a copy of ``route.odb``, as
with ``ECO=0``): its detailed route of the changed nets held the machine
for longer than was left (backend-6). ``flow/finish.tcl`` on 8 threads
placed the fillers, extracted the nets and streamed a GDS of 264 MB in 11
minutes. Timing of the extracted layout (``final_summary.rpt``)::

   setup_wns_ss_ps -42.8
   setup_tns_ss_ps -630.4
   hold_wns_ff_ps -32.1
   hold_tns_ff_ps -1823.7
   cells 161318
   cell_area_um2 26282.0

backend-5's layout of the first frozen RTL had missed setup by 131.6 ps
(TNS -26.1 ns). The worst setup endpoints are the intersector's edge
alignment (``u_tri_isect.u_edge.stage11_edge_aligned[5]`` from
``stage10_edge_products[15]``, -42.8 ps, 27 cells with five repair
buffers), then ``u_omm_decode.read_hit`` (-22.7 ps). The worst hold
endpoints at FF are the write data pins of the ray-origin SRAM
(``u_ray_state.u_ray_org.u_macro/wd_in[98]``, -32.1 ps): the macro's
hold time is 50 ps and its clock pin is 55 ps later than the launching
flop's (``u_ray_loader.g_ray[1].u_ray.q[45]``), and the path holds two
cells and no pad. In ``pclk``, ``scan_in[16]`` reaches the SI pin of
``u_apb_regs.reset_cycles[1]`` through its port buffer only (-9.1 ps at
FF, with the function-mode input budget's minimum of 0 ns). Both are
left to the ECO stage's pads.

Own checks on the routed layout
-------------------------------

Each script on ``final.odb``, ``final_ss.spef`` and ``final.v``, as
``make own-checks FLOW_DIR=build/flow9`` runs them, started beside the
sign-off groups:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.tcl``
     - pass, 20 rules; utilization 63.8% of the L-shaped core (cells and
       taps 26,472 um2, macros 7,174 um2); notch empty of cells, rows,
       pins, straps and wires; every supply pin on its net; 31,123 scan
       flops, none plain
   * - ``region_utilization.tcl``
     - pass, 33.5% (macro row) to 61.1% (south centre)
   * - ``stage_report.tcl``
     - pass, shortest stage 796.6 ps (stage 7), longest 975.7 ps (stage 11)
       against 679 ps
   * - ``fanout_report.tcl``
     - pass, worst intersector register 23 sinks against 24 (backend-5's
       layout of the first frozen RTL: 11 registers at 25 to 30)
   * - ``vt_share.tcl``
     - pass, 8.43% SLVT (13,592 of 161,318 cells)
   * - ``clock_report.tcl``
     - pass: all 2,068 ``clk`` port registers within -18.8 to +24.8 ps of
       the mean (440.2 ps) at SS and -14.3 to +22.8 ps at FF, all 52
       ``pclk`` ones within -5.7 to +3.2 ps; flop skew 69.6 ps at SS and
       46.3 ps at FF, insertion 441.2 to 510.8 ps at SS; SRAM clock pins
       within 23.6 ps at SS; clock gates 263.0 to 444.1 ps at SS
   * - ``scan_shift.sh``
     - pass, 64 bits through each of the 17 chains (1,941 to 1,942 flops
       on ``clk``, 56 on ``pclk``), shift clock 10 ns
   * - ``four_state_reset.sh``
     - pass, 251 ``clk`` and 50 ``pclk`` samples after reset, none unknown

``tests/own_checks/run_bad_inputs.sh --quick`` on this run's inputs
(``FLOW_DIR=build/flow9``: its placed and clock-tree databases and its
final netlist) passed: each check passed on the good input and failed on
each broken copy (12 broken inputs, from a macro turned to R180 to a
register left without reset). With ``--quick`` the good netlist's full
shift and the shift of a chain broken in the middle were not simulated;
the shift check failed on a chain that lists a flop missing from the
netlist.

Sign-off
--------

The sign-off command (signoff 1.6d) on this layout, in groups run side by
side with ``--only`` and a folder each (``build/so9/GROUP``), started
together once finishing had ended, since a whole run keeps one OpenROAD
session at a time. Split this way, the record check has no whole run to
compare with and was not run, and no ``runs/signoff.csv`` is written; the
goals check ran with the bench.

The checks' verdicts, with the seconds from the start of their group
(OPEN: failed, with the miss on the pending list):

.. list-table::
   :header-rows: 1

   * - Group (``--only``)
     - Check
     - Verdict
     - Items
   * - function
     - lock, design, size, bench, coverage, mutants, goals
     - PASS
     - 2, 14, 2, 16, 3, 2 and 3 of as many; 148,275 synthesized cells,
       97.9% lines, 96.0% branches, mutants 96.7% and 95.0%; triangle
       interval 6.0, box interval 0.999, opaque-hit latency 59 cycles
   * - gatesim
     - gatesim
     - PASS
     - 24 of 24 (810 s)
   * - logic
     - structure, equiv, crossings
     - PASS
     - 7, 6 and 11 of as many
   * - rtl
     - rtl
     - PASS on its items, FAIL as run
     - 7 of 8: the final netlist matches the RTL, 47 of 95,004 compare
       points on 20,000 random cycles where the proof is incomplete; the
       eighth item failed because the pending row from backend-5 (37
       registers) no longer matched a miss, and the row was taken out
       (3,752 s)
   * - function, logic, layout
     - rebuilt, levels, faults, frozen, antenna
     - N/A
     - no rebuilt view, no hardened block, no fault listed, nothing
       frozen, no antenna rules in the kit
   * - layout
     - placement, grid, macros
     - PASS
     - 4, 7 and 11 of as many; cell area 26,282 um2
   * - power
     - power, ir
     - PASS
     - 70.8 mW on the bench workload (28.5 mW in the macros, as their
       Liberty states); static drop 1.87% (11.8 mV)
   * - lvs
     - lvs
     - OPEN
     - 6 of 7: 254 shorts (backend-5: 422), among them VDD and VSS each
       joined to signal nets (1,182 s)
   * - drc
     - drc
     - OPEN
     - 3 of 11: 8 rules beyond the stock ones, 139 markers on 130 of 648
       windows (backend-5: the same 8 rules); 52,705 markers in 16 stock
       rules not judged (2,603 s)
   * - routing
     - routing
     - OPEN
     - 3 of 35: no open net (163,048 signal nets), nothing outside the die
       or above M7; 321 shorts and 31 rule groups where the router left
       its markers, among them end-of-line keep-out 1,824 on M2 and cut
       spacing 180 on V3, some against VDD straps (4,760 s; backend-5: 543
       shorts, 29 items)
   * - timing
     - corners, parasitics
     - PASS
     - 11 and 3 of as many
   * - timing
     - slack
     - OPEN
     - 35 of 42: func setup -42.8 ps at SS (96 of 63,465 endpoints, -0.88
       ns in all); no shift-mode setup miss; hold -17.1, -24.9 and -32.1
       ps at SS, TT and FF in both modes (48, 103 and 508 endpoints)
       (5,311 s)
   * - timing
     - electrical
     - OPEN
     - 1 of 13: 374 slew pins at SS, 18 at TT, 17 at FF, worst the scan_out
       gates' B pins (1.43 ns at SS); one output at 25.0 fF against 23.04
       fF (5,278 s)

The worst slew pins are the B inputs of the 17 ``scan_out`` gates: one
``scan_en`` branch (``net4759``, driven by one BUFx12f repeater) reaches
all of them, and the routing stage places each gate beside its chain's
last flop, across the die (69661ea). The stage's repair_design on the
global routes ran after that move and left the net so; why was not traced.

The clocks group (clocks) and the sdc group (sdc, constrained,
exceptions) had not ended when this record was written.
