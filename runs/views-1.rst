Hand-off views of backend-7
===========================

The hand-off views of Salon-ITU are built by ``make views`` from a run's
final database into its flow folder, and ``make check-views`` reads each of
them back with the tool that takes it. This record covers the views of
backend-7 (``build/flow9``, commit c1e3479) and a second set written from the
same database by the changed views stage (``build/views1``, a copy of
backend-7's ``final.odb``, ``final.v`` and SPEF files).

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
     - Read back by
   * - Layout
     - ``final.gds``
     - finishing, with KLayout
     - not read by the check (inspected once, see below)
   * - Abstract
     - ``salon_itu.lef``
     - views stage, ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD, with the kit's LEFs and a top netlist
   * - Timing models
     - ``salon_itu_ss.lib``, ``salon_itu_ff.lib``
     - views stage, ``write_timing_model``, one session for each corner
     - OpenSTA, around the top netlist
   * - Netlist
     - ``final.v``
     - finishing
     - OpenROAD, with the kit's LEFs and SS cells
   * - Parasitics
     - ``final_ss.spef``, ``final_ff.spef``
     - finishing
     - OpenROAD's timer, with the final database
   * - Constraints
     - ``salon_itu_func.sdc``, ``salon_itu_shift.sdc``
     - views stage, copies of the mode files
     - functional with the parasitics, shift on the netlist

Both SPEF files hold the same parasitics and differ only in their date line,
because the kit has one extraction rule set.

Layout
------

The GDS of backend-7 was read once with KLayout's Python module. Its top
cell ``salon_itu`` spans 356.4 by 178.2 um at a database unit of 0.25 nm.
Finishing passes no layer map file, so the layers follow the LEF/DEF layer
map of the kit's KLayout technology: M1 to M9 on layers 19, 20, 30 to 90 with
datatype 0, their pins on datatype 251 and their labels on datatype 2, the
die area on 235/0 and the boundary on 100/0. The standard cells come from the
kit's L and SL cell GDS. The four ``fakeram_256x128`` instances and the
``fakeram7_64x256`` instance are empty cells, with no shapes and no outline,
because the kit ships no layout for these macros. The level above must put
the memories' own layout in their place.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` gives a ``CLASS BLOCK`` macro
of the bounding rectangle, 356.4 by 178.2 um. Each of the 1,268 signal pins is
one rectangle at its edge, 251 on M4 on the west and east edges and 1,017 on
M5 on the north and south edges. VDD has 16 and VSS 17 straps on M9, the top
layer of the grid, and the straps east of x 237.6 um stop at y 105.92 um,
below the notch. One obstruction of the whole rectangle is written on every
routing layer (M1 to M9 and Pad) and on the four threshold-voltage implant
layers, so the notch is obstructed on every layer, and so are the pins. No
``OVERLAP`` shape is written, so a placer at the level above treats the
whole rectangle as taken.

Timing models
-------------

Each corner is written in its own OpenROAD session (``views_ss.log``,
``views_ff.log``) from ``views_ss.sdc`` and ``views_ff.sdc``, which hold
the functional constraints without their one ``set_driving_cell`` line, so
that the clock ports carry no driver. The SS model states 0.63 V and 100 C,
the FF model 0.77 V and 0 C, as the kit's cells of each corner do.
``write_timing_model`` sets the port delays, port loads, source latencies and
derates aside, so the models hold the corner's nominal delays. Each clock pin
carries the tree's insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs (350.2 to 456.3 ps for ``clk`` at SS). Each
timed output holds one clock-to-output arc, the late one. The 17 scan outputs
and ``trv_res_data[42:34]``, which are constant in functional mode, have
none.

The check found one fault in both of backend-7's models. The supply ports
``VDD`` and ``VSS`` of the database are written as plain input pins, which
the netlist does not have::

   FAIL lib_supply_pins        pg_pin groups:
   FAIL pins_match_netlist     1268 netlist ports, 0 missing or turned, 2 (VSS, VDD) model pins not in the netlist

The views stage now rewrites them as ``pg_pin`` groups with a
``voltage_map`` of the corner's voltage. Both corners were written again
into ``build/views1``, in 7 minutes and 3.5 GB at SS and 5 minutes and 2.9 GB
at FF. The new models differ from backend-7's only in these lines, and the
abstract is identical. Yosys also reads both new models
(``read_liberty -lib``).

The read-back check
-------------------

Once ``flow/views.mk`` is included by the Makefile, you run the check on a
flow folder with::

   make check-views FLOW_DIR=build/flow9 CHECK_VIEWS_DIR=build/views1/check_flow9

``CHECK_VIEWS_DIR`` defaults to ``check_views`` in the flow folder. It was
set here to leave backend-7's folder as it was. ``make handoff`` builds every
view and then runs the check. The check builds no view, and each step runs
even when an earlier one fails. It first fails on any of the nine view files
that is missing or empty, then runs these steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Tool
     - Rules
   * - netlist
     - OpenROAD
     - ``final.v`` must link on the kit's cells, and its cells must equal the
       count in ``final_summary.rpt``. Both constraint copies must equal the
       files in ``flow/sdc``, and the shift copy must read on the netlist.
       The step writes the top netlist, which instantiates ``salon_itu`` with
       every port.
   * - lef
     - OpenROAD
     - The macro must be a block of the outline's size. Every netlist port
       must have a pin and every signal pin a port. Each pin must lie on its
       interface's edge (traversal west, L1 north and west of the notch,
       shader and any-hit south, APB and test east and below the notch), on
       a layer of that edge's direction no higher than M7. Both supplies must
       be on M9 and clear of the notch, and an obstruction must cover the
       notch on every routing layer, sampled every micron.
   * - block
     - OpenROAD
     - The sampled ports are timed at SS and FF from ``final.odb``, the
       corner's SPEF and cells and the functional copy, once as signed off
       and once as the model is written (no port drivers, no derates). Each
       run takes 3.5 to 7 minutes and 2.9 GB. It runs again only when the
       database, the parasitics, the functional constraints or the script
       change.
   * - liberty
     - OpenSTA
     - At each corner the model's voltage and temperature must equal those
       of the kit's cells, and both supplies must be ``pg_pin`` groups.
       Every netlist port must be a model pin of the same direction, with no
       other signal pin. The sampled ports' figures must agree with the
       block's.

