Detailed-route markers of backend-7
===================================

Run backend-7 stopped the detailed router after its second iteration with
6,336 markers (commit c1e3479, ``build/flow9``). This record maps where
they are and what lies under them, and traces the band of vertical wiring
that runs down the die from the L1 pins. The first iteration's 50,264
markers were not saved, since the run kept only the DRC report written at
its end, so they are not mapped.

You can rebuild the map from the repository root with::

   python3 scripts/marker_map.py --flow build/flow9 --out build/markers \
     --picture doc/route_markers.png

It reads ``route_drc.rpt``, ``route.log`` and ``route.odb`` and dumps the
database once through ``openroad -python`` (about 90 s and 2 GB), then
reuses the dump while ``route.odb`` is unchanged. The tables below are
copied from its ``summary.txt``. The script also writes ``bins.csv`` (every
10 um bin, by type and layer, with the figures that follow),
``markers.csv``, ``l1_registers.csv`` and ``band_nets.csv``. It checks the
report against the router's own table in ``route.log`` (every type and
layer must agree, and so must the total) and the database against the
log's via count (1,814,680), and it exits with 1 and ``MARKER MAP FAIL`` on
a missing input, an unparsed line or a mismatch. On a copy of the report
with one line broken (``on Layer`` changed to ``at Layer`` on line 9,000)
it stopped as follows, with exit status 1::

   markers: .../bad_report/route_drc.rpt:9000: expected a bbox, read:
     '\tbbox = (243.0900, 6.8450) - (243.0900, 6.8480) at Layer M3'
   MARKER MAP FAIL

A copy with one entry removed failed on the count (6,335 against 6,336),
and a run folder without a report failed on the missing input.

Where the markers are
---------------------

.. figure:: ../doc/route_markers.png

   Markers of backend-7 on the die (356.4 x 178.2 um). Grey: cell density
   of each 10 um bin (below 50%, 50 to 60%, 60 to 70%, and 70% or more,
   darkest). Light blue: the SRAM macros. Dark grey: the notch. Black ticks
   on the north edge: the L1 pins. Purple frame: the band of vertical wiring.
   Each dot is a marker, coloured by its cause class: blue at SRAM pins,
   green at supply straps and their vias, red in a dense bin, orange
   elsewhere.

The markers are not spread evenly. The bins whose named cells belong
mostly to ``u_hit_commit`` are 101 of the 446 bins that have rows on at
least half their area, and they hold 44% of the markers. That is the
any-hit park, placed below the notch and east of the micromap cache. The
ten busiest bins are:

.. list-table::
   :header-rows: 1

   * - Bin (x, y in um)
     - Markers
     - Density
     - Router usage M2
     - Router usage M3
     - Module of most named cells
   * - 240, 30
     - 169
     - 0.79
     - 0.91
     - 0.84
     - ``u_hit_commit.u_park`` (97%)
   * - 230, 30
     - 166
     - 0.69
     - 0.94
     - 0.84
     - ``u_hit_commit.u_park`` (91%)
   * - 230, 40
     - 161
     - 0.76
     - 0.94
     - 0.89
     - ``u_hit_commit.u_park`` (91%)
   * - 270, 30
     - 159
     - 0.85
     - 0.93
     - 0.79
     - ``u_hit_commit.u_park`` (100%)
   * - 110, 130
     - 62
     - 0.68
     - 0.90
     - 0.82
     - ``u_result_queue.g_entry`` (100%)
   * - 300, 30
     - 55
     - 0.73
     - 0.91
     - 0.73
     - ``u_hit_commit.u_park`` (100%)
   * - 260, 30
     - 53
     - 0.63
     - 0.90
     - 0.82
     - ``u_hit_commit.u_park`` (100%)
   * - 140, 150
     - 52
     - 0.75
     - 0.90
     - 0.73
     - ``u_cmd_if.g_tag_entry`` (100%)
   * - 320, 10
     - 51
     - 0.63
     - 0.93
     - 0.84
     - ``u_hit_commit.u_park`` (100%)
   * - 110, 0
     - 48
     - 0.82
     - 0.89
     - 0.76
     - ``u_ray_loader.g_ray`` (100%)

By module, the markers per bin are:

