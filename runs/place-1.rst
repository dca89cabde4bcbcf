First placement of the full design
==================================

The first placement ran the RTL of commit de5daf1 with the glue of 2886c0e
through ``flow/synth.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl`` and
``flow/place.tcl`` up to legalization: 137,796 cells on a 345.6 x 172.8 um
die at 54% starting utilization. Timing was read on the legalized database
(``place_legal.odb``) with placement parasitics, before timing repair.

.. list-table::
   :header-rows: 1

   * - Point
     - Worst setup slack at SS
     - Violating endpoints
   * - Synthesized netlist, ideal wires
     - -99 ps
     - a few hundred
   * - Legalized placement, before repair
     - -883 ps
     - 6,221 (TNS -850 ns)

Lines from the worst path::

   u_fp_divider.u_recip.iterate_phase[0]_reg/QN   slew 292.9  159.5  159.5
   fanout_3931_0_0/Y (BUFx4f)   fanout 23                    90.9  284.9
   wire1841 ... load_slew1836 (7 buffers)                    ~220
   _139575_/Y (INVx1)           fanout 17  slew 157.9        77.6  975.3
   _139684_/Y (AO32x1)          fanout 19  slew 192.5       111.4 1143.0
   u_fp_divider.u_recip.first_residual_sum[12]_reg/D               1829.7
   slack (VIOLATED)                                               -882.9

Most of the 800 ps lost between synthesis and placement is structure that only
shows once cells have places: registers and select signals that fan out to
hundreds of loads and get deep buffer trees, wide multiplexers driven by one
register, outputs of one unit used combinationally deep inside the next, and
the synchronized reset reaching all 28,000 flip-flops through one tree. By
unit, the worst slack and the number of violating endpoints were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Endpoints
     - Main cause
   * - ``fp_divider``
     - -883
     - 235
     - phase and select registers fanning out into the table and first step
   * - ``omm_decode``
     - -838
     - 950
     - lookup inputs from the commit unit's queue multiplexer straight into the 32-entry tag compare
   * - ``hit_commit``
     - -812
     - 1,907
     - the queue's read multiplexer fanning out to 32 park entries of 174 bits and to the commit registers
   * - ``tri_isect``
     - -774
     - 2,482
     - the forwarded closest t from the commit slot reaching the bound multiplier in the same cycle
   * - ``cmd_if``
     - -598
     - 140
     - the synchronized reset's fanout
   * - ``box_node``
     - -506
     - 459
     - the axis-select pulse with a fanout of 174

The fix is in the RTL, unit by unit: replicated select and reset registers,
registered unit outputs where they crossed into another unit's logic, and
split stages where one was simply too deep. Timing repair was left running on
this database only to see how far it would go, and its result is not used.

Timing repair on this database, setup on the worst fifth of the violating
endpoints and hold at FF, ended at a worst setup slack of -388 ps (TNS
-363.5 ns), hold +4.9 ps with 1,029 hold buffers, 1.5% SLVT cells and no
global-route overflow (M2 and M3 at 43% usage). The worst endpoint after
repair was ``u_hit_commit.commit_closer_reg``, from the park's send pointer.
