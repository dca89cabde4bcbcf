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
