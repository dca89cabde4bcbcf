Salon-ITU specification
=======================

Salon-ITU is the ray-triangle intersection and opacity test unit of one shader
core. It holds up to 256 rays, takes node and triangle commands from the
traversal unit, fetches their lines from the L1, and returns box and triangle
results. It is one flat block, ``salon_itu``, closed at 1.0 GHz at the slow
corner (SS, 0.63 V, 100 C) on ASAP7, with five SRAM macros. The ports,
formats and registers are given in ``doc/interface.rst``. This document gives
the arithmetic that decides every result, the units that compute it, and the
block's timing, clocking and floorplan.

Arithmetic
----------

Number rules
~~~~~~~~~~~~

Every floating-point operand is binary32. Subnormal operands are read as zero
of the same sign. A result is rounded to 24 significant bits as if the exponent
range had no lower end, and a rounded result below 2^-126 in magnitude is then
replaced by zero of its sign. Overflow gives infinity. A NaN result is always
0x7FC00000. Apart from these rules every operation is IEEE 754 with
round-to-nearest-even (RNE) unless a directed rounding is named. In the text,
``rne(x)`` is the exact value x rounded once, and ``a (*) b``, ``a (+) b`` and
``a (-) b`` are single rounded operations.

Ray load
~~~~~~~~

A ray is checked before anything is written (reasons in the interface). Then:

1. The major axis kz is the axis of the largest direction magnitude, the lowest
   axis on a tie. kx is the next axis after kz (x, y, z, x) and ky the one
   after kx. If the direction's kz component is negative, kx and ky are swapped
   (the winding swap).
2. For each axis a, d'[a] is d[a], or 2^-64 with d[a]'s sign when d[a] is zero.
   The reciprocal r[a] is ``rne(1 / d'[a])``. A zero direction component so
   gives a reciprocal of exactly 2^64 in magnitude.
3. The shear constants are Sz = r[kz], Sx = ``d[kx] (*) Sz`` and
   Sy = ``d[ky] (*) Sz``.

The ray state is held in three memories, one 128-bit word a ray. The
magnitudes of Sx and Sy are at most 1.0 and tmin is never negative, so the
axis order is kept in bits that are otherwise constant:

.. list-table::
   :header-rows: 1

   * - Memory
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
   * - ``u_ray_org``
     - origin x
     - origin y
     - origin z
     - tmin, with bit 127 holding the winding swap
   * - ``u_ray_dir``
     - direction x
     - direction y
     - direction z
     - Sx, with bit 126 holding kz[0]
   * - ``u_ray_rcp``
     - r[x]
     - r[y]
     - r[z]
     - Sy, with bit 126 holding kz[1]
   * - ``u_hit_rec``
     - closest t
     - primitive id
     - u
     - v

Box test
~~~~~~~~

A node holds an origin p, an exponent e for each axis and four children, each
with an 8-bit low and high coordinate q on each axis, so that a child plane
lies at p + q * 2^e. The test is conservative: it never misses a child that
the exact test hits. It is computed per axis as follows, with o the ray origin
and r the reciprocal.

The node terms are formed once per node in binary32 with directed rounding.
The entry node term is a lower bound and the exit node term an upper bound of
(p - o) * r. With r positive, the entry term is ``rd(rd(p - o) * r)`` and the
exit term ``ru(ru(p - o) * r)``. With r negative, the entry term is
``rd(ru(p - o) * r)`` and the exit term ``ru(rd(p - o) * r)``. Here rd rounds
toward minus infinity and ru toward plus infinity, at binary32 precision.

The lanes work with 12-bit significands (the leading one and 11 fraction bits)
and binary32 exponents. ``rd12`` and ``ru12`` round to that precision toward
minus and plus infinity. For each child the entry plane is the low plane when
r is positive and the high plane when r is negative, and the exit plane is the
other one. The child terms are the exact products q * 2^e * ``rd12(r)`` for the
entry plane and q * 2^e * ``ru12(r)`` for the exit plane. The slab distances
are then

- entry = ``rd12(entry node term + entry child term)``
- exit = ``ru12(exit node term + exit child term)``

each sum exact before its one rounding. The directed roundings have no
subnormals and never round the wrong way. A result below the smallest normal
in magnitude goes to zero or to the smallest normal of its sign, and one beyond
the largest finite value goes to infinity or to the largest finite value,
whichever of the two the direction allows. An infinite operand follows the
IEEE rules, and a NaN entry counts as minus infinity and a NaN exit as plus
infinity.

An axis whose reciprocal is exactly 2^64 in magnitude has a zero direction
component. For such an axis, when the entry is at most zero and the exit is at
least zero, the ray lies within the slab for all t, and the entry becomes
minus infinity and the exit plus infinity.

The child's entry is the largest of its three entries and its exit the
smallest of its three exits. A valid child hits when entry <= exit,
exit >= tmin and entry <= the ray's closest t. The hit children are ordered by
entry, with the lower child number first on a tie.

Triangle test
~~~~~~~~~~~~~

The test is watertight in the sense of Woop, Benthin and Wald: a ray through a
shared edge or vertex hits at least one of the triangles that share it. Let the
vertices be A, B and C, o the ray origin and (kx, ky, kz), Sx, Sy and Sz as
stored at load.

1. Each vertex V is translated, ``V' = V (-) o`` on each axis.
2. Each translated vertex is sheared:
   ``Vx = V'[kx] (-) (Sx (*) V'[kz])``, ``Vy = V'[ky] (-) (Sy (*) V'[kz])`` and
   ``Vz = Sz (*) V'[kz]``.
