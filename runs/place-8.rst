Setup repair after placement
============================

place-7 left the frozen RTL (a5b29d0) 294 ps short at SS, with the edge
unit's alignment as the worst group. Its shift selects drive about 50 loads
each with no buffering, and the SLVT swap, the only setup repair in the
flow, can change a cell's threshold but not buffer a net. The resizer's
setup repair had been dropped because it recomputed required times over the
whole design after every move.

On the worst endpoint alone (``repair_timing -setup -repair_tns 0``) a move
takes about two seconds, and the repair stops by itself once the worst
endpoint no longer improves. A trial on place-7's database gave this
trajectory (SS, estimated wires, ideal clocks)::

   Iter | Resized | Inserted | Cloned |    WNS   |   EnTNS    | Worst
      0 |       0 |        0 |      0 | -294.105 |  -17105.6  | u_edge.stage11_edge_aligned[6]
     60 |      38 |        3 |      8 | -115.101 |  -10004.7  | u_edge.stage11_edge_aligned[6]
    120 |      76 |       20 |     11 |  -43.104 |   -2781.7  | u_edge.stage11_edge_aligned[6]
    150 |      96 |       20 |     12 |  -22.485 |    -829.5  | l1_rsp_ready
  final |     417 |       20 |     12 |  -22.485 |    -142.2  | l1_rsp_ready

The repair now runs in a stage of its own, ``flow/place_repair.tcl``, between
placement and scan, with at most 300 moves, then hold repair at FF as in
placement. Run place-8 took place-7's placed database (``build/flowR``,
flow 398e651) through it in about seven minutes. The run repeats the trial
exactly.

.. list-table::
   :header-rows: 1

   * - Point
     - place-7
     - place-8
   * - Worst setup slack at SS
     - -294 ps
     - -22.5 ps
   * - TNS
     - -17.1 ns
     - -0.14 ns
   * - Failing endpoints
     - 203
     - 28
   * - Hold at FF
     - +4.7 ps
     - +5.1 ps
   * - SLVT cells
     - 6.1%
     - 6.4%
   * - Cells
     - 147,959
     - 147,558
   * - Cell area
     - 23,981 um2
     - 23,986 um2

The worst endpoint is now the ``l1_rsp_ready`` output (-22.5 ps against its
550 ps output budget), then the alignment registers at -17 ps, two entry
states of the any-hit park at -10 ps and a few registers within 5 ps.

The project's checks on ``place_repair.odb``: ``check_floorplan.tcl`` passes
its 20 rules (the scan-chain rule is skipped, since chains are stitched
after this stage), ``region_utilization.tcl`` passes (29.6%, 55.3%, 56.0%,
52.4%), ``stage_report.tcl`` passes (shortest stage 865 ps),
``vt_share.tcl`` passes (6.36%). ``fanout_report.tcl`` still fails on the
same 10 registers with 25 to 27 sinks as in place-7. Buffering does not
change that count, since the report counts through buffers.
