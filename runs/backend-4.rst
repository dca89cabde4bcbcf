First layout to GDS
===================

Run backend-4 takes backend-3's clock tree database (frozen RTL a5b29d0,
synthesis of place-7, scan and tree of flow 398e651, ``build/flowR``) through
routing, finishing, the views and the whole sign-off run (``build/flow4``).
It is the first routed layout of the full design. Its detailed routing ran
one iteration only, so the layout carries the router's markers of that
iteration; the sign-off figures below are of that layout.

Global routing and repair
-------------------------

``flow/route.tcl`` (as at 8891ba9, with the slack limit raised to 200 ps for
this run: ``ROUTE_SLACK_LIMIT_PS=200``) repeated backend-3's routing stage
exactly::

   Chain 0 .. 15: 1926 to 1927 flops in 253 to 481 clock leaves; chain 16: 58 flops
   Hold pad round 1: 5568 endpoints padded with 10407 cells, worst hold slack at FF -0.2 ps
   global routing: no overflow (26.9% of the derated capacity, M2 48.6%, M3 45.4%)
   global_route setup_wns_ss_ps -169.1
   SLVT swap round 1: 1386 failing endpoints, 3120 cells swapped, 15178 SLVT of 164416 cells
   repaired setup_wns_ss_ps -122.0   setup_tns_ss_ps -23797.5
   repaired hold_wns_ff_ps -24.9     hold_tns_ff_ps -1904.5

Detailed routing
----------------

Detailed routing now runs in a session of its own (``flow/route_detail.tcl``,
8891ba9) from the global routes' database. The first attempt ran inside the
global routing session on 8 threads and was stopped 20% into its first
iteration at 35.6 GB, on course for the machine's 47 GB. In a session of its
own, pin access took 15.5 minutes and the first iteration 83 minutes on 12
threads::

   Completing 20% with 0 violations.      elapsed time = 00:08:52, memory = 32298.28 (MB).
   Completing 60% with 25045 violations.  elapsed time = 00:33:37, memory = 41957.35 (MB).
   Completing 100% with 40179 violations. elapsed time = 01:23:16, memory = 47392.02 (MB).
   Number of violations = 57455.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    758      0    527      0     49      0      7      0
   EOL                  0   2920      0    711      0    381      0     37      0      3      0      1
   Metal Spacing      572   1414      0   1819      0   1333      0    304      0     32      0      3
   Recheck             23   9605      0   5886      0   1485      0    266      0     11      0      0
   Short                0   5012    198   1275     22   1165     60    281     15     21      0      2
   eolKeepOut           0  16398      0   2467      0   1925      0    431      0     33      0      3

Memory does not follow the thread count: 36.5 GB at 13 threads and 35.6 GB
at 8 threads, both a fifth into the first iteration. The router creates the
windows of a whole iteration at once and keeps each routed window of a
quarter of the die until that quarter ends. A 24 GB swap file was added to
the build machine 60% into the iteration (2.4 GB of it was used). An attempt
with ``MALLOC_ARENA_MAX=4`` slowed pin access about threefold and was
stopped.

The run was started with ``ROUTE_END_ITER=20``. At the rate of the first
iteration, 20 more would not have ended in the time left for the run, and the later
iterations of this router reroute every window that holds a marker. The
remaining iterations were therefore skipped in the running router (a
debugger returned at once from each later call of
``FlexDR::searchRepair``), so that the stage wrote its database after the
first iteration. ``ROUTE_END_ITER=0`` gives the same run. The DRC report
lists 38,922 markers, since the router writes at most 10,000 of a type.

Wire length 1,248,231 um (M2 254,498, M3 462,334, M4 329,464, M5 114,565,
M6 79,813, M7 7,554), 1,924,244 vias, nothing above M7.

Most markers are on M2 (end-of-line keep-out, shorts, recheck), the layer of
the pins' escapes. The layout picture shows the densest band under the
north edge's L1 response pins (about x = 190 to 250 um), whose 512-bit bus
runs south to the ray-state macros: the global routes use 48.6% of M2 and
45.4% of M3 over the whole die, with the derates of 0.3 and 0.25 that were
lowered to fit the 10,407 hold pads.

Finishing and views
-------------------

The ECO stage was not run (``ECO=0``): its detailed route would start from
57,455 markers. Finishing placed 617,419 fillers, extracted 166,146 nets and
streamed a GDS of 279 MB, in 11 minutes; each corner's view took about five
minutes. Timing of the extracted layout (``final_summary.rpt``)::

   setup_wns_ss_ps -130.4
   setup_tns_ss_ps -18344.1
   hold_wns_ff_ps -30.3
   hold_tns_ff_ps -2462.8
   cells 164416
   cell_area_um2 26548.7

Own checks on the routed layout
-------------------------------

