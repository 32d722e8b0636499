# Hornachos-MAP

Hornachos-MAP is one slice of a hard-disk read channel's soft-output detector.
It runs forward-only log-MAP detection over the 16-state E2PR4 trellis at one
channel bit per cycle, and writes the extrinsic LLR of every bit in input order
for the LDPC decoder. Four slices carry 3.4 Gb/s. The block is built flat on
ASAP7 at 850 MHz with OpenROAD-flow-scripts and our own Tcl hooks, with sixteen
256 x 64 SRAMs for the sample, a priori and extrinsic buffers. The window has
six columns (`WINDOW_COLUMNS` = 6).

![final layout at W = 6, cells only](runs/layout.png)

## Targets and results

**Release 1.0: commit `46700b8`**, run `full-w6d` (`runs/release-1.0.rst`).
The sign-off command passes it (`SIGNOFF PASS`, 28 checks, and 29 with
`--release`). It came from one uninterrupted `make signoff` on a clean
checkout with an empty `build/`, which started on `08912ab` and took
`46700b8` before the clock-tree step (`runs/full-w6d.rst`). **One target of
the requirements is missed**: the `clk` insertion delay and skew (own check,
after three clock structures; see Open), so `make signoff` ends with an
error. Figures marked *est.* rest on the SRAM's abstract, its typical-only
timing view and its power taken as 3 mW. Every figure below is from
`full-w6d` unless it names another run.

The main branch has moved on since release 1.0, and no release has been
built from it yet. Its clock tree splits wide gates into clones by region
(`runs/cts-regions.rst`), and its views give the `axi_*` ports and scan
chain 7 arcs at the `clk` pin (`runs/views-cfg-arcs.rst`). The first
sign-off run of that structure, `route-regions`, failed on slew at the
clones' test-enable pins, which the resizer had left alone under the `func`
case analysis (`runs/route-regions.rst`). Commit `0d339b2` fixes that, and
its development run `regions-fix` (`runs/regions-fix.rst`), which took the
same placement from the working build, passes every check of the sign-off
command except the record, whose excepted endpoints changed with the
clones (2,502 against the 2,450 recorded for `full-w6d`). In that run the
regional tree meets the skew target and still misses the insertion target
(386.1 ps routed). Release 1.1 is one clean `make signoff` away.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes, slow corner, 5% OCV | 850 MHz, no violation | +74.7 ps worst (func SS), +200.0 TT, +265.9 FF; shift +5,499.0 ps | `full-w6d` |
| hold | no violation | +8.7 ps at FF, +13.9 ps at TT, +20.8 ps at SS (SRAM inputs *est.*) | `full-w6d` |
| DRC | no class beyond a stock block's | none beyond the 16 rules that stock blocks break, in 120 sampled windows of 600 | `full-w6d` |
| LVS, routing | clean | clean; routing check 0 violations, 0 opens, 0 shorts | `full-w6d` |
| clock pins and port registers | slew 60 ps at typical, port skew 5% | 45.1 ps worst clock-pin slew at TT; port skew 42.2 ps at SS (limit 58.8) | `full-w6d` |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 300.4 ps at SS (limit 320) | `full-w6d` |
| static IR drop at the bumps (*est.*) | at most 3% per rail | 2.73% VDD (19.1 mV), 2.60% VSS (18.2 mV) | `full-w6d` |
| insertion delay, skew (own check, slow corner) | 350 and 420 ps, 80 ps | clock tree: **clk 394.0 ps, skew 124.8 ps**; routed: **clk 409.5 ps, skew 132.4 ps**, both at `u_feed.word_to_read[2]`; cfg_clk 415.5 ps, skew 59.1 ps. Main branch: clock tree **clk 378.9 ps**, skew 50.3 ps; routed **clk 386.1 ps**, skew 53.1 ps; cfg_clk 390.4 ps, skew 55.4 ps (`regions-fix`). Floor from distance and wire RC: 234.3 ps (`make clock-floor`, `regions-fix`) | `full-w6d`; `regions-fix` |
| stage setup margins (own check) | 115, 75, 50 ps; sign-off within the global-route margin | placement +120.0, clock tree +88.0, global route +73.2 ps; sign-off +74.7 ps, 1.4 ps above global route | `full-w6d` |
| RC correlation (own check, table fitted on `full-w6b`, judged on `full-w6d`) | 5% mean capacitance error on M2 to M7, 50 ps on the 1,000 worst endpoints | M2 -0.72%, M3 -0.60%, M4 -0.61%, M5 -1.40%, M6 -0.74%, M7 +2.12%; 0 endpoints over 50 ps (worst -49.2 ps) | `full-w6d` |
| detector pass, start to start | at most 4,144 cycles | 4,106 cycles | testbench `+test=workload` |
| latency, sample read to extrinsic write | at most 40 + 3(W − 8) = 34 | 34 cycles | testbench `+test=workload` |
| coverage | 90% of lines and branches | 100% of lines and branches | `full-w6d` |
| mutants caught | 85% and 70% | 93.3% and 95% (28 of 30, 19 of 20); the two survivors change no output (verification notes, Mutants) | `full-w6d` |
| placed instances | about 50,000 | 116,417 cells after routing, fill and taps aside (W = 6, the nearest of 6 to 10) | `full-w6d` |
| outline, starting utilization | die at most 59,900 um2, 46% | 298.08 x 198.72 um (59,234 um2), 46.37% at the floorplan, 48.1% after routing | `full-w6d` |
| SLVT share of cells (own check) | at most 25% | 16.27% of 116,417 cells | `full-w6d` |
| scan shift (own check, final netlist) | every chain flushes | 8 chains in 3,818 clk cycles, cfg_clk at half the shift clock | `full-w6d` |
| power, workload at typical (*est.*) | | 147.7 mW | `full-w6d` |

