First synthesis and the number of box lanes
===========================================

The specification plans about 52,000 cells and leaves the number of box lanes
(``BOX_LANES``, 1 to 3) to the first synthesis, which sets it to the value
whose cell count is nearest that figure. Both candidate values were
synthesized with ``flow/synth.tcl`` on the full RTL. Three lanes were not
synthesized, because the ray-state slot plan serves only one or two and three
would be farther still.

.. list-table::
   :header-rows: 1

   * - ``BOX_LANES``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell and macro area (um2)
   * - 1
     - 137,796
     - 27,663
     - 378
     - 26,580
   * - 2
     - 161,074
     - 30,170
     - 403
     - 29,386

``BOX_LANES`` stays at 1. Both counts are far above the planned 52,000. The
unit estimates of the plan were low throughout. The measured counts, from
each unit's own synthesis, are about 44,000 cells for the intersector
(planned 20,000), 28,000 for one box lane with its node setup (5,300),
24,000 for the commit unit and any-hit park (10,500), 12,000 for the micromap
decoder (4,000), 7,400 for the divider (4,500) and about 24,000 for the
command interface, dispatch, loader, result queue and registers (8,500).
Flip-flops are 20% of the cells and 30% of the area. Each ASAP7 scan-capable
flip-flop has only an inverted output, which adds an inverter to many of
them.

The locked cell figure of 104,000 lets the synthesized netlist hold 1.5 times
that, 156,000 logic cells, so one lane is inside the limit and two lanes are
not.
