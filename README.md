# Salon-ITU

Salon-ITU is the ray-triangle intersection and opacity test unit of a client
GPU's ray-tracing core, one for each shader core. It holds up to 256 rays,
takes node and triangle commands from the traversal unit, fetches their lines
from the L1, and returns box and triangle results. Its triangle test is
watertight FP32 with deferred division, its box lanes are conservative, and
a micromap decoder and a 32-entry any-hit park decide non-opaque hits. It is
one flat block, `salon_itu`, with five SRAM macros, closed on ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) in an L-shaped outline.

The block is **not signed off**. The table below gives each target against
the latest measured result.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Triangle rate (bench) | at most 6.0 cycles a triangle | 6.000 | bench `+test=workload`, commit 2886c0e |
| Box rate (bench) | at most 1.0 cycle a box per lane | 1.000 | bench `+test=workload`, commit 2886c0e |
| Opaque-hit latency (bench) | at most 64 cycles | 56 | bench, all runs, commit 2886c0e |
| Cells | about 52,000 (estimate) | see runs/ | synthesis |

## Layout

The layout picture is added once the block has been routed.

## Using the repository

Tools the project needs, all installed on the build machine: `signoff` (the
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout and Python 3 with NumPy. The ASAP7 platform is read in
place from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/salon_itu.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement with its constraint and floorplan checks,
and `signoff run --early` on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make unit` | Runs the unit testbenches |
| `make synth`, `floorplan`, `pdn`, `place` | Flow stages, each from the previous checkpoint |
| `make signoff` | The whole flow to GDS, the sign-off command and the project's own checks |

## Documents

- `doc/specification.rst`: the specification, with the arithmetic, units,
  rates, clocking and floorplan
- `doc/interface.rst`: ports, formats, registers and ordering rules
- `doc/integration.rst`: how to integrate the block
- `doc/verification.rst`: the reference model, testbench runs and figures
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something