For the comparison the top netlist is timed in OpenSTA on the model with
``scripts/check_views.sdc``, which applies the specification's port budgets
(traversal 400 ps, shader 450 ps, L1 550 ps on the 1 ns ``clk``, APB 2.5 ns
on the 5 ns ``pclk``), 3 fF on every output and propagated clocks. With an
ideal clock OpenSTA takes the model's clock tree delay off its clock pin.
Four ports of each interface are sampled: the valid or select input, one
data input, one handshake output and one data output. For each the check
takes the worst path over both edges and reads the figures in the model's
own terms. Setup is the data delay from the port less the capture clock's
delay plus the setup time, hold is the reverse, and clock-to-output is the
arrival at the port after the clock edge at the clock port. Uncertainty and
reconvergence credit are left out, as the model leaves them out.

The pass rule is that setup, hold and the late clock-to-output of every
sampled port lie within 2 ps of the block's own figures under the model's
conditions, at each corner. Under those conditions the model and the block
are the same arithmetic on the same database, so anything beyond the
interpolation of the output tables at 3 fF (0.6 ps at most here) means a
wrong view, such as another corner's model, a model of another layout, or a
clock port that still carries a driver. The block's figures as signed off are
listed beside them but not judged, because their difference is by design.
The early clock-to-output is listed only, since the model has no early arc.

Results
-------

Run on backend-7's views and on the rewritten ones, with the same block
timing:

.. list-table::
   :header-rows: 1

   * - Step
     - backend-7 (``build/flow9``)
     - rewritten models (``build/views1``)
   * - view files
     - 9 of 9 present
     - 9 of 9 present
   * - netlist
     - 5 of 6 pass, ``sdc_copy_shift`` fails
     - 6 of 6 pass
   * - lef
     - 5 of 5 pass
     - 5 of 5 pass
   * - liberty, SS and FF
     - 5 of 7 pass, supply pins fail
     - 7 of 7 pass
   * - verdict
     - ``VIEWS FAIL``
     - ``VIEWS PASS``

Backend-7's shift copy equals ``shift.sdc`` of commit c1e3479, where the run
was made. The shift budgets were changed after it to the tester's timing
(41d0a53), so the copy no longer equals the tree's file. The copy in
``build/views1`` was taken from the changed file.