3. The edge functions are ``U = rne(Cx*By - Cy*Bx)``,
   ``V = rne(Ax*Cy - Ay*Cx)`` and ``W = rne(Bx*Ay - By*Ax)``. Each is the
   difference of two exact products, rounded once, so that its sign is exact.
   Where an operand is infinite or NaN, the IEEE rules for the two products and
   the difference apply.
4. The test misses when any of U, V and W is NaN, or when one of them is below
   zero and another above zero. A zero of either sign is neither.
5. ``det = (U (+) V) (+) W``. The test misses when det is zero or NaN. A
   triangle with det below zero is back-facing, and one with det above zero is
   front-facing, and the ray's cull flags remove them.
6. ``T = ((U (*) Az) (+) (V (*) Bz)) (+) (W (*) Cz)``. The test misses when T
   is NaN.
7. With tc the ray's closest t, the interval test passes when det is above zero,
   ``T >= tmin (*) det`` and ``T <= tc (*) det``, or when det is below zero,
   ``T <= tmin (*) det`` and ``T >= tc (*) det``. A comparison with a NaN
   bound fails (tmin of zero with an infinite det, for example).
8. A passing candidate is divided: ``q = rne(1 / det)``, ``t = T (*) q``,
   ``u = U (*) q`` and ``v = V (*) q``. So u is the weight of vertex A and v
   that of vertex B, and an edge function that is exactly zero can give a
   barycentric of -0.

Division is deferred until a test passes, as in the reference document
FPGA Hardware Acceleration for Visualization with Use of the Ray Tracing
Algorithm (section 3.1), and the translated vertices are shared by all three
edge functions and by T (section 3.2).

Opacity
~~~~~~~

A passing candidate is opaque when the ray is forced opaque. Otherwise, when
the triangle has a micromap and ``CTRL`` bit 0 is set, its subtriangle state
decides: transparent (0) is a miss, opaque (1) commits unless the ray is forced
non-opaque, and unknown (2 or 3) goes to the any-hit port. A micromap that is
not decoded when the candidate looks it up counts as unknown. Without a
micromap, the candidate commits when the ray is forced opaque or the triangle is
opaque and the ray is not forced non-opaque, and goes to the any-hit port
otherwise. A candidate that goes to the any-hit port is decided by the shader's
response.

A committed candidate replaces the ray's hit record when its t is below the
closest t at the commit stage (strictly below, so equal distances keep the
earlier hit).

Micromap index
~~~~~~~~~~~~~~

