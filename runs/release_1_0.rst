Release run: pinned outline, last fixes, the whole sign-off and the views
=========================================================================

This is the run of release 1.0, commit 60088b1: the signed
database passed the whole sign-off, every own check, and both own checks of
the hand-off views.

Build
-----

The floorplan now pins the outline frozen with the RTL (DIE_AREA
``0 0 158.423 106.341``, CORE_AREA ``1.08 1.08 157.302 105.030``, 71c480c)
instead of deriving it from CORE_UTILIZATION 56, which had grown the die to
16,863 um2 with the synthesized area. The floorplan check reads the pinned
outline and still requires the synthesized cells, scan flops counted, to fill
56% of the core within a point: it passed at 56.2% on this build and failed
on the c0e8ec1 database (die 158.501 x 106.393 um), as it should.

``make signoff`` ran in a fresh clone of 71c480c with an empty build folder,
so the layout was built from synthesis to GDS from committed files alone, at
the pinned thread counts (4, and 12 for routing).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - synthesis
     - 2.2 min
     - 38,855 cells, the same netlist as the c0e8ec1 build
   * - floorplan
     - 2.5 min
     - die 158.423 x 106.341 um = 16,847 um2; synthesized cells fill 56.2%
       of the core, 57.0% with taps at the floorplan
   * - placement
     - 17.5 min
     - timing-driven; scan stitched by location
   * - clock tree
     - 6.0 min
     - chains put in clock order (548 links between leaves), 1,464 launch
       flops swapped to RVT, 1,473 hold cells
   * - global route
     - 8.1 min
     - no overflow, 311,142 um; 99 hold cells
   * - detailed route
     - 49.0 min
     - 12,369 violations after the first pass, then 1,250, 668, 26, 9, 3, 3,
       0; 432,213 vias
   * - finishing and GDS
     - 5.2 min
     - setup +19.5 ps in the flow's own final report

First sign-off
--------------

The whole sign-off on that build (71c480c) failed on three checks::

    FAIL  slack        36 of 42 items passed, 207 s
            fail hold/func/SS: -0.002741 ns (at least 0), scan_in[4] to link_tx.stage2_data[1][30]$_DFFE_PP_/SI; 1 of 16937 endpoints miss
            fail hold/func/TT: -0.000263 ns (at least 0), scan_in[6] to upstream_tx.header_words[66]$_DFF_P_/SI; 1 of 16937 endpoints miss
            fail hold/func/FF: -0.002998 ns (at least 0), scan_in[6] to upstream_tx.header_words[66]$_DFF_P_/SI; 1 of 16937 endpoints miss
            (and the same three in shift mode)
    FAIL  drc          3 of 4 items passed, 1313 s
            fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (74.08, 69.30) in galliwasp, (74.08, 69.78) in galliwasp
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row galliwasp:goals:die_area_um2: remove the row
    SIGNOFF FAIL galliwasp (not signed off): 25 passed; failed: drc, slack, goals

Every other check passed, setup at +23.1 ps (SS func), and the own checks
passed on the same database (SCAN PASS, FOURSTATE PASS, CLOCK PLAN PASS with
86.3% gated, SLVT 10.8%, equiv).

Causes and fixes
----------------

- Goals: the die is 16,847 um2, inside the 16,850 um2 goal, so the pending
  row was removed (3828f34).
- Hold: each failing path runs from a scan input port through its port
  buffer straight into the first flop's SI pin. Its input budget counts from
  the mean core_clk arrival, which sign-off finds at each corner on its own
  (at SS a flop in the RX region at 233.8 ps), while the capturing flops sit
  on the TX and BUF trees, which arrive 48 ps later there. The flow's last
  hold repair is at global route; its final report read -0.75 ps on the same
  path with another reference flop, and nothing repairs after routing. The
  ECO stage is the step for this: its routed pass did not converge on this
  database (record eco_hold15, third job), and its metal-free pass swapped
  the two port buffers to RVT.
- DRC: the 48 nm wide M5 shape is a jog of the trunk net
  ``core_clk_sm_tap_delay5183``. The trunk's non-default rule
  (flow/cts_trunk.tcl) doubles the width on M5 to M7, and the deck forbids
  an even multiple of the minimum width across a wire on those layers. Seven
  trunk nets had ten such jogs on M5, none on M6 or M7. The finishing step
  now gives the rule each layer's own width there before the final database
  and GDS are written (flow/final_pre.tcl, b9bff6f): the wires stay on their
  tracks with the rule's double spacing and become 24 nm wide. The tree
  script itself still asks for the double width, so the fix at the source
  waits for the next rebuild from the clock tree.

Signed database
---------------

The clone was brought forward to each fix in turn (``git pull --ff-only``),
so that it stayed a clean checkout of one commit, and ``make`` redid only
the stages whose inputs changed: the finishing step (trunk rule narrowed,
b9bff6f) and the ECO stage. The routed ECO pass on this database did not
converge, and the metal-free pass swapped ``scan_in_buffer_4`` and
``scan_in_buffer_6`` to RVT and passed the stage's own comparison (record
eco_hold15, third job and Metal-free pass). Its result, variant ``eco``, is
the signed database, and the sign-off configuration reads it.

Whole sign-off
--------------

