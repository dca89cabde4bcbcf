Integrating Salon-ITU
=====================

Salon-ITU is delivered as one hard block, ``salon_itu``, placed once beside
each shader core. It runs on ``clk`` at 1.0 GHz and ``pclk`` at 200 MHz,
holds five SRAM macros, and has every port registered at its boundary. This
guide gives what you need to place, power, clock, reset and test it, and
lists the views that the flow builds.

The figures below are from run backend-14 unless the text names another
run. Backend-14 is the RTL of 41be8f5 built with make's default flow, whose
ECO stage edits the routed database on its extracted wires and routes the
whole design again. Figures that rest on the SRAM macros' views, which are
typical only, are marked as estimates.

Status
------

Backend-14 is **not signed off**. It reached a GDS, a netlist, parasitics,
timing models and an abstract, and the items below are open. You can use
its views to plan the floorplan, the power grid and the clock tree of the
chip, but not to sign off timing or layout at the chip level.

Detailed routing of backend-14 converged to no router marker. The sign-off
routing check finds no short, no open net and no broken rule of the
technology LEF, and the LVS check finds no short and no open. Note that the
kit has no LVS deck, so the LVS check traces the GDS's metal and vias to
the cells' pins without extracting devices, and it takes the SRAM macros as
their LEF pins. The DRC check finds nothing beyond the rules that a stock
block breaks, on the 130 of 648 windows that the deck runs on.

.. list-table::
   :header-rows: 1

   * - Open item
     - Backend-14
   * - Setup at SS, functional mode
     - -3.05 ps on 2 of 63,463 endpoints, both from the input ``shd_ahit_ready`` to the any-hit park's ``send_at_read`` bits 19 and 1. No shift-mode setup path misses.
   * - Hold, both modes
     - Met at SS and TT. -1.5 ps at FF on 3 endpoints, worst from ``u_hit_commit.head[145]`` to ``u_hit_commit.u_park.entry[11].prim[14]``, then two inputs ``shd_ray_data`` into the ray loader.
   * - Slew
     - 10 pins over the slew limit at SS, worst 0.372 ns against 0.32 ns, and none at TT or FF. No pin is over its capacitance limit.
   * - ECO stage
     - The stage routes the whole design again (1 h 48 min on 14 threads), and its route of the changed nets alone (``ECO_REROUTE=nets``) has not run to the end.

The sign-off clocks check passes on backend-14: the worst clock pin slew is
48.6 ps against 60 ps, and the farthest port register lies 47.0 ps from the
mean arrival against 50 ps. The constraint checks (sdc, constrained,
exceptions) pass as well.

The list with its causes is kept in ``signoff/pending``, and the backend-14
run record gives each sign-off group's verdict.

Outline and placement
---------------------

The block is a 2:1 rectangle less its northeast corner, where the texture
unit's sampler cache is placed. The die is the bounding rectangle.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Die
     - 356.4 x 178.2 um, origin at the southwest corner
   * - Notch
     - 118.8 x 71.28 um, from (237.6, 106.92) to (356.4, 178.2) um
   * - Core margin
     - 2.16 um on every side, the notch's edges included
   * - L-shaped core area
     - 52,752 um2, 64.3% used by cells and macros (fill left out)

