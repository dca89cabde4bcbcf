Reset edges and random start
============================

The port readies fell as soon as a reset pin was asserted, with no clock
edge, and one assertion of the commit unit fired after power-up. Both were
found by reading the RTL against the interface rules and are mended in the
same RTL change. This record gives the tests that show each fault, run on
3f4ad13's RTL and on the mended RTL.

Readies between clock edges
---------------------------

``trv_cmd_ready``, ``shd_ray_ready``, ``l1_rsp_ready`` and
``shd_ahres_ready`` were the AND of a ready register and ``rst_n_sync``, the
reset synchronizer's output, which the ``rst_n`` pin clears at once.
``apb_pready`` was the same with the APB reset. Each ready register now
clears from the synchronized reset at the first clock edge of a reset, one
edge before the unit's own reset copy, as the port valids already did, and
the gates are gone. A transfer taken at that edge enters logic that is not
yet in reset and is lost with the other work in flight. An APB access that
completes at the first ``pclk`` edge of ``presetn`` returns the data and
``apb_pslverr`` that were registered a cycle earlier.

The testbench now checks in every run that each output changes only in the
time step of a rising edge of its own clock, and ``+test=reset_edge``
asserts ``rst_n`` alone and ``presetn`` alone at 10, 20, 50 and 80% of a
period after an edge with traffic and an APB read in flight. On 3f4ad13's
RTL it fails::

    ERROR: cycle 6347: trv_cmd_ready changed at 6346.600 ns, 0.100 ns after the last rising clk edge
    ERROR: cycle 20871: apb_pready changed at 20871.370 ns, 1.000 ns after the last rising pclk edge
    ERROR: cycle 20903: ID read answered in the pclk cycle in which presetn was asserted was abandoned

A short Verilator run of the mended top level with the clocks running gives
the readies' timing that the interface states: low from the first ``clk``
edge after ``rst_n`` falls (still high 100 ps after the assertion), and high
again at the fourth edge after the release of ``rst_n``.

Assertions from random start
----------------------------

``forward_registered`` in ``hit_commit`` compared the forward registers
with the commit registers, none of which has a reset, so it failed from
the release of reset until the first commit. It is now checked only while a
commit or a forward is valid. The testbench turns assertions on at the
release of the power-on reset, and ``scripts/random_start.sh`` runs three
tests from three random start states under Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - 3f4ad13's RTL
     - Mended RTL
   * - ``+test=reset_edge``
     - BENCH FAIL (21 errors with the error limit raised)
     - BENCH PASS, 29,271 cycles
   * - ``+test=reset_main`` with the new reset checks
     - BENCH FAIL (4 errors)
     - BENCH PASS
   * - ``scripts/random_start.sh``
     - RANDOM-START FAIL, 0 of 9 (``hit_commit.sv:952`` forward_registered, about 4 cycles after the release)
     - RANDOM-START PASS, 9 of 9 in 34 s
   * - the other eleven bench runs
     - BENCH PASS
     - BENCH PASS

With random starts no other assertion fired after the release on the
mended RTL, over 20 seeds of all 13 bench tests and an all-ones start. One
assertion of ``ray_state`` fired at the first ``clk`` edge of power-up, before
the reset had acted, which is why assertions stay off until the release.

Not covered
-----------

The sign-off bench starts every register at zero, so it would not have
found the assertion fault. Icarus cannot read the RTL, so no four-state run
checks the assertions. ``+test=reset_main`` holds valid on its inputs
through the reset, while the interface asks the traversal unit to withdraw
its commands; ``+test=reset_edge`` withdraws them. The sign-off bench takes
at most 12 runs, so ``+test=reset_edge``, which runs the whole of
``+test=reset_main`` first, stands in for it there.
