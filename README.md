# Hornachos-MAP

Hornachos-MAP is one slice of a hard-disk read channel's soft-output detector.
It runs forward-only log-MAP detection over the 16-state E2PR4 trellis at one
channel bit per cycle, and writes the extrinsic LLR of every bit in input order
for the LDPC decoder. Four slices carry 3.4 Gb/s. The block is closed flat on
ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl hooks, with sixteen
256 x 64 SRAMs for the sample, a priori and extrinsic buffers.

![layout](runs/layout.png)

## Targets and results

Status: not signed off. The RTL, the testbench and the flow through placement
are in place. Clock tree, routing and the full sign-off run are the next work.

| target | limit | result | run |
|---|---|---|---|
| core clock | 850 MHz at SS, 0.63 V, 100 C | | |
| detector pass, start to start | at most 4,144 cycles | | |
| latency, sample read to extrinsic write | at most 40 + 3(W - 8) cycles | | |
| placed instances after the clock tree | about 50,000 | | |
| starting utilization | 46%, 3:2 outline | | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated test inputs (`cases/`) and the four-state simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, our hooks and the technology set-up generator |
| `scripts/` | own checks that the sign-off command does not make |
| `signoff/` | the sign-off configuration, the specification's limits and open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table and records |

## Tools

The project needs the machine's EDA tools: Yosys, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`) and its ASAP7 platform, Verilator, Icarus
Verilog 13, KLayout, Python 3 with NumPy, and `signoff`, the sign-off command,
which judges every check of the block.

## Test

    make ci

This runs the model's own check, the sign-off command on the lock, design and
bench (`signoff run signoff/hornachos_map.toml --only lock,design,bench`), the
four-state Icarus simulation, the flow through global placement with its
checks, `signoff run --early` on the placed database, and the floorplan and scan
check.