The notch holds no cell, row, pin, supply strap or wire of the block
(``scripts/check_floorplan.tcl`` on backend-14's finished database). Note
that backend-14's abstract does not show this. ``salon_itu.lef`` obstructs
every layer from M1 to Pad over the whole rectangle, the notch included,
because the views stage writes it with occupied layers bloated to the
outline. Until the abstract is cut to the L shape, you must edit its
obstructions before a placer or router can use the notch. The Pad layer,
which the block does not use, is obstructed as well, and a chip grid that
reaches the M9 supply pins from above needs it free.

The four ray-state macros lie in a row along the south edge from the west
corner, and the micromap cache south of the centre.

Pins
----

Signal pins sit on the die edge as 0.024 x 0.084 um shapes, on M4 on the
west and east edges and on M5 on the north and south edges. Spans are pin
centres, from backend-14's abstract.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``trv_cmd_*``, ``trv_res_*``
     - 132
     - West
     - M4
     - y 88.24 to 134.22
   * - ``l1_req_*``, ``l1_rsp_*``
     - 572
     - North, west of the notch
     - M5
     - x 180.78 to 235.60
   * - ``shd_ray_*``
     - 290
     - South
     - M5
     - x 111.28 to 204.88
   * - ``shd_ahit_*``, ``shd_ahres_*``
     - 153
     - South
     - M5
     - x 256.62 to 271.21
   * - ``clk``, ``rst_n``
     - 2
     - South
     - M5
     - x 177.23 and 179.15
   * - ``apb_*``
     - 81
     - East, below the notch
     - M4
     - y 53.48 to 61.16
   * - ``pclk``, ``presetn``
     - 2
     - East
     - M4
     - y 44.84 and 49.84
   * - ``scan_in``, ``scan_en``
     - 18
     - East
     - M4
     - y 2.03 to 3.66
   * - ``scan_out``, ``test_mode``
     - 18
     - East
     - M4
     - y 37.55 to 39.18

The block's signals use M1 to M7 and leave M8, M9 and Pad free of signal
wires. Every port's function and timing at the cycle level is given in the
Salon-ITU interface document.

Power
-----

The block has one supply, VDD and VSS at 0.63 V at the slow corner, with
its pins on its own M9 straps, as backend-14's abstract gives them. Each
net's straps are 1.6 um wide on a 21.6 um pitch, and the two nets alternate
every 10.8 um. The straps run from y = 2.151 um to 176.049 um west of the
notch and end at y = 105.92 um under it, 1 um short of the notch.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - First strap (um)
     - Last strap (um)
   * - VDD
     - 16
     - x 17.56 to 19.16
     - x 341.56 to 343.16
   * - VSS
     - 17
     - x 6.76 to 8.36
     - x 352.36 to 353.96

Below the pins the grid has M1 and M2 rails on the 0.54 um row pitch,
straps of M5 (0.12 um) and M6 (0.288 um) on a 10.8 um pitch, and straps of
M7 (0.544 um) and M8 (1.6 um) on a 21.6 um pitch. The SRAM macros' M4 rails
are joined by M5 straps every 2.16 um over each macro.

The specification allows a static drop of 3% per rail, 18.9 mV, from the
chip's supply to any cell. The block's own drop and the chip grid's drop
down to the M9 pins add, so the chip's share is what the block leaves.

.. list-table:: Static drop on the bench workload, backend-14 (estimate)
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Left for the chip grid
   * - VDD
     - 2.12%, 13.3 mV
     - 0.88%, 5.6 mV
   * - VSS
     - 1.90%, 12.0 mV
     - 1.10%, 6.9 mV

The drop was computed by the sign-off ``ir`` check with ideal supplies at
the M9 pins. It is an estimate, because the macros' power comes from their
typical-only views. The specification's hand calculation, at the 74 mW
that it assumed, gives 2.0%.

.. list-table:: Power at SS, functional mode, bench workload, backend-14 (estimate)
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Total
     - 71.1
   * - SRAM macros, as their views state
     - 28.5
   * - Clock network
     - 12.0
   * - Leakage
     - 4.2

The workload is the testbench's ``+test=workload`` run (3,200.5 ns,
227.7 nJ), with box and triangle commands saturating together. Its
activity comes from a simulation without cell delays, so glitch power is
left out.

Clocks
------

``clk`` and ``pclk`` have no phase relation. Each has one tree inside the
block, rooted at its pin. ``pclk`` can be stopped while the APB port is
unused, because the ``clk`` domain does not depend on it. For balancing, take the insertion delay from the
pin to the flip-flops in the table below, from
``scripts/clock_report.tcl`` on backend-14's extracted layout. Arrivals at
SS are late and at FF early, with the 5% derate and a ``BUFx2_ASAP7_75t_L``
driving the pin.