Figures in bold miss their target. The runs are recorded in `runs/`, and
`runs/signoff.csv` holds the sign-off figures of `full-w6d`. No W from 6 to
10 reaches the 50,000 instances that the requirements name. The
specification derives the size from the update array and corrects the
planned size.

Exit criteria of the requirements:

| criterion | result |
|---|---|
| 1. signed off in both modes at both corners through the delivered flow | met: `SIGNOFF PASS` in `full-w6d`, modes `func` and `shift` at SS, TT and FF, from `make signoff` on a clean checkout |
| 2. correlation and stage-margin figures meet requirements 2 and 3 on the final database | met: RC correlation and stage margins pass on `full-w6d`'s final database (table above) |
| 3. handed over: set-up scripts, cell lists, layer RC table with its correlation record, stage margins and the signed-off block | the flow notes (`doc/flow.rst`) cover them; views built from `full-w6d` and read back (`runs/full-w6d.rst`, Views); the own `clk` insertion and skew check still fails |

## Test

    make ci

This is what CI runs. On clean clones with an empty HOME it passed in
25 min 1 s on commit `894351d` (`NUM_CORES` 8, beside the detailed routing
of the development run `regions-fix`) and in 20 min 38 s on commit
`924805a`, with nothing else running; the commits since then change a
comment in `flow/eco.tcl` and documents. One half runs
the model's own check (`python3 model/test_model.py`), the four-state Icarus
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
checks: floorplan and scan, reset reach, insertion and skew on the clock-tree
and routed databases, SLVT share, stage margins, the layer RC fit and its
correlation, and the scan shift simulation on the final netlist, and ends
with the hand-off views and their read-back (`make views check-views`). It
fails if the sign-off command fails or any own check fails.
`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Run `full-w6d` took
3 h 35 min to the sign-off command on 15 cores, and the command 54 minutes.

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
  insertion target: 378.9 ps and 50.3 ps at the tree, 386.1 ps and 53.1 ps
  routed (`regions-fix`). `make clock-floor` puts the floor that distance
  and wire RC set at 234.3 ps on that run: the farthest sink lies 428.8 um
  from the `clk` port on the west edge, the trunk moves the edge at
  0.476 ps/um, and a leaf stage takes 30.1 ps. The latest sink,
  `u_context_control.running`, arrives 151.8 ps after that floor: its path
  runs 201 um east to the spine buffer and 100 um back, through six balance
  delays (107 ps) that bring the free registers' tree up to the target, and
  out on a 92.6 um leaf to a clock-pin buffer. With the free registers split
  by region (trial `fr40`) the latest sink became an SRAM clock 1.0 ps
  earlier, so the gated trees and the SRAM branches end near 378 ps as well;
  the budget's parts are in the specification, Clock tree. Pending row
  `scripts/clock_tree/clk`; design review, C1 to C9 and D1 to D9.
- Release 1.0 carries this miss: `signoff run --release` passed on
  `full-w6d`, and the own clock-tree check fails.
- Release 1.1 is not built. A clean `make signoff` on commit `fa1cf45` was
  started and stopped at its clock-tree step, once `route-regions`, which
  ran the same flow on the same placement, failed the sign-off command on
  slew. The fix came in `0d339b2`; `regions-fix` checks it from the
  placement on, in the working build, so a clean run of a commit at or
  after `0d339b2` (about 4 h 30 min to the verdict) is what release 1.1
  needs.
- The planned size: about 117,000 cells against the 50,000 instances that
  the requirements name.
- Release 1.0's views carry no arcs for the `axi_*` ports or scan chain 7,
  which are timed against `cfg_clk`, a clock that the block makes inside.
  `flow/views.tcl` now gives them arcs at the `clk` pin, and on the routed
  database of `regions-fix` the read-back passed: 108 arcs, `axi_wdata[0]`,
  `axi_arvalid` and `scan_in[7]` agree to 0.0 ps and `axi_rdata[0]`,
  `axi_bvalid` and `scan_out[7]` within 1.5 ps (`runs/regions-fix.rst`).
  No release carries these views yet.
- In the shift mode, OpenSTA lets no rising clock edge through the kit's
  clock gates while `scan_en` is held high, so the flow's own timing and
  repairs leave the registers behind a gate out of that mode
  (`runs/views-cfg-arcs.rst`). The sign-off command times them, by its
  manual; its shift reports were not read for this.
