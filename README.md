# Salon-ITU

Salon-ITU is the ray-triangle intersection and opacity test unit of a client
GPU's ray-tracing core, one for each shader core. It holds up to 256 rays,
takes node and triangle commands from the traversal unit, fetches their lines
from the L1, and returns box and triangle results. Its triangle test is
watertight FP32 with deferred division, its box lane is conservative, and a
micromap decoder and a 32-entry any-hit park decide non-opaque hits. It is one
flat block, `salon_itu`, with five SRAM macros, closed on ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C) in an L-shaped outline.

![Placement of salon_itu](doc/salon_itu_place.png)

The picture is the placement of run place-2, drawn by
`scripts/layout_picture.tcl`: the four ray-state macros in a row at the
south-west, the micromap cache south of centre, and the notch blocked at the
northeast.

The block is **not signed off**. It has been placed, and its scan chains and
clock tree built once, but it has not been routed, and the sign-off command
has run only its bench, coverage, mutation and early checks. Placed timing is
still short of the 1.0 GHz target. The table gives each target against the
latest measured result and the commit and run behind it.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup uncertainty 30 ps | placed WNS -245 ps, TNS -165.9 ns (not met) | a76ea6d, run place-2 |
| Hold | met at SS and FF, uncertainty 8 ps | +4.6 ps at FF, ideal clocks | a76ea6d, place-2 |
| Triangle rate | at most 6.0 cycles a triangle | 6.000 | fb0aaab, bench `+test=workload` |
| Box rate | at most 1.0 cycle a box per lane | 1.000 | fb0aaab, bench `+test=workload` |
| Opaque-hit latency | at most 64 cycles | 61 (worst run) | 0224a36, bench, all runs |
| Closest-hit update | one cycle, with bypass to the next test | asserted in `hit_commit`, checked at the ports | fb0aaab, bench `+test=triangle` |
| Starting utilization | 54% | 53.8% over the L-shaped core, regions 27% to 56% | a76ea6d, place-2 |
| SLVT share | at most 32% of cells | 1.4% | a76ea6d, place-2 |
| Stage balance | every intersector stage at least 679 ps | smallest 813 ps (synthesized, ideal wires) | 0224a36, `scripts/stage_report.tcl` |
| Register fanout | no intersector register over 24 sinks | worst 20 sinks (synthesized netlist) | 0224a36, `scripts/fanout_report.tcl` |
| Scan | 16 chains on `clk` within 10%, one on `pclk` | 1,725 to 1,726 flops (0.1%), 58 on `pclk`; shift passes | de5daf1, backend-1 |
| Static IR drop | 3% per rail | 2.0% by calculation, not analysed | specification, Power grid |
| Signal layers | M1 to M7 | routed on M2 to M7 by setting; not routed yet | |
| Cells | about 52,000 (estimate) | 140,951 synthesized | 0224a36, synthesis |
| Coverage | 90% of lines and branches | 97.7% lines, 95.8% branches | 0224a36, CI |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 0224a36, runs/mutants.rst |

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command, which judges the design; only SIGNOFF PASS is signed off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. The ASAP7 platform is read in place from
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
| `make scan`, `cts`, `route`, `finish`, `views` | Stages after placement, to GDS, SPEF, LEF and Liberty |
| `make signoff` | The whole flow, the sign-off command on every group and the project's own checks |

A stage runs again only when the content of its inputs changes. Set
`THREADS` to pin the thread count.

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, units,
  rates and latency, clocking, floorplan and power grid
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: how to integrate the block
- `doc/verification.rst`: the reference model, testbench runs and figures
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