The figures below, in ps, are the same for both sets of models.
*Liberty* is the model's figure, *block* the block's own as signed off, *L-B*
the model less the block, and *L-M* the model less the block under the
model's conditions:

======================  =====================  ==========  ========  ======  ======  ==========  ========  ======  ======
Port                    Figure                 SS Liberty  SS block  SS L-B  SS L-M  FF Liberty  FF block  FF L-B  FF L-M
======================  =====================  ==========  ========  ======  ======  ==========  ========  ======  ======
``trv_cmd_valid``       setup                        37.7      22.7    15.0     0.0        -3.9      -5.1     1.1     0.0
``trv_cmd_valid``       hold                        244.1     326.1   -82.1     0.0       159.9     198.9   -39.0     0.0
``trv_cmd_data[0]``     setup                      -161.0    -172.2    11.2     0.0      -131.3    -130.1    -1.2     0.0
``trv_cmd_data[0]``     hold                        281.1     354.0   -72.9     0.0       186.4     221.7   -35.3     0.0
``trv_cmd_ready``       clock-to-output late        871.4     972.8  -101.4    -0.3       563.8     616.2   -52.4    -0.3
``trv_cmd_ready``       clock-to-output early       851.5     590.1   261.4   281.6       559.9     342.9   217.0   220.4
``trv_res_data[63]``    clock-to-output late        506.7     586.0   -79.3    -0.2       308.1     346.0   -37.8    -0.2
``trv_res_data[63]``    clock-to-output early       504.7     500.3     4.4    26.0       307.5     297.9     9.6    13.7
``shd_ray_valid``       setup                         1.7     -20.8    22.5     0.0       -24.6     -30.5     5.9     0.0
``shd_ray_valid``       hold                        283.9     362.7   -78.8     0.0       185.6     222.9   -37.4     0.0
``shd_ray_data[287]``   setup                      -193.2    -204.0    10.7     0.0      -134.4    -133.1    -1.3     0.0
``shd_ray_data[287]``   hold                        260.9     333.2   -72.3     0.0       178.4     212.8   -34.5     0.0
``shd_ahit_valid``      clock-to-output late        512.2     595.6   -83.4    -0.3       308.7     348.3   -39.6    -0.3
``shd_ahit_valid``      clock-to-output early       510.6     514.6    -4.0    20.3       308.4     302.6     5.8    11.3
``shd_ahit_data[135]``  clock-to-output late        568.9     651.3   -82.5    -0.3       332.9     372.0   -39.2    -0.3
``shd_ahit_data[135]``  clock-to-output early       560.4     552.0     8.3    27.1       331.9     320.9    11.0    14.0
``l1_rsp_valid``        setup                       -53.2     -73.0    19.8     0.0       -47.8     -51.0     3.2     0.0
``l1_rsp_valid``        hold                        295.9     372.7   -76.8     0.0       198.5     235.0   -36.5     0.0
``l1_rsp_data[511]``    setup                      -136.2    -135.2    -0.9     0.0      -118.8    -111.7    -7.2     0.0
``l1_rsp_data[511]``    hold                        211.3     275.7   -64.4     0.0       151.9     183.8   -31.9     0.0
``l1_req_valid``        clock-to-output late        583.8     671.0   -87.2    -0.5       353.0     395.0   -42.0    -0.5
``l1_req_valid``        clock-to-output early       578.9     580.1    -1.2    19.6       352.9     344.6     8.3    11.6
``l1_req_data[47]``     clock-to-output late        532.0     612.9   -80.9    -0.6       324.0     362.9   -39.0    -0.5
``l1_req_data[47]``     clock-to-output early       527.6     522.4     5.3    25.6       323.0     312.5    10.5    13.8
``apb_psel``            setup                        64.1      63.5     0.7     0.0        29.1      26.0     3.1     0.0
``apb_psel``            hold                         36.5      69.2   -32.7     0.0        31.1      47.6   -16.6     0.0
``apb_pwdata[0]``       setup                       -40.1     -47.9     7.7     0.0       -27.6     -31.1     3.5     0.0
``apb_pwdata[0]``       hold                         73.3     104.1   -30.8     0.0        49.1      64.4   -15.2     0.0
``apb_pready``          clock-to-output late        257.4     298.4   -41.0    -0.4       147.1     168.2   -21.1    -0.3
``apb_pready``          clock-to-output early       257.2     240.1    17.1    26.0       144.3     134.9     9.4    13.1
``apb_prdata[31]``      clock-to-output late        215.0     253.5   -38.5    -0.2       120.7     140.2   -19.5    -0.2
``apb_prdata[31]``      clock-to-output early       213.8     211.1     2.7    13.0       120.0     118.2     1.8     6.3
======================  =====================  ==========  ========  ======  ======  ==========  ========  ======  ======