.. list-table::
   :header-rows: 1

   * - Module
     - Bins
     - Markers
     - Share
     - Per bin
   * - ``u_hit_commit``
     - 101
     - 2,785
     - 44.0%
     - 27.6
   * - ``u_tri_isect``
     - 113
     - 960
     - 15.2%
     - 8.5
   * - ``u_box_node``
     - 82
     - 688
     - 10.9%
     - 8.4
   * - ``u_omm_decode``
     - 32
     - 430
     - 6.8%
     - 13.4
   * - ``u_result_queue``
     - 20
     - 377
     - 6.0%
     - 18.9
   * - ``u_cmd_if``
     - 31
     - 369
     - 5.8%
     - 11.9
   * - the rest
     - 67
     - 502
     - 7.9%
     - 7.5

The other 195 markers lie in bins with rows on less than half their area,
at the macros and the die edge.

Router usage is the usage over capacity that the global router stored per
gcell (625 x 312 gcells of 0.57 um) in the database. Its usage counts the
tracks blocked by macros, the notch and the layer derates of the routing
stage, so a macro or the notch reads 1.0 on M2 to M4. The route guides
give a demand-only figure: the gcells that each net's guides cover, summed
per bin and layer.

Cause classes
-------------

Each marker is put in the first of these classes that it meets:

1. At SRAM pins, when the marker lies within 2 um (the halo) of a macro
   signal pin.
2. At supply straps or their vias, when the report names VDD or VSS, or
   the marker lies within 0.1 um of a strap, a strap via or a fill shape
   of the grid on its own layer. For a metal marker, a via that lands on
   that layer counts too. The M1 and M2 rails and their V1 vias are left
   out, since every cell touches them.
3. In high cell density, when the bin's cell area (taps included) over its
   row area is 0.70 or more. That holds for 75 of the 446 bins, whose
   median is 0.61 and 90th percentile 0.72.
4. Elsewhere.

.. list-table::
   :header-rows: 1

   * - Class
     - Markers
     - Share
   * - at SRAM pins
     - 24
     - 0.4%
   * - at supply straps or their vias
     - 506
     - 8.0%
   * - in high cell density
     - 1,554
     - 24.5%
   * - elsewhere
     - 4,252
     - 67.1%

The SRAM pins explain almost nothing. Only 139 markers lie within 5 um of
a macro pin and 328 within 10 um. The supply class rests on the M2-to-M5 via stacks
under the M5 straps. Every crossing of an M2 rail with an M5 strap carries
a V2, V3 and V4 via and an M3 fill shape (15,353 stacks), and the markers of
this class are nearest to the M3 fill (274), a V2 via (114) or a V4 via (99).
Few are at the straps themselves (five on M5 and four on M6). The report
names VDD or VSS in 384 markers, most of them metal spacing on M3 (202).
The class is sensitive to the distance: 384 markers lie within 0.05 um of a
grid shape, 484 within 0.1 um and 853 within 0.2 um.

Cells and nets under the markers
--------------------------------

A few cell masters carry far more markers than their numbers. Each marker
counts for every cell whose outline holds its centre, and the shares of all
cells count every standard-cell instance, taps included.

.. list-table::
   :header-rows: 1

   * - Master
     - Markers on M1
     - Markers on M2
     - Markers on all layers
     - Share of all cells
   * - ``OAI22x1``
     - 409 (93.0%)
     -
     - 598 (9.4%)
     - 3.2%
   * - ``AO221x1``
     -
     - 551 (16.5%)
     - 557 (8.8%)
     - 0.6%
   * - ``OA222x2``
     -
     - 323 (9.7%)
     - 337 (5.3%)
     - 0.8%
   * - ``OA211x2``
     -
     - 311 (9.3%)
     - 341 (5.4%)
     - 2.7%
   * - ``AO32x1``
     -
     - 191 (5.7%)
     - 203 (3.2%)
     - 0.6%
   * - ``SDFHx1``
     - 21 (4.8%)
     - 810 (24.2%)
     - 1,895 (29.9%)
     - 18.3%