.. list-table:: Insertion delay, backend-14 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Flip-flops, min / mean / max
     - SRAM clock pins
     - Clock gates
     - Port budget reference
   * - ``clk``
     - SS
     - 451.5 / 481.4 / 551.0
     - 478.3 to 504.5
     - 267.4 to 476.7
     - 446.2
   * - ``clk``
     - FF
     - 233.5 / 250.3 / 289.3
     - 249.4 to 263.1
     - 137.4 to 250.2
     - 270.6
   * - ``pclk``
     - SS
     - 147.9 / 149.9 / 151.7
     -
     - 96.7 to 98.3
     - 136.9
   * - ``pclk``
     - FF
     - 71.2 / 73.2 / 76.7
     -
     - 45.3 to 46.1
     - 80.0

The reference column is the mean that the constraints compute for the
port budgets (see Port timing). At SS the earliest ``clk`` port register
that the report counts, 19.9 ps before this reference, arrives before the
report's earliest flip-flop. The ``pclk`` reference lies below every
``pclk`` flip-flop at SS and above every one at FF. These figures were not
reconciled.

Backend-14's timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin: 356.4 to 468.6 ps at SS and
226.6 to 294.8 ps at FF for ``clk``, 105.6 to 116.9 ps and 63.6 to 71.4 ps
for ``pclk`` (rising edge). They are written without the pin's driving
cell. At SS they lie below the report's figures by more than that cell and
the 5% derate explain, except at the latest ``clk`` flip-flop, while at FF
the ``clk`` arcs span a little more than the report's flip-flop arrivals.
The difference was not traced, so check the arcs against the report before
you balance from them.

Port timing
-----------

Every port path starts or ends at a register, and in functional mode no
path runs from an input to an output. Every ready and valid is a register of
its own that clears from its domain's synchronized reset at the first clock
edge of a reset, so no output changes between clock edges, not even when a
reset is asserted. The budgets below are the time that
the logic outside the block may use. They count from the mean clock arrival
at the block's registers (the reference column above). In backend-14 the
2,027 ``clk`` port registers that ``scripts/clock_report.tcl`` counts lie
within -19.9 to +28.6 ps of that mean at SS, and the 51 ``pclk`` ones
within -1.7 to +1.4 ps, so all are inside the report's own 30 ps window.
The sign-off clocks check, which allows 50 ps (5% of the period), passes
on backend-14 with the farthest of its 2,042 ``clk`` port registers 47.0 ps
from the mean. It counts 15 port registers that the report leaves out, and
why the two counts differ was not traced. Clock the registers on your side of each interface
at the same arrival, because any skew between them and the reference comes
out of the budget.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Max input and output delay
     - Min
   * - ``trv_*``
     - ``clk``
     - 400 ps
     - 0
   * - ``shd_*``
     - ``clk``
     - 450 ps
     - 0
   * - ``l1_*``
     - ``clk``
     - 550 ps
     - 0
   * - ``apb_*``
     - ``pclk``
     - 2.5 ns
     - 0

The constraints drive every input with a ``BUFx2_ASAP7_75t_L`` and load
every output with 3 fF, and derate cells and nets by 0.95 and 1.05 (the
SRAM macros by 0.90 and 1.10). ``rst_n`` and ``presetn`` reach only the
clear pins of their synchronizers, and are bounded there within one period of
their clock, with no hold check.
The ``clk`` and ``pclk`` crossings inside the block are bounded to 1 ns.

The constraints are ``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc``. They
take the reference arrival from ``at_mean_arrival``, a procedure that the
sign-off command installs, so they read only where it is installed.

Resets
------

Each reset can be asserted alone, at any time and asynchronously. It is
released through a two-stage synchronizer in its own domain. The registers
reset synchronously from the synchronizer's output, so keep the clock
running while the reset is asserted. Every ready falls at the first rising
edge of its clock after the reset pin is asserted, and the logic behind it
one edge later, so a transfer taken at that edge is lost with the rest of
the work in flight. The readies rise again at the fourth rising ``clk`` edge
after the release of ``rst_n``. An access in the first cycle after either
reset ends, counted from the release of the reset pin, is handled normally.
The shortest assertion verified is 4 ``pclk`` cycles for both resets
together, by the four-state check on backend-14's netlist.