``make signoff`` in the same clone at b9bff6f (dc42258 was pulled while it
ran; it changes only the ECO stage's defaults in flow/eco.mk, which the
sign-off command does not read, and the own checks and views ran at
dc42258)::

    PASS  slack        42 of 42 items passed, 322 s
    PASS  drc          3 of 3 items passed, 1554 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - c0e8ec1 build (record signoff_closure)
     - This run
   * - setup, func, slow corner
     - +19.0 ps
     - +23.1 ps (up_rxd_tready to upstream_rx.up_rxd_tkeep[0])
   * - setup, shift
     - +312.2 ps
     - +321.7 ps
   * - hold, slow / typical / fast corner
     - not recorded / not recorded / +6.3 ps
     - +9.4 / +8.0 / +1.9 ps (scan_in[4] and scan_in[6] to SI pins)
   * - hold cells from the flow
     - 1,622
     - 1,572 (1,473 after the tree, 99 at global route)
   * - cell area
     - 6,344 um2
     - 6,345 um2
   * - signal wire
     - 234,790 um
     - 235,605 um
   * - die
     - 158.501 x 106.393 um (16,863 um2)
     - 158.423 x 106.341 um (16,847 um2)
   * - IR drop VDD, VSS
     - 1.55%, 1.37%
     - 1.51%, 1.21% (estimate)
   * - power on the workload
     - 103.1 mW
     - 103.2 mW (estimate)
   * - coverage, lines and branches
     - 96.5%, 95.7%
     - 96.5%, 95.7%
   * - mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 15, 23, 29 and 104)

Own checks
----------

``make signoff`` then ran the project's own checks on the signed database,
and each passed: SCAN PASS (13 chains, 8,044 flops, 865 shifts on the
signed netlist), FOURSTATE PASS, CLOCK PLAN PASS (core_clk 300.9 ps
insertion and 42.8 ps skew, tx_wclk 198.1 and 21.5 ps, rx_wclk at most
155.7 and 11.8 ps, 4,542 of 5,260 core_clk flops gated (86.3%), enable slack
at least +264.0 ps setup and +295.7 ps hold), the cell report (57.0% at the
floorplan, 59.2% final, SLVT 10.8%) and ``make equiv equiv-ports
equiv-selftest``. The clock plan report of the signed database was written
under the base variant's report folder, because the target names its report
by the flow variant.

The whole-die DRC (``make drc``) was not run on the release GDS; its last
count is that of the c0e8ec1 build (record drc_full).

The routed picture in runs/galliwasp_routed.png is the flow's final report
of this build's base variant; the signed database differs from it only in
the flavour of two port buffers.

Views
-----

``make views`` first ran in the same clone at dc42258 on the signed database and
the sign-off's extraction of it, and built every view (GDS, abstract LEF,
netlist, SPEF at three corners, five timing models with their min copies,
five stand-alone SDCs and the clock plan report). Then
``make views-check views-selftest``:

- LEF CHECK PASS: 158.423 by 106.341 um, 626 pins against 626 ports (339 on
  the east M4, 180 on the west M4, 77 on the north M5, 28 on the south M5),
  14 VDD and 15 VSS M9 straps each inside a pin shape, obstructions over the
  whole die on M1 to M9.
- MODEL CHECK PASS for func TT, func FF and shift FF, and MODEL CHECK FAIL
  for func SS and shift SS, one miss each::

      miss: up_rxd_tready hold: block 59.1 ps, model 71.5 ps (+12.4)

  The model read that port 12.4 ps more optimistic for hold than the block,
  against the 10 ps allowed, and 11.5 ps more pessimistic for setup, so its
  data arrived about 12 ps later through the model. The model's SDC kept the
  BUFx4 driver on every data input, so the model's arcs held the driver's
  delay into each input's load, and the wrapper's own BUFx4 added it again;
  ``up_rxd_tready`` has the largest such load.

At 60088b1 the models are written with no driver on any port, and
``make views views-check`` rebuilt the SDCs and models and passed every
check (the flat block's slack files were kept):

- LEF CHECK PASS, as above.
- MODEL CHECK PASS for all five models. The data ports now read within
  8.1 ps optimistic for setup (rmmi_tx_data0[11] at SS, from the clock pin's
  driver) and 3.2 ps for hold; the scan inputs, which read up to 24.1 ps
  optimistic for hold before, read 3.8 ps at most.
- ``make views-selftest`` on the new models: a moved pin, a missing pin, a
  missing M8 obstruction, supply pins on M8, a model with reg_req 100 ps late
  and a missing model were each caught.

The tolerance was not changed. doc/integration.rst gives each model's
spread.

Not checked
-----------

- The whole-die DRC of the release GDS (``make drc``), see Own checks.
- Whether the 89 violations that the routed ECO pass left were already in the
  router's view of the source: ``drt::check_drc`` on the source was stopped
  by the machine while three routers ran.

Sign-off at the release commit
------------------------------

The clone was then checked out at 60088b1 itself and ``make signoff`` ran
again. ``make`` found every flow stage and the ECO stage current, and::

    SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed again (SCAN PASS, FOURSTATE PASS, CLOCK PLAN PASS,
the cell report and ``make equiv equiv-ports equiv-selftest``), with the
figures above.
