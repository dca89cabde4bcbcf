Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Records of the runs named in the last column are in this folder.
WNS and TNS are setup at SS and hold is at FF, in ps. Area is the
synthesized or placed standard-cell area plus 7,174 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-lanes1
     - de5daf1
     - synthesis, 137,796 cells
     -
     -
     -
     -
     -
     - 26,580
     - ``synthesis.rst``
   * - synth-lanes2
     - 321ea9b
     - synthesis, 161,074 cells
     -
     -
     -
     -
     -
     - 29,386
     - ``synthesis.rst``
   * - place-1
     - 767233d (flow), de5daf1 (RTL)
     - placement with repair, 138,000 cells
     - -388
     - -363,536
     - +4.9
     - 0
     -
     - 29,337
     - ``place-1.rst``
   * - place-2
     - a76ea6d
     - placement with repair, 140,169 cells
     - -245
     - -165,920
     - +4.6
     - 0
     -
     - 29,787
     - ``place-2.rst``
   * - backend-1
     - de5daf1 (RTL), 1f8da83 (flow)
     - scan and clock tree on place-1, repair stopped
     - -512
     - -632,000
     -
     -
     -
     -
     - ``backend-1.rst``
   * - place-3
     - 247bbce (RTL), 9ed31e1 (flow)
     - legalized placement, repair stopped, 145,769 cells
     - -475
     - -420,000
     -
     -
     -
     -
     - ``place-3.rst``
   * - place-4
     - 48df4bf (RTL), 1e1a289 (flow)
     - placement with the SLVT swap, 147,211 cells
     - -178
     - -31,658
     - +4.9
     - 0
     -
     - 31,058
     - ``place-4.rst``
   * - place-5
     - 48df4bf (RTL), 915831e (flow)
     - placement with a fanout limit of 20
     - -294
     - -58,423
     - +4.9
     - 0
     -
     - 30,947
     - ``place-5.rst``
   * - place-6
     - b57adfb (RTL), 810d6e4 (flow)
     - placement of the frozen RTL, 147,972 cells
     - -176
     - -15,783
     - +4.5
     - 0
     -
     - 31,118
     - ``place-6.rst``
   * - place-7
     - a5b29d0 (RTL), 810d6e4 (flow)
     - placement of the frozen RTL, 147,959 cells
     - -294
     - -17,106
     - +4.7
     - 0
     -
     - 31,155
     - ``place-7.rst``
   * - place-8
     - a5b29d0 (RTL), 398e651 (flow)
     - setup repair after placement on place-7's database, 147,558 cells
     - -22.5
     - -145
     - +5.1
     -
     -
     - 31,160
     - ``place-8.rst``
   * - rtl-check
     - a5b29d0 (RTL), b298224 (synthesis)
     - synthesis, 147,531 cells, and the sign-off rtl check (pass)
     -
     -
     -
     -
     -
     -
     - ``rtl-check.rst``
   * - backend-3
     - a5b29d0 (RTL), 398e651 (scan, tree), 1af20ce (routing)
     - global routing; detailed routing left at 60% of its first iteration
     - -122
     - -23,797
     - -24.9
     - 0
     - 25,045 (partial)
     -
     - ``backend-3.rst``
   * - backend-2
     - 247bbce (RTL), c70d0f9 (tree), 9f1bb1c (routing)
     - scan, tree with leaf balancing, hold padding, global routing
     - -354
     - -283,658
     - -27.6
     - 0
     -
     -
     - ``backend-2.rst``
   * - backend-4
     - a5b29d0 (RTL), 398e651 (scan, tree), 8891ba9 (routing, finishing)
     - GDS after one detailed-routing iteration, views, whole sign-off run
     - -130.4
     - -18,344
     - -30.3
     - 0
     - 57,455
     - 33,723
     - ``backend-4.rst``
   * - place-9
     - a5b29d0 (RTL), b298224 (synthesis), 8891ba9 (flow)
     - placement with the setup repair stage, 147,043 cells, then scan and the clock tree
     - -23.8
     - -760
     - +5.0
     -
     -
     - 31,124
     - ``backend-4.rst``
   * - backend-5
     - a5b29d0 (RTL), b298224 (synthesis), 8891ba9 (to global routing), 5223bc1 (detailed routing, finishing)
     - GDS after two detailed-routing iterations, views, sign-off groups
     - -131.6
     - -26,106
     - -25.0
     - 0
     - 8,323
     - 33,624
     - ``backend-5.rst``
   * - backend-6
     - a5b29d0 (RTL), b298224 (synthesis), backend-5's routes, 894e83b (ECO stage)
     - ECO edits on the routed database; their detailed route stopped at 30% of its first iteration (2,422,349 markers, 47 GB and 22 GB of swap)
     - -100.1 (extracted wires, edits unrouted)
     - -11,642
     - 0.0
     - 
     - 
     - 
     - ``backend-6.rst``
   * - route-global-6 G1
     - a5b29d0 (RTL), b298224 (synthesis), place-9's tree, 894e83b (routing stage)
     - global routes with 5,812 hold pads (40 ps stage), SLVT swap
     - -133.9
     - -21,063
     - -23.8
     - 0
     - 
     - 
     - ``route-global-6.rst``
   * - route-global-6 G2
     - as G1, with the layer derates of the routing stage after it
     - global routes, M2 demand 15% and M3 10% below G1's, SLVT swap
     - -134.0
     - -20,478
     - -18.4
     - 0
     - 
     - 
     - ``route-global-6.rst``
   * - route-global-7 A
     - 752f414
     - global routes of the committed flow on a new build machine, route-global-6 G2 to the last figure
     - -134.0
     - -20,478
     - -18.4
     - 0
     -
     - 33,373
     - ``route-global-7.rst``
   * - route-global-7 B
     - 3f4ad13 (RTL), b7cb81c (to the tree), d0213de (routing)
     - global routes of the frozen RTL with setup repair after the tree and on the global routes
     - -56.4
     - -6,270
     - -29.7
     - 0
     -
     - 33,640
     - ``route-global-7.rst``
   * - route-global-7 C
     - 3f4ad13 (RTL), 214d35b (to the tree), b83bacc (routing)
     - global routes with the repair margins, the tie cells and the stitched wires repaired
     - -27.7
     - -2,015
     - -27.5
     - 0
     -
     - 33,646
     - ``route-global-7.rst``
   * - backend-7
     - 3f4ad13 (RTL), route-global-7 C's global routes, db866d1 (detailed routing, finishing)
     - GDS after two detailed-routing iterations, no ECO stage, views, own checks, sign-off groups
     - -42.8
     - -630
     - -32.1
     - 0
     - 6,336
     - 33,456
     - ``backend-7.rst``
   * - route-global-8 A
     - 3f4ad13 (RTL), route-global-7 C's tree, 8d8f7fa's routing stage with every endpoint under 10 ps of hold padded
     - global routes; below the slack limit, not written as the stage's result
     - -103.9
     - -3,969
     - +3.3
     - 0
     -
     -
     - ``route-global-8.rst``
   * - route-global-8 C
     - 3f4ad13 (RTL), route-global-7 C's tree, 8d8f7fa (routing)
     - global routes with scan-enable slew repair, useful skew and hold pads on the global routes; not routed in detail
     - -27.6
     - -465
     - -13.2
     - 0
     -
     - 33,735
     - ``route-global-8.rst``
   * - route-global-9
     - 3f4ad13 (RTL), route-global-7 C's tree, 6e9b0e7 (routing stage with higher layer derates)
     - global routes with repair, useful skew and hold pads; first iteration of detailed routing, 41,780 markers, then stopped by a machine restart
     - -23.4
     - -650
     - -14.1
     - 0
     -
     - 33,732
     - ``route-global-9.rst``
   * - backend-8
     - 3f4ad13 (RTL), backend-7's routed database, 8d8f7fa (ECO stage)
     - ECO edits on the extracted wires (figures before routing); detailed route of the 1,597 changed nets stopped at the end of its first iteration on a connectivity break
     - -43.6
     - -47
     - -1.5
     -
     - 5,862,660
     -
     - ``backend-8.rst``
   * - route-markers
     - c1e3479, backend-7's routed database
     - map of backend-7's 6,336 router markers against density, router usage, SRAM pins, supply vias and nets
     -
     -
     -
     -
     - 6,336
     -
     - ``route-markers.rst``
   * - reports-1
     - c1e3479, backend-7's final database
     - the hand-off reports (make reports), all six pass
     -
     -
     -
     -
     -
     -
     - ``reports-1.rst``
   * - views-1
     - c1e3479, backend-7's final database; views.tcl and the check of 4d46195
     - views rewritten and read back (make check-views), timing models within 0.6 ps of the block's own timing
     -
     -
     -
     -
     -
     -
     - ``views-1.rst``
   * - ci-time
     - c1e3479, dbc7dc6, 341cbd3, 1db5a1e
     - CI on clean clones before and after the function checks ran beside the flow; 13 min 20 s at 1db5a1e on the present machine
     -
     -
     -
     -
     -
     -
     - ``ci-time.rst``
   * - backend-9
     - 3f4ad13 (RTL), 59d4daf (make from an empty build folder to global routes), 34b0ac8 (detailed routing, finishing)
     - GDS routed clean after seven detailed-routing iterations, no ECO stage, views, reports, sign-off groups; LVS and routing pass
     - -15.3
     - -152
     - -15.4
     - 0
     - 0
     - 33,542
     - ``backend-9.rst``
   * - backend-10
     - 3f4ad13 (RTL), 07683fd (ECO stage on backend-9's routed database, finishing)
     - ECO edits on the extracted wires, whole design routed again clean in five iterations, views, reports, sign-off groups; LVS and routing pass
     - -4.8
     - -20
     - -20.9
     - 0
     - 0
     - 33,766
     - ``backend-10.rst``
   * - backend-11
     - 3f4ad13 (RTL), 30baa7e (second ECO round on backend-10's routed database)
     - ECO edits on backend-10's extracted wires; the route of the whole design was cut by a machine restart in its first iteration
     - +8.3 (edited, estimated wires)
     - 0
     - -6.4 (edited)
     -
     -
     -
     - ``backend-11.rst``
   * - backend-12
     - 3f4ad13 (RTL), 11a61e1 (make from an empty build folder on a new machine)
     - detailed routing clean after seven iterations, every figure equal to backend-9's, 2.2 to 2.7 times slower per iteration; the routed database was lost before the ECO stage
     - -23.4 (global routes)
     - -652
     - -14.1 (global routes)
     - 0
     - 0
     -
     - ``backend-12.rst``
   * - reset-edge
     - the RTL change after 5575fcf (bench and random-start runs)
     - RTL and bench only: ``+test=reset_edge`` and ``scripts/random_start.sh`` fail on 3f4ad13's RTL and pass on the mended RTL
     -
     -
     -
     -
     -
     -
     - ``reset-edge.rst``
   * - backend-13
     - 41be8f5 (make from an empty build folder; finished with ECO=0)
     - detailed routing clean after seven iterations; finished, views and reports; sign-off groups: clocks, sdc, routing, drc and lvs pass; slack and electrical open
     - -24.5
     - -691
     - -22.8
     - 0
     - 0
     - 33,479
     - ``backend-13.rst``
   * - backend-14
     - 41be8f5 (RTL), c1f6fcd (ECO stage with the resizer's setup repair on backend-13's routed database), 77d308a (finishing)
     - ECO edits on the extracted wires, whole design routed again clean in eight iterations (1 h 48 min), finished, views and reports; sign-off groups: clocks, sdc, routing, drc, lvs, power and ir pass; slack and electrical open
     - -3.05
     - -4.8
     - -1.5
     - 0
     - 0
     - 33,716
     - ``backend-14.rst``
