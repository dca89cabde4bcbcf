Routing stage with hold, slew and skew repair before detailed routing
=====================================================================

Run route-global-8 takes route-global-7 C's clock-tree database (frozen RTL
3f4ad13, ``cts.odb`` of 214d35b, copied into ``build/flow10``) through the
routing stage (``flow/route.tcl``) with three changes aimed at backend-7's
misses, each judged on the global routes:

- ``repair_design`` runs with the scan case analysis lifted. In function
  mode ``scan_en`` and ``test_mode`` are held at 0, so the scan enable and
  the ``scan_out`` gates' outputs are constant and their wires were never
  repaired. With the case analysis lifted before the repair, the global
  routes show the miss that backend-7's sign-off found (1,395 slew pins,
  ``route_drv_scan_free.rpt``)::

     scan_out_gate_10/B                    320.00 1480.53 -1160.53 (VIOLATED)

  and the repair finds 90 slew violations instead of route-global-7 C's 80,
  inserting 202 buffers in 96 nets instead of 174 in 86.
- After the setup repair, the clock of each register that still misses setup
  is delayed by up to three BUFx2 between its leaf net and its clock pin
  (``flow/useful_skew.tcl``), as far as the paths it launches and the hold
  slack at its data input allow. Backend-7's worst endpoint was a 975 ps
  stage whose capture register was clocked 56 ps before its launching one,
  with every cell on the path already SLVT.
- Then every endpoint that misses hold on the global routes is padded,
  macro pins included, with 10 ps to spare, unless it has less than 100 ps
  of setup slack. Backend-7's worst hold endpoints, the ray-origin SRAM's
  write data pins (50 ps hold time), had no pad.

Three attempts were run on 6 to 10 threads, each about 40 minutes
(``build/flow10/attempt_a``, ``attempt_b`` and the final log). Before the new
steps every attempt reads as route-global-7 C did, since the stage is
deterministic: setup -97.4 ps on the global routes, -27.6 ps after the
setup repair (TNS -2.0 ns), hold -27.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold padding
     - Registers delayed
     - Pads added
     - Setup WNS, TNS at SS
     - Hold WNS, TNS at FF
   * - A
     - every endpoint under 10 ps of hold
     - 18 of 229
     - 4,577
     - -103.9 ps, -3.97 ns
     - +3.3 ps, 0
   * - B
     - failing endpoints, setup guard
     - 139 of 229
     - stopped (signal 11)
     -
     -
   * - C
     - failing endpoints with 10 ps to spare, none under 100 ps of setup slack
     - 178 of 229
     - 658 (653 endpoints, 2 left for setup)
     - -27.6 ps, -0.47 ns
     - -13.2 ps, -0.27 ns

A padded endpoints whatever their setup slack. One HB4xp67 gives 91.7 ps
at SS, and 55 of the 297 endpoints that then missed setup ran through one,
the worst a shear stage register at -103.9 ps; A also ended below the
stage's slack limit and wrote ``route_global_missed.odb``. B crashed in the
padding: its setup guard queried the timer between reading the path ends,
and the query freed them. C reads all path ends first (``flow/hold_pad.tcl``)
and cuts a register's clock chain short instead of skipping it where the
launched paths allow fewer buffers.

C's result, with no overflow, 162,197 cells and 41 minutes on 10 threads,
against route-global-7 C:

.. list-table::
   :header-rows: 1

   * - Global routes
     - route-global-7 C
     - route-global-8 C
   * - Setup WNS at SS
     - -27.7 ps
     - -27.6 ps
   * - Setup TNS at SS
     - -2.01 ns
     - -0.47 ns
   * - Hold WNS at FF
     - -27.5 ps
     - -13.2 ps
   * - Hold TNS at FF
     - -1.31 ns
     - -0.27 ns

The worst setup endpoint is unchanged: its launched paths leave no room for
a delay. The hold endpoints left are those the setup guard kept and those
whose pads were sized before the new nets had parasitics. The pads placed
before global routing (5,238 endpoints, 6,635 cells) are as in route-global-7
C. In backend-7's final netlist 3,172 pad chains end on flop data pins and
1,693 on scan inputs, so they are mostly functional paths, not scan paths.
By the endpoint's module, the largest groups are the L1 response entries
(``u_cmd_if.g_response``, 748, and ``u_cmd_if.u_response_high``, 146), the
ray loader (``u_ray_loader.g_ray``, 539) and the box node (446 and 181 in
its field delay line), which are largely the first registers behind the
``l1_rsp_*`` and ``shd_ray_*`` inputs: their inputs have a minimum delay of
0 from the registers' mean clock arrival, so each port register clocked
after the mean needs a pad. On scan inputs the any-hit park leads (281).
This was read from the netlist only; the paths were not timed one by one,
and no pad was cut.

C's database was not routed in detail in this session: the ECO stage on
backend-7's routed layout (``backend-8.rst``) held the machine's memory for
its detailed route. Its global routes are kept in ``build/flow10``.
