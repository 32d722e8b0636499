# Hornachos-MAP

Hornachos-MAP is one slice of a hard-disk read channel's soft-output detector.
It runs forward-only log-MAP detection over the 16-state E2PR4 trellis at one
channel bit per cycle, and writes the extrinsic LLR of every bit in input order
for the LDPC decoder. Four slices carry 3.4 Gb/s. The block is built flat on
ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl hooks, with sixteen
256 x 64 SRAMs for the sample, a priori and extrinsic buffers. The window has
six columns (`WINDOW_COLUMNS` = 6).

![placed layout at W = 6](runs/layout.png)

## Targets and results

The block is **not signed off**. The RTL, the testbench and the flow through
placement are in place and pass their checks. The clock tree, routing, the
full sign-off run and the figures that need a routed database are the next
work.

| target | limit | result | run |
|---|---|---|---|
| core clock, slow corner with 5% OCV | 850 MHz | +100.7 ps worst setup slack at placement (`cfg_clk` +507.1 ps), ideal clocks | `place-w6-pins` |
| hold, fast corner | no violation | +0.2 ps at placement, ideal clocks | `place-w6-pins` |
| detector pass, start to start | at most 4,144 cycles | 4,106 cycles | testbench `+test=workload` |
| latency, sample read to extrinsic write | at most 40 + 3(W − 8) = 34 | 34 cycles | testbench `+test=workload` |
| placed instances | about 50,000 | 108,998 before the clock tree, about 119,000 estimated after it (W = 6, the nearest of 6 to 10) | `place-w6-pins` |
| starting utilization, 3:2 outline | 46% | 46.3% at the floorplan, 46.7% at global placement, die 298.08 x 198.72 um | `ci-scan` |
| SLVT share of cells | at most 25% | 18.9% at placement | `place-w6-pins` |
| mutants caught | 85% and 70% | 26 of 30 and 19 of 20 | `signoff --only mutants` |
| insertion delay, skew | 350 and 420 ps, 80 ps | stock tree only: clk 751 ps and 157 ps, cfg_clk 1,079 ps and 24 ps; the planned tree is not built yet | `cts-trial` |
| static IR drop | at most 3% per rail | not measured, no routed database yet | |
| RC correlation, stage margins | 5%, 50 ps; stage margins | not measured, no routed database yet | |

The runs are recorded in `runs/`, each with the commit of its record. No W
from 6 to 10 reaches the 50,000 instances that the requirements name. The
specification derives the size from the update array and corrects the
planned size to about 119,000 placed instances.

## Test

    make ci

This is what CI runs, in about 21 minutes on 15 cores (run `ci-scan`). One half runs the
model's own check (`python3 model/test_model.py`), the four-state Icarus
simulation (`tests/fourstate/run.sh`) and the sign-off command on the lock,
the design, the testbench, its mutants and the goals. The other half runs the
flow through global placement at the slow corner, the flow's own checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database.

Other targets: `make synth`, `make floorplan`, `make place` (detailed
placement and repair at both corners), `make place-report`, `make
layout-image`. The scan shift simulation is `tests/scan/run.sh` on a placed
or final database.

## Tools

The project needs the machine's EDA tools: Yosys, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Verilator, Icarus
Verilog 13, KLayout, Python 3 with NumPy, and `signoff`, the sign-off command,
which judges every check of the block. Only its `SIGNOFF PASS` signs the
block off.

## Repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated test inputs, the four-state and the scan shift simulations |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, our hooks and the technology set-up generator |
| `scripts/` | own checks for targets that the sign-off command does not measure |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, verification notes, design review |
| `runs/` | the run table and records |

## Open

- Clock tree, routing, GDS and a whole sign-off run in both modes at both
  corners.
- Insertion delay and skew, static IR drop, the layer RC table and its
  correlation, and the stage margins, which need the clock-tree and routed
  databases. The placement margin of the specification (115 ps) is not met at
  placement (+100.7 ps at W = 6).
- One mutant of the correction table survives the test data (see the
  verification notes).
- The planned size: about 119,000 placed instances against the 50,000 that
  the requirements name.
