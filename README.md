# Hornachos-MAP

Hornachos-MAP is one slice of a hard-disk read channel's soft-output detector.
It runs forward-only log-MAP detection over the 16-state E2PR4 trellis at one
channel bit per cycle, and writes the extrinsic LLR of every bit in input order
for the LDPC decoder. Four slices carry 3.4 Gb/s. The block is built flat on
ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl hooks, with sixteen
256 x 64 SRAMs for the sample, a priori and extrinsic buffers. The window has
six columns (`WINDOW_COLUMNS` = 6).

![final layout at W = 6, cells only, run full-w6e](runs/layout.png)

## Targets and results

**Release 1.0: commit `46700b8`**, run `full-w6d` (`runs/release-1.0.rst`).
The sign-off command passes it (`SIGNOFF PASS`, 28 checks, and 29 with
`--release`). It came from one uninterrupted `make signoff` on a clean
checkout with an empty `build/`, which started on `08912ab` and took
`46700b8` before the clock-tree step (`runs/full-w6d.rst`).

**Main branch: commit `75a547a`**, run `full-w6e` (`runs/full-w6e.rst`), not
a release. One `make signoff` on a clean checkout of that commit with an
empty `build/`, with no pull and no other `make` in it. The sign-off command
passes it: `SIGNOFF PASS`, 27 checks passed, with the lock and the record
not applicable (the clone had no locked limits beside it, and `--record`
wrote `runs/signoff.csv`). Since release 1.0 the clock tree splits wide gates
into clones by region (`runs/cts-regions.rst`), the views give the `axi_*`
ports and scan chain 7 arcs at the `clk` pin (`runs/views-cfg-arcs.rst`),
and every step that adds or resizes cells bars the technology set-up's
cells, which the floorplan and placement repair steps did not: 54 barred
`HB4xp67` hold buffers stood in the placed database of release 1.0, and
none stands in `full-w6e`'s placed or final database. **One target of the
requirements is missed**: the `clk` insertion delay (own check, after four
clock structures; see Open), so `make signoff` ends with an error. Figures
marked *est.* rest on the SRAM's abstract, its typical-only timing view and
its power taken as 3 mW. Every figure below is from `full-w6e` unless it
names another run.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes, slow corner, 5% OCV | 850 MHz, no violation | +57.0 ps worst (func SS), +198.2 TT, +263.1 FF; shift +5,499.3 ps | `full-w6e` |
| hold | no violation | +9.2 ps at FF, +15.1 ps at TT, +22.2 ps at SS (SRAM inputs *est.*) | `full-w6e` |
| DRC | no class beyond a stock block's | none beyond the stock rules (56,607 stock markers) | `full-w6e` |
| LVS, routing | clean | clean; routing check 0 violations, 0 opens, 0 shorts | `full-w6e` |
| clock pins and port registers | slew 60 ps at typical, port skew 5% | 44.6 ps worst clock-pin slew at TT; port skew 12.7 ps at SS (limit 58.8) | `full-w6e` |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 254.5 ps at SS (limit 320) | `full-w6e` |
| static IR drop at the bumps (*est.*) | at most 3% per rail | 2.73% VDD (19.1 mV), 2.52% VSS (17.7 mV) | `full-w6e` |
| insertion delay, skew (own check, slow corner) | 350 and 420 ps, 80 ps | clock tree: **clk 378.9 ps**, skew 50.3 ps; routed: **clk 383.8 ps**, skew 50.3 ps, at `u_context_control.running`; cfg_clk 397.5 ps, skew 56.9 ps. Release 1.0: clk 394.0 ps / 124.8 ps at the tree, 409.5 ps / 132.4 ps routed (`full-w6d`). Floor from distance and wire RC: 237.4 ps (`make clock-floor`) | `full-w6e`; `full-w6d` |
| stage setup margins (own check) | 115, 75, 50 ps; sign-off within the global-route margin | placement +119.4, clock tree +79.5, global route +73.7 ps; sign-off +57.0 ps, 16.7 ps below global route | `full-w6e` |
| RC correlation (own check, table fitted on `full-w6b`, judged on `full-w6e`) | 5% mean capacitance error on M2 to M7, 50 ps on the 1,000 worst endpoints | M2 -0.82%, M3 -0.77%, M4 -0.94%, M5 -1.95%, M6 -1.69%, M7 +0.22%; 0 endpoints over 50 ps (worst -45.0 ps) | `full-w6e` |
| detector pass, start to start | at most 4,144 cycles | 4,106 cycles | testbench `+test=workload` |
| latency, sample read to extrinsic write | at most 40 + 3(W − 8) = 34 | 34 cycles | testbench `+test=workload` |
| coverage | 90% of lines and branches | 100% of lines and branches | `full-w6e` |
| mutants caught | 85% and 70% | 93.3% and 95% (28 of 30, 19 of 20); the two survivors change no output (verification notes, Mutants) | `full-w6e` |
| placed instances | about 50,000 | 115,929 cells after routing, fill and taps aside (W = 6, the nearest of 6 to 10) | `full-w6e` |
| outline, starting utilization | die at most 59,900 um2, 46% | 298.08 x 198.72 um (59,234 um2), 46.37% at the floorplan, 48.0% after routing | `full-w6e` |
| SLVT share of cells (own check) | at most 25% | 16.50% of 115,929 cells | `full-w6e` |
| barred cells (own check, placed and final databases) | none but our own scan flops, clock gates and synchronizer flops | none | `full-w6e` |
| scan shift (own check, final netlist) | every chain flushes | 8 chains in 3,818 clk cycles, cfg_clk at half the shift clock | `full-w6e` |
| power, workload at typical (*est.*) | | 147.6 mW | `full-w6e` |

