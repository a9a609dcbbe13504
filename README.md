# Galliwasp-SSIC

Galliwasp-SSIC is the SuperSpeed Inter-Chip port of an application processor.
It carries USB 3 link-layer traffic to a modem die over four M-PHY lanes at
HS-G3B (5.8272 Gb/s a lane), with the PHYs and their 8b/10b coding outside
the block.
It is one flat block, `galliwasp`, in ASAP7 at 1.0 GHz, with twelve register
file macros and a regionally gated core clock.
The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the integration notes are
in [doc/integration.rst](doc/integration.rst).

![Routed design](runs/galliwasp_routed.png)

The design is signed off: `make signoff` from a clean checkout at commit
43bd9f8 built it from synthesis to GDS and ran the whole sign-off in both
modes at every corner, whose last line read
`SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`
(record [runs/signoff_rebuild.rst](runs/signoff_rebuild.rst)).
The project's own checks (scan shift, four-state, clock plan, cell report)
passed on the same database.
Timing of paths through the register files, power and IR drop rest on the
macros' typical-only views and are estimates.
Two rows of the project's own stay in [signoff/pending](signoff/pending):
the planned size, and the locked cell limit that is looser than the
specification.

The RTL is frozen at commit 3ec1327 (see the specification's section RTL
freeze): die 158.423 x 106.341 um, core 156.222 x 103.950 um, 56.9% filled at
the floorplan.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the runs named beside them; each run's record is in
[runs/](runs/).
Figures that rest on the register files' typical-only views are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained throughput (`packet_cycles`) | at most 460 core cycles per 1,024-byte packet | 459.89 | whole run at 43bd9f8 (bench +test=workload) |
| Acknowledgement latency (`ack_ns`) | at most 50 ns | 31.5 ns | whole run at 43bd9f8 (bench +test=ack) |
| Bench runs | all twelve pass | 12 of 12, also on both netlists from three random starts and all ones | whole run at 43bd9f8 |
| Coverage | 90% of lines and branches | 96.4% of lines, 95.6% of branches | whole run at 43bd9f8 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 | whole run at 43bd9f8 |
| Setup slack, every mode and corner | not negative | +20.8 ps (func, slow corner); +264.7 ps in shift | whole run at 43bd9f8 |
| Hold slack, every mode and corner | not negative | +6.0 ps (fast corner, a scan input) | whole run at 43bd9f8 |
| core_clk insertion and skew | at most 350 ps and 80 ps | 317.7 ps and 59.3 ps (slow corner, extracted) | `make clock-plan` in the whole run at 43bd9f8, [signoff_rebuild](runs/signoff_rebuild.rst) |
| Lane clock insertion and skew | at most 350 ps and 80 ps | 201.3 ps and 27.4 ps (tx_wclk), 158.7 ps and 12.9 ps at most (rx_wclk) | `make clock-plan` in the whole run at 43bd9f8 |
| Gated share of core_clk flops | at least 85% | 86.4% (4,542 of 5,259) | `make clock-plan` in the whole run at 43bd9f8 |
| Gate enable slack | not negative | +217.8 ps at least | `make clock-plan` in the whole run at 43bd9f8 |
| SLVT share | at most 32% of cells | 10.8% | `make cell-report` in the whole run at 43bd9f8 |
| Utilization | 56% at the floorplan | 56.9% at the floorplan, 61.2% final | `make cell-report` in the whole run at 43bd9f8 |
| Static IR drop | at most 3% per rail | 1.47% VDD, 1.41% VSS (estimate) | whole run at 43bd9f8 |
| Power on the workload | reported | 103.3 mW at the typical corner, 84.3 mW of it in the register files (estimate) | whole run at 43bd9f8 |
| DRC | clean | 0 markers judged in the run's 36 windows, and 0 in 142 of the 176 windows over 18 draws (`--only drc --seed 2` to `18` on the same layout) | whole run at 43bd9f8, [signoff_rebuild](runs/signoff_rebuild.rst) |
| Port buffers | every switching port | every port buffered | whole run at 43bd9f8 |
| RTL comparison | proved | passed with the merged, widened and copied registers listed under `[[retimed]]`; 3 points rest on random cycles | whole run at 43bd9f8 |
| Synthesized cells | about 50,000 | 35,513 without buffers and ties at EB_DEPTH 24, the deepest accepted (missed) | whole run at 43bd9f8 |

