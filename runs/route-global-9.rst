Global-route layer derates moved up from M2 and M3
==================================================

Backend-7's detailed-route markers sit where the global routes fill the
lower layers (``route-markers.rst``): in its ten busiest 10 um bins the
global router's usage read 0.89 to 0.94 of M2 and 0.73 to 0.89 of M3, and
end-of-line keep-out on M2 was the largest marker type (1,824 of 6,336).
The global router does not count the pin escapes, which use M1, V1 and M2
above every cell. With the derates of 0.45, 0.35, 0.2 and 0.05 on M2, M3,
M4 and M5 to M7, the global routes used 19%, 17% and 2% of M5, M6 and M7.

Run route-global-9 first routed route-global-8 C's database
(``build/flow10/route_global.odb``, commit 8d8f7fa) again, globally only,
with four sets of derates, one minute each on 4 threads
(``build/exp/gr_adj``). Demand is in gcell tracks from the router's final
congestion report; no set overflowed at its end.

.. list-table::
   :header-rows: 1

   * - Derates M2, M3, M4, M5-M7
     - M2 demand
     - M3 demand
     - M4 demand
     - M5 demand
     - M6 demand
     - Wire
   * - 0.45, 0.35, 0.2, 0.05 (before)
     - 415,156
     - 645,680
     - 560,796
     - 313,380
     - 209,647
     - 1,557,238 um
   * - 0.6, 0.5, 0.3, 0.1
     - 319,373
     - 566,832
     - 562,514
     - 385,638
     - 297,478
     - 1,566,387 um
   * - 0.7, 0.55, 0.35, 0.1 (taken)
     - 250,704
     - 519,927
     - 549,985
     - 447,847
     - 368,478
     - 1,578,833 um
   * - 0.8, 0.6, 0.4, 0.1
     - 164,690
     - 468,140
     - 564,134
     - 499,365
     - 430,305
     - 1,595,019 um

A fifth set, 0.85, 0.65, 0.45 and 0.15, still overflowed after 8 of the
router's extra iterations and was stopped. 0.7, 0.55, 0.35 and 0.1 took
M2's demand down 40% and M3's 19% for 1.4% more wire. 0.8 on M2 took it
down 60% for 2.4% more, and was not taken: each wire moved up costs a via
stack beside the pins, and cut spacing on V3 and V4 was already among
backend-7's markers (180 and 100).

The routing stage (``flow/route.tcl`` of 6e9b0e7, which sets these
derates) then ran on route-global-7 C's clock-tree database (the
``cts.odb`` of 214d35b in ``build/flow8``, copied into ``build/flow11``) in
26.5 minutes on 12 threads:

.. list-table::
   :header-rows: 1

   * - Global routes
     - route-global-8 C
     - route-global-9
   * - Derates M2, M3, M4, M5-M7
     - 0.45, 0.35, 0.2, 0.05
     - 0.7, 0.55, 0.35, 0.1
   * - Overflow
     - none
     - none
   * - M2, M3 demand (first global route)
     - 429,776, 681,155
     - 256,201, 546,954
   * - Setup WNS at SS before repair
     - -97.4 ps
     - -102.6 ps
   * - Setup WNS, TNS at SS after repair
     - -27.6 ps, -2.02 ns
     - -25.8 ps, -2.63 ns
   * - Registers delayed (useful skew)
     - 178
     - 192
   * - Hold pads on the global routes
     - 658 at 653 endpoints
     - 620 at 616 endpoints
   * - Setup WNS, TNS at SS, final
     - -27.6 ps, -0.47 ns
     - -23.4 ps, -0.65 ns
   * - Hold WNS, TNS at FF, final
     - -13.2 ps, -0.27 ns
     - -14.1 ps, -0.16 ns
   * - Cell area
     - 33,735 um2
     - 33,732 um2

The stage's steps before global routing are unchanged, so the pads placed
there (6,639 cells at 5,242 endpoints) are as before. The longer wire on the
upper layers cost 5 ps of setup on the global routes before repair; after
the repair, the useful skew and the pads the worst endpoint is 4 ps better
and the total 0.18 ns worse. The stage's log and summary are in
``build/flow11`` (``route_global.log``, ``route_summary.rpt``).

Detailed routing of these global routes
---------------------------------------

``flow/route_detail.tcl`` of 6e9b0e7 then ran on ``build/flow11`` under
jemalloc on 14 threads with an iteration limit of 30. Pin access took
about 5 minutes. The first iteration took 52 min 45 s (11 h 28 min of CPU
time; backend-7's took 15 h 48 min) while a 4-thread job ran beside it,
and ended with 41,780 markers against backend-7's 50,264. The resident
memory, sampled every 10 s, rose to 34 to 37 GB at the end of each quarter
of the die and fell back to a few GB between quarters; the log's own peak
figure read 47.3 GB. No swap was used.

.. list-table::
   :header-rows: 1

   * - Markers after the first iteration
     - backend-7
     - route-global-9
   * - End-of-line keep-out, M2
     - 13,641
     - 10,653
   * - Short, M2
     - 3,370
     - 1,531
   * - Metal spacing, M2
     - 1,087
     - 608
   * - All
     - 50,264
     - 41,780

The markers on M5 and M6 rose with the wire moved up (shorts 718 on M5 and
233 on M6, cut spacing 726 on V4). The second iteration had started when
the build machine was restarted, which ended the run; no routed database
was written, and the build folder was lost with that machine.

Rebuilt from an empty build folder
----------------------------------

The build folder was rebuilt on a new build machine from an empty folder
at f4840b8 with make (``THREADS=4 BACKEND_THREADS=4`` through the clock
tree, ``BACKEND_THREADS=10`` for the routing stage, whose inputs' hash does
not hold the thread count). Synthesis gave 148,280 cells and 28,315 um2,
placement -151.6 ps at SS with 147,909 cells, the tree -2.8 ps (TNS
-12.7 ps) at SS and -63.7 ps of hold at FF, as route-global-7 C had. The
routing stage then gave every figure of its summary as in the run above:
-102.6 ps before repair, -25.8 ps (TNS -2.63 ns) after it, and setup
-23.4 ps (TNS -0.65 ns) at SS and hold -14.1 ps (TNS -0.16 ns) at FF with
the useful skew and pads. Detailed routing was not run on the rebuilt
database. On the same commit CI passed on a clean clone in 24 min 34 s.