The five complex gates carry 2,036 markers (32%) while they make up 7.9% of
the cells. The M1 markers on ``OAI22x1`` are metal spacing inside the cell,
between the nets on its own pins (A1 or A2 with Y, 302 markers, and A1 with
A2 or B1 with B2, 107). Of the 5,369 ``OAI22x1`` cells, 4,711 are placed in
the bins that are mostly ``u_hit_commit``, and 560 of their 598 markers are
there.

The nets named by the markers fall into these classes (a marker can name
two nets of different classes):

.. list-table::
   :header-rows: 1

   * - Net class
     - Markers
     - Share
   * - scan-enable tree (``scan_en`` and its fanout buffers)
     - 1,513
     - 23.9%
   * - repair buffers (wire, slew, port, hold, rebuffer and split)
     - 1,058
     - 16.7%
   * - fanout trees of the wide select and enable nets
     - 995
     - 15.7%
   * - clock nets, clock pads included
     - 725
     - 11.4%
   * - VDD and VSS
     - 384
     - 6.1%
   * - hold pads (``hold_pad*``)
     - 110
     - 1.7%
   * - the rest
     - 3,629
     - 57.3%

No marker names a scan stitch net (a net whose loads are all SI pins). The
scan-enable tree is named by 1,276 of the 1,472 Recheck markers, and 1,093
Recheck markers lie on ``SDFHx1`` cells, so they sit where the tree's last
wires reach the SE pins. Recheck is the router's own marker type, not a
rule of the kit. The nets named most often are VSS (239), VDD (145) and the clock
gate outputs of the park's entries (for example
``clknet_0_u_hit_commit.u_park.entry[13].closest_clock``, 28).

Density and congestion
----------------------

Over the 446 bins with rows on at least half their area, the marker count
follows routing demand more closely than cell density:

.. list-table::
   :header-rows: 1

   * - Markers against
     - Pearson
     - Spearman
   * - cell density
     - 0.28
     - 0.29
   * - router usage, M2 to M7
     - 0.49
     - 0.53
   * - guide gcells, M2 to M7
     - 0.53
     - 0.61
   * - M2 markers against router usage on M2
     - 0.36
     - 0.43
   * - M2 markers against guide gcells on M2
     - 0.40
     - 0.44
   * - M3 markers against guide gcells on M3
     - 0.37
     - 0.40
   * - supply vias V2 to V4 in the bin
     - 0.11
     - 0.14

By quartile, the mean markers per bin rise from 7.7 to 21.3 with cell
density and from 5.3 to 27.2 with guide gcells. Of the 4,252 markers in the
class elsewhere, 1,646 are in the top quartile of router usage (0.59 or
more over M2 to M7).

The band under the L1 pins
--------------------------

The 572 L1 pins were placed on the north edge from x 180.8 to 235.6 um,
the east end of their window (53.5 to 235.6 um), since the pins are
settled against the cells. Vertical wiring on M5 and M7 peaks at 4,436 um
per 2 um column against a median column of 713 um. It stays above half
the peak from x 184 to 198 um and from y 28 to 174 um, which is the band in
the layout picture. Its wiring is, by group:

.. list-table::
   :header-rows: 1

   * - Group of nets
     - Nets
     - M5 and M7 in the band (um)
     - Share
   * - write data of the micromap cache (``u_omm_decode.u_omm_cache`` pins ``wd_in``)
     - 344
     - 15,499
     - 62.8%
   * - unnamed logic nets that reach the cache's pins
     - 133
     - 3,844
     - 15.6%
   * - from the stage 1 registers of the L1 inputs onward
     - 127
     - 1,618
     - 6.6%
   * - clock tree
     - 157
     - 1,276
     - 5.2%
   * - from the L1 pins to the stage 1 registers
     - 237
     - 938
     - 3.8%
   * - the rest
     - 356
     - 1,494
     - 6.1%

The band is the cache's write word. The 344 nets are 194 of the 256
``u_omm_decode.expand_word_data`` bits and 150 segments behind the
long-wire buffers that repair_design added (``wire*``, ``BUFx6f``). Their
drivers sit at a median y of 118 um, in the expander's area, and the 256
``wd_in`` pins are on the macro's east edge at x 187.5 um, from y 21.7 to
34.0 um. The floorplan places the macro in the south band between the
ray-state row and the notch.