## Building and checking

The project needs the `signoff` command installed on the machine (the
project's sign-off tool), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys,
OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs `rumur` (Debian package rumur).
`build/` holds every generated file and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`:

    make ci

It checks the reference model against its vectors, runs
`signoff run signoff/galliwasp.toml --only lock,design,bench,coverage,mutants`,
runs the flow through placement, runs `signoff run --early` on the placed
database and the project's floorplan check, and runs the four-state
simulation, the scan shift simulation on the placed database and the cell
report, each with its self-test.

| Target | What it does |
|---|---|
| `make model` | reference model check and both Murphi models (outside CI) |
| `make bench` | the testbench, coverage and mutants on the RTL through `signoff` |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow, one database a stage, each rerun when the content of its inputs changes |
| `make signoff` | builds the GDS, then runs `signoff run signoff/galliwasp.toml --record` (which rewrites runs/signoff.csv) and the project's own checks below; fails if any of them fails |
| `make scan-shift` | shifts a pattern through all 13 scan chains of the final netlist (Icarus) |
| `make four-state` | RTL from unknown states through reset in Icarus; no control output may stay unknown |
| `make clock-plan` | insertion, skew, gated share and enable slack of every clock at the slow corner |
| `make cell-report` | utilization at the floorplan and final, and the final SLVT share (at most 32%) |
| `make check-floorplan` | the project's floorplan and scan check on the placed design |

Each own check has a self-test target (`four-state-selftest`,
`scan-shift-selftest`, `cell-report-selftest`) that feeds it a bad input and
expects it to fail; the clock plan report was seen to fail on a database
without a tree and on a region without flops.
The own checks stand beside the sign-off command and measure what it does not
(clock plan targets, SLVT share, scan shift, four-state reset); they do not
repeat any of its checks.

## Closed and open

Closed: the specification with its derived budgets and a table of each lone
domain reset, the reference model and its vectors, both protocol models, the
full-size RTL of every unit (frozen at 3ec1327), the testbench with all twelve
runs passing, coverage and mutants in CI, the constraints of both modes, scan
chains stitched by location and flushed in simulation, the planned core_clk
trunk within its clock plan, the grid with M6 and M7 straps, routing, GDS and
a whole sign-off run in both modes at every corner from a clean checkout
(`make signoff`, [signoff_rebuild](runs/signoff_rebuild.rst)).

Open (the first two stand in [signoff/pending](signoff/pending)):

- The cell count stays 29% below the planned 50,000 at the deepest accepted
  EB_DEPTH, and nothing is padded.
- The locked limit of 100,000 cells, which the sign-off reads as the planned
  size, is looser than the specification's 50,000.
- The ECO stage (`make eco`) fixed hold and slew on the first pass but broke
  setup by 40.8 ps on a delay cell that it timed without wire
  ([eco_trial_pass1](runs/eco_trial_pass1.rst)). No ECO was needed on the
  signed-off layout, and the stage has not been run again.
- The sign-off's DRC judges a draw of 36 of the die's 176 windows a run.
  Seventeen further draws on the same layout found no marker, and together
  they judged 142 windows; the other 34 have not been judged.

Weaknesses known and left as they are:

- All four tx_wclk lane gates share one enable, so no lane is gated on its
  own.
- The gated share of core_clk flops is 86.4%, 1.4 points over the plan's 85%.
- The regions are not fenced, so the TX and BUF trees span most of the die.
- Hold repair puts about 4,800 cells after the tree and at global route,
  nearly all on scan shift paths, at the 15 ps margin.
- Four mutants survive: striper early_valid and a lane_rx reset term are
  argued equivalent at the ports; the TX region's idle count only changes
  when the TX gate turns off, which the specification does not bound; the
  register file wrapper's read_done is equivalent with the macro model.
- A link command that finds the receive command queue full is dropped.
- Three-bit lane word counts limit how far a lane can slip.
- Exact framing symbols are needed, so a lost word on SHP, SDP or END costs a
  Recovery.
- A core reset alone needs the partner's reset too.
