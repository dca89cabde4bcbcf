ECO stage on backend-7's routed layout
======================================

Run backend-8 takes backend-7's routed database (frozen RTL 3f4ad13,
``build/flow9/route.odb``) through the ECO stage of 8d8f7fa
(``build/flow9eco``). Its edits close most of backend-7's setup and hold
misses on the extracted wires, but its detailed route of the changed nets
did not complete, so it reached no finished layout and no sign-off group
ran on it. It is the first detailed route under jemalloc.

Edits on the extracted wires
----------------------------

The first part of ``flow/eco.tcl``, everything up to its detailed route, ran
as a script of its own on 4 threads in 20 minutes (6.7 GB), and its
``detailed_route`` call then ran in a second session on the saved database
(below), so that the edits could be judged before the route started. The
stage as committed runs both in one session, which was not run whole. It extracts the wires,
times them at SS and FF, and edits the netlist::

   repair_design, scan case analysis lifted: 81 slew and 4 capacitance violations, 165 buffers in 84 nets, 6 resized
   SLVT swap round 1: 41 failing endpoints, 55 cells swapped, 13797 SLVT of 161483 cells, worst setup slack -43.0 ps
   Useful skew: 22 registers delayed, 1 left as they were
   Hold pad round 1: 538 endpoints padded with 538 cells, 2 left for setup, worst hold slack at FF -5.4 ps
   Hold pad round 3: 4 endpoints padded with 4 cells, 2 left for setup, worst hold slack at FF -1.5 ps
   Rerouting 1597 nets
   Routing in detail: 1597 changed nets, 162065 nets keep their wires

.. list-table::
   :header-rows: 1

   * - Extracted wires, new nets unextracted
     - Setup WNS at SS
     - Setup TNS at SS
     - Hold WNS at FF
     - Hold TNS at FF
   * - backend-7 as routed
     - -42.8 ps
     - -443.8 ps
     - -32.4 ps
     - -1,836.6 ps
   * - after the edits
     - -43.6 ps
     - -46.5 ps
     - -1.5 ps
     - -2.7 ps

The first row is the stage's own extraction of ``route.odb``; finishing,
which extracts the filled layout, gave backend-7 a setup TNS of -630.4 ps
and a hold WNS of -32.1 ps. The one register left is the worst endpoint's (the intersector's edge
alignment), whose launched paths had too little slack for the three buffers
that its deficit asked for. The useful-skew step now cuts such a chain
short instead (8d8f7fa), which this run's edits predate.

Detailed route of the changed nets
----------------------------------

The guides of the 162,065 nets that keep their wires were cleared before the
router started, so that track assignment saw only the changed nets. A first
trial on backend-7's database, with the wires of 200 hold-pad nets destroyed
and every other routed net's guides cleared (4 threads), assigned 483
vertical and 283 horizontal segments, where backend-6's ECO route, with all
guides kept, had assigned 776,899 and 572,964, as many as on an unrouted
database, and then counted 2.4 million markers. For this run::

   [INFO DRT-0184] Done with 7663 vertical wires in 13 frboxes and 5932 horizontal wires in 7 frboxes.

Pin access took seconds, since the database held backend-7's access points.
The first iteration still builds a routing window over the whole die, each
loaded with the routed nets' shapes, although it routes only the changed
nets. Its first three iterations keep every routed net, so each would be
such a walk, and the run was limited to the first (``ECO_END_ITER=0``, now
the stage's default). On 14 threads under jemalloc (``eco_route.log``,
``eco_route_mem.txt``)::

   Completing 10% with 0 violations.          elapsed time = 00:06:47, memory = 24147.49 (MB).
   Completing 20% with 0 violations.          elapsed time = 00:17:29, memory = 47106.49 (MB).
   Completing 30% with 2248635 violations.    elapsed time = 00:24:45, memory = 11886.34 (MB).
   Completing 60% with 3629993 violations.    elapsed time = 00:50:02, memory = 25963.67 (MB).
   Completing 100% with 5862660 violations.   elapsed time = 01:26:52, memory = 6557.57 (MB).
   Error: checkConnectivity break, net l1_rsp_data[51]
   Command terminated by signal 11

