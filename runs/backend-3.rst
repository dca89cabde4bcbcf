Back end of the frozen RTL
==========================

Run backend-3 takes the frozen RTL (a5b29d0) from place-8's repaired
placement (``build/flowR``) through scan, the clock tree and global routing
into detailed routing, which did not finish. Its
synthesis is that of place-7, before the change of b298224. The routing
stage was run five times, each restart from the tree database after a fault
of the stage that this section records.

Scan and clock tree
-------------------

Scan (flow 398e651) stitched 16 chains of 1,926 to 1,927 flops on ``clk``
(0.1% apart) and 58 flops on ``pclk``, and gated all 17 ``scan_out`` ports
with the scan enable. The tree stage gave, at SS with estimated wires::

   setup_wns_ss_ps -362.1
   setup_tns_ss_ps -14156.4
   hold_wns_ff_ps -68.5
   clk flop skew 137.8 ps at SS, 150.9 ps at FF; port registers -13.8 to +17.7 ps of the mean

The worst setup path after the tree runs from ``scan_in[14]`` into the first
flop of its chain, 554 ps of unbuffered wire away (1,682 ps slew). Routing
restitches the chains by clock leaf and repairs slew after the global
routes; whether this path is among the worst there was not looked at. TNS was -14.2 ns against -35.9 ns in
the same stage without the setup repair after placement.

Routing
-------

The chains were restitched in leaf order and hold was padded before global
routing, as in backend-2::

   Hold pad round 1: 5568 endpoints padded with 10407 cells, worst hold slack at FF -0.2 ps
   Hold pad round 2: 6 endpoints padded with 6 cells, worst hold slack at FF 0.0 ps
   global_route setup_wns_ss_ps -169.1
   global_route setup_tns_ss_ps -52070.4
   global_route hold_wns_ff_ps -24.9

Global routing took about a minute with no overflow. Setup at global route
was -169 ps against -369 ps in the same stage on place-7's database without
the setup repair (killed in detailed routing, see below). Four attempts to
repair further in this stage failed:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Outcome
   * - Resizer setup repair after five SLVT swap rounds
     - ``EST-0104 inconsistent parasitics state`` at the repair, since the
       swap changes cells outside the resizer
   * - The same after ``estimate_parasitics -global_routing``
     - ``EST-0104`` again
   * - The repair on placement estimates, then a second hold padding
     - the repair ran (worst endpoint -78.7 to -41.6 ps on placement
       estimates, 68 moves and 682 SLVT swaps); the padding stopped with
       ``invalid command name "NULL"``
   * - The same without the second padding
     - the global router crashed (signal 11 in
       ``GlobalRouter::addDirtyNet``) during the legalization after the
       repair, whose changes it had not been told of

The stage now keeps one SLVT swap round and leaves the resizer out. The
fifth run of the stage (flow 1af20ce, synthesis script of e99e89c) reached detailed routing with::

   repaired setup_wns_ss_ps -122.0
   repaired setup_tns_ss_ps -23797.5
   repaired hold_wns_ff_ps -24.9
   repaired hold_tns_ff_ps -1904.5

Each SLVT swap round re-estimates the global routes' parasitics and takes
about five minutes. Detailed routing of the first run on the frozen RTL
(place-7's placement, flow 06759e2) held 32 GB at eight threads, so it was
stopped to let this run route alone.

Detailed routing
----------------

Detailed routing ran on 13 threads. Pin access took 11 minutes. The first
iteration had not finished when the run was stopped, 32 minutes in::

   Completing 20% with 0 violations.     elapsed time = 00:06:54, memory = 36511.36 (MB).
   Completing 30% with 12292 violations. elapsed time = 00:10:28, memory = 41695.16 (MB).
   Completing 60% with 25045 violations. elapsed time = 00:31:34, memory = 46111.28 (MB).

The router held 46 GB of the machine's 47, so one more stage of growth would
have ended it, and at that rate of markers the later iterations would have
taken well over an hour. Not run: detailed routing to the end, finishing,
the GDS, the views, the whole sign-off run and the own checks on the routed
layout.

The marker count points at crowding that the global routes did not show.
The layer adjustments were lowered (M2 0.3, M3 0.25) to let the global
routes converge with the 10,400 hold pads in, and the design had grown to
164,416 cells from 147,558 at placement. The next run should route with
eight threads to stay within memory, take the hold pads down by balancing
the scan paths' clocks, and judge the adjustments against a detailed-route
trial of one region before the whole design.