None of the sampled paths passes through an SRAM, so these figures do not
rest on the typical-only SRAM views. Arcs of other ports in the models may,
and those are estimates.

The difference from the signed-off figures has two parts, the port drivers
and the derates. The ``BUFx2`` drivers of the clock ports add 12.5 to 51.1 ps
at SS (``clk (in)`` and ``pclk (in)`` in the path reports), which delays the
capture clock and lowers the signed-off setup. A first version of the block
step removed only the derates, and at SS it put their share at 8 to 32 ps of
setup, 9 to 32 ps of hold and 12 to 46 ps of the late clock-to-output. At the level above, the
real clock tree replaces the driver, and a cell-delay derate there scales
the model's clock-to-output arcs, but it does not reach the setup and hold
arcs, which are checks. Integration must therefore add the derate share of
setup and hold as margin. The FF share was not measured apart from the
drivers.

The model's one clock-to-output arc is the late one. A hold check at the
level above on a path from the block's outputs is therefore optimistic by the
*L-M* of the early rows, 6 to 14 ps at FF on the sampled outputs and 220.4 ps
on ``trv_cmd_ready``. Its late path starts at the reset synchronizer
(``u_clk_reset.stage2_reg``) and its early one at the port register
(``u_cmd_if.u_command.in_ready_port_reg``).

The first version's fault
-------------------------

The first comparison at SS missed the model by 15 to 55 ps on every judged
figure. In these lines the third figure is the block's without derates and
the last is the model less it::

   trv_cmd_valid      ss     setup             37.7      22.7      -5.2      15.0      43.0
   trv_cmd_ready      ss     clk_out_max      871.4     972.8     926.4    -101.4     -55.1

That version read the signed-off constraints and then called
``unset_timing_derate`` and ``set_drive 0 [all_inputs]``. ``set_drive``
sets a drive resistance but keeps the driving cell, which OpenSTA's delay
calculation prefers, so the clock port kept its ``BUFx2``. The block step
now writes a copy of the functional constraints without the
``set_driving_cell`` line, as the views stage does, and times it in a session
of its own. The largest miss then fell to 0.6 ps.

Broken inputs
-------------

The check was run on ``build/views1`` with one view replaced each time. The
block timing was reused. Each run ended in ``VIEWS FAIL`` and a make error.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - SS model given as the FF one (``CHECK_LIB_FF=build/views1/salon_itu_ss.lib``)
     - ``FAIL lib_conditions`` with 0.63 V and 100 C against 0.77 V and 0 C.
       ``FAIL lib_vs_block`` with all 24 judged figures outside, by 5.3 to
       307.3 ps (``trv_cmd_ready`` late clock-to-output 871.4 ps against
       564.1 ps).
   * - abstract without the pin ``trv_cmd_valid``
     - ``FAIL pins_match_netlist 1268 netlist ports, 1 (trv_cmd_valid)
       without a pin``, after OpenSTA's warning ``instance u_block port
       trv_cmd_valid not found``.
   * - abstract without its M5 obstruction
     - ``FAIL notch_obstructed ... open on 1 (M5) of 10 routing layers``.

With the views restored, the same command gave ``VIEWS PASS``.

Not checked
-----------

The GDS is not read by the check, and no memory layout was merged into it.
No route at a level above was tried on the abstract, so pin access through
its obstructions is not shown. The shift constraints were read on the netlist
only and not timed with parasitics. Only 16 ports were compared, and the
split between derates and drivers was measured at SS only. The views of
``build/views1`` were written by running the views stage directly with its
environment, because ``make views`` on that folder would have run the flow
from synthesis. For the same reason ``make handoff`` was not run.