The reset epoch has no reset, because it must step across resets. The block
works from any start value, but in a four-state simulation the epoch stays
unknown, the request tags carry the unknown, and every control output becomes
unknown at the first L1 response. To avoid this, deposit any value on the
three epoch flip-flops (``epoch[0]_reg`` to ``epoch[2]_reg`` in the netlist)
before the first reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - Clears rays in flight, tags, any-hit entries, micromap tags and counters. The ray-state memories keep their contents, but every slot must be loaded again. Every ready of the block is low until the release, and an APB access completes with ``apb_pslverr`` set. L1 and any-hit responses to requests from before the reset are dropped and counted.
   * - ``presetn``
     - ``pclk``
     - Clears the APB slave alone. An access in progress is abandoned, and a request it had passed to ``clk`` may or may not take effect. ``CTRL``, the counters and the micromap cache keep their values.
   * - ``test_mode`` high
     - both
     - Both reset pins bypass their synchronizers and drive their domains directly, so that scan capture controls them.

Test
----

The block has full scan with 17 chains, and every clock gate's test enable
is ``scan_en``. Only the reset synchronizers' flip-flops are outside the
chains.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional
     - low
     - low
     - ``clk`` 1.0 GHz, ``pclk`` 200 MHz
   * - Scan shift
     - high
     - high
     - both at up to 100 MHz
   * - Scan capture
     - low
     - high
     - both at up to 100 MHz

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Pattern at ``scan_out``
   * - 0, 3, 6, 9, 12
     - ``clk``
     - 1,941 each
     - inverted
   * - 1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15
     - ``clk``
     - 1,942 each
     - as shifted in
   * - 16
     - ``pclk``
     - 56
     - as shifted in

The ASAP7 scan flip-flop has only an inverted output, so a chain of odd
length delivers its pattern inverted. Each ``scan_out`` is the AND of its
chain's last flip-flop and ``scan_en``, so it is low in functional mode.
``scan_chains.txt`` in the flow folder lists every chain's flip-flops in
shift order, one chain a line after its number and clock. The shift check
(``scripts/scan_shift.sh``) passed 64 bits through every chain of
backend-14's netlist at a 10 ns shift clock.

In shift mode every port has the tester's timing: inputs change within
3 ns after the shift clock's rising edge and outputs are strobed 7 ns after
it, so ``scan_in`` and ``scan_out`` have 3 ns budgets on their chain's
clock. ``scan_en`` is bounded to 9 ns into both domains. ``rst_n`` is timed
as a tester input on ``clk`` with a 3 ns budget, a 9 ns bound and no hold
check. The test program therefore changes ``rst_n`` only
while the clocks are stopped, and ``scan_en`` only between shift and
capture.

Reference model
---------------

``model/salon_model.py`` computes every result that the block returns,
from the arithmetic of the specification: ray loads and their rejections,
the conservative box test with its child order, the watertight triangle
test with its distance and barycentrics, opacity and micromap states, and
each ray's closest-hit record. It computes each rounded result exactly and
rounds it once, and it is not cycle-accurate. Where a result depends on the
order of events, such as a node test beside a commit of the same ray, it
gives the bounds that every legal order stays within.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make model-test``
     - Runs the model's self-tests
   * - ``make cases``
     - Draws the stimulus of every testbench run with fixed seeds and writes ``tests/cases/<run>.rays.hex``, ``.mem.hex``, ``.prog.hex`` and ``.exp.hex``
   * - ``make bench``
     - Runs every testbench run on the RTL through the sign-off command

The testbench (``tb/salon_itu_tb.sv``) selects a run with ``+test=<run>``
and reads its four files: the rays, the L1 memory image that its L1 model
returns lines from, the program of commands, APB accesses and resets that
it drives, and the model's expected result for every command. It matches
each result to its command by ray and cookie, checks it against the
expected table or bounds, and prints ``BENCH PASS`` when all match. To
reuse the model for the chip's own tests, call its functions from Python or
add a case to ``model/gen_cases.py`` and run ``make cases``.

Views
-----

