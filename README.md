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

The design is not signed off.
A whole sign-off run in both modes (`signoff run signoff/galliwasp.toml`,
commit 6b0f096, record [runs/signoff_trunk.rst](runs/signoff_trunk.rst))
passed every check but three: twelve M4.W.3 DRC markers on the core_clk
trunk wires, one scan input without a port buffer, and the RTL comparison,
whose failing points all read registers that synthesis merged, widened or
copied (it passes with those listed, in a run of that check alone).
Its verdict line read SIGNOFF FAIL, because the open list still held rows of
the earlier stage under which nothing failed; those rows are gone, and the
two layout misses stand in [signoff/pending](signoff/pending) with their
causes and fixes, which a rebuild from placement has to confirm.
The project's own checks (scan shift, four-state, clock plan, cell report)
passed on the same database.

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
| Sustained throughput (`packet_cycles`) | at most 460 core cycles per 1,024-byte packet | 459.89 | whole run at 6b0f096 (bench +test=workload) |
| Acknowledgement latency (`ack_ns`) | at most 50 ns | 31.5 ns | whole run at 6b0f096 (bench +test=ack) |
| Bench runs | all twelve pass | 12 of 12, also on both netlists from three random starts and all ones | whole run at 6b0f096 |
| Coverage | 90% of lines and branches | passed | whole run at 6b0f096 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 | whole run at 6b0f096 |
| Setup slack, every mode and corner | not negative | +13.8 ps (func, slow corner) | whole run at 6b0f096 |
| Hold slack, every mode and corner | not negative | +6.5 ps (fast corner) | whole run at 6b0f096 |
| core_clk insertion and skew | at most 350 ps and 80 ps | 307.0 ps and 42.9 ps (slow corner, extracted) | `make clock-plan`, [signoff_trunk](runs/signoff_trunk.rst) |
| Lane clock insertion and skew | at most 350 ps and 80 ps | 184.6 ps and 9.2 ps (tx_wclk), 164.2 ps and 16.7 ps at most (rx_wclk) | `make clock-plan`, [signoff_trunk](runs/signoff_trunk.rst) |
| Gated share of core_clk flops | at least 85% | 86.4% (4,542 of 5,259) | `make clock-plan` |
| Gate enable slack | not negative | +225.1 ps at least | `make clock-plan` |
| SLVT share | at most 32% of cells | 10.9% | `make cell-report` |
| Utilization | 56% at the floorplan | 56.9% at the floorplan, 61.1% final | `make cell-report` |
| Static IR drop | at most 3% per rail | 1.47% VDD, 1.33% VSS (estimate) | whole run at 6b0f096 |
| Power on the workload | reported | 103.3 mW at the typical corner, 84.3 mW of it in the register files (estimate) | whole run at 6b0f096 |
| DRC | clean | 12 M4.W.3 markers on the trunk wires (missed) | whole run at 6b0f096 |
| Port buffers | every switching port | scan_in[6] unbuffered (missed) | whole run at 6b0f096 |
| RTL comparison | proved | passes with the merged, widened and copied registers listed under `[[retimed]]`; 3 points rest on random cycles | `--only rtl` on the same database, [signoff_trunk](runs/signoff_trunk.rst) |
| Synthesized cells | about 50,000 | 35,513 without buffers and ties at EB_DEPTH 24, the deepest accepted (missed) | whole run at 6b0f096 |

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
a whole sign-off run in both modes at every corner.

Open (the layout misses and the planned size stand in
[signoff/pending](signoff/pending)):

- The clock trunk's non-default rule doubles the M4 width, which M4.W.3
  forbids (12 markers). The rule now keeps M2 to M4 at their own width, and
  the tree has to be rebuilt from the clock tree stage.
- scan_in[6] meets its first scan flop with no port buffer. The scan stitch
  now buffers every scan input, and the flow has to be rerun from placement.
- The RTL comparison failed in the whole run on points that read registers
  that synthesis merged (559), widened (104) or copied (3). With those
  registers listed under `[[retimed]]` it passes on the same database, three
  CRC points resting on random cycles; the whole run has not been repeated
  with the list.
- The ECO stage (`make eco`) fixed hold and slew on the first pass but broke
  setup by 40.8 ps ([eco_trial_pass1](runs/eco_trial_pass1.rst)), so it is
  not applied.
- The cell count stays 29% below the planned 50,000 at the deepest accepted
  EB_DEPTH, and nothing is padded. The locked limit of 100,000 cells is
  looser than the specification's 50,000.
