Second ECO round on backend-10: edits measured, route not completed
===================================================================

Run backend-11 is the second ECO round of 30baa7e (``flow/eco2.tcl``) on
backend-10's routed database, built in a copy of backend-10's flow folder::

   make eco2-edit FLOW_DIR=build/flow11 THREADS=4 BACKEND_THREADS=4 ECO2=1
   make eco2 FLOW_DIR=build/flow11 THREADS=4 BACKEND_THREADS=4 ECO2=1

The round reads ``eco.odb`` and times its extracted wires, so it sees the
wires that backend-10's edits could only estimate. The edit session took
about 10 minutes. Two runs of it gave byte-identical databases
(``eco2_edit.odb``, 320,020,978 bytes).

Edits
-----

The session's figures (``eco2_summary.rpt``) start from backend-10's
finished timing and end as follows. Setup is at SS, hold at SS and FF, in
ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (TNS)
     - Hold SS
     - Hold FF (TNS)
   * - routed (backend-10)
     - -4.8 (-20.0)
     - -2.9
     - -20.9 (-65.4)
   * - after repair_timing at +8 ps
     - +8.3
     -
     -
   * - edited
     - +8.3
     - +9.6
     - -6.4

The steps, in order (``eco2.log``):

- repair_design with the scan case analysis lifted found 54 slew and 4
  capacitance misses on the extracted wires, inserted 50 buffers and
  resized 29 cells.
- repair_timing with 8 ps added to the setup uncertainty repaired 34
  endpoints (7 resized cells, 2 buffers, 2 pin swaps).
- Five clock nets were split by sink cluster (7 copies), among them the
  net in front of ``u_boundary_cand.q[182]_reg``, backend-10's worst clock
  pin, which now has a driver of its own.
- ``u_hit_commit.u_park.budget_used[5]`` sat 7.7 ps outside the own 30 ps
  port window with 13.3 ps of setup slack, less than one stage with the
  margin, so its useful-skew chain was kept.
- 10 SLVT swaps, useful skew at 15 registers, and about 1,370 hold pad
  cells in three passes (1,225 HB4xp67 in the first) at 8 ps of hold
  margin.
- 2,769 nets changed, and the session's slew and capacitance report listed
  no violator.

The one hold endpoint left is ``u_omm_decode.read_hit`` (-6.4 ps at FF),
whose setup slack again left no room for a pad. The port window at SS
(``eco2_port_window.rpt``) spans -25.2 to +37.7 ps for the 2,068 ``clk``
port registers, with the same register outside the own 30 ps.

Route
-----

The round's route of the whole design (``flow/route_detail.tcl`` from
``eco2_edit.odb``, 4 threads for the session, ``ROUTE_THREADS=14``) started
and was cut at about 30% of its first iteration when the build machine was
restarted. The machine that followed had an empty build cache, so the
edited database is gone and no routed layout of this round exists.

Not done
--------

- No routed, extracted or signed-off figure of this round exists. The
  edited figures above rest on estimated wires for the 2,769 changed nets.
- ``make`` leaves the round off (``ECO2 ?= 0``, 9c2a333), so that it gives
  backend-10's layout until a route of the round has been measured.