A micromap of level L divides the triangle into N^2 subtriangles, with
N = 2^L, in rows along v. The candidate's u and v are clamped to [0, 1] (NaN
reads as 0) and turned into fixed point with 16 fraction bits by truncation,
uq = floor(u * 2^16) and vq = floor(v * 2^16). Then, with s = 16 - L:

- i = min(uq >> s, N - 1) and j = min(vq >> s, N - 1)
- if i + j > N - 1, j becomes N - 1 - i and the subtriangle is upright
- else if i + j = N - 1, the subtriangle is upright
- else it is inverted when (uq mod 2^s) + (vq mod 2^s) >= 2^s, and upright
  otherwise
- index = j * (2N - j) + 2i, plus 1 when inverted

State ``index`` is then read from the decoded block.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Command and L1 interface
     - ``cmd_if``
     - Takes commands, reserves results and any-hit entries, allocates tags, sends L1 requests, drops stale responses and steers lines
   * - Dispatch
     - ``dispatch``
     - Reads the ray state for each line, feeds the box lanes and the intersector, holds the one-line triangle buffer
   * - Ray state
     - ``ray_state``
     - The four 256x128 memories and their access slots
   * - Ray loader
     - ``ray_loader``
     - Checks each ray, has its reciprocals and shear constants computed, writes its state
   * - Divider
     - ``fp_divider``
     - One reciprocal and up to three products an operation, shared by loads and hits
   * - Box lanes
     - ``box_node``, ``box_lane``
     - Node terms once per node, one child box per lane per cycle, hit mask and order
   * - Triangle intersector
     - ``tri_isect``
     - Translation, shear, edge functions, det, T and the interval test
   * - Commit
     - ``hit_commit``, ``anyhit_park``
     - Opacity routing, closest-hit compare and write-back with forwarding, the any-hit park
   * - Micromap decoder
     - ``omm_decode``
     - Micromap tags, fills, decoding into the 64x256 cache, and lookups
   * - Results
     - ``result_queue``
     - Collects results from every unit into the result port
   * - Registers
     - ``apb_regs``
     - APB3 slave on ``pclk``, configuration and counters on ``clk``
   * - Unit-test adder and edge function
     - ``fp32_add``, ``fp32_edge``
     - The intersector's adder and edge function as stand-alone units for the unit testbenches. They are not instantiated in the block.

Unit interfaces
~~~~~~~~~~~~~~~

Inside the block every unit runs on ``clk`` and resets synchronously from its
own registered copy of ``rst``, the synchronized main reset, one edge after
``rst``. The port readies and valids also clear from ``rst`` itself, one
edge earlier. The rules below hold between the units.

- ``tri_isect`` takes a triangle job when ``tri_ready`` is high, at most one
  every 6 cycles, and issues one vertex every two cycles. Every job gives
  exactly one ``cand_valid`` or one ``miss_valid``, in job order, at most 26
  cycles after the job is taken. Its outputs never wait.
- The intersector's outputs are registered once at the unit boundary, with
  forwarding applied to the captured closest t. A candidate then goes to
  ``fp_divider`` (``hit_*``) and to ``hit_commit`` (``cand_*``) in the same
  cycle. The divider finishes hit operations in order,
  at most 16 cycles after they arrive. A hit operation waits at most 4 cycles
  for a load operation in progress, and a load operation starts only when no
  hit operation waits. Each operation occupies the divider for at most 5
  cycles. ``load_starved`` is high while a load operation has waited 64 cycles
  or more, and dispatch then takes no new triangle until the load has started.
- ``box_node`` takes a node job every 4 / ``BOX_LANES`` cycles (rounded up)
  and gives one result for each job, in order, without waiting.
- ``hit_commit`` gets every test's outcome: candidates from the intersector,
  misses, micromap states and any-hit responses. ``omm_decode`` answers a
  micromap lookup exactly 3 cycles after it sees it. ``hit_commit`` asks from
  registers in the cycle after the candidate's division completes, so the
  state reaches it exactly 4 cycles after that division. ``commit_slot`` is
  high in the cycles in which ``u_hit_rec`` is free for a commit, and a commit
  compares, writes the record and drives ``fwd_*`` in one such cycle.
  ``commit_slot`` is high on odd
  cycles, except when a triangle read lost the previous odd cycle to a commit,
  so commits and triangle reads alternate when both wait. Every holder of a closest t for
  an in-flight test lowers it to ``fwd_t`` when ``fwd_ray`` matches, in the same
  edge. ``hit_commit`` gives at most one result a cycle.
