Placement after the structural timing fixes
===========================================

The RTL of a76ea6d carries the fixes that the first placement called for
(``place-1``): registered reset copies for each unit, the commit unit's
candidate registered before it fans out, micromap lookups and port outputs
from flip-flops, forwarding kept out of the intersector's arithmetic, the
divider's seed table in its own cycle, and replicated selects in the box unit
and the micromap expander. It went through the same flow settings as
``place-1``, with placement not timing-driven, into ``build/flow2``.

.. list-table::
   :header-rows: 1

   * - Point
     - place-1
     - place-2
   * - Cells after synthesis
     - 137,796
     - 140,135
   * - Worst setup slack at SS, legalized, before repair
     - -883 ps
     - -601 ps
   * - Violating endpoints before repair
     - 6,221
     - 4,845
   * - TNS before repair
     - -850 ns
     - -438 ns
   * - Worst setup slack at SS after repair
     - -388 ps
     - -245 ps
   * - TNS after repair
     - -363.5 ns
     - -165.9 ns
   * - Hold at FF after repair
     - +4.9 ps
     - +4.6 ps
   * - SLVT cells
     - 1.5%
     - 1.4%
   * - Global-route overflow
     - 0
     - 0

Worst endpoints after repair, from ``place_timing.rpt``::

   u_tri_isect.u_edge.stage11_edge_aligned[4]_reg/D         -244.99
   u_tri_isect.u_shear.stage6_shear_aligned[74]_reg/D       -241.90
   u_tri_isect.stage14_sum_aligned[4]_reg/D                 -208.08
   u_tri_isect.u_translate.stage1_translate_aligned[74]_reg/D  -207.97
   u_fp_divider.u_multiplier.product[18]_reg/D              -196.58
   u_box_node.setup_units[0].setup.s2_sum[26]_reg/D         -193.20

The failing paths are now the floating-point alignment stages of the
intersector's adders (translate, shear, edge and the shared sum), the
divider's post-multiplier and the box setup's sum, which were already within
100 ps of the period before placement. They need their stages rebalanced
(the alignment shift and the add in separate stages, within the latency
budget's nine spare cycles) rather than more buffering. Timing repair here
covered only the worst fifth of the violating endpoints and used almost no
SLVT cells (1.4% against 32% allowed), so a repair that swaps threshold
voltage on the critical cones is the other lever. The specification's
placement target, a worst slack of at least -50 ps, is not met.

Regions from ``scripts/region_utilization.tcl``: macro row 27.4%, north band
54.9%, south centre 55.7%, under the notch 52.9%.