``make own-checks FLOW_DIR=build/flow4`` on ``final.odb``, ``final_ss.spef``
and ``final.v``; the floorplan and utilization checks were run again after
the fix of 3465178 (see ``own-checks.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.tcl``
     - pass, 20 rules; utilization 64.3% of the L-shaped core (cells and
       taps 26,739 um2, macros 7,174 um2), notch empty
   * - ``region_utilization.tcl``
     - pass, 33.8% (macro row) to 61.4% (north band, south centre)
   * - ``stage_report.tcl``
     - pass, shortest stage 781.3 ps (stage 2) against 679 ps
   * - ``fanout_report.tcl``
     - fail, 10 of 6,225 intersector registers over 24 sinks (as placed)
   * - ``vt_share.tcl``
     - pass, 9.23% SLVT
   * - ``clock_report.tcl``
     - fail: 12 of 1,969 ``clk`` port registers outside 30 ps of the mean at
       SS (-37.3 to +14.6 ps), none at FF; flop skew 81.8 ps at SS and
       56.0 ps at FF, insertion 403.1 to 484.9 ps at SS; SRAM clock pins
       within 17.3 ps
   * - ``scan_shift.sh``
     - pass, 64 bits through each of the 17 chains (25 minutes)
   * - ``four_state_reset.sh``
     - pass, no unknown control output after reset

Sign-off
--------

``signoff run signoff/salon_itu.toml -D flow=build/flow4 --record -j 9``
(signoff 1.6d), started at the end of finishing. Its checks ended as
follows (the rest of this section is written as the run went on):

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - rebuilt
     - N/A
     - no [[rebuilt]] view is listed
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - design
     - PASS
     - 14 of 14 items passed, 4 s
   * - bench
     - PASS
     - 16 of 16 items passed, 50 s
   * - size
     - PASS
     - 2 of 2 items passed, 100 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - structure
     - PASS
     - 7 of 7 items passed, 128 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 291 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 350 s
   * - crossings
     - PASS
     - 11 of 11 items passed, 496 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 565 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 724 s
   * - placement
     - PASS
     - 4 of 4 items passed, 1024 s
   * - rtl
     - FAIL
     - 4 of 6 items passed, 1412 s
   * - power
     - PASS
     - 4 of 4 items passed, 4167 s
   * - lvs
     - FAIL
     - 6 of 7 items passed, 4916 s
   * - electrical
     - FAIL
     - 1 of 13 items passed, 5129 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 5140 s
   * - corners
     - PASS
     - 11 of 11 items passed, 5149 s
   * - slack
     - FAIL
     - 28 of 42 items passed, 5150 s
   * - drc
     - FAIL
     - 3 of 16 items passed, 6158 s


The run had not ended when this record was written: macros, grid,
routing, ir, clocks, sdc, constrained, exceptions, levels, goals, faults
and record were still to come, the tool running one OpenROAD session at a
time (a timing audit of the shift mode at SS alone took over 25 minutes).
Separate runs of ``--only`` groups on the same layout, started alongside,
gave: grid PASS (7 of 7 items), lvs as above.

The failing items, each in ``signoff/pending``:

- rtl: 4,246 of 30,969 registers and 266 of 821 macro inputs differ from
  the RTL, as on the tree database of this synthesis (run rtl-check).
- lvs: 3,753 shorts, VDD to VSS among them, where the router's markers are.
- electrical: 482 pins over the slew limit at SS, worst two D pins of
  ``u_box_node.setup_units[0].setup.s1_difference`` at 1.04 ns against
  0.32 ns; two or three outputs up to 24.8 fF against 23.04 fF.
- slack: func setup -130.5 ps at SS (545 endpoints); hold -31.9 ps at SS,
  -21.6 ps at TT and -30.3 ps at FF; in shift mode the feedthrough from
  ``scan_en`` through the scan output gate to ``scan_out`` misses its 1 ns
  path limit by up to 3.6 ns, since ``shift.sdc`` gives it 2 ns of input
  and 2 ns of output budget, and ``scan_en`` misses setup at SS by 2.1 ns
  into 31,290 endpoints (not analysed).
- drc: 13 rules beyond the stock ones on the 130 of 648 windows that the
  deck ran on (M4 bends and spacing, V3 to V5 spacing, and more), many
  around (237 to 243, 12 to 24) um; 51,855 markers in rules that stock
  blocks break too are not judged.

The synthesis of b298224 (run place-9)
--------------------------------------

While backend-4 routed, the synthesis of b298224 (147,531 cells, the one
on which the rtl check passes) was taken through the flow at 8891ba9 in
``build/flowN`` on 4 threads::

   place          setup_wns_ss_ps -175.1   setup_tns_ss_ps -15295.7   hold_wns_ff_ps 4.6   cells 147024
   place_repair   setup_wns_ss_ps -23.8    setup_tns_ss_ps -760.4     hold_wns_ff_ps 5.0   67 failing endpoints
   scan           16 chains of 1,925 to 1,926 flops on clk (0.1%), 56 on pclk
   cts            setup_wns_ss_ps -211.4   setup_tns_ss_ps -12992.2   hold_wns_ff_ps -63.1
                  flop skew 137.3 ps at SS, 142.6 ps at FF (estimated wires)

After the repair this is within 1.3 ps of place-8 on the older synthesis
(-22.5 ps); after the tree it is 151 ps better than backend-3 (-362 ps,
where one unbuffered scan input wire was worst). The worst paths of this
tree database were not read. Its routing stage (``flow/route.tcl``, default
slack limit of 50 ps) stopped before detailed routing, as designed, and kept
``route_global_missed.odb``::

   Hold pad round 1: 4976 endpoints padded with 10168 cells, worst hold slack at FF -0.2 ps
   global routing: no overflow (27.1%, M2 48.4%, M3 45.4%)
   global_route setup_wns_ss_ps -236.7   setup_tns_ss_ps -90869.5   hold_wns_ff_ps -13.3
   SLVT swap round 1: 1652 failing endpoints, 5413 cells swapped, 17175 SLVT of 163302 cells
   repaired setup_wns_ss_ps -132.1       setup_tns_ss_ps -33950.2   hold_wns_ff_ps -18.9

So the newer synthesis reaches global routing 10 ps worse than the older
one (-122.0 ps) with about the same hold pads and M2 use.