- The result queue always takes a result, because ``cmd_if`` and the ray loader
  reserve space for every result before they accept the command or ray that
  will give it. A ray that waits keeps the last free result slot from new
  commands. A candidate that leaves for the any-hit park gives its slot back.
  The park holds one slot while it has a response to match or an entry to
  discard, and a freed slot goes to the park before new commands.
- The ray loader holds two rays. One is checked and issues its three divider
  operations while the other collects its results and is written, so a ray is
  taken every 15 cycles while the divider has no hits to do.
- ``omm_decode`` is told of every accepted triangle line with a micromap
  (``prefetch_*``). When the micromap is neither cached nor being filled and
  its line buffer is free, it asks ``cmd_if`` for a fill, and it always takes
  the fill line when it arrives.

Rates and latency
-----------------

The block sustains one triangle test every 6 cycles and one child box per lane
per cycle, with both streams saturated. Node reads of the ray state use the
even cycles, and everything else on the ray-state memories (commits, triangle
reads, readouts and ray loads) uses the odd cycles, in that order of priority.
A node read so never slips. With one lane a node needs one read in four
cycles. Odd-cycle demand is one triangle read in six cycles, at most one commit
or accept in six, and one load and one readout a ray, well under the half of
the cycles that the odd slots give.

The divider is shared by ray loads and hits. Each operation occupies it for at
most 5 cycles. A ray costs three load operations and one hit operation for each
candidate that passes its interval test, and its K triangle tests give the
intersector 6K cycles. The triangle rate therefore holds while
5(3 + P) <= 6K for a ray with P passing candidates, for example K = 4 with one
pass. Hits go first. A load starts only when no hit waits, so a hit waits at
most 4 cycles. A load that has waited 64 cycles stops triangle dispatch until
it starts.

The opaque-hit latency counts from the cycle in which the L1 response transfer
of the triangle's line is accepted to the cycle in which the hit is committed.
Its bound is 64 cycles, and neither the latency bound nor the one-cycle commit
can absorb extra stages, because the traversal unit's scheduling fixes them.

.. list-table:: Opaque triangle, worst case
   :header-rows: 1

   * - Step
     - Cycles
   * - Response skid and steering
     - 2
   * - Wait behind the triangle being issued
     - 5
   * - Ray-state read on an odd slot and operand register
     - 3
   * - Three vertices at one per two cycles
     - 6
   * - Translate and shear of the last vertex
     - 5
   * - Last two edge functions on one shared unit
     - 7
   * - det, T and the interval test, and the boundary register
     - 9
   * - Divider wait, reciprocal and products
     - 4 + 8 + 4
   * - Commit on an odd slot
     - 2
   * - Total
     - 55

The 9 spare cycles pay for stages that timing needs. Each intersector stage's
worst path must still use at least 70% of the period less the setup
uncertainty, which is 0.7 x (1000 - 30) = 679 ps at SS.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup and hold uncertainty
     - Domain
   * - ``clk``
     - 1.0 ns
     - 30 ps and 8 ps
     - Everything but the APB slave
   * - ``pclk``
     - 5.0 ns
     - 150 ps and 8 ps
     - APB slave, asynchronous to ``clk``

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are high and every register shifts. The ASAP7
scan flip-flops have no asynchronous reset, so every register resets
synchronously, and only the two reset synchronizers hold asynchronous flops.
With ``test_mode`` high the reset pins drive their domains directly, so that
scan capture controls the resets. The APB slave reaches the ``clk`` registers
through a four-phase request and acknowledge handshake with held address and
data, each direction through a two-stage synchronizer.

