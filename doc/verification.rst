Verifying Salon-ITU
===================

The block is verified against the reference model in ``model/salon_model.py``,
which computes every result from the arithmetic of the specification. Results
that the hardware rounds to nearest are exact rationals rounded once, and
directed roundings are exact. ``model/gen_cases.py`` draws the stimulus with
fixed seeds and writes it, with the expected results, into ``tests/cases/``.
Run ``make cases`` after a change to the model or the generator, and commit
the files it writes.

The testbench ``tb/salon_itu_tb.sv`` drives the block only through its ports.
It holds an L1 model (``tb/l1_model.sv``) that returns lines from the case's
memory image with a latency and order that each run sets, a shader model that
answers any-hit requests as the case says, and an APB master. It checks every
result against the case's expected table and prints ``BENCH PASS`` as its last
line when all of them match.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=box``
     - The conservative off-face case and its mirror, a ray lying on a box face with a zero direction component, axis-aligned rays from inside and outside a node, extreme node origins and exponents, rays with a zero y direction starting exactly on a child's y plane with tmin 0 and 0.5, random boxes checked bit-exactly and as a superset of the exact test
   * - ``+test=triangle``
     - Shared edges and vertices, det zero, cull flags, NaN and infinite vertices, zero times infinity in the shear and in T, T exactly at the interval bounds, a zero tmin or closest t against an infinite det, subnormal coordinates, an exactly zero edge function against a huge opposite z, edge sums whose rounding carries into the exponent, random tmin significands with candidates a few percent either side of tmin, hits at exactly t = 9 with det = 16 in every entry of the interval bound's ring against tmax 10 and 10.5, the closest-hit update with its bypass, random traffic with several tests of one ray in flight
   * - ``+test=anyhit``
     - Two and three candidates of one ray answered out of order across rays, younger candidates in park entries past the tenth, end of search, a late response for a cancelled entry that must not touch the ray's next candidate, a release that must complete while another ray's response is held, bursts of ignored candidates mixed with ray loads and forced-opaque hits and misses at random gaps, so that the commit unit's result buffer fills to its last entry
   * - ``+test=park``
     - 32 rays parked behind a shader that holds every response until 64 other rays have finished their node, opaque triangle, readout and release commands. The shader then accepts half of the parked candidates and ignores the rest, and a triangle command waits for a free entry.
   * - ``+test=micromap``
     - Both formats at levels 0 to 4, every subtriangle of run-length micromaps whose states change within a cache word and of a plain level-4 micromap, codes that run past bit 511, a cold cache with a long L1 latency, invalidation after a micromap is rewritten, micromaps disabled
   * - ``+test=burst``
     - Back-to-back opaque triangle lines, with the latency asserted on every hit
   * - ``+test=backpressure``
     - Random stalls on every output and a slow ``pclk``
   * - ``+test=reset_main``
     - ``rst_n`` alone in mid-traffic with L1 and any-hit responses outstanding and valid held on every input, drop counters, an access in the first cycle after the reset
   * - ``+test=reset_apb``
     - ``presetn`` alone during ``clk`` traffic and an APB read, an access in the first cycle after the reset
   * - ``+test=rays``
     - Every rejected ray form into a loaded slot, registers and counters
   * - ``+test=workload``
     - The sustained workload, with box and triangle commands saturating together, any-hit accepts and ray loads in the window
   * - ``+test=short_rays``
     - A ray mix at the edge of the divider envelope
   * - ``+test=reset_edge``
     - The whole ``reset_main`` run, then ``rst_n`` alone and ``presetn`` alone, each asserted at 10, 20, 50 and 80% of its clock's period after a rising edge, with results, L1 lines or any-hit requests and an APB read in flight. ``presetn`` is also asserted 20 and 80% of a period into the ``pclk`` cycle in which ``apb_pready`` is high, and that read must return the ID value. Each reset is followed by an ID read in the first cycle after it and by a full pass of the traffic.

Results of different commands may leave in any order, so the bench matches
each result to its command by ray and cookie. A node test's mask can depend on
whether a commit of the same ray came before its dispatch. Where a ray has
only node tests the mask is checked bit-exactly, and elsewhere it must lie
between the masks for the ray's final and initial closest t. The committed
triangle results of one ray must leave with strictly falling t, and the final
readout must equal the model's closest hit, so the cases use distinct t values.

The bench counts the any-hit requests that have no response yet. The other
rays' commands in ``+test=park`` must be accepted and give their results while
that count is 32, and every opaque hit among them is held to the latency
bound. In every run, a line request for a triangle that may go to the shader
is an error while the count is 32. The park run prints how long the park was
full and what completed in that time.

Resets and output timing
------------------------

In every run the testbench watches each output and fails when one changes at
a time other than the time step of a rising edge of its own clock: ``clk``
for the ``trv_``, ``shd_`` and ``l1_`` ports and scan chains 0 to 15, and
``pclk`` for the ``apb_`` ports and chain 16. The check starts at the third
``clk`` edge of the power-on reset.

A ready may still be high at the first ``clk`` edge after ``rst_n`` is
asserted, because the units enter reset one edge later, and a transfer at
that edge is lost with the rest of the work. From the second edge in reset
every ready and valid must be low. The readies must stay low for four edges
after the release and must all be high at the fifth, which holds because the
testbench releases ``rst_n`` 0.3 ns after a ``clk`` edge. An APB access may
complete at the first ``pclk`` edge after ``presetn`` is asserted, and its
data and ``apb_pslverr`` are then checked as usual.

``+test=reset_edge`` has no case files of its own. It uses the data of the
``reset_main`` case, runs that case's program to its end, and then replays
the case's first traffic block once for each reset and once more without
one. It stands in for ``+test=reset_main`` in the sign-off bench runs, which
are limited to 12. While ``rst_n`` is
asserted the testbench withdraws its queued rays and commands, as the
traversal unit must.

Random start
------------

The testbench turns the assertions off at time zero and on again when the
power-on ``rst_n`` is released, so every assertion must hold from the release
on. The sign-off runs start every register at zero, which hides an assertion
that compares registers without a reset. Run ``scripts/random_start.sh`` to
start them from random values instead. It builds the testbench with Verilator
(``--x-initial unique``) and runs ``+test=box``, ``+test=anyhit`` and
``+test=reset_edge`` with seeds 1 to 3 (``+verilator+rand+reset+2``). A run
fails on a failed assertion, a testbench error or a missing ``BENCH PASS``,
and the script ends with ``RANDOM-START PASS`` or ``RANDOM-START FAIL``. It
takes under a minute on 4 cores and writes into ``build/checks/random_start``
(set ``RANDOM_START_DIR`` for another folder).
Icarus cannot parse the RTL with its assertions, so the four-state check does
not cover them.

Figures
-------

The workload and the short-ray run print the figures that the sign-off holds
to the specification's goals.

``box_interval_cycles``
   The cycles from the first to the last node result of the measurement
   window, times the number of lanes, over 4 x (n - 1) for n node results. A
   lane that never idles gives exactly 1.0.

``triangle_interval_cycles``
   The cycles between the first and the last triangle result of the window
   that is a miss not sent to the any-hit port, whose latency is fixed, over
   the number of triangle lines delivered between those two lines.

``opaque_latency_cycles``
   The largest number of cycles from the accepted L1 response transfer of a
   triangle's line to the transfer of its committed result on ``trv_res``,
   which is a little later than the commit itself. Runs that print it have no
   result backpressure.

The workload loads rays 16 ahead of their tests and prints its ray mix (K
triangle tests and P passing candidates a ray) beside the figures.
