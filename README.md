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

The picture is the finished layout of run backend-14, drawn by
`flow/finish.tcl` without the power grid: the four ray-state macros in a
row at the south-west, the micromap cache south of centre, the notch empty
at the northeast, and the densest wiring under the L1 response pins on the
north edge. `doc/salon_itu_place.png` is the layout of run route-global-7 C
at its global routes.

The block is **not signed off**. The hand-off layout is run backend-14
(`runs/backend-14.rst`): the RTL of 41be8f5 built by make's default flow,
in which the ECO stage edits the routed database on its extracted wires
(slew, the resizer's setup repair, SLVT swaps, clock edits and hold pads)
and routes the whole design again. On it the sign-off command's groups,
each run on its own with `--only`, pass bench, coverage and mutants (at
41be8f5), gatesim, size, structure, equiv, rtl, crossings, placement, grid,
macros, routing, drc, lvs, power, ir, corners, parasitics, clocks (worst
clock pin slew 48.6 ps, farthest port register 47.0 ps from the mean), sdc,
constrained and exceptions, and antenna and frozen have nothing to judge. Open are slack (setup -3.05 ps at SS on
2 endpoints, hold -1.5 ps at FF on 3, hold met at SS and TT) and
electrical (10 slew pins at SS, no capacitance miss), with their causes in
`signoff/pending`. No whole sign-off run has been made.

`retired/` holds the scripts of a second ECO round that the layout does
not use; they run at c1f6fcd (`make ECO2=1 eco2-edit eco2`).

Release 1.0 has not been made. Its build is make from an empty build folder
at the release commit, then the whole sign-off run and the release run.
Earlier layouts and their runs are recorded in `runs/`.

The table gives each target against the latest measured result and the
commit and run behind it.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup uncertainty 30 ps | **-3.05 ps at SS on 2 of 63,463 endpoints in func mode (TNS -4.8 ps), sign-off slack check (not met)**, both from the input `shd_ahit_ready` into the any-hit park's `send_at_read` bits; none in shift mode; +1.1 ps on the flow's own timing after finishing; before the ECO stage -11.2 ps after the tree and -46.2 ps (TNS -3.87 ns) on the global routes | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Hold | met at SS and FF, uncertainty 8 ps | **met at SS (+4.3 ps) and TT (+3.3 ps); -1.5 ps at FF on 3 endpoints in both modes (TNS -3.0 ps, not met)**, sign-off slack check, worst `u_hit_commit.head[145]` to the park's `entry[11].prim[14]`, then two inputs `shd_ray_data` into the ray loader | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Triangle rate | at most 6.0 cycles a triangle | 6.000 | 41be8f5, bench `+test=workload`, sign-off bench |
| Box rate | at most 1.0 cycle a box per lane | 0.999 | 41be8f5, bench `+test=workload`, sign-off bench |
| Opaque-hit latency | at most 64 cycles | 59 (sign-off figure) | 41be8f5, sign-off bench |
| Closest-hit update | one cycle, with bypass to the next test | asserted in `hit_commit`, checked at the ports | a5b29d0, bench `+test=triangle` |
| Outline | at most 63,511 um2, fixed at RTL freeze | 356.4 x 178.2 um (63,510.5 um2), notch corner at (237.6, 106.92), set by `flow/floorplan.tcl` | 785ca96 |
| Starting utilization | 54% | 54.0% by the floorplan's count; 64.3% over the L-shaped core on the finished layout with the tree, repair and hold pads (fill left out), regions 32.6% (macro row) to 62.0% (south centre) (`scripts/region_utilization.tcl`, `scripts/check_floorplan.tcl` pass) | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| SLVT share | at most 32% of cells | 8.10% on the finished layout (`scripts/vt_share.tcl` passes) | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Stage balance | every intersector stage at least 679 ps | shortest 801.0 ps (stage 7), longest 931.5 ps (stage 11) on the extracted layout (`scripts/stage_report.tcl` passes) | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Register fanout | no intersector register over 24 sinks | worst 21 sinks on the finished layout (`scripts/fanout_report.tcl` passes) | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Clock skew and port window | port registers near the mean arrival | on the extracted layout flop arrivals 451.5 to 551.0 ps at SS (99.4 ps apart, with useful skew) and 233.5 to 289.3 ps at FF; SRAM clock pins within 26.2 ps at SS; clock gates 267.4 to 476.7 ps at SS; the 2,027 `clk` port registers of `scripts/clock_report.tcl` within -19.9 to +28.6 ps of the mean arrival (446.2 ps) at SS and -12.7 to +16.8 ps at FF, all 51 `pclk` ones within -1.7 to +1.4 ps at SS; the own report passes (30 ps window); **the sign-off clocks check passes (worst clock pin slew 48.6 ps at TT against 60 ps, farthest of its 2,042 `clk` port registers 47.0 ps from the mean at SS against 50 ps)** | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Scan | 16 chains on `clk` within 10%, one on `pclk` | 1,941 to 1,942 flops on `clk` (0.05%), 56 on `pclk`; `scan_out` gated by `scan_en`; the shift simulation (64 bits through all 17 chains) and the four-state check pass on the finished layout's netlist | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Static IR drop | 3% per rail | 2.0% by calculation; 2.12% (13.3 mV) on VDD and 1.90% (12 mV) on VSS at the bench workload's 71.1 mW, sign-off ir check (static, supplies ideal at the M9 pins) | specification, Power grid; 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, M8 or M9; global routes without overflow; **no router marker after the ECO stage's route of the whole design (42,198 after its first iteration, none after its eighth); sign-off routing, lvs and drc checks pass** | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
| Cells | about 52,000 (estimate) | 148,338 synthesized at 41be8f5 (sign-off size check), 163,778 in the finished layout (fill and taps left out) | 41be8f5 (RTL), c1f6fcd (ECO stage), 77d308a (finishing), backend-14 |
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
The hand-off layout, backend-14, is of 41be8f5's RTL.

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
| `make place_repair`, `scan`, `cts`, `route_global`, `route`, `eco-edit`, `eco`, `finish`, `views` | Stages after placement, to GDS, SPEF, LEF and Liberty. The ECO stage's edits (`eco-edit`, about 10 min) change the routed database on its extracted wires, and `eco` routes the whole design again (about 2 h); `ECO=0` passes the routed database on unchanged, `ECO_REROUTE=nets` keeps the unchanged nets' wires and routes only the changed nets, and `ECO_SETUP_MARGIN_PS`, `ECO_HOLD_MARGIN_PS` and `ECO_CLOCK_SLEW_PS` set its margins and clock-slew limit. `ROUTE_THREADS` and `ROUTE_END_ITER` set detailed routing's threads and iteration limit; `PLACE_REPAIR_ITERATIONS`, `CTS_REPAIR_ITERATIONS` and `ROUTE_REPAIR_ITERATIONS` bound the setup repair's moves after placement, the clock tree and global routing, and `PLACE_REPAIR_MARGIN_PS` and `CTS_REPAIR_MARGIN_PS` set the slack it aims at |
| `make signoff` | The whole flow, the sign-off command on every group and the project's own checks |
| `make reports` | The stage, fanout, clock, SLVT-share, floorplan and region reports from the final database, into the flow folder's `reports/` |
| `make check-views`, `make handoff` | Reads each hand-off view back in the tool that takes it and compares the timing models with the block's own timing; `handoff` builds the views first |
| `make own-checks-bad` | Each own check on a broken copy of a good input, which it must fail |

A stage runs again only when the content of its inputs changes. Set
`THREADS` to pin the thread count.

Detailed routing holds the routed windows of a quarter of the die at a
time, so its memory follows the die and not the thread count. make runs it
under jemalloc, on 14 threads unless `ROUTE_THREADS` says otherwise; the
memory then rises to 34 to 37 GB at the end of each quarter of the first
iterations and falls back to a few GB between quarters. The hand-off
layout's two routes of the whole design, the routing stage's (backend-13,
1 h 36 min) and the ECO stage's (backend-14, 1 h 48 min), each peaked at
47.8 GB. On a 48 GB machine
give detailed routing swap and run nothing else beside it. The thread count
is one of the routing and ECO stages' inputs, so make with another
`ROUTE_THREADS` routes the design again.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, units,
  rates and latency, clocking, floorplan and power grid
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: how to integrate the block
- `doc/verification.rst`: the reference model, testbench runs and figures
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