Each view is written into the flow folder (``FLOW_DIR``, by default
``build/flow``). ``make views`` builds every view in the table but the
reports, and runs each earlier stage whose inputs have changed. The
command column names the target that writes the file, so ``make finish``
stops after the layout, netlist and parasitics. ``make reports`` reads the
finished database as it stands and builds nothing before it.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Command
   * - Layout
     - ``final.gds``
     -
     - ``make finish``
   * - Netlist
     - ``final.v`` (fill and tap cells left out)
     -
     - ``make finish``
   * - Parasitics
     - ``final_ss.spef``, ``final_ff.spef``
     - SS and FF
     - ``make finish``
   * - Abstract
     - ``salon_itu.lef``
     -
     - ``make views``
   * - Timing model, slow (estimate through the SRAMs)
     - ``salon_itu_ss.lib``
     - SS, 0.63 V, 100 C
     - ``make views``
   * - Timing model, fast (estimate through the SRAMs)
     - ``salon_itu_ff.lib``
     - FF, 0.77 V, 0 C
     - ``make views``
   * - Constraints
     - ``salon_itu_func.sdc``, ``salon_itu_shift.sdc``
     - every corner
     - ``make views``
   * - Scan chain order
     - ``scan_chains.txt``
     -
     - ``make route_global``
   * - Reports
     - ``reports/*.rpt``
     - SS
     - ``make reports``

Note the following about these views:

- The kit has no layout for the SRAM macros, so the GDS holds them as empty
  cells, with no shapes and no outline. Merge your own macro layout.
- The kit has one extraction rule set, so both SPEF files hold the same
  parasitics.
- The timing models are written from the functional constraints without
  their ``set_driving_cell`` line (``views_ss.sdc`` and ``views_ff.sdc``
  beside them), with the source latency set to zero.
- The timing models carry no derate and only the late clock-to-output arc
  of each output. Allow the block's derates as margin. Their share was
  measured on backend-7's views only, at 8 to 32 ps of setup and hold at SS
  on the ports compared (runs/views-1.rst). Note that hold at the level
  above on paths from the block's outputs is optimistic by the difference
  between the early and late clock-to-output. On backend-14's sampled
  outputs that difference is 6.3 to 14.9 ps at FF, ``trv_cmd_ready``
  included.
- ``make check-views`` reads each view back in the tool that takes it and
  compares the timing models with the block's own timing at each corner.
  ``make handoff`` builds the views first. On backend-14's views every rule
  passed, and the models' setup, hold and late clock-to-output of the 16
  sampled ports lie within 1 ps of the block's own figures under the
  model's conditions at SS and FF.

Reports
-------

``make reports`` runs the project's own checks on the finished database and
the SS parasitics, and keeps each check's whole output as
``reports/<check>.rpt``. It fails when any check fails, and it runs again
when the database, the parasitics or a check changes. The checks run one
at a time, because the stage and clock reports each hold the parasitics in
memory. A failing check's output is kept as ``<check>.rpt.failed``. Add
``-k`` to get the other reports as well when one fails.

.. list-table:: Own checks on backend-14
   :header-rows: 1

   * - Report
     - Rule
     - Result
   * - ``stage_report.rpt``
     - every intersector stage's longest path at least 679 ps at SS
     - 801.0 ps (stage 7) to 931.5 ps (stage 11)
   * - ``fanout_report.rpt``
     - no intersector register over 24 sinks, counted through buffers and inverters
     - worst 21 sinks
   * - ``clock_report.rpt``
     - every port register within 30 ps of its clock's mean arrival at SS and FF
     - passed, ``clk`` port registers within -19.9 to +28.6 ps at SS, insertion delays in the table under Clocks
   * - ``vt_share.rpt``
     - SLVT at most 32% of cells
     - 8.10% of 163,778 cells
   * - ``check_floorplan.rpt``
     - outline, notch, macros, pin sides, layers, supplies and scan flip-flops, utilization at most 70%
     - 20 rules passed, 64.3%
   * - ``region_utilization.rpt``
     - at most 85% in each floorplan region
     - 32.6% (macro row) to 62.0% (south centre)

The chain trace of ``check_floorplan.tcl`` is off in these reports, as in
the project's own checks, and the chains are checked by the shift
simulation instead.