Every register bank with an enable is clocked through an integrated clock gate
(``clock_gate``) whose test enable is ``scan_en``. There are 16 scan chains on
``clk`` and one on ``pclk``, with the ``clk`` chains within 10% of each other
in length. The tester changes every input within 3 ns after the
rising edge of the shift clock and strobes every output 7 ns after it, so in
``shift`` every port has an input and output budget of 3 ns of the 10 ns
period, counted like the functional budgets. The chains are stitched by location after placement, and no chain
ends on a synchronizer's first stage. Each ``scan_out`` is the AND of its
chain's last flop and ``scan_en``, so the outputs are low in ``func`` mode from
reset on, although the last flops hold data without a reset. The SRAM wrappers hold the macros idle
while ``scan_en`` is high.

The SRAM macros have typical views only, so timing through them carries a 10%
derate, and every figure that rests on them is an estimate.

Micromap cache
~~~~~~~~~~~~~~

The decoder keeps 32 micromap tags in flip-flops, each with two words of the
64x256 cache (128 states a word), so a level-4 micromap fits in one tag. A
tag's key is the micromap's line address, format and level, with levels 5 to 7
read as 4, so one address named with another format or level takes a tag of
its own. A round-robin pointer steps at each allocation and picks the next
tag, whether or not it is valid. A micromap therefore stays cached until 32
further micromaps have been allocated after it, an invalidation, or ``rst_n``.

A triangle line with a micromap is announced to the decoder when it is
accepted. When the micromap is neither cached nor being filled, and the line
buffer is free, a tag is allocated and the fill is requested. Otherwise
nothing is requested. After the fill line is taken, decoding takes one cycle
per code plus one per cache word written. A level-4 run-length line takes at
most 170 codes. A lookup sees the micromap as decoded from the cycle after its
last word is written, and a lookup that reads the cache delays a pending word
write by one cycle.

Lookups are answered exactly three cycles after the decoder sees them, one
per cycle. The commit unit asks from registers, a cycle after the division
that gives the barycentrics, so it has the state four cycles after that
division. A lookup whose micromap is not decoded, or whose triangle has no
micromap, returns state 3. ``CTRL`` bit 0 stops new fills, and the commit unit
ignores the state while it is clear. An invalidation clears every tag at once.
A lookup already in flight, or asked in the same cycle, answers from before the
invalidation. A fill whose request has been sent is taken when it arrives and
thrown away, and a decode in progress stops.

Floorplan
---------

The outline is a 2:1 rectangle of width W and height H less its northeast
corner, W/3 wide and 2H/5 tall, where the texture unit's sampler cache sits.
The core is the outline less a margin m = 2.16 um on every side, the notch's
edges included. The margin is the least common multiple of the row height
(0.27 um) and the M4 pitch (0.048 um), so a macro flush with the core edge
lies on the row grid with its M4 pins on track. The core's area is then

   (W - 2m)(H - 2m) - (W/3)(2H/5) = (26/15) H^2 - 6mH + 4m^2

with W = 2H. The outline was sized once, at RTL freeze, by setting this area
to the synthesized cell area plus the macro area (7,174 um2), divided by the
starting utilization of 0.54, and solving for H, rounded up to two rows, with
the notch corner snapped to the site and row grids. For the 21,196 um2 of the
frozen RTL's netlist (b57adfb) it gave 356.4 x 178.2 um (a die area of
63,510.5 um2), with the notch corner at (237.6, 106.92). These are now fixed
figures: ``flow/floorplan.tcl`` sets them and reports the starting
utilization that each synthesis gives within them, and the die area may not
exceed 63,511 um2. OpenROAD takes a rectangular die, so the die is
the bounding rectangle and the notch carries hard placement and routing
blockages on every layer, with no rows. ``scripts/check_floorplan.tcl`` proves
it empty.

.. list-table:: Macros
   :header-rows: 1

   * - Instance
     - Place
   * - ``u_ray_dir``, ``u_ray_org``, ``u_ray_rcp``, ``u_hit_rec``
     - In a row from the west, flush with the south and west core edges, orientation MY (pins east), one every 27.756 um: the macro's 16.72 um, a 2 um halo, a 7 um channel for the read and write registers and hold buffers, and the next halo, rounded to the site grid. ``u_hit_rec`` is eastmost, nearest the commit unit, and ``u_ray_dir``, read only by triangle dispatch, westmost.
   * - ``u_omm_cache``
     - Flush with the south edge, centred between the end of the macro row (x = 111.2 um) and the notch, orientation MY

