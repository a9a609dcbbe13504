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

Release 1.0 is commit 60088b1, and it is signed off.
`make signoff` ran the whole sign-off in both modes at every corner on the
signed database and ended
`SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`,
and `make views views-check views-selftest` built the hand-off views from
that database and passed both of their own checks
([release_1_0](runs/release_1_0.rst)).
The layout was built from synthesis to GDS in a fresh clone of 71c480c with
an empty build folder. The clone was then brought forward, commit by commit,
to 60088b1 with `git pull --ff-only`, and `make` redid only the stages
whose inputs changed: the flow's finishing step and the ECO stage.
The first whole sign-off ran at b9bff6f and the views at 60088b1, and
`make signoff` then ran once more on a checkout of 60088b1 itself in that
clone, finding every stage and the ECO current, and ended
`SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` with every own check passing.
The signed database is the ECO stage's metal-free pass on the routed base
database: two scan input port buffers went to their RVT twins to clear hold
misses of up to 3.0 ps ([eco_hold15](runs/eco_hold15.rst)).
The project's own checks (scan shift, four-state, clock plan, cell report,
mutant equivalence) passed on the same database.
Timing of paths through the register files, power and IR drop rest on the
macros' typical-only views and are estimates.
Commits after 60088b1 leave release 1.0's RTL, bench and database scripts as
they are: `make` still rebuilds release 1.0's database, and in a new build of
5faeb19 its sign-off passed again with the same figures and every own check
([eco_framing](runs/eco_framing.rst)).

Release 1.1 is commit 6ce8e51, and it is signed off on its own
configuration (signoff/galliwasp_framing.toml); that commit holds the
scripts that made its database and its sign-off record (rows
`galliwasp-framing` of runs/signoff.csv), and later commits change only
documents and records. It takes a framing set (SHP, SDP, END,
EDB or SLC) with one of its four symbols out of place, flags only the
repaired lane at a deskew realignment, and reads 0x55C1_0002 from ID
(specification, sections Framing sets on receive and Release 1.1). The change
was reviewed before its RTL (design review, rows 19 to 23), and it is a patch
in [eco/](eco/) that `make` applies to a copy of the RTL and bench. It is
made as an ECO on release 1.0's signed database by `make eco-framing`: the
changed registers' cones are copied in (184 cells), 78 dead gates removed,
the hold repair runs at 15 ps (531 cells), and the touched nets are routed
with every other wire held; each round ends with the router's check, and
the nets of a violation beside new wire are mended in place in the next
round, which ended clean in six rounds. `signoff run` on that database ended
`SIGNOFF PASS galliwasp-framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`,
with no cell moved or resized and 1,722 nets rerouted, every own check
passed on it, and `signoff run --release` on the same database ended
`SIGNOFF PASS galliwasp-framing: 30 passed; not applicable: antenna, rebuilt, levels, faults`
([eco_framing](runs/eco_framing.rst)). Its hand-off views were
built by `make views` from that database, and `make views-check
views-selftest` passed on them
([doc/integration.rst](doc/integration.rst), section Release 1.1 views).
Not yet done for release 1.1: a `make signoff` from a clean checkout with an
empty build folder (the database was built in this build folder, from the
cones on, by one `make eco-framing`).

