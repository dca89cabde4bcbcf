Rebuild from an empty build folder, and the ECO stage with kept wires
=====================================================================

Run backend-12 builds the frozen RTL (3f4ad13) with make from an empty
build folder on a new build machine, in a clean clone at 11a61e1 (the
commit of backend-10)::

   make views

It was meant to repeat backend-10 and give release 1.0's build. Once the
routing stage was done, the build was to be stopped and its routed
database taken to the ECO stage of 812da27 with ``ECO_REROUTE=nets`` (kept
wires and guides, changed nets routed alone), in a copy of the flow folder
at that commit.

Rebuild
-------

Every figure that the stages report repeats backend-9's. The global routes
give the same setup and hold figures (``route_summary.rpt``)::

   padded setup_wns_ss_ps -23.4
   padded setup_tns_ss_ps -652.1
   padded hold_wns_ff_ps -14.1
   padded hold_tns_ff_ps -159.6

and detailed routing counts the same markers after each iteration. This
machine is slower: each routing iteration took 2.2 to 2.7 times as long on
the same 14 threads, with the same peak of 47.8 GB (``route.log``).

.. list-table::
   :header-rows: 1

   * - Step
     - backend-9
     - backend-12
   * - synthesis to global routes
     - about 1 h
     - 1 h 22 min (05:37 to 06:59)
   * - pin access and track assignment
     - 3 min 7 s
     - 5 min 36 s
   * - routing iteration 0
     - 23 min 55 s, 41,780 markers
     - 51 min 45 s, 41,780 markers
   * - iteration 1
     - 36 min 10 s, 3,863
     - 1 h 23 min 5 s, 3,863
   * - iteration 2
     - 20 min 51 s, 2,035
     - 57 min 12 s, 2,035

   * - iterations 3 to 6
     - 34, 8, 8 and 0 markers
     - 34, 8, 8 and 0 markers (about 34 min)
   * - whole detailed route
     - 1 h 34 min 36 s, 1,251,134 um
     - 3 h 45 min 47 s, 1,251,134 um

The route ended at 10:51 with no marker and the same wire length as
backend-9.

ECO stage with kept wires
-------------------------

The ECO stage did not run. The script that was to stop the release build
once the routed database was written, and start the ECO edits on a copy,
stopped the routing session while it was still printing its area report
after ``write_db``. make then counted the stage as failed and deleted
``route.odb`` (``.DELETE_ON_ERROR``), so the copy held no routed database
and the ECO stage at 812da27 began to route again. It was stopped, too
late in the session for another route. Only the routing log and its
summary (``drc_markers_listed 0``) were kept.

The router's handling of kept wires
-----------------------------------

The earlier trials of the changed-net route (backend-6, -8 and -9) were
read against the detailed router's source (OpenROAD, ``src/drt``) and a
small trial on the platform's ``gcd`` design. A net whose database wire
holds a path counts as routed, whatever its guides
(``io::Parser::updateNetRouting``). When any net is routed, the router's
first three iterations run in an incremental mode (``FlexDR::main``), in
which only nets without a wire are queued and no net with a wire can be
ripped up (``FlexDRWorker::route_queue_init_queue``, ``canRipup``). From
the fourth iteration on, a kept net can be ripped up off a marker, but only
if it has guides: a net without guides is never ripped up. Each of these
iterations still tiles the whole die with workers, so they cost time and
memory that follow the die, not the change.

Backend-8 and backend-9 had cleared the guides of every kept net, so no
marker that touched a kept wire could be repaired. On ``gcd`` (430 cells,
20 buffers inserted and 6 cells resized, 51 of 451 nets changed) the same
setup stalled at 11 markers after 20 iterations, while keeping every
net's guides routed clean in three iterations and left 395 of the 400 kept
nets' wires as they were. 812da27 therefore keeps every net's guides and
drops only the changed nets' wires. The millions of markers that the
earlier trials counted inside the first iteration, while kept nets were
still frozen, are not explained by the guides alone.

Not done
--------

- No whole sign-off run and no release. On this machine detailed routing
  alone takes about 3 h 45 min, so make from an empty build folder through
  the ECO stage's route of the whole design (about 9 h) cannot fit in one
  session.
- ``ECO_REROUTE=nets`` with every guide kept has not run on the full
  design, so its marker count, time and memory there are unknown.
- A script that stops a build must wait until make has left the stage, not
  only until the stage's output exists.