Figures in bold miss their target. The runs are recorded in `runs/`, and
`runs/signoff.csv` holds the sign-off figures of `full-w6e`. No W from 6 to
10 reaches the 50,000 instances that the requirements name. The
specification derives the size from the update array and corrects the
planned size.

Exit criteria of the requirements:

| criterion | result |
|---|---|
| 1. signed off in both modes at both corners through the delivered flow | met: `SIGNOFF PASS` in `full-w6e` (and in `full-w6d`, release 1.0), modes `func` and `shift` at SS, TT and FF, from `make signoff` on a clean checkout |
| 2. correlation and stage-margin figures meet requirements 2 and 3 on the final database | met: RC correlation and stage margins pass on `full-w6e`'s final database (table above) |
| 3. handed over: set-up scripts, cell lists, layer RC table with its correlation record, stage margins and the signed-off block | the flow notes (`doc/flow.rst`) cover them; views built from `full-w6e` and read back (`runs/full-w6e.rst`, Views); the own `clk` insertion check still fails |

## Test

    make ci

This is what CI runs. On clean clones with an empty HOME it passed in
12 min 37 s on commit `a47eddb`, beside the clock-tree and global-route
steps of run `full-w6e`, and in 9 min 22 s on commit `e784042`, with
nothing else running; the commit since then changes this paragraph. One
half runs the model's own check (`python3 model/test_model.py`), the four-state Icarus
simulation (`tests/fourstate/run.sh`) and the sign-off command on the lock,
the design, the testbench, its coverage and mutants. The goals need a layout
(the outline's goal), so `make signoff` judges them. The other
half runs the flow through global placement at the slow corner, the flow's
own checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), the reset reach check on the synthesized
netlist (`scripts/check_reset_reach.tcl`), the floorplan and scan check
(`scripts/check_floorplan.tcl`) and `signoff run --early` on the placed
database.

    make signoff

rebuilds every result from the checkout to GDS (about three hours on 15
cores), runs `signoff run signoff/hornachos_map.toml` in full and then our own
checks: floorplan and scan, its barred-cell item on the repaired placement
and the final database, reset reach, insertion and skew on the clock-tree
and routed databases, SLVT share, stage margins, the layer RC fit and its
correlation, and the scan shift simulation on the final netlist, and ends
with the hand-off views and their read-back (`make views check-views`). It
fails if the sign-off command fails or any own check fails.
`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Run `full-w6e` took
1 h 47 min to the sign-off command on 15 cores, the command 26 minutes, and
the own checks and views 24 minutes.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global-route`,
`route`, `eco` (repairs on the routed, extracted database), `final`, `views` (GDS, abstract LEF, a Liberty model per corner,
netlist, SPEF and SDC), `layer-rc`, `place-report`, `layout-image` and
`power-sources`.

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

- Insertion delay of `clk` (own check), after four clock structures.
  Release 1.0: 394.0 ps and 124.8 ps at the clock tree, 409.5 ps and
  132.4 ps routed (`full-w6d`). The fourth structure (gate clones by region,
  SRAM clones, a buffer for each region of gates, stray registers moved to a
  near leaf; `runs/cts-regions.rst`) meets the skew target and misses the
  insertion target: 378.9 ps and 50.3 ps at the tree, 383.8 ps and 50.3 ps
  routed (`full-w6e`). `make clock-floor` puts the floor that distance
  and wire RC set at 237.4 ps on that run: the farthest sink lies 428.8 um
  from the `clk` port on the west edge, the trunk moves the edge at
  0.487 ps/um, and a leaf stage takes 28.8 ps. The latest sink,
  `u_context_control.running`, arrives 146.4 ps after that floor: its path
  runs 201 um east to the spine buffer and 100 um back, through six balance
  delays (107.6 ps) that bring the free registers' tree up to the target,
  and out on a 92.6 um leaf to a clock-pin buffer. With the free registers
  split by region (trial `fr40`) the latest sink became an SRAM clock
  1.0 ps earlier, so the gated trees and the SRAM branches end near 378 ps
  as well; the budget's parts are in the specification, Clock tree.
  Pending row `scripts/clock_tree/clk`; design review, C1 to C9 and D1 to
  D9.
- Release 1.0 carries this miss: `signoff run --release` passed on
  `full-w6d`, and the own clock-tree check fails.
- Release 1.1 is not built. `full-w6e` is a clean `make signoff` of the
  main branch with `SIGNOFF PASS`, but `signoff run --release` was not run
  on it.
- The planned size: about 117,000 cells against the 50,000 instances that
  the requirements name.
- Release 1.0's views carry no arcs for the `axi_*` ports or scan chain 7,
  which are timed against `cfg_clk`, a clock that the block makes inside.
  `flow/views.tcl` now gives them arcs at the `clk` pin, and on the final
  database of `full-w6e` the read-back passed: 108 arcs, `axi_wdata[0]`,
  `axi_arvalid` and `scan_in[7]` agree to 0.0 ps and `axi_rdata[0]`,
  `axi_bvalid` and `scan_out[7]` within 1.7 ps (`runs/full-w6e.rst`).
  No release carries these views yet.
- In the shift mode, OpenSTA lets no rising clock edge through the kit's
  clock gates while `scan_en` is held high, so the flow's own timing and
  repairs leave the registers behind a gate out of that mode
  (`runs/views-cfg-arcs.rst`). The sign-off command times them, by its
  manual; its shift reports were not read for this.
