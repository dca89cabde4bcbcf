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

The picture is the finished layout of run backend-7, drawn by
`flow/finish.tcl` without the power grid: the four ray-state macros in a
row at the south-west, the micromap cache south of centre, the notch empty
at the northeast, and the densest wiring under the L1 response pins on the
north edge. `doc/salon_itu_place.png` is the same layout at its global
routes (run route-global-7 C).

The block is **not signed off**. The RTL is frozen at 3f4ad13, and the
outline is fixed at the RTL freeze's 356.4 x 178.2 um. The best finished
layout is still run backend-7: route-global-7 C's global routes (no
overflow, setup -27.7 ps at SS, hold -27.5 ps at FF) through two
iterations of detailed routing, which left 6,336 router markers, to a GDS,
SPEF and views, without the ECO stage. The extracted layout misses setup by
42.8 ps at SS (TNS -0.63 ns) and hold by 32.1 ps at FF (TNS -1.82 ns). The
sign-off command, run on it in groups, passes lock, design, size, bench,
coverage, mutants, goals, gatesim, structure, equiv, crossings, placement,
grid, macros, power, ir (1.87% drop), corners and parasitics, and the rtl
check's items; it fails lvs (254 shorts), drc (8 rules beyond the stock
ones), routing (321 shorts and the router's markers), slack and
electrical (374 slew pins at SS, worst the `scan_out` gates' shared
`scan_en` branch at 1.43 ns). The clocks and sdc groups did not end on it:
each searches paths from every one of the 960 input ports, at 1 to 2 s a
search on this layout (`runs/backend-8.rst`). The early run's sdc,
constrained and exceptions checks pass on the placed database, with the
tester's timing for shift mode. Every miss stands in `signoff/pending`.

Two runs aimed at backend-7's misses, neither finished to a GDS. Run
route-global-8 C repaired the `scan_en` wires (whose case analysis had kept
them from repair), delayed the clocks of failing capture registers and
padded hold misses, SRAM pins included, on the global routes: setup TNS
went from -2.01 to -0.47 ns with the worst endpoint unchanged at -27.6 ps,
and hold from -27.5 to -13.2 ps (`runs/route-global-8.rst`). It was not
routed in detail. Run backend-8 ran the same edits as an ECO on backend-7's
extracted wires (setup TNS -443.8 to -46.5 ps, hold -32.4 to -1.5 ps at FF)
and routed the 1,597 changed nets: track assignment saw only those nets,
but the router's first iteration, which keeps every routed net, counted
millions of markers, as backend-6's had, and stopped at that iteration's end
on a connectivity break (`runs/backend-8.rst`). The ECO stage is therefore
off by default.

Run route-global-9 (6e9b0e7) derated M2 to M7 further for global routing
(0.7, 0.55, 0.35 and 0.1), since backend-7's markers sat where the global
routes filled M2 and M3: on route-global-7 C's tree the global routes'
demand on M2 fell 40% and on M3 19%, without overflow, and the final
figures on the global routes were setup -23.4 ps (TNS -0.65 ns) at SS and
hold -14.1 ps at FF. Its first detailed-routing iteration, on 14 threads
under jemalloc, left 41,780 markers against backend-7's 50,264 (end-of-line
keep-out on M2 10,653 against 13,641) in 53 minutes, with the memory at 34
to 37 GB at the end of each quarter of the die and a few GB between them;
the run ended in its second iteration when the build machine was restarted,
before a routed database was written (`runs/route-global-9.rst`).

The layouts of the first frozen RTL (a5b29d0) are recorded in runs/: run
backend-5 reached a GDS with setup -131.6 ps at SS and 8,323 router
markers, and run backend-6 ran the ECO stage's edits on it, whose detailed
route did not complete. Run route-global-7 traced most of that setup loss
to the clock-tree stage and to unrepaired wires after the chains were
stitched; the setup repair after placement, after the tree and on the
global routes' parasitics took it back. The shift constraints of c37d5e4
bound `scan_en` and `rst_n` within the shift period.

