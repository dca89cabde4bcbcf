Backend-14: the ECO stage with setup repair on backend-13's routed layout
==========================================================================

Run backend-14 is the hand-off layout of 41be8f5's RTL. It takes the
routed database of backend-13 (41be8f5 built with make from an empty build
folder, ``runs/backend-13.rst``; every stage up to detailed routing is that
run's) through the ECO stage of c1f6fcd and finishing at 77d308a, the
commits at which make's default first included that stage and read its
database into finishing::

   make eco                                     # c1f6fcd, ECO=1 (default), ECO_REROUTE=all
   make finish                                  # 77d308a, finishing reads eco.odb

The ECO stage's edit session was first run as a trial with a copy of
``flow/eco.tcl`` that differs from c1f6fcd's only in comments, on a
byte-equal copy of ``route.odb``, on the same 4 threads and under jemalloc
as make runs it; its database and reports were put in ``build/flow`` with
the stage hash that make computes at c1f6fcd, and make then ran the stage's
route and finishing. A make from an empty build folder at the final commit
runs the same scripts on the same inputs.

ECO edits
---------

c1f6fcd adds the resizer's setup repair (``repair_timing -setup``) to the
ECO session, after the slew repair and before the SLVT swap, against the
ECO setup margin of 8 ps. Backend-13's edits without it had left the worst
endpoint at -23.4 ps: the divider's reciprocal residual
(``u_fp_divider.u_recip.residual_carry[7]``) was SLVT along the whole path,
so the swap could not move it, and its launch register's clock arrives
84 ps after its capture register's (472.3 against 387.9 ps at SS), through
four delay buffers that the tree builder put ahead of the divider's setup
gate. The resizer sized up 20 cells, swapped 12 to a faster flavour,
swapped pins on 3, cloned 3 and split 2 loads, and left the worst endpoint
at +0.1 ps with the margin (``eco_summary.rpt``, 8 min in all)::

   routed          setup_wns_ss_ps -24.5   hold_wns_ss_ps -11.4   hold_wns_ff_ps -22.8
   setup_repaired  setup_wns_ss_ps   0.1   hold_wns_ss_ps -11.4   hold_wns_ff_ps -22.8
   edited          setup_wns_ss_ps   8.1   hold_wns_ss_ps   5.1   hold_wns_ff_ps   0.1
   changed_nets 4550, changed_nets_without_guides 0, reroute all

The rest of the session as on backend-13: one clock leaf split
(``clkpad1net_982_0``, 70.8 ps at a sink at SS), both useful-skew stages
taken off ``u_omm_decode.u_expand.u_states_gate`` (288 registers, 51.2 ps of
setup slack), slew and capacitance repaired with 10% margins (172 slew and
34 capacitance misses; 351 buffers, 31 cells resized), and hold padded at
SS and FF with a 5 ps margin: 2,013 pads in five rounds, 3 endpoints left
for setup.

Detailed routing
----------------

Every signal wire dropped, the whole design routed again from the kept
global routes on 14 threads under jemalloc (``eco_route.log``)::

   iteration   markers   elapsed
   0           42,198    26 min 36 s
   1            3,932    39 min 56 s
   2            1,996    24 min 2 s
   3               52    10 min 55 s
   4 to 6        4, 3, 3  under 5 min
   7                0     1 min 22 s

1 h 47 min 50 s in all, peak 47.8 GB, at most about 1 GB of swap; wire
length 1,227,059 um.

Finishing
---------

``make finish`` (6 min)::

   setup_wns_ss_ps 1.1
   setup_tns_ss_ps 0.0
   hold_wns_ff_ps -3.1
   hold_tns_ff_ps -7.1
   cells 163778
   cell_area_um2 26541.8

Setup is met on the flow's own timing, worst the any-hit park's
``send_at_read[19]`` (+1.1 ps), then the divider's residual (+3.6 ps).
Four endpoints miss hold at FF, by up to 3.1 ps, all port-side registers
(``u_ray_loader.g_ray[1].u_ray.q[187]``, ``g_ray[0]`` bits 191 and 187,
``u_hit_commit.u_park.entry[11].prim[14]``). The port window at SS: all
2,027 ``clk`` port registers within -19.9 to +28.6 ps of the mean arrival
(446.2 ps), the 51 ``pclk`` ones within -1.7 to +1.4 ps
(``final_port_window.rpt``).

Sign-off groups
---------------

Each group ran with ``--only``, ``--record`` and its own ``--out`` folder
on ``build/flow``, several side by side.

PASS: gatesim, size (148,338 synthesized cells), structure, equiv, rtl,
crossings, placement, grid, macros, routing (1,227,060 um of wire), drc,
lvs, power (71.14 mW at SS on the bench workload), ir (2.12% on VDD, 1.90%
on VSS), corners, parasitics, clocks (worst clock pin slew 48.6 ps at TT
against 60 ps; the farthest of 2,042 ``clk`` port registers,
``u_tri_isect.u_edge.stage9_edge_second_partial[44]``, 47.0 ps after the
mean at SS against 50 ps), sdc, constrained and exceptions. The clocks and
sdc groups took 2 h 14 min each. N/A: antenna (the kit has no antenna
rules) and frozen (nothing is frozen). Bench, coverage and mutants passed
at 41be8f5, before the layout. The record item fails in the groups that
write no figure, as it does for every ``--only`` run of such a group;
``runs/signoff.csv`` holds the figures of the groups that write them.

Open::

   slack       setup/func/SS -3.05 ps, 2 of 63,463 endpoints, -4.8 ps in all
               (shd_ahit_ready to u_hit_commit.u_park.send_at_read[19] and [1])
               hold SS +4.3 ps, TT +3.3 ps (met); FF -1.5 ps on 3 endpoints, func and shift alike
   electrical  slew/SS 10 pins, worst hold_pad_1_4491_0/A 0.372 ns (at most 0.32)
               no capacitance miss

.. list-table::
   :header-rows: 1

   * - Item
     - backend-10 (3f4ad13, after the ECO stage)
     - backend-13 (41be8f5, no ECO stage)
     - backend-14 (41be8f5, ECO stage)
   * - Setup at SS, func
     - -3.4 ps on 1 endpoint
     - -24.5 ps on 71 endpoints, TNS -0.69 ns
     - -3.05 ps on 2 endpoints, TNS -4.8 ps
   * - Hold at SS
     - -2.9 ps on 1 endpoint
     - -9.9 ps on 30 endpoints
     - met (+4.3 ps)
   * - Hold at TT
     - -8.3 ps on 4 endpoints
     - -6.6 ps on 47 endpoints
     - met (+3.3 ps)
   * - Hold at FF
     - -20.9 ps on 15 endpoints
     - -22.8 ps on 328 endpoints
     - -1.5 ps on 3 endpoints
   * - Slew at SS
     - 37 pins, worst 0.439 ns
     - 98 pins, worst 0.398 ns
     - 10 pins, worst 0.372 ns
   * - Capacitance
     - none over
     - one pin a corner, up to 23.73 fF
     - none over

Every row is better than backend-10's except the number of setup
endpoints, 2 against 1: the worst is 0.35 ps better and the total 1.4 ps
worse. Both setup endpoints start at the input ``shd_ahit_ready``, whose
path is SLVT throughout, so no flavour swap on the routed database can
mend them; sizing would change cells' footprints and need another route.
Six of the ten slew pins are the inputs of hold pads, five of them added
by the ECO stage, which timed their new nets without wires; the other four
are gate outputs (``_164444_``, ``_164133_``, ``_240455_``, ``_164112_``).

Hand-off and own checks
-----------------------

On ``build/flow``: ``make reports`` passed all six reports (64.3% of the
L-shaped core, regions 32.6% to 62.0%, SLVT 8.10%, stage paths 801.0 to
931.5 ps, worst register fanout 21 sinks, every port register within 30 ps
of its clock's mean arrival), ``make handoff`` ended with VIEWS PASS, and
the scan shift check (64 bits through all 17 chains) and the four-state
reset check (251 ``clk`` and 50 ``pclk`` samples, none unknown) passed on
``final.v``.
