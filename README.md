# Salon-ITU

Salon-ITU is the ray-triangle intersection and opacity test unit of a client
GPU's ray-tracing core, one for each shader core. It holds up to 256 rays,
takes node and triangle commands from the traversal unit, fetches their lines
from the L1, and returns box and triangle results. Its triangle test is
watertight FP32 with deferred division, its box lane is conservative, and a
micromap decoder and a 32-entry any-hit park decide non-opaque hits. It is one
flat block, `salon_itu`, with five SRAM macros, closed on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) in an L-shaped outline.

![Layout of salon_itu](doc/salon_itu_final.png)

The picture is the finished layout of run backend-13, drawn by
`flow/finish.tcl` without the power grid: the four ray-state macros in a
row at the south-west, the micromap cache south of centre, the notch empty
at the northeast, and the densest wiring under the L1 response pins on the
north edge. `doc/salon_itu_place.png` is the layout of run route-global-7 C
at its global routes.

The block is **not signed off**. The RTL was frozen at 3f4ad13 and changed
once since, at 41be8f5, to mend the port readies under reset (see RTL
freeze). Run backend-13 (`runs/backend-13.rst`) is that RTL built with make
from an empty build folder: detailed routing converged to no router marker
in seven iterations (1 h 36 min on 14 threads), and the layout was
finished without the ECO stage. The whole build from synthesis to GDS took
2 h 41 min on the build machine. On backend-13's layout the sign-off
command's groups, each run on its own with `--only`, pass bench, coverage,
mutants, gatesim, size, structure, equiv, rtl, crossings, placement, grid,
macros, routing, drc, lvs, power, ir, corners, parasitics, clocks (worst
clock pin slew 48.4 ps, farthest port register 47.3 ps from the mean), sdc,
constrained and exceptions, and antenna and frozen have nothing to judge.
Open are slack (setup -24.5 ps at SS on
71 endpoints, hold -9.9, -6.6 and -22.8 ps at SS, TT and FF on 30, 47 and
328 endpoints), electrical (98 slew pins at SS and one capacitance miss at
each corner) and the items of `signoff/pending`. The clocks and sdc groups
took two hours each. No whole sign-off run has been made.

The ECO stage is off by default (`ECO=1` runs it), so `make` gives
backend-13's layout. It edits the routed database on its extracted wires
and then routes the whole design again, which took 1 h 47 min for
backend-10. On backend-13 its edits took setup to -23.4 ps and hold to
+0.1 ps at FF on estimated wires, but it was not routed: its changed-net
route (`ECO_REROUTE=nets`), which keeps the unchanged wires and every net's
guides, still took every net into track assignment, reached 10% of its first
iteration with more memory than the full route (24.8 against 16.7 GB), and
was stopped for memory beside the sign-off groups.
Backend-10 (`runs/backend-10.rst`), the ECO stage on backend-9's layout of
3f4ad13's RTL, is the best-timed layout so far (setup -3.4 ps on one
endpoint, hold -20.9 ps at FF, 37 slew pins), but its readies fall between
clock edges under reset, so it is no longer the hand-off layout. The second
ECO round (`runs/backend-11.rst`, 30baa7e) is off by default too, since its
route has never run to the end.

Release 1.0 has not been made. Its build is make from an empty build folder
at the release commit, then the whole sign-off run and the release run.

The earlier layouts are recorded in `runs/`. Backend-7 (route-global-7 C's
global routes, two detailed-routing iterations) left 6,336 router markers,
254 LVS shorts and setup -42.8 ps. Route-global-8 C repaired the `scan_en`
wires, delayed failing capture clocks and padded hold misses on the global
routes, and route-global-9 derated M2 to M7 further for global routing,
which took M2's demand down 40%. The ECO stage's earlier form kept the
routed wires of every unchanged net and routed only the changed ones: on
backend-6, backend-8 and backend-9 its first routing iteration counted
millions of markers and was stopped. Backend-5 and backend-6 were the
layouts of the first frozen RTL (a5b29d0).

