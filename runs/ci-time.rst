CI run time
===========

``make ci`` ran its parts one after another: the model tests, the sign-off
function group (lock, design, bench, coverage, mutants), the flow through
global placement into ``build/ci`` with the constraint and floorplan checks,
the early sign-off on the placed database and the four-state reset check.
Only the flow, its checks and the early sign-off depend on each other, yet the
whole run took 33 to 46 minutes against an aim of 20.

Each figure below comes from one run of ``.ci/run`` on a clean clone with an
empty home directory. Part times are read from the timestamps of the files
that each part writes under ``build/`` and, after the change, also from the
part's own ``ci:`` line. The baseline is commit c1e3479. The change was
measured on top of c1e3479, and once more on top of dbc7dc6 to confirm that it
passes on the newer tree. Iverilog and numpy were already installed, so the
package step took no time in any of the runs.

Change
------

``make ci`` now starts four parts at once, each with its own log in
``build/ci_logs``: the model tests, the function group, the four-state reset
check, and the flow through placement (``make place`` with the CI settings).
When placement passes, the flow checks (``make ci-flow``, which finds the
placed database up to date) and the early sign-off start together. Each log
is printed when its part ends, followed by a ``ci:`` line with the verdict
and the part's run time. The target fails when any part fails. When placement
fails, the flow checks and the early sign-off are not started and the run says
so. The ``ci-flow`` rule itself is unchanged, and ``.ci/run`` also checks that
``taskset`` and ``nproc`` are installed.

Thread counts are chosen so that the parts that overlap fit in 15 cores.

.. list-table::
   :header-rows: 1

   * - Part
     - Cores
     - Reason
   * - Function group, model tests, four-state check
     - cores 2 to 14, by ``taskset``
     - The sign-off command runs simulations, Verilator builds and proofs on
       every core it can use (up to 17 processes at once were sampled in its
       first five minutes). Cores 0 and 1 are kept for synthesis.
   * - Synthesis
     - 1
     - Yosys and its ABC process are single threads.
   * - Floorplan, power grid, placement
     - ``THREADS=8``, as before
     - Placement averaged 1.0 to 1.3 cores at 8 threads (sampled every 10 s),
       so more threads would gain nothing. The function group has ended by
       then in every run.
   * - Flow checks
     - ``THREADS=4``
     - They run one at a time beside the early sign-off.
   * - Early sign-off
     - 6 to 7
     - The command started 6 to 7 single-threaded OpenROAD processes.

So at most 14 cores are asked for while synthesis runs, and 11 after
placement.

Results
-------

Times are in minutes and seconds. The load is the mean one-minute load
average over the run, and the CI's own share is its user and system time over
its wall time, in cores.

.. list-table::
   :header-rows: 1

   * - Part
     - Before, c1e3479
     - After, c1e3479
     - After, dbc7dc6
   * - Model tests
     - under 0:05
     - 0:02
     - 0:02
   * - Function group
     - 7:44
     - 7:24
     - 9:34
   * - Four-state reset check
     - 1:14
     - 1:34
     - 2:12
   * - Synthesis
     - 9:39
     - 10:34
     - 12:45
   * - Floorplan
     - 0:33
     - 0:35
     - 0:23
   * - Power grid
     - 3:16
     - 3:14
     - 3:11
   * - Placement
     - 13:08
     - 15:43
     - 8:15
   * - Flow checks
     - 3:00
     - 3:55
     - 2:56
   * - Early sign-off
     - 7:31
     - 10:17
     - 8:56
   * - Whole run
     - 46:20
     - 40:36
     - 33:42
   * - Load average
     - 13.8
     - 13.3
     - 10.6
   * - CI's own cores
     - 1.95
     - 2.24
     - 2.62

The ``ci:`` lines of the run on c1e3479 with the change::

    ci: model passed after 2 s
    ci: four_state passed after 94 s
    ci: function passed after 444 s
    ci: place passed after 1818 s
    ci: flow_checks passed after 235 s
    ci: early passed after 617 s
    ci: PASS

Every check passed in all three runs with the same figures, and the mutants
check kept the same two survivors (29 of 30 caught over all modules and 19 of
20 in control logic).

The function group, the flow checks, the four-state check and the model
tests took 12:03 of the baseline, and none of them is on the critical path
any more. A run now lasts as long as the chain of synthesis, floorplan, power
grid, placement and early sign-off. The machine was shared with detailed
routing and other flow runs that kept 8 to 12 of the 15 cores busy, so the
same chain varied by minutes from run to run (placement took 8:15 to 15:43
on identical inputs). Synthesis took 10:34 and 12:45 beside the function
group against 9:39 alone, most likely because the other runs also used the
two cores kept for it. The saving measured on c1e3479 is therefore 5:44, less
than the 12 minutes taken off the critical path.

The 20-minute aim is not reached. An earlier sequential CI run of db866d1 on
the same machine, under a lighter load, spent 8:29 in synthesis, 0:30 in the
floorplan, 3:02 in the power grid, 7:04 in placement and 5:09 in the early
sign-off, which puts the chain alone at 24:14. The remaining time is in the
stage scripts and the sign-off command, each of them mostly a single thread.
ABC mapping and the steps after it take about 4.5 minutes of synthesis, the
power grid stage about 3, placement runs two global placements (the second
routability-driven), and the early sign-off spends 5 to 10 minutes in its sdc,
constrained and exceptions checks.

Failure test and what was not checked
-------------------------------------

The new rule was run once with a failing function group and a failing
synthesis (``make ci SIGNOFF=false YOSYS=false``). It printed
``ci: function FAILED with exit status 1``, the synthesis stage's error and
``ci: place FAILED with exit status 2``, said that the flow checks and the
early sign-off were not run, still ran the model tests and the four-state
check to their pass lines, and ended with ``ci: FAIL`` and exit status 2 after
88 s. A second run started from the placed ``build/ci`` of the dbc7dc6 run,
whose inputs were unchanged, again with ``SIGNOFF=false``. Placement was up
to date after 3 s, the flow checks and the early sign-off started,
``ci: early FAILED with exit status 1`` was printed, the flow checks still ran
to their pass lines, and the run ended with ``ci: FAIL``. A failure of the
flow checks alone was not provoked.

The timed runs used the rule as it was before the sub-make was named through
``CI_MAKE``, which keeps ``make -n ci`` from running the parts. The commands
that the shell runs are the same, and the two failure tests used the final
rule.

No run was made on an idle or dedicated machine, so the 24-minute figure for
the chain is an estimate from the earlier run's stage times. The package
installation step was not timed.

A later clean clone of 341cbd3, with the final rule and an empty HOME, ran
``.ci/run`` in 23 min 39 s while only CI used the machine's cores: model
tests 3 s, function group 349 s and four-state check 69 s beside
placement, which ended after 1,060 s, then the flow checks (123 s) and the
early sign-off (358 s) side by side. Every part passed.

On the present build machine a clean clone of 1db5a1e, with an empty HOME,
ran ``.ci/run`` in 800 s (13 min 20 s), package installation included,
while the sign-off command's drc, clocks and sdc groups and a scan-shift
simulation of backend-9 ran beside it. Model tests took 1 s, the function
group 307 s, placement 627 s, then the flow checks 56 s and the early
sign-off 172 s. Every part passed. This is within the 20-minute aim; the
machine is faster than those of the earlier runs (see backend-9), so the
figure does not show that the rule alone would meet the aim elsewhere.