The table gives each target against the latest measured result and the
commit and run behind it.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup uncertainty 30 ps | frozen RTL of 3f4ad13: +4.2 ps after placement repair, -2.8 ps after the tree, -27.7 ps (TNS -2.0 ns) at global route, -27.6 ps (TNS -0.47 ns) with useful skew on the global routes (route-global-8 C, not routed in detail); -23.4 ps (TNS -0.65 ns) on the global routes with higher layer derates (route-global-9, not finished to a routed database); **-42.8 ps, TNS -0.63 ns on the extracted layout after two detailed-routing iterations, no ECO stage (not met); the sign-off slack check -42.8 ps (96 endpoints) in func mode, no shift-mode miss**. First frozen RTL (a5b29d0): -131.6 ps, TNS -26.1 ns on backend-5's extracted layout ; -43.6 ps (TNS -46.5 ps) after the ECO edits on backend-7's extracted wires, before their routing (backend-8) | b83bacc, route-global-7 C; db866d1, backend-7; 8d8f7fa, route-global-8 C and backend-8; 6e9b0e7, route-global-9; 5223bc1, backend-5 |
| Hold | met at SS and FF, uncertainty 8 ps | -27.5 ps at FF at global route, -13.2 ps with pads on the global routes (route-global-8 C), -14.1 ps (route-global-9); -1.5 ps at FF after the ECO edits on backend-7's extracted wires, before their routing (backend-8); **-32.1 ps at FF (TNS -1.82 ns) on the extracted layout, no ECO stage (not met); sign-off hold -17.1, -24.9 and -32.1 ps at SS, TT and FF**: the ray-origin SRAM's write data pins, whose hold time is 50 ps; -25.0 ps on backend-5's layout | b83bacc, route-global-7 C; db866d1, backend-7; 8d8f7fa, route-global-8 C and backend-8; 6e9b0e7, route-global-9; 5223bc1, backend-5 |
| Triangle rate | at most 6.0 cycles a triangle | 6.000 | 3f4ad13, bench `+test=workload`, sign-off goals (backend-7) |
| Box rate | at most 1.0 cycle a box per lane | 0.999 | 3f4ad13, bench `+test=workload`, sign-off goals (backend-7) |
| Opaque-hit latency | at most 64 cycles | 59 (sign-off figure) | 3f4ad13, bench, sign-off goals (backend-7) |
| Closest-hit update | one cycle, with bypass to the next test | asserted in `hit_commit`, checked at the ports | a5b29d0, bench `+test=triangle` |
| Outline | at most 63,511 um2, fixed at RTL freeze | 356.4 x 178.2 um (63,510.5 um2), notch corner at (237.6, 106.92), set by `flow/floorplan.tcl` | 785ca96 |
| Starting utilization | 54% | 54.0% by the floorplan's count; 63.8% over the L-shaped core on the finished layout with the tree, repair and 6,639 hold pads (fill left out), regions 33.5% (macro row) to 61.1% (south centre) (`scripts/region_utilization.tcl`, `scripts/check_floorplan.tcl` pass) | 3f4ad13, route-global-7 C; db866d1, backend-7 |
| SLVT share | at most 32% of cells | 8.43% on the finished layout (`scripts/vt_share.tcl` passes) | db866d1, backend-7 |
| Stage balance | every intersector stage at least 679 ps | shortest 796.6 ps (stage 7), longest 975.7 ps (stage 11) on the extracted layout (`scripts/stage_report.tcl` passes) | db866d1, backend-7 |
| Register fanout | no intersector register over 24 sinks | worst 23 sinks on the finished layout (`scripts/fanout_report.tcl` passes); 11 registers at 25 to 30 on backend-5's layout of the first frozen RTL | db866d1, backend-7; 5223bc1, backend-5 |
| Clock skew and port window | port registers near the mean arrival | on the extracted layout flop skew 69.6 ps at SS and 46.3 ps at FF, insertion 441.2 to 510.8 ps at SS; SRAM clock pins within 23.6 ps at SS; clock gates 263.0 to 444.1 ps at SS; all 2,068 `clk` port registers within -18.8 to +24.8 ps of the mean arrival (440.2 ps) at SS and -14.3 to +22.8 ps at FF, all 52 `pclk` ones within -5.7 to +3.2 ps (`scripts/clock_report.tcl` passes) | db866d1, backend-7 |
| Scan | 16 chains on `clk` within 10%, one on `pclk` | 1,941 to 1,942 flops on `clk` (0.05%), 56 on `pclk`; `scan_out` gated by `scan_en`; the shift simulation (64 bits through all 17 chains) and the four-state check pass on the finished layout's netlist | b83bacc, route-global-7 C; db866d1, backend-7 |
| Static IR drop | 3% per rail | 2.0% by calculation; 1.87% (11.8 mV) at the bench workload's 70.8 mW, sign-off ir check (static, supplies ideal at the M9 pins) | specification, Power grid; db866d1, backend-7 |
| Signal layers | M1 to M7 | wires on M2 to M7, none on M1, M8 or M9; global routes without overflow; 6,336 router markers after two detailed-routing iterations (50,264 after the first; not met); 41,780 after the first iteration with higher layer derates, the run then ended by a machine restart (route-global-9); 8,323 on backend-5's layout | b83bacc, route-global-7 C; db866d1, backend-7; 6e9b0e7, route-global-9; 5223bc1, backend-5 |
| Cells | about 52,000 (estimate) | 148,275 synthesized at 3f4ad13 (sign-off size check), 161,318 in backend-7's finished layout (fill and taps left out) | 3f4ad13, db866d1, backend-7 |
| Coverage | 90% of lines and branches | 97.9% lines, 96.0% branches | 3f4ad13, sign-off coverage check (backend-7) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 3f4ad13, runs/mutants.rst; sign-off mutants check (backend-7) |

Coverage and mutants run in CI on every commit.

## RTL freeze

The RTL is frozen at 3f4ad13. Two changes followed the first freeze at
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
database, and the four-state reset check.

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make unit` | Runs the unit testbenches |
| `make bench` | Runs the top-level testbench through the sign-off command |
| `make synth`, `floorplan`, `pdn`, `place` | Flow stages, each from the previous checkpoint in `build/flow` |
| `make place_repair`, `scan`, `cts`, `route_global`, `route`, `eco`, `finish`, `views` | Stages after placement, to GDS, SPEF, LEF and Liberty (`ECO=1` runs the ECO stage, which is off by default; `ROUTE_THREADS` and `ROUTE_END_ITER` set detailed routing's threads and iteration limit, `ECO_END_ITER` the ECO stage's; `PLACE_REPAIR_ITERATIONS`, `CTS_REPAIR_ITERATIONS` and `ROUTE_REPAIR_ITERATIONS` bound the setup repair's moves after placement, the clock tree and global routing, and `PLACE_REPAIR_MARGIN_PS` and `CTS_REPAIR_MARGIN_PS` set the slack it aims at) |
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
fell back to a few GB between quarters (route-global-9's first iteration). The ECO stage routes only the changed nets, but its first
iteration still builds a window over the whole die (run backend-8). On a
48 GB machine give detailed routing swap and run nothing else beside it.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, units,
  rates and latency, clocking, floorplan and power grid
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: how to integrate the block
- `doc/verification.rst`: the reference model, testbench runs and figures
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