Each quarter of the die rose to about 48 GB, with up to 7.7 GB in swap, and
fell back when it ended; the windows of a routed database are heavier than
those of backend-7's unrouted one, which held 17.5 GB at a tenth and 37.8 GB
at 30% of its first iteration. The
router counted 5.9 million markers, as backend-6's ECO route had counted
2.4 million at 30%, so clearing the guides changed track assignment but not
the marker count, which comes from the incremental iteration itself. The
connectivity check at the iteration's end then found ``l1_rsp_data[51]``, a
net that kept its wires, broken, and the router crashed; no ``eco.odb`` was
written. Neither the markers' types nor the break were traced. The ECO
stage is now off by default, since make would stop in it.

Router memory
-------------

The router's memory is set by the die, not by the thread count or the
netlist. It creates the routing windows of a whole iteration at once, in
four checkerboard batches, runs every window of a batch, and merges and
frees them only when the batch ends, so that a quarter of the die's windows
is held at a time. Each window holds its grid of tracks on every layer and
the shapes within it. Backend-4 measured 36.5 GB at 13 threads and 35.6 GB at
8, a fifth into the first iteration. Backend-7's log shows the climb through
the first quarter and the plateau after it::

   Start detail routing                       memory =  4,026 MB
   Completing 10%    elapsed 00:02:20         memory = 17,503 MB
   Completing 20%    elapsed 00:05:52         memory = 32,584 MB
   Completing 30%    elapsed 00:08:46         memory = 37,790 MB
   Completing 80%    elapsed 00:45:46         memory = 47,167 MB
   iteration 1       elapsed 01:56:41         memory = 44,973 MB, peak 47,776 MB

The netlist does not set it either. Backend-7's 161,323 instances (fill
and taps left out) are 93,307 logic cells, 31,127 scan flops, 15,949
buffers (3,606 fanout buffers of repair, about 5,000 in the clock trees,
2,022 wire and 1,705 slew buffers), 13,874 inverters (from synthesis, among them those behind the
QN-only scan flops; not split further), 6,639 hold pads, 403 clock gates, 19 ties and the 5
macros; the windows hold every track of their area whatever the cells under
them. From 30% on the resident set rose another 10 GB, although each later
quarter holds no more windows than the first, and the second iteration
(116.7 minutes, against 74.6 for the first) ran with up to 20 GB in swap
and the cores idle for minutes at a time. A short trial on the same global
routes under jemalloc (8 threads, stopped at 10% of the first iteration,
``build/diag/drt``) showed pin access in 1 h 34 min of CPU time and 1.0 GB,
against 2 h 23 min and 1.7 GB under the C library's allocator, and 15.0 GB
at 10%, against 17.5 GB; within the first quarter the batch, not the
allocator, sets the memory. Detailed routing now runs under jemalloc (make
stops if ``libjemalloc2`` is missing). In backend-8's ECO route under jemalloc the resident set did fall back
between quarters, from 48.7 GB (with 7.7 GB in swap) at the end of the
first quarter to 24.4 GB, so the allocator, not the windows, had held the
plateau. A full detailed route under jemalloc was not run in this session.

Sign-off time of the constraint audits
--------------------------------------

Backend-7's clocks group and sdc group had not ended after two hours. Both
audit the constraints port by port with path searches. On backend-7's
final database with its SS parasitics and the shift constraints, OpenSTA
(4 threads, ``build/diag/port_search_shift.log``) took 97 s for the first
full timing update, 6.1 s to list all 95,664 setup ends, 1.0 to 1.7 s for
each search from a single input port (4.6 s from ``scan_en``, which reaches
63,096 ends) and under 0.1 s for each search to an output port.
``test_mode`` reaches no end, so no search runs without end through a
gated clock or the reset bypass. The block has 960 input ports besides the clocks, so a
search from each, once before and once after the exceptions, takes of the
order of an hour for each mode on this layout, before the audit's other
steps. On
route-global-7 C's placed database with ideal clocks and no parasitics the
early run's sdc group took 702 s (``build/signoff/early10``). The time is
the command's own at this size, not a search that never ends; neither group
was run on backend-8, since the routing run held the machine's memory.

Not done
--------

- No layout of this session was routed in full. Route-global-8 C's global
  routes (``route-global-8.rst``) waited for this run's memory, and this
  run's route did not complete.
- The ECO stage was not run whole in one session, so its memory with the
  timing data loaded beside the router (6.7 GB for the edits) is not shown.
- The markers of the incremental iteration and the connectivity break were
  not traced. Backend-6 and backend-8 both show that this router's
  incremental mode does not serve an ECO on this layout as run here.
- The clocks and sdc groups were not run on any routed layout of this
  session, and no whole sign-off run was made.