![Release 1.1: the ECO's cells and the nets it routed](runs/galliwasp_framing_routed.png)

The RTL was frozen at commit 3ec1327 (see the specification's section RTL
freeze).
Two changes followed, each with its reason in that section: at 9f21fd5
Recovery starts again when its training stalls for a U0 recovery period,
because a partner burst that started in the first rx_wclk cycle after a lane
reset left the link in Recovery, and at c0e8ec1 a simulation assertion stops
any run in which a link command finds the receive command queue full.

## Targets and results

Figures come from the runs named beside them; each run's record is in
[runs/](runs/).
Figures that rest on the register files' typical-only views are estimates.
Release 1.1's figures come from its sign-off run (`signoff run
signoff/galliwasp_framing.toml --record`) and the own checks run by their
make targets on its database in the same build
([eco_framing](runs/eco_framing.rst)).

| Target | Specification | Release 1.1 | Release 1.0 | Run (release 1.0) |
|---|---|---|---|---|
| Sustained throughput (`packet_cycles`) | at most 460 core cycles per 1,024-byte packet | 459.89 | 459.89 | release run (60088b1), bench +test=workload |
| Acknowledgement latency (`ack_ns`) | at most 50 ns | 31.5 ns | 31.5 ns | release run (60088b1), bench +test=ack |
| Bench runs | all twelve pass | 12 of 12 (the patched bench, with the framing steps) | 12 of 12, also on both netlists from three random starts and all ones | release run (60088b1) |
| Coverage | 90% of lines and branches | 97.3% of lines, 96.4% of branches | 96.5% of lines, 95.7% of branches | release run (60088b1) |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 27 of 30, 19 of 20 (the same survivors: 15, 23, 104 proved equivalent, 29 open) | 27 of 30, 19 of 20; three survivors proved equivalent by `make equiv`, mutant 29 open | release run (60088b1) |
| Setup slack, every mode and corner | not negative | +22.3 ps (func, slow corner, up_rxd_tready to upstream_rx); +166.9 ps in shift (output setup, slow corner) | +23.1 ps (func, slow corner, up_rxd_tready to upstream_rx); +321.7 ps in shift | release run (60088b1) |
| Hold slack, every mode and corner | not negative | +13.6 ps (fast corner, into transmit_queue[1]'s register file write data) | +1.9 ps (fast corner, scan_in[6] to an SI pin), after the ECO's two RVT swaps | release run (60088b1) |
| core_clk insertion and skew | at most 350 ps and 80 ps | 300.6 ps and 42.8 ps | 300.9 ps and 42.8 ps (slow corner, extracted) | `make clock-plan` in the release run (60088b1) |
| Lane clock insertion and skew | at most 350 ps and 80 ps | 198.2 ps and 21.6 ps (tx_wclk), 156.0 ps and 11.8 ps at most (rx_wclk) | 198.1 ps and 21.5 ps (tx_wclk), 155.7 ps and 11.8 ps at most (rx_wclk) | `make clock-plan` in the release run (60088b1) |
| Gated share of core_clk flops | at least 85% | 86.3% (4,542 of 5,260) | 86.3% (4,542 of 5,260) | `make clock-plan` in the release run (60088b1) |
| Gate enable slack | not negative | +205.9 ps setup (TX gate) and +295.8 ps hold at least | +264.0 ps setup and +295.7 ps hold at least, each lane gate's own enable included | `make clock-plan` in the release run (60088b1) |
| SLVT share | at most 32% of cells | 10.7% | 10.8% | `make cell-report` in the release run (60088b1) |
| Utilization | 56% at the floorplan | 59.6% final (outline and placement of release 1.0 kept) | 57.0% at the floorplan (taps and clock gates counted; synthesized cells with scan flops 56.2%), 59.2% final | `make cell-report` in the release run (60088b1) |
| Die area (goal of the locked limits) | at most 16,850 um2 | 16,847 um2 (outline frozen) | 16,847 um2 (158.423 x 106.341 um) | release run (60088b1) |
| Hold cells | (review: under 1,000) | 2,103: release 1.0's 1,572 and 531 from the ECO's repair to 15 ps (open) | 1,572 from the flow (1,473 after the tree, 99 at global route), none added by the ECO (open) | [release_1_0](runs/release_1_0.rst) |
| Static IR drop | at most 3% per rail | 1.51% VDD, 1.21% VSS (estimate) | 1.51% VDD, 1.21% VSS (estimate) | release run (60088b1) |
| Power on the workload | reported | 103.3 mW at the typical corner (estimate) | 103.2 mW at the typical corner (estimate) | release run (60088b1) |
| DRC | clean | sign-off: 0 markers judged in its draw of 36 windows; the platform's deck over the whole die: 122,300 markers, every one in a rule that the sign-off names as broken by stock blocks too ([drc_full](runs/drc_full.rst)) | sign-off: 0 markers in its draw of 36 windows; the platform's deck over the whole die: 122,205 markers, every one in a rule that the sign-off names as broken by stock blocks too ([drc_full](runs/drc_full.rst)) | release run (60088b1); `make drc` on release 1.0's GDS rebuilt at 5faeb19 |
| Port buffers | every switching port | every port buffered | every port buffered | release run (60088b1) |
| RTL comparison | proved | proved: the patched database against the synthesis of the patched RTL | passed with the merged, widened and copied registers listed under `[[retimed]]` | release run (60088b1) |
| Synthesized cells | about 50,000 (estimate) | 38,524 counted by the sign-off in the synthesis of the patched RTL; the ECO copied 184 cells of it into release 1.0's database | 38,843 counted by the sign-off, 35,588 without buffers and ties in the flow's statistics; the count is below the estimate, and the specification corrects its planned size to about 36,000 | release run (60088b1) |
| Hand-off views | built from the signed database, both own checks pass | all built from release 1.1's signed database; abstract check and model check pass (data ports within 8.1 ps optimistic), each check fails on its broken views | all built; abstract check and model check pass (the models read the block's port slacks within 8.1 ps optimistic on the data ports), each check fails on its broken views | `make views views-check views-selftest` in the release run (60088b1) |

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
| `make signoff` | builds release 1.0's GDS and signed database (`make eco-signed`: the ECO stage's metal-free pass at a 1 ps hold target, variant `eco`) and release 1.1's (`make eco-framing`, variant `framing`), then runs `signoff run --record` with signoff/galliwasp.toml and signoff/galliwasp_framing.toml and the project's own checks below on each database; fails if any of them fails |
| `make eco-framing` | release 1.1: applies the patches in eco/ to a copy (`make eco-src`), synthesizes it (`make eco-synth`), copies the changed registers' cones into release 1.0's signed database, repairs hold to 15 ps, routes the touched nets with every other wire held in rounds that end with the router's check and mend in place what it finds beside new wire, fills, extracts and times both modes at every corner (about 90 minutes) |
| `make eco-framing-picture` | the picture of release 1.1's routed database in runs/ (release 1.0's cells, the ECO's cells and the wire of the nets it routed) |
| `make route-check` | the router's own rule check of a routed database (`ROUTE_CHECK_DB`), as a detailed route on it would start from |
| `make scan-shift` | shifts a pattern through all 13 scan chains of the final netlist (Icarus) |
| `make four-state` | RTL from unknown states through reset in Icarus; no control output may stay unknown |
| `make clock-plan` | insertion, skew, gated share and enable slack of every clock at the slow corner |
| `make cell-report` | utilization at the floorplan and final, and the final SLVT share (at most 32%) |
| `make check-floorplan` | the project's floorplan and scan check on the placed design |
| `make equiv` | proves the three mutants that no bench can catch equivalent to the RTL (Yosys and ABC, about 4 minutes, run by `make signoff`) |
| `make drc` | the platform's KLayout deck over the whole signed GDS in 48 flat overlapping windows (outside CI, about 50 minutes at 4 jobs) |
| `make eco ECO_SOURCE_VARIANT=A ECO_VARIANT=B` | hold repair on a routed database: hold cells with an incremental route (`ECO_KIND=route`, the default) or RVT swaps with no wire change (`ECO_KIND=swap`), then extraction and one-corner timing of both modes; fails on any loss |
| `make views`, `make views-check` | hand-off views of release 1.1's signed database and their own checks (see [doc/integration.rst](doc/integration.rst)); release 1.0's with `VIEWS_SOURCE=build/flow/results/asap7/galliwasp/eco VIEWS_SPEF_DIR=build/signoff/galliwasp/parasitics` |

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
GDS, the whole sign-off in both modes at every corner with SIGNOFF PASS, and
the hand-off views with both of their own checks
([release_1_0](runs/release_1_0.rst)).
The closure work closed:

- The locked limits of 50,000 cells and the die-area goal are copied and the
  lock check passes. The floorplan pins the outline frozen with the RTL, so
  the die is 16,847 um2 against the goal of 16,850 um2.
- Hold cells fell from 4,845 to 1,572 and the final utilization from 61.2% to
  59.2%: the chains are put in clock order leaf by leaf after the tree,
  and short links get an RVT launch flop ([scan_hold](runs/scan_hold.rst)).
  The aim of fewer than 1,000 is not reached: the input ports and the
  register files' inputs need about 1,100 cells by themselves, which the scan
  order cannot change.
- The ECO stage routes, extracts and times every corner of both modes before
  it accepts a repair, and fails on any loss of slack
  ([eco_hold15](runs/eco_hold15.rst)). Its metal-free pass gave the signed
  database.
- The trunk rule's doubled width on M5 broke the deck's M5.W.3 on ten trunk
  jogs; the finishing step narrows the rule to the layer's own width before
  the final database and GDS are written.
- The four lane gates share one enable, which the specification now shows is
  sound (one lane command, one registered ready set, MK0 on all lanes only
  after all four PHYs are ready); a bench check in every run holds the lanes
  in step, with PHYs ready on different edges, and the clock plan reports
  each lane gate's own enable.
- The receive command queue: the specification bounds the arrivals against
  the drain (at most three of four entries held), a directed run sends the
  densest link command train, and an RTL simulation assertion stops any run
  in which a command finds the queue full.
- The regional gate's closing is bounded in the specification (18 quiet
  cycles); mutants 15, 23 and 104 are proved equivalent by `make equiv`.
- First access after each reset on its own domain: core and tx passed as
  specified; the lane step failed and was fixed in the RTL at 9f21fd5
  ([lane_reset_recovery](runs/lane_reset_recovery.rst)).
- Whole-die DRC: the 739 front-end markers of the first count were made by
  the stage's windows (cells cut at the clip edge, and cell markers read in
  cell coordinates). The windows are now flat and the count fails on either
  fault; on release 1.0's GDS every one of the 122,205 markers lies in a rule
  that the sign-off names as broken by stock blocks
  ([drc_full](runs/drc_full.rst)).
- Release 1.1's routed ECO pass: a router that reads a routed database anew
  rips up untouched nets (the 89 violations of the stage's old routed pass
  came from that), so every wire that the ECO does not route is held as
  special wire; the router holds special wire to its spacing but not to the
  corner and end-of-line rules, so each round ends with its check, and the
  nets of a violation beside new wire are mended in place in the next round
  as regular nets with their wire. It converged in six rounds (181, 18, 7,
  7, 1, 0) and the sign-off's routing check found nothing
  ([eco_framing](runs/eco_framing.rst)).

Open (each stands in [signoff/pending](signoff/pending) under a key of the
project's own):

- Release 1.1 has not been rebuilt by `make signoff` from a clean checkout
  with an empty build folder; its signed database comes from one
  `make eco-framing` in this build folder, from the cones on.
- Hold cells: 1,572 in release 1.0, above the aim of 1,000 (see above);
  release 1.1's repair to 15 ps adds 531.
- Hold margin: +1.9 ps at the fast corner on the scan_in[6] port path in
  release 1.0. Release 1.1's repair ran to the stage's 15 ps target (16 ps
  before routing), and its sign-off reads +13.6 ps at the fast corner, into
  a register file's write data: one endpoint under the target.
- The TX regional gate's 18-cycle bound is checked by a probe outside the
  bench, not in every run, and mutant 29 (the idle count stuck so that TX
  never closes) still survives, because it changes nothing at the ports.
- The EDB class of link_rx changes nothing at the ports, because a K beat at
  the END position gives the same outcome; a mutant that holds it at 0,
  tried by hand outside the sign-off's draw, survives.

Weaknesses known and left as they are:

- The trunk script (flow/cts_trunk.tcl) still asks for the doubled width on
  M5 to M7; the finishing step corrects it, and the script changes at the
  next rebuild from the clock tree.
- The gated share of core_clk flops is 86.3%, just over the plan's 85%.
- The regions are not fenced, so the TX and BUF trees span most of the die.
- Three-bit lane word counts limit how far a lane can slip.
- Release 1.0 needs exact framing symbols, so a lost word on SHP, SDP or END
  costs a Recovery; release 1.1 changes that.
- The router's check of a routed database read afresh finds 478 violations
  on release 1.0 (end-of-line keep-out, spacing and corner spacing on M2 to
  M4) that the routing session itself ended without and that the sign-off's
  routing check does not find. All lie within 40 nm of the edges of the
  0.57 um GCells in which the router worked; the ECO's route leaves them
  where they involve no net that it routes, and 37 of one net with itself
  remain on release 1.1 ([eco_framing](runs/eco_framing.rst)).
- The ECO's stamps record every ECO setting together, so a change to a route
  setting also reruns the cones and the patch session (same result, about
  20 minutes more).
- A core reset alone needs the partner's reset too.
- A burst lost at a lane reset costs one U0 recovery period (1 ms by default)
  before the link is back in U0.
- packet_cycles is 459.89 against the limit of 460.
