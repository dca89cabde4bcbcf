Hand-off reports on backend-7
=============================

Run reports-1 built the hand-off reports with the new ``make reports``
target (``flow/reports.mk``, working tree on c1e3479) from backend-7's
finished database and SS parasitics in ``build/flow9``. The target runs six
of the project's own checks and keeps each one's whole output in
``build/flow9/reports``. Until then the reports existed only as the logs
that ``make own-checks`` leaves beside the database, next to the scan and
four-state logs and overwritten by every run.

Each report was started on its own with ``THREADS=2``, once at least 14 GB
of memory were free, since a detailed route ran on the same machine::

   make -f Makefile -f flow/reports.mk build/flow9/reports/<check>.rpt FLOW_DIR=build/flow9

after which ``make -f Makefile -f flow/reports.mk reports FLOW_DIR=build/flow9``
found every report up to date and printed the six verdicts. The six checks
took 18 minutes in all, the clock report 7.5 minutes of them with a
resident set of 5.2 GB.

Results
-------

Every report matches the log that backend-7's own checks wrote, line for
line, apart from the thread count that OpenROAD prints.

.. list-table::
   :header-rows: 1

   * - Report
     - Own checks of backend-7
     - reports-1
   * - ``check_floorplan.rpt``
     - 20 rules passed, 63.8%
     - 20 rules passed, 63.8%
   * - ``region_utilization.rpt``
     - 33.5% to 61.1%
     - 33.5% to 61.1%
   * - ``vt_share.rpt``
     - 8.43% SLVT
     - 8.43% SLVT
   * - ``fanout_report.rpt``
     - worst 23 sinks
     - worst 23 sinks
   * - ``stage_report.rpt``
     - 796.6 to 975.7 ps
     - 796.6 to 975.7 ps
   * - ``clock_report.rpt``
     - pass
     - pass

From ``stage_report.rpt``, the shortest and longest stages::

   7         432  u_tri_isect.u_shear.stage7_shear_summed[14]_reg/D                            796.6  PASS
   11        345  u_tri_isect.u_edge.stage11_edge_aligned[31]_reg/D                            975.7  PASS
   stage: rule: longest path into each stage at least 0.7 x (1000 - 30) = 679 ps
   STAGE PASS

From ``fanout_report.rpt``::

   fanout: rule: sinks counted through buffers and inverters, at most 24 per register
   fanout: worst register drives 23 sinks
   FANOUT PASS

From ``clock_report.rpt``::

   clk    ss     flops        31069     441.2     475.0     510.8      69.6
   clk    ff     flops        31069     223.3     246.4     269.6      46.3
   clock: clk   ss        2068     440.2     -18.8      24.8        0
   clock: pclk  ss          52     134.0      -5.7       3.2        0
   CLOCK PASS

From ``vt_share.rpt``, ``check_floorplan.rpt`` and
``region_utilization.rpt``::

   vt: rule: SLVT cells (master ending _SL) over logic cells at most 32%, measured 8.43%
   PASS utilization            63.8% of the 52752 um2 L-shaped core (cells 26472, macros 7174 um2; at most 70)
   PASS notch_empty            no cell, row, pin, strap or wire
   macro_row           9373      5618      1259   33.5%  PASS
   south_centre       10875      1556      5698   61.1%  PASS

The target on bad inputs
------------------------

The target was run on two flow folders under ``build/reports1`` made from
backend-7's files, and failed on both:

- Without ``final.odb``, the input hash stops it before any check starts
  (``sha256sum: ... final.odb: No such file or directory``, make exits 2).
- With ``final.odb`` and ``final_ss.spef`` linked and the notch corner in
  ``outline.tcl`` moved from x = 237.6 to 200.0 um, the floorplan check
  fails (``floorplan check: 4 of 20 rules failed``, among them
  ``notch_size`` and ``notch_empty`` with 51,437 objects), make exits 2, and
  the output is kept as ``check_floorplan.rpt.failed``. With the good
  ``outline.tcl`` put back, the changed hash made the report run again,
  and it passed, and a further run left it alone.

With ``-j6`` and a stand-in command that sleeps 2 s, the six reports took
14 s, so they run one at a time.

What was not checked
--------------------

The reports were not built from a flow folder that make had built whole.
The chain trace of ``check_floorplan.tcl`` stays off, as in the own checks
(``SKIP scan_chains``). ``clock_report.tcl`` writes its port window into
``build/checks``, which other runs of the script share, so two of them at
once can mix their windows.

Reading backend-7's views for the integration guide showed two things that
no check covers. The abstract obstructs every layer from M1 to Pad over the
whole rectangle, the notch included. The timing models' clock tree arcs
(``clk`` at SS, 350.2 to 435.3 ps) lie below the clock report's insertion
delays (441.2 to 510.8 ps) by more than the input driver that the models
leave out and the 5% derate explain, and the difference was not traced.