The table gives each target against the latest measured result and the
commit and run behind it.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup uncertainty 30 ps | **-24.5 ps (TNS -0.69 ns) on backend-13's extracted layout (not met), the sign-off slack check the same on 71 endpoints in func mode, none in shift mode**, worst in the intersector's stage-13 edge product; -11.2 ps after the tree and -46.2 ps (TNS -3.87 ns) on the global routes. Backend-10 (3f4ad13's RTL, after the ECO stage): -3.4 ps on one endpoint. Backend-9: -15.3 ps. First frozen RTL (a5b29d0): -131.6 ps on backend-5's layout | 41be8f5, backend-13; 07683fd, backend-10; 59d4daf and 34b0ac8, backend-9; 5223bc1, backend-5 |
| Hold | met at SS and FF, uncertainty 8 ps | -6.3 ps at FF on the global routes with pads; **-22.8 ps at FF (TNS -0.97 ns) on backend-13's extracted layout (not met); sign-off hold -9.9, -6.6 and -22.8 ps at SS, TT and FF in both modes (30, 47 and 328 endpoints)**, worst at SS and TT the input `shd_ray_data[268]` into the ray loader, at FF a scan path into `u_tri_isect.stage19_candidate_hold`. Backend-10: -2.9, -8.3 and -20.9 ps | 41be8f5, backend-13; 07683fd, backend-10 |
| Triangle rate | at most 6.0 cycles a triangle | 6.000 | 41be8f5, bench `+test=workload`, sign-off bench |
| Box rate | at most 1.0 cycle a box per lane | 0.999 | 41be8f5, bench `+test=workload`, sign-off bench |
| Opaque-hit latency | at most 64 cycles | 59 (sign-off figure) | 41be8f5, sign-off bench |
| Closest-hit update | one cycle, with bypass to the next test | asserted in `hit_commit`, checked at the ports | a5b29d0, bench `+test=triangle` |
| Outline | at most 63,511 um2, fixed at RTL freeze | 356.4 x 178.2 um (63,510.5 um2), notch corner at (237.6, 106.92), set by `flow/floorplan.tcl` | 785ca96 |
| Starting utilization | 54% | 54.0% by the floorplan's count; 63.8% over the L-shaped core on backend-13's finished layout with the tree, repair and hold pads (fill left out), regions 32.1% (macro row) to 61.5% (south centre) (`scripts/region_utilization.tcl`, `scripts/check_floorplan.tcl` pass) | 41be8f5, backend-13 |
| SLVT share | at most 32% of cells | 8.02% on the finished layout (`scripts/vt_share.tcl` passes) | 41be8f5, backend-13 |
| Stage balance | every intersector stage at least 679 ps | shortest 801.7 ps (stage 7), longest 938.1 ps (stage 13) on the extracted layout (`scripts/stage_report.tcl` passes) | 41be8f5, backend-13 |
| Register fanout | no intersector register over 24 sinks | worst 21 sinks on the finished layout (`scripts/fanout_report.tcl` passes); 11 registers at 25 to 30 on backend-5's layout of the first frozen RTL | 41be8f5, backend-13; 5223bc1, backend-5 |
| Clock skew and port window | port registers near the mean arrival | on backend-13's extracted layout flop arrivals 449.8 to 552.2 ps at SS (102.5 ps apart, with useful skew) and 233.6 to 290.3 ps at FF; SRAM clock pins within 26.2 ps at SS; clock gates 267.7 to 478.4 ps at SS; the 2,027 `clk` port registers of `scripts/clock_report.tcl` within -20.1 to +27.0 ps of the mean arrival (446.7 ps) at SS and -12.1 to +16.8 ps at FF, all 51 `pclk` ones within -1.7 to +1.5 ps; the own report passes (30 ps window); **the sign-off clocks check passes (worst clock pin slew 48.4 ps at TT against 60 ps, farthest port register 47.3 ps from the mean against 50 ps)**. Backend-10: 120.5 ps of flop spread at SS, one port register at +37.7 ps and 6 clock pins over 60 ps of slew at TT | 41be8f5, backend-13; 07683fd, backend-10 |
| Scan | 16 chains on `clk` within 10%, one on `pclk` | 1,941 to 1,942 flops on `clk` (0.05%), 56 on `pclk`; `scan_out` gated by `scan_en`; the shift simulation (64 bits through all 17 chains) and the four-state check pass on the finished layout's netlist | 41be8f5, backend-13 |
| Static IR drop | 3% per rail | 2.0% by calculation; 2.11% (13.3 mV) at the bench workload's 71.1 mW, sign-off ir check (static, supplies ideal at the M9 pins) | specification, Power grid; 41be8f5, backend-13 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, M8 or M9; global routes without overflow; **no router marker after seven iterations (41,673 after the first); sign-off routing, lvs and drc checks pass** | 41be8f5, backend-13 |
| Cells | about 52,000 (estimate) | 148,338 synthesized at 41be8f5 (sign-off size check), 161,410 in backend-13's finished layout (fill and taps left out) | 41be8f5, backend-13 |
| Coverage | 90% of lines and branches | 97.9% lines, 96.0% branches | 41be8f5, sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 41be8f5, sign-off mutants check; runs/mutants.rst |

Coverage and mutants run in CI on every commit.

## RTL freeze

The RTL was frozen at 3f4ad13 and has changed once since, at 41be8f5, for
a failing test. The port readies
(`trv_cmd_ready`, `shd_ray_ready`, `l1_rsp_ready`, `shd_ahres_ready`) were
the AND of a ready register and the reset synchronizer's output, which the
reset pin clears between clock edges, and `apb_pready` the same with the APB
reset. Each is now a register that clears from the synchronized reset at
the first clock edge of a reset, so no output changes between clock edges.
`+test=reset_edge` asserts each reset at several offsets between clock
edges and failed before the change. The same change guards the
`forward_registered` assertion of `hit_commit`, which compared registers
without a reset after power-up (`scripts/random_start.sh` failed before it).
Backend-13 is the layout of 41be8f5's RTL, and backend-10 and the earlier
layouts are of 3f4ad13's.

Two changes followed the first freeze at
a5b29d0, each from a report. b1381cb splits the loads of the intersector
registers that drove 25 to 30 sinks on backend-5's layout (fanout report)
over kept register copies. 3f4ad13 registers the any-hit park's response
match and send head compares, because the park's entry states still missed
setup by up to 100 ps at SS after the ECO stage's edits (backend-6). Neither
is meant to change the cycle behaviour at the ports, and the bench,
coverage and mutants pass on 3f4ad13. The changes before a5b29d0 came from
the placement and bench reports recorded in `runs/`: the control-path
registers of 247bbce (place-2), the deeper box pipeline and fourth
node-queue line of 1562dfb, the intersector's shorter stages of 48df4bf
(unit timing in `runs/synthesis.rst`) and the copies of the low carry of
b57adfb and a5b29d0 (fanout report, place-6). A later RTL change needs a
reason from a report, a review or a failing test.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges the design; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and jemalloc (Debian's `libjemalloc2`), under
which detailed routing runs. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs the reference model's self-tests, `signoff run signoff/salon_itu.toml
--only lock,design,bench,coverage,mutants`, the flow through global placement
with its constraint and floorplan checks, `signoff run --early` on the placed
database, the four-state reset check and the random-start run
(`scripts/random_start.sh`, the bench from random register values with
assertions on from the release of reset).

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make unit` | Runs the unit testbenches |
| `make bench` | Runs the top-level testbench through the sign-off command |
| `make synth`, `floorplan`, `pdn`, `place` | Flow stages, each from the previous checkpoint in `build/flow` |
| `make place_repair`, `scan`, `cts`, `route_global`, `route`, `eco-edit`, `eco`, `eco2-edit`, `eco2`, `finish`, `views` | Stages after placement, to GDS, SPEF, LEF and Liberty (the ECO stage is off by default and passes the routed database on unchanged; with `ECO=1` its edits, `eco-edit`, change the routed database on its extracted wires, and `eco` routes the whole design again, about 2 h; the second ECO round, `eco2-edit` (the edits, about 10 min) and `eco2` (the route of the whole design again), is off by default since no routed layout of it has been measured, and `ECO2=1` runs it with `ECO2_SETUP_MARGIN_PS`, `ECO2_HOLD_MARGIN_PS`, `ECO2_CLOCK_SLEW_PS` and `ECO2_CLOCK_RADIUS_UM` as its margins and clock-split bounds; `ECO_REROUTE=nets` and `ECO2_REROUTE=nets` keep the unchanged nets' wires and route only the changed nets, `ECO_SETUP_MARGIN_PS`, `ECO_HOLD_MARGIN_PS` and `ECO_CLOCK_SLEW_PS` set its margins and clock-slew limit; `ROUTE_THREADS` and `ROUTE_END_ITER` set detailed routing's threads and iteration limit; `PLACE_REPAIR_ITERATIONS`, `CTS_REPAIR_ITERATIONS` and `ROUTE_REPAIR_ITERATIONS` bound the setup repair's moves after placement, the clock tree and global routing, and `PLACE_REPAIR_MARGIN_PS` and `CTS_REPAIR_MARGIN_PS` set the slack it aims at) |
| `make signoff` | The whole flow, the sign-off command on every group and the project's own checks |
| `make reports` | The stage, fanout, clock, SLVT-share, floorplan and region reports from the final database, into the flow folder's `reports/` |
| `make check-views`, `make handoff` | Reads each hand-off view back in the tool that takes it and compares the timing models with the block's own timing; `handoff` builds the views first |
| `make own-checks-bad` | Each own check on a broken copy of a good input, which it must fail |

A stage runs again only when the content of its inputs changes. Set
`THREADS` to pin the thread count.

Detailed routing holds the routed windows of a quarter of the die at a
time, so its memory follows the die and not the thread count: about 36 GB a
fifth into its first iteration at 8 threads as at 13 (run backend-4), and
47 GB by its end under the C library's allocator (backend-7). make runs it
under jemalloc, on 14 threads unless `ROUTE_THREADS` says otherwise: there
the memory rose to 34 to 37 GB at the end of each quarter of the die and
fell back to a few GB between quarters. Backend-9's whole route, seven
iterations in 1 h 35 min, peaked at 47.8 GB in its first two iterations
and used at most 0.7 GB of swap; from the fourth iteration on it stayed
under 15 GB. The ECO stage's route of the whole design (backend-10) took
1 h 47 min and peaked at the same 47.8 GB, and backend-13's route 1 h 36 min
at 47.8 GB. On a 48 GB machine give detailed routing swap and run nothing
else beside it. The thread count is one of the routing stage's inputs, so
make with another `ROUTE_THREADS` routes the design again.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, units,
  rates and latency, clocking, floorplan and power grid
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: how to integrate the block
- `doc/verification.rst`: the reference model, testbench runs and figures
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
