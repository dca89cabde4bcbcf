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

The picture is the placement of run place-7 (the frozen RTL), drawn by
`scripts/layout_picture.tcl`: the four ray-state macros in a row at the
south-west, the micromap cache south of centre, and the notch blocked at the
northeast.

The block is **not signed off**. The RTL is frozen at a5b29d0. Its placement
with the setup repair stage (run place-8) is 22.5 ps short of 1.0 GHz at SS,
with 28 failing endpoints, within the placed target of -50 ps. On that
placement, run backend-3 took the design through scan, the clock tree and
global routing (-122 ps at SS, hold -24.9 ps at FF, no overflow).
Detailed routing did not finish: 60% into its first iteration it had 25,045
markers and held 46 GB. No GDS exists yet, so the sign-off command has judged
the function, logic and early groups but not a routed layout.
The table gives each target against the latest measured result and the
commit and run behind it.

## Targets and results

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Main clock | 1.0 GHz at SS, setup uncertainty 30 ps | placed WNS -22.5 ps, TNS -0.14 ns, 28 failing endpoints, after the setup repair stage (within the placed target of -50 ps); -362 ps after the tree (one unbuffered scan input wire); -122 ps, TNS -23.8 ns at global route | a5b29d0, 398e651, place-8; 1af20ce, backend-3 |
| Hold | met at SS and FF, uncertainty 8 ps | +5.1 ps at FF, ideal clocks; 0.0 ps after the tree and padding, -24.9 ps at global route | a5b29d0, place-8; 1af20ce, backend-3 |
| Triangle rate | at most 6.0 cycles a triangle | 6.000 | a5b29d0, bench `+test=workload` |
| Box rate | at most 1.0 cycle a box per lane | 0.999 | a5b29d0, bench `+test=workload` |
| Opaque-hit latency | at most 64 cycles | 59 (sign-off figure) | a5b29d0, bench |
| Closest-hit update | one cycle, with bypass to the next test | asserted in `hit_commit`, checked at the ports | a5b29d0, bench `+test=triangle` |
| Starting utilization | 54% | 53.8% over the L-shaped core, regions 29.5% to 56.0% | a5b29d0, place-7 |
| SLVT share | at most 32% of cells | 6.4% placed; 9.2% at global route (15,178 of 164,416) | a5b29d0, place-8; 1af20ce, backend-3 |
| Stage balance | every intersector stage at least 679 ps | shortest 865 ps (placed, estimated wires) | a5b29d0, place-8, `scripts/stage_report.tcl` |
| Register fanout | no intersector register over 24 sinks | 10 registers drive 25 to 27 sinks (not met) | a5b29d0, place-8, `scripts/fanout_report.tcl` |
| Clock skew and port window | port registers near the mean arrival | flop skew 137.8 ps at SS and 150.9 ps at FF after the tree and SLVT swap; all 1,969 `clk` and 53 `pclk` port registers within 30 ps of the mean at SS and FF (`scripts/clock_report.tcl`: -24.4 to +29.2 ps) | 398e651, backend-3 |
| Scan | 16 chains on `clk` within 10%, one on `pclk` | 1,926 to 1,927 flops (0.1%), 58 on `pclk`; `scan_out` gated by `scan_en`; the shift simulation (all 17 chains) and the four-state check pass on a netlist of the scan stage on place-7's placement | 398e651, backend-3 |
| Static IR drop | 3% per rail | 2.0% by calculation, not analysed | specification, Power grid |
| Signal layers | M1 to M7 | global routes on M2 to M7, no overflow; detailed routing not finished (25,045 markers 60% into the first iteration) | 1af20ce, backend-3 |
| Cells | about 52,000 (estimate) | 147,959 synthesized for the routed runs; 147,531 with the synthesis of b298224 | a5b29d0, place-7; b298224, rtl-check |
| Coverage | 90% of lines and branches | 97.8% lines, 95.9% branches | a5b29d0, sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | a5b29d0, runs/mutants.rst |

Coverage and mutants run in CI on every commit.

## RTL freeze

The RTL is frozen at a5b29d0. The changes before it came from the placement
and bench reports recorded in `runs/`: the control-path registers of
247bbce (place-2), the deeper box pipeline and fourth node-queue line of
1562dfb, the intersector's shorter stages of 48df4bf (unit timing in
`runs/synthesis.rst`) and the copies of the low carry of b57adfb and
a5b29d0 (fanout report, place-6). A later RTL change needs a reason from a
report, a review or a failing test.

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
| `make place_repair`, `scan`, `cts`, `route`, `eco`, `finish`, `views` | Stages after placement, to GDS, SPEF, LEF and Liberty (`ECO=0` skips the ECO stage) |
| `make signoff` | The whole flow, the sign-off command on every group and the project's own checks |
| `make own-checks-bad` | Each own check on a broken copy of a good input, which it must fail |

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
