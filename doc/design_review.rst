Design review
=============

The plan was reviewed against the requirements before design work began, and
again later from the requirements and the plan alone. Each finding below was
shown with a failing case. The fix is in the specification, and the last
column names the run or report that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 6-cycle divider operations, a ray with 4 triangle tests and 2 passes needs 30 divider cycles for 24 intersector cycles, so the triangle rate falls to one per 7.5 cycles.
     - serious
     - Divider occupancy of at most 5 cycles, and the envelope 5(3 + P) <= 6K stated for the workload's ray mix.
     - ``+test=workload`` prints its ray mix, ``+test=short_rays`` runs at the envelope's edge
   * - R2
     - Ray 7 parks two candidates, and a response naming only the ray can commit the wrong one.
     - serious
     - Responses of one ray return in request order and match the ray's oldest sent entry. End of search discards the younger entries.
     - ``+test=anyhit``
   * - R3
     - Node origin -1024, step 8, child x in [-1024, 0], ray origin x = -2^-16, direction (1, 1, 1), tmin = 2^-17. A node term rounded once misses the box.
     - serious
     - Node terms formed twice per axis, rounded down for entry planes and up for exit planes.
     - ``+test=box`` (the case and its mirror, and the superset check on random boxes)
   * - R4
     - A 256-cycle decode held the L1 port, and a candidate waiting on a fill blocked the line ahead of that fill, so the block hung.
     - serious
     - A fill is requested only into a reserved line buffer and is always taken. A candidate whose micromap is not decoded goes to the any-hit port as unknown.
     - ``+test=micromap`` (cold cache, long L1 latency)
   * - R5
     - With two lanes, odd-cycle demand on ``u_hit_rec`` from any-hit accepts and loads pushed the triangle interval to 6.7 cycles.
     - serious
     - Park entries hold their ray's closest t, so an accept is one write. The slot plan serves one or two lanes.
     - ``+test=workload`` (accepts and loads in the window)
   * - R6
     - Eight opaque triangle lines in eight cycles. Line 8 commits 82 cycles after it arrived.
     - serious
     - The bound counts from the accepted L1 transfer, and a triangle line waits at most behind one triangle being issued.
     - ``+test=burst`` (latency asserted on every hit)
   * - R7
     - A full park stalled the output, and an opaque hit of another ray committed about 140 cycles after its line.
     - serious
     - A park entry is reserved before a line that can reach the any-hit port is requested. Nothing after the intersector waits on the shader.
     - ``+test=park``
   * - R8
     - After ``rst_n`` alone, the L1 returned an old tag-0 line, which was tested as a new ray's node.
     - serious
     - A reset epoch in the top three tag bits. Stale responses are dropped and counted.
     - ``+test=reset_main`` (``L1_DROPS`` and ``AHIT_DROPS`` read back)
   * - R9
     - Direction (0, 0, -1) gave infinite reciprocals, NaN slab distances and no box hits.
     - serious
     - A zero component is replaced by 2^-64 with its sign before the reciprocal, and a NaN slab distance is taken as unbounded.
     - ``+test=box`` (axis-aligned rays), ``+test=rays`` (every rejected form)
   * - R10
     - A synchronous reset left each ready high on the resetting edge, so a transfer was taken and lost.
     - moderate
     - Every port ready is a flip-flop of its own that clears from the domain's synchronized reset at the first clock edge of a reset, one edge before the logic behind it, so it changes only at a clock edge.
     - ``+test=reset_edge``, which runs ``+test=reset_main`` first, and ``+test=reset_apb`` (valid held on every input through each reset, resets asserted between clock edges)
   * - R11
     - The region under the notch was planned at 96% local density.
     - serious
     - Only the intersector, the commit and the APB logic stay under the notch. The cache and the decoder moved to the south centre and the north band.
     - ``scripts/region_utilization.tcl`` on the first placement: under the notch 54.8%, north band 55.3%, south centre 53.3%
   * - R12
     - The locked cell limit of 104,000 would pass a netlist three times the planned size.
     - serious as raised
     - No change. The cell count is an estimate, and area is held by the outline and by choosing ``BOX_LANES`` nearest 52,000 cells.
     - The first synthesis's cell counts in ``runs/``
   * - R13
     - One Booth select register per digit drove a 25-bit row plus its sign bits, 25 to 27 sinks against 24.
     - moderate
     - Two select registers per digit and multiplier, each driving half a row.
     - ``scripts/fanout_report.tcl``: no Booth select register over 20 sinks on the synthesized netlist
   * - S1
     - After end of search discarded candidate B, B's late response was matched to a new candidate C of the same slot.
     - serious
     - An entry whose request was sent is cancelled, not freed, and absorbs its own response. A release waits until the ray has no entry left.
     - ``+test=anyhit`` (late response after a new candidate)
   * - S2
     - A registered ``l1_rsp_ready`` cannot hold back only non-opaque lines, so an opaque line behind a non-opaque one waited for a park entry.
     - serious
     - The park entry is reserved before the L1 request of any triangle whose ray is not forced opaque, so no accepted line waits on the shader.
     - ``+test=park``
   * - S3
     - A ray with a zero direction component lying on a box face missed the box, because (0 - 0) x 2^64 = 0 made the slab empty.
     - serious
     - For an axis with a reciprocal of exactly 2^64 in magnitude, an entry at most 0 and an exit at least 0 make the slab unbounded.
     - ``+test=box`` (origin (0, 0.5, 0), direction (+0, 0, 1))
   * - S4
     - An any-hit response from before ``rst_n`` decided a new candidate of the same slot.
     - serious
     - The epoch travels in the sign bits of t, u and v and returns in a 13-bit response. Responses of another epoch are dropped.
     - ``+test=reset_main`` (old response after a new candidate)
   * - S5
     - A micromap rewritten in memory stayed cached, and a subtriangle that became opaque stayed transparent.
     - moderate
     - ``OMM_INVAL`` clears every micromap tag and stops fills in flight from becoming valid.
     - ``+test=micromap`` (rewrite, invalidate, new states seen)