Tracing forward from the L1 inputs through buffers, hold pads and up to
eight logic levels, register stage by register stage, gives:

.. list-table::
   :header-rows: 1

   * - Stage and module
     - Registers
     - Centre x, y (um)
     - Median distance to the pins (um)
   * - 1: ``u_cmd_if.g_response[*].u_entry``
     - 748
     - 208.8, 164.3
     - 8.8
   * - 1: ``u_cmd_if.u_response_high``
     - 146
     - 192.6, 169.7
     - 7.7
   * - 2: ``u_dispatch.g_node_entry[*].u_entry``
     - 1,285
     - 199.0, 144.5
     - 32.8
   * - 2: ``u_omm_decode.u_expand``
     - 592
     - 191.9, 143.2
     - 38.5
   * - 2: ``u_dispatch.u_triangle_entry``
     - 394
     - 190.0, 138.5
     - 35.8
   * - 2: ``u_hit_commit.u_park``
     - 106
     - 268.2, 64.6
     - 119.7
   * - 3: micromap cache pins (``wd_in``, ``we_in``, ``ce_in``)
     - 258 pins
     - 187.5 (east edge)
     -

The placement stage defines no regions or groups. It runs two global
placements at a target density of 0.60, nothing holds a module in place,
and the database holds no region. The placer kept the L1 line's first two
register stages under the pins anyway. Stage 1 lies at a median of 7.7 to
8.8 um from them, and the main stage 2 modules at 32.8 to 38.5 um. The register
stage that feeds the cache is therefore under the pins, and the 256-bit
write word runs about 90 um south to the macro. The box lanes' registers
(``u_box_node``, centre 189.0, 98.2) and the intersector's
(``u_tri_isect``, centre 109.7, 95.5) lie further south and west.

The band holds 282 of the 6,336 markers on 3.2% of the die area. It raises
the marker count locally but is not where most of the markers are.

Likely causes
-------------

Four causes stand out, in order of the markers that they explain:

1. Pin access on a few complex gates. ``OAI22x1`` gives 93% of the M1
   markers, and ``AO221x1``, ``OA222x2``, ``OA211x2`` and ``AO32x1`` give
   41% of the M2 markers. Most of the ``OAI22x1`` cells are in the any-hit
   park, which explains much of that area's count.
2. Routing demand in the any-hit park. Its bins average a router usage of
   0.89 on M2 and 0.74 on M4, against 0.84 and 0.59 over all placed bins,
   while their cell density (0.62) is close to the average (0.60). After
   the supplies, the nets that markers name most often are the clock gate
   outputs of the park's entries.
3. The scan-enable tree at the SE pins of the scan flops, which makes
   almost all Recheck markers.
4. The M2-to-M5 via stacks under the M5 straps (8% at most).

Cell density alone explains little (correlation 0.28), and the SRAM pins
explain almost none of the markers (24).

The following fixes are candidates and none has been tried: keeping the
five gates out of synthesis or giving them placement padding, spreading
the any-hit park over more area, and placing the micromap cache nearer its
writer or adding a register stage at the macro for the write word. The
last two change the floorplan or the RTL's latency and need a review first.

Markers before and after
------------------------

Both runs stopped the router after two iterations (figures from the record
of backend-7, Layout of the frozen RTL, section Detailed routing):

.. list-table::
   :header-rows: 1

   * - Run
     - Iteration 0
     - Iteration 1
   * - backend-5
     - 58,721
     - 8,323
   * - backend-7
     - 50,264
     - 6,336

Not measured
------------

- The first iteration's markers: the report holds only the last
  iteration's. Whether the markers mapped here would clear in further
  iterations is unknown, since the router was stopped after two.
- The pin that each marker is on: the report names nets, instances and
  obstructions, not pins. The pins given for ``OAI22x1`` come from the nets
  that the marker names.
- What a Recheck marker stands for in each case.
- Which call of the global router stored the gcell usage: the routing
  stage ran a full route and then an incremental one after its repairs.
- Whether the causes above are causes: the classes are by place and
  overlap, not by a rule check. No fix was routed, so no figure after a fix
  exists.
- M3 and lower layers in the band: the band was measured on M5 and M7
  only.