Macros are never turned by 90 degrees. The north band, from the top of the
macros and their halos (y = 88.2 um) to the top edge, holds the command and
result queues at the west end under the traversal pins, the L1 skid and tag
table under the L1 pins, the box unit and the triangle buffer toward the
notch's inside corner. The intersector, the commit unit and the APB slave sit
under the notch.

.. list-table:: Pins (M4 and M5)
   :header-rows: 1

   * - Ports
     - Edge
     - Span
   * - ``trv_*``
     - West
     - y from 88.2 um to H - 2 um
   * - ``l1_*``
     - North
     - x from 0.15W to the notch less 2 um
   * - ``shd_ray_*``
     - South
     - x from 111.2 um to 0.72W
   * - ``shd_ahit_*``, ``shd_ahres_*``
     - South
     - x from 0.72W to W - 2 um
   * - ``clk``, ``rst_n``
     - South
     - within 1 um of W/2
   * - ``apb_*``
     - East
     - y from 0.30H to the notch less 2 um
   * - ``pclk``, ``presetn``
     - East
     - y from 0.24H to 0.28H
   * - ``scan_*``, ``test_mode``
     - East
     - y from 2 um to 0.22H

Clock tree
----------

Each clock has one tree of LVT buffers (``BUFx16f`` at the root,
``BUFx12f`` below), built by ``flow/cts.tcl`` with its wires estimated as
M5, the layer that the router gives them. The SRAM clock pins are taken off
the clock net while the tree is built and each is then hung on a copy of the
register tree's leaf buffer nearest to it, so that the macros are clocked at
the same depth as the flip-flops beside them.

The tree builder balances the branches behind clock gates against the free
ones only coarsely, so the flow balances the leaves afterwards. Every leaf
net of ``clk`` that drives only flip-flops and arrives more than 20 ps ahead
of the 95th percentile of leaf arrivals at SS gets a chain of buffers at its
sinks' centre, one ``BUFx4f`` for about 30 ps of shortfall, in two passes.
Port budgets count from the mean clock arrival at all registers, so this
also brings the registers on port paths to within about 20 ps of that mean,
inside the 50 ps (5% of the period) that the sign-off clocks check allows on
ASAP7. The project's clock report holds them to 30 ps.

A clock gate sits at the root of its own subtree, so its clock pin arrives
earlier than the registers it gates by that subtree's delay, and a path into
its enable has that much less time. Gates that drive many registers are the
ones with the deepest subtrees.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps, and M7, M8 and M9 straps, with
the block's supply pins on M9. No strap enters the notch. Each macro's M4 rails
are joined by M5 straps every 2.16 um over it. The static drop limit is 3% of
0.63 V, 18.9 mV on each rail. The load is taken as 3 mW for each 256x128 macro,
2 mW for the 64x256 and up to 60 mW for the cells, 74 mW or 118 mA in all,
spread as 4 uA/um2. Each level is a strap fed at both ends by the level
above, so its drop is J s r L^2 / 8, with J the current density, s the width
of the strip one strap serves, r its resistance per um and L the pitch of the
level above.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Pitch (um)
     - Drop (mV)
   * - M1 and M2 rails
     - 0.018
     - 0.54
     - 0.9
   * - V2 to V4 under each M5 strap
     -
     -
     - 1.1
   * - M5
     - 0.12
     - 10.8
     - 2.4
   * - M6
     - 0.288
     - 10.8
     - 3.3
   * - M7
     - 0.544
     - 21.6
     - 3.7
   * - M8
     - 1.6
     - 21.6
     - 1.1
   * - M9, the supply pins
     - 1.6
     - 21.6
     - 0

The sum, 12.5 mV or 2.0%, leaves about 6 mV for the vias above M5 and local
hot spots. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, as the design rules require.
