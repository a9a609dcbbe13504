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

Release 1.4 is commit c72874a, and it is signed off.
The layout was built from synthesis to GDS and the ECO stage's metal-free
hold pass in a clone at 80e5d70, whose RTL and flow the release commit
keeps. `make signoff` in that clone at the release commit found every stage
current and ended `SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, with every own check passing, and
`signoff run --release` on the same database ended `SIGNOFF PASS galliwasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with the record compared
([release_1_4](runs/release_1_4.rst)).
`make views views-check views-selftest` built the hand-off views from that
database and passed both of their own checks.
Timing of paths through the register files, power and IR drop rest on the
macros' typical-only views and are estimates.

Release 1.4 mends two faults of the gear change, each with its
+test=gear steps, which fail on the RTL before the mend.
Once the training has agreed a new gear, a lone lane or tx reset no longer
ends the change, the lane side takes a new gear only while the lanes
hibernate, and the change ends only when the lanes report the new gear
(design review, row 24).
A lone reset or a link disable on one side at the end of the TS2 exchange,
after the other side has ended its own, still leaves the two sides at
different gears, since neither side can tell, but training at a gear other
than 3 that stalls for a U0 recovery period now returns to gear 3, where the
two sides meet and make the change again (row 31).
From a core reset to the end of the transmit FIFO flush the lanes are sent
gear 0, which they take as gear 3 at once, and CONTROL[0] cleared during a
gear change takes effect when the change ends (specification, sections
Resets and Gear change).
The layout was built anew from synthesis, because the change adds
registers.

Release 1.3 (commit 1d13f0f) held the first of these mends and was not
signed off: its sign-off ended SIGNOFF FAIL on one bench step's
precondition on the netlists, and no release run was made
([release_1_3](runs/release_1_3.rst)).
Earlier releases: release 1.0 is commit 60088b1, release 1.1 is commit
6ce8e51 and release 1.2 is commit 3a2efd9. Release 1.1 was made as an ECO on
release 1.0's database; its scripts and patches (`flow/eco_framing.mk` with
the scripts it names, `eco/`, `signoff/galliwasp_framing.toml`) stay in the
tree, run at 6ce8e51, and are outside the build and CI of later commits
([eco_framing](runs/eco_framing.rst)).

## Targets and results

Figures come from release 1.4's run ([release_1_4](runs/release_1_4.rst)):
`make signoff` (`signoff run --record` and the own checks) and
`make views-check` on the signed database.
Figures that rest on the register files' typical-only views are estimates.

| Target | Specification | Release 1.4 | Run |
|---|---|---|---|
| Sustained throughput (`packet_cycles`) | at most 460 core cycles per 1,024-byte packet | 459.89 | sign-off, bench +test=workload |
| Acknowledgement latency (`ack_ns`) | at most 50 ns | 31.5 ns | sign-off, bench +test=ack |
| Bench runs | all twelve pass | 12 of 12 on the RTL, and on both netlists from three random starts and all ones | sign-off |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.2% of branches | sign-off |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20; survivors 15, 23 and 105 proved equivalent by `make equiv`, mutant 29 open | sign-off; `make equiv` |
| Setup slack, every mode and corner | not negative | +19.5 ps (func, slow corner, `up_rxd_tready` to upstream_rx); +192.3 ps in shift | sign-off |
| Hold slack, every mode and corner | not negative | +9.2 ps (fast corner, `up_txh_valid` to upstream_tx), from the flow's repair; the ECO stage changed nothing | sign-off |
| core_clk insertion and skew | at most 350 ps and 80 ps | 306.6 ps and 50.2 ps (slow corner, extracted) | `make clock-plan` |
| Lane clock insertion and skew | at most 350 ps and 80 ps | 191.3 ps and 17.2 ps (tx_wclk), 161.6 ps and 12.3 ps at most (rx_wclk) | `make clock-plan` |
| Gated share of core_clk flops | at least 85% | 86.1% (4,545 of 5,280) | `make clock-plan` |
| Gate enable slack | not negative | +140.3 ps setup (RX gate) and +301.3 ps hold at least, each lane gate included | `make clock-plan` |
| SLVT share | at most 32% of cells | 12.3% | `make cell-report` |
| Utilization | 56% at the floorplan | 56.8% at the floorplan (taps and clock gates counted; synthesized cells with scan flops 56.0%), 59.1% final | `make cell-report`, floorplan check |
| Die area (goal of the locked limits) | at most 16,850 um2 | 16,847 um2 (158.423 x 106.341 um, outline frozen) | sign-off |
| Hold cells | (review: under 1,000) | 1,794 from the flow (1,604 after the tree, 190 at global route), none added by the ECO (open) | flow logs of the build |
| Static IR drop | at most 3% per rail | 1.47% VDD, 1.21% VSS (estimate) | sign-off |
| Power on the workload | reported | 103.5 mW at the typical corner (estimate) | sign-off |
| DRC | clean | sign-off: 0 markers judged in its draw of 36 windows; the platform's deck over the whole die: 121,958 markers, every one in a rule that the sign-off names as broken by stock blocks too ([drc_full](runs/drc_full.rst)) | sign-off, `make drc` |
| Port buffers | every switching port | every port buffered | sign-off |
| RTL comparison | proved | passed: 285 of 285 outputs and 8,019 of 8,025 registers' next states proved, no difference in 64 random runs of 20,000 cycles, scan outputs not compared | sign-off |
| Synthesized cells | about 50,000 (estimate) | 38,749 counted by the sign-off, 35,621 without buffers and ties in the flow's statistics; below the estimate, and the specification corrects its planned size to about 36,000 | sign-off |
| Hand-off views | built from the signed database, both own checks pass | all built from the signed database; abstract check and model check pass (data ports within 8.2 ps optimistic), each check fails on its broken views | `make views views-check views-selftest` |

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
report, each with its self-test, and the DRC count's self-test.

