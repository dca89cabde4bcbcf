Own checks on broken inputs
===========================

Each of the project's own checks was run on a broken copy of a good input by
``tests/own_checks/run_bad_inputs.sh`` (``make own-checks-bad``), and must
fail on it. The good inputs of this run were the placed database of place-7,
the clock-tree database of the frozen RTL (flow 06759e2) and a gate netlist
written from a scan-stitched database of place-7's placement. The whole run
took 30 minutes, 25 of them in the broken scan-shift simulation.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken input
     - Outcome
   * - ``check_floorplan.tcl``
     - one SRAM turned from MY to R180 in place; one logic cell moved into the notch; one net wired on M3 into the notch
     - fails ``macro_orientation``; fails ``notch_empty``; fails ``notch_empty`` (good input passes 20 rules)
   * - ``region_utilization.tcl``
     - 3,000 um2 of north-band cells moved into the south centre
     - fails at 88.2% (good input 56.0%)
   * - ``stage_report.tcl``
     - the 76 stage-18 registers fed from their own outputs
     - fails at 120.9 ps (good input 939 ps)
   * - ``fanout_report.tcl``
     - 30 NAND2 loads added to ``u_tri_isect.stage15_product[0]_reg``
     - that register fails at 32 sinks (the good input already fails on 10 registers, see the open items)
   * - ``vt_share.tcl``
     - LVT cells swapped to SLVT up to 40%
     - fails at 40.00% (good input 6.13%)
   * - ``clock_report.tcl``
     - every ``pclk`` tree buffer removed; the clock pin of the port register ``u_result_queue.u_port.out_valid_port_reg`` behind 10 extra ``BUFx2``
     - fails on the missing tree; fails with that register 165 ps after the mean at SS (good input within -24 to +29 ps)
   * - ``check_constraints.tcl``
     - ``func.sdc`` without the output delays of ``l1_req_valid`` and ``l1_rsp_ready``
     - fails ``check_setup`` on both ports (good input passes in both modes)
   * - ``scan_shift.sh``
     - a chain list naming a flop the netlist lacks; chain 5's SI at flop 964 tied low
     - fails reading the list; fails on chain 5 alone (``does not follow its input``)
   * - ``four_state_reset.sh``
     - ``out_valid_port_reg`` fed from its own output, so that it keeps its power-up value
     - fails with ``trv_res_valid`` unknown at 19 ns (good input passes)

The first run found that ``clock_report.tcl`` had no pass rule: it printed
``CLOCK PASS`` with the port register 170 ps late. It now holds every port
register within 30 ps of its clock's mean arrival at SS and FF, and estimates
the tree wires as M5, as the tree stage does; without that setting the good
tree database read 805 port registers outside the window. The two
``clock_report.tcl`` results in the table are from that version, on run
backend-3's tree database and on the broken copy.

Not shown here: removing only a register's reset does not always make the
four-state check fail, since with idle inputs many such registers are set
from reset registers during the reset cycles; the check's rule covers the
outputs, not every register.

Finished layout (run backend-4)
-------------------------------

On backend-4's finished layout two checks stopped or misjudged, since they
had only read placed databases: ``check_floorplan.tcl`` stopped on the first
routed wire, whose ``dbWire getBBox`` gives a ``std::optional`` that Tcl
cannot open, and both it and ``region_utilization.tcl`` counted the 617,419
filler cells as logic (96.9% of the L-shaped core, regions up to 99.1%).
Fillers are now left out, and the notch rule decodes each wire's points
(3465178). Taking a wire's bounding box instead put 150 wires in the notch;
their points all lie below it. On the finished layout the floorplan check
now passes all 20 rules and the regions read 33.8% to 61.4%.

A bad input for the wire part of the notch rule is in the harness
(``wire_in_notch``: one unrouted net given an M3 wire into the notch with
``dbWireEncoder``). The check first passed on it, because it walked a
wire's entries up to ``dbWire::count``, which is 1 for that wire, and so read
only the path entry; ``dbWire::length`` gives all five entries (path, x, y,
y, end). The check now walks ``length`` entries (67ef75a): on the broken
copy it fails ``notch_empty`` with ``{wire _000000_}``, and on backend-4's
finished layout it still passes all 20 rules, so no routed wire of that
layout ends inside the notch.
