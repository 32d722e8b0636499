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

The block is **not signed off**. Run `full-w6c` is the first uninterrupted
`make signoff` from a clean checkout with an empty `build/` (commit
`873b7d6`; `runs/full-w6c.rst` says which later commits the checkout took
before the stages that read them). It closed slew, clock-pin slew, the VDD
drop and the sign-off electrical checks, but its ECO stage, which routes the
whole block again after its repairs, left a layout that fails DRC with five
rule classes that stock blocks do not break, and the routing check, 15 M2 wire ends that the GDS
merge alters, and hold misses at two registers behind the ECO's new clock
buffers. The ECO wrote its database after the extraction, which drops the
router's patches; `flow/eco.tcl` now writes it first, which no run has yet
tried. `SIGNOFF FAIL` (routing, drc and lvs fail; slack is open on its pending row).
Figures marked *est.* rest on the SRAM's abstract, its typical-only timing
view and its power taken as 3 mW. Figures without a run are from `full-w6c`.

| target | limit | result | run |
|---|---|---|---|
| setup, both modes, slow corner, 5% OCV | 850 MHz, no violation | +74.1 ps worst (func SS), +201.0 TT, +264.7 FF; shift +5,497.6 ps | `full-w6c` |
| hold | no violation | **-16.5 ps at FF, -6.1 ps at TT** at `u_feed.current_llr_slot` (2 of 26,870 endpoints, behind an ECO clock buffer; pending); +10.7 ps at SS (SRAM inputs *est.*) | `full-w6c` |
| DRC | no class beyond a stock block's | **34,208 markers in 5 rules** (M2.S.6, M3.S.6, M4.S.2, V1.M2.EN.2, V1.S.3) in the sampled windows, on wires whose router patches the ECO dropped; 0 in `full-w6b` | `full-w6c` |
| LVS, routing | clean | **15 M2 wires unmatched in the GDS; routing check 48,009 markers** (37,200 M2 min-area), same cause | `full-w6c` |
| clock pins and port registers | slew 60 ps at typical, port skew 5% | 50.5 ps worst clock-pin slew at TT (133.9 ps in `full-w6b`); port skew 43.9 ps (limit 58.8) | `full-w6c` |
| slew, capacitance | Liberty limits | 0 pins over; worst slew 298.1 ps at SS (76 pins over in `full-w6b`) | `full-w6c` |
| static IR drop at the bumps (*est.*) | at most 3% per rail | 2.73% VDD (19.1 mV), 2.60% VSS (3.05% VDD in `full-w6b`) | `full-w6c` |
| insertion delay, skew (own check, slow corner) | 350 and 420 ps, 80 ps | clock tree: **clk 357.4 ps**, skew 72.6 ps; routed: **clk 411.8 ps, skew 121.1 ps** (the ECO's clock buffers); cfg_clk 412.7 ps, skew 59.3 ps | `full-w6c` |
| stage setup margins (own check) | 115, 75, 50 ps; sign-off within the global-route margin | placement +120.0, clock tree +94.1, global route +79.5 ps; sign-off +74.1 ps, 5.4 ps below global route | `full-w6c` |
| RC correlation (own check, table fitted on `full-w6b`, judged on `full-w6c`) | 5% mean capacitance error on M2 to M7, 50 ps on the 1,000 worst endpoints | M2 -0.79%, M3 -0.70%, M4 -0.78%, M5 -1.15%, M6 -0.70%, M7 +1.59%; **1 endpoint** over 50 ps (-53.0 ps) | `full-w6c` |
| detector pass, start to start | at most 4,144 cycles | 4,106 cycles | testbench `+test=workload` |
| latency, sample read to extrinsic write | at most 40 + 3(W − 8) = 34 | 34 cycles | testbench `+test=workload` |
| coverage | 90% of lines and branches | 100% of lines and branches | `full-w6c` |
| mutants caught | 85% and 70% | 93.3% and 95% (28 of 30, 19 of 20); the two survivors change no output (verification notes, Mutants) | `full-w6c` |
| placed instances | about 50,000 | 116,363 cells after routing, fill and taps aside (W = 6, the nearest of 6 to 10) | `full-w6c` |
| outline, starting utilization | die at most 59,900 um2, 46% | 298.08 x 198.72 um (59,234 um2), 46.37% at the floorplan, 48.1% after routing | `full-w6c` |
| SLVT share of cells (own check) | at most 25% | 16.29% of 116,363 cells | `full-w6c` |
| scan shift (own check, final netlist) | every chain flushes | 8 chains in 3,818 clk cycles, cfg_clk at half the shift clock | `full-w6c` |
| power, workload at typical (*est.*) | | 147.7 mW | `full-w6c` |

Figures in bold miss their target. The runs are recorded in `runs/`, and
`runs/signoff.csv` holds the sign-off figures of `full-w6c`. No W from 6 to
10 reaches the 50,000 instances that the requirements name. The
specification derives the size from the update array and corrects the
planned size.

## Test

    make ci

This is what CI runs. On a clean clone of commit `9adbf78` with an empty
HOME it passed in 23 minutes (1,377 s) on 15 cores, beside the full run
`full-w6c`. One half runs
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
`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`. Run `full-w6c` took
about 3 h 40 min to the sign-off command on 15 cores.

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

- DRC, routing and LVS after the ECO stage (`full-w6c`): 34,208 markers in
  five rules beyond the stock ones, 48,009 routing-check markers (37,200 of
  them M2 min-area) and 15 unmatched M2 wires. The sign-off routing check
  notes that no wire has a patch: the ECO wrote its database after
  `extract_parasitics`, which drops the router's patches. `flow/eco.tcl` now
  writes the database first; no run has tried it yet (pending rows).
- Hold at `u_feed.current_llr_slot` and `u_feed.apriori_enable[0]`, behind
  clock buffers that the ECO adds for clock-pin slew: its hold repair runs
  before the block is routed again and sees no wire on the new clock nets
  (pending row). Buffering those clock pins in the clock-tree stage, where the
  repairs see their wires, would avoid it.
- Insertion delay and skew of `clk` after three structures
  (`runs/cts-structures.rst`; design review, C1 to C9).
- RC correlation: 1 of the 1,000 worst endpoints differs by 53.0 ps (limit
  50), with every layer's mean capacitance within 1.6%.
- The planned size: about 117,000 cells against the 50,000 instances that
  the requirements name.