| Target | What it does |
|---|---|
| `make model` | reference model check and both Murphi models (outside CI) |
| `make bench` | the testbench, coverage and mutants on the RTL through `signoff` |
| `make synth` ... `make place`, `make cts`, `make grt`, `make route`, `make final`, `make gds` | the flow, one database a stage, each rerun when the content of its inputs changes |
| `make signoff` | builds the GDS and the signed database (`make eco-signed`: the ECO stage's metal-free pass at a 0.5 ps hold target on the routed base database, variant `eco`), then runs `signoff run --record` with signoff/galliwasp.toml and the project's own checks below on that database; fails if any of them fails (about 60 minutes on 15 cores) |
| `make route-check` | the router's own rule check of a routed database (`ROUTE_CHECK_DB`), as a detailed route on it would start from |
| `make scan-shift` | shifts a pattern through all 13 scan chains of the final netlist (Icarus) |
| `make four-state` | RTL from unknown states through reset in Icarus; no control output may stay unknown |
| `make clock-plan` | insertion, skew, gated share and enable slack of every clock at the slow corner |
| `make cell-report` | utilization at the floorplan and final, and the final SLVT share (at most 32%) |
| `make check-floorplan` | the project's floorplan and scan check on the placed design |
| `make equiv` | proves the three mutants that no bench can catch equivalent to the RTL (Yosys and ABC, about 4 minutes, run by `make signoff`) |
| `make drc` | the platform's KLayout deck over the whole signed GDS in 48 flat overlapping windows (outside CI, about 20 minutes at 8 jobs) |
| `make eco ECO_SOURCE_VARIANT=A ECO_VARIANT=B` | hold repair on a routed database: hold cells with an incremental route (`ECO_KIND=route`, the default) or RVT swaps with no wire change (`ECO_KIND=swap`), then extraction and one-corner timing of both modes; fails on any loss |
| `make views`, `make views-check` | hand-off views of the signed database and their own checks (see [doc/integration.rst](doc/integration.rst)) |

Each own check has a self-test target (`four-state-selftest`,
`scan-shift-selftest`, `cell-report-selftest`, `equiv-selftest`,
`drc-selftest`, `eco-check-selftest`, `views-selftest`) that feeds it a bad
input and expects it to fail; the clock plan report was seen to fail on a database
without a tree and on a region without flops.
The own checks stand beside the sign-off command and measure what it does not
(clock plan targets, SLVT share, scan shift, four-state reset); they do not
repeat any of its checks.

## Closed and open

Closed: the specification with its derived budgets and a table of each lone
domain reset, the reference model and its vectors, both protocol models, the
full-size RTL of every unit, the testbench with all twelve runs passing,
coverage and mutants in CI, the constraints of both modes, scan chains
stitched by location and put in clock order after the tree, the planned
core_clk trunk within its clock plan, the grid with M6 and M7 straps, routing,
GDS, the whole sign-off in both modes at every corner with SIGNOFF PASS (release 1.4), and
the hand-off views with both of their own checks.
Also closed, each with its record in [runs/](runs/): the locked limits and
the frozen outline, the scan order that cut hold cells from 4,845
([scan_hold](runs/scan_hold.rst)), the ECO stage that fails on any loss of
slack ([eco_hold15](runs/eco_hold15.rst)), the trunk rule's width on M5, the
lane gates' shared enable, the receive command queue bound, the first access
after each reset, the whole-die DRC windows ([drc_full](runs/drc_full.rst)),
release 1.1's routed ECO ([eco_framing](runs/eco_framing.rst)), the
gear change under a lone reset after the gear was agreed (design review, row
24), with three +test=gear steps that fail on release 1.2's RTL, and the
split of the gears at the end of the TS2 exchange (row 31), with four
+test=gear steps that fail on release 1.3's RTL.

Open (each stands in [signoff/pending](signoff/pending), under a key of the
project's own):

- Hold cells: 1,794, above the aim of 1,000; the input ports and
  the register files' inputs need about 1,100 by themselves, which the scan
  order cannot change.
- Hold margin: +9.2 ps at the fast corner on `up_txh_valid`, under the 15 ps
  margin that the flow repairs to before routing. The routed hold pass of
  the ECO stage, which would lift it, has not converged on a database of
  this flow.
- The TX regional gate's 18-cycle bound is checked by a probe outside the
  bench, not in every run, and mutant 29 (the idle count stuck so that TX
  never closes) still survives, because it changes nothing at the ports.
- The EDB class of link_rx changes nothing at the ports, because a K beat at
  the END position gives the same outcome; a mutant that holds it at 0,
  tried by hand outside the sign-off's draw, survives.

Weaknesses known and left as they are:

- The trunk script (flow/cts_trunk.tcl) still asks for the doubled width on
  M5 to M7; the finishing step corrects it.
- The gated share of core_clk flops is just over the plan's 85%.
- The regions are not fenced, so the TX and BUF trees span most of the die.
- A core reset alone needs the partner's reset too.
- A lost word that carried bytes of DW1 and DW2 is filled with 0x00, and for
  one pair of line bytes in 65,025 the header still passes its CRC-16
  (design review, row 27).
- ID still reads 0x55C1_0002, as in release 1.1 (design review, row 30).
- At EB_DEPTH 12, +test=gear fails on release 1.1's and release 1.2's RTL
  alike (not investigated for release 1.4; the release depth is 20).
- A split of the gears costs up to the two sides' U0 recovery periods and
  three hibernate times, and if one side's hibernate time comes near the
  other's U0 recovery period the change is made again and again (seen in a
  scratch two-block bench, design review row 37); the interface
  specification states the rule for HIBERNATE_TICKS.
- The testbench exercises this side's return to gear 3 with equal hibernate
  times and U0 recovery periods on both sides; unequal periods, a long tx
  reset after the change and a late hibernate exit were run only in the
  scratch two-block bench.
- In the +test=gear step with a partner reset, LANE_ERRORS may count 2 as
  this side changes gear under a partner burst that the lane skew cuts at
  different words; the step accepts 0 or 2.
- A gear command taken in the cycle in which the training agrees a gear
  (row 39, reasoned only) is recovered by the return to gear 3.
- A `tx_rst_n` pulse of about 1 ns at the end of a burst can let the framers
  start a filler burst before the reseed (design review, row 34), and a tx
  reset falling on the edge that takes a new gear could change
  `rmmi_tx_gear` as `rmmi_tx_hibern8` falls (row 35, reasoned only).
- The short core reset and the link disable in a gear change (design
  review, rows 32 and 33) were mended and checked in a scratch loopback
  bench only; the testbench has no step for them.
- The router's check of a routed database read afresh finds violations near
  GCell edges that the routing session ended without and that the sign-off's
  routing check does not find ([eco_framing](runs/eco_framing.rst)).
