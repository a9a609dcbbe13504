Release 1.3: the gear change under a lone reset, built from synthesis
=====================================================================

Release 1.3 is commit 1d13f0f, and it is not signed off (section
Sign-off). It mends the fault of design review
row 24: once both sides' training had agreed a new gear, a lone lane or tx
reset sent this side to Recovery at the old gear while the partner changed
its PHY, and a tx reset just before the new gear crossed into tx_wclk let
``rmmi_tx_gear`` change with ``rmmi_tx_hibern8`` low. The repair adds
registers (the gear reported back from the lane side and a flag after a tx
reset), so the database was built anew from synthesis and not made as an
ECO.

Cause and repair
----------------

GEAR_STALL and GEAR_HIBERNATE went to RECOVERY_STALL on any lone reset, and
``tx_gear`` was loaded only on the way into GEAR_HOLD, so the agreed change
was dropped. tx_fifo applied any settled gear from the core whatever the
framers did. In the repair (aca3bdc), the gear states go on through a lone
reset, a tx reset in hibernate returns to GEAR_HIBERNATE, which waits for
the stall that the reset gives before it takes hibernation again, the lane
side takes a new gear only on an edge that keeps every framer in hibernate,
and GEAR_HOLD ends only when the gear reported back (``lane_gear``) is the
new one.

A review of that version worked cases through it and found two regressions
of its rule that the core's gear follows the reported one (design review,
rows 32 and 33): a ``core_rst_n`` pulse shorter than a tx_wclk period at
gear 1 could pass unseen on tx_wclk and leave gear 1 in use, and a link
disable a few ns into GEAR_HOLD sent the old gear after the new one while
the lanes still hibernated. In 3930e03 the core keeps its own gear for
STATUS and the training, sends the lanes gear 0 from a core reset to the
end of the transmit FIFO flush (taken as gear 3 at once), finishes an agreed
change before it disables the link, and holds the stall command through a
tx reset in GEAR_STALL. The first layout run, started at aca3bdc, was
stopped in detailed routing for this, and the run below is the second.

In a scratch loopback bench of the review, one block driving its own
receive lanes, 3930e03 passed 1,860 runs of a tx reset (1 to 300 ns, 0 to
80 ns into each gear state, HIBERNATE_TICKS 1,000 and 2), every short core
reset at gear 1 (1 to 20 ns) ended at gear 3, and every link disable in a
gear state ended at the new gear. Lane resets of 300 ns with HIBERNATE_TICKS
0 or 2 lost their MK0 and needed one more U0 recovery period, as the
specification allows; spot checks with a 20,000-tick period passed.

The testbench
-------------

Three steps were added to +test=gear (1fedfb4), each in mid-traffic and
each followed by a change back to gear 3: a lane reset and a tx reset within
40 ns after this side ends its burst with STATUS at 6, and a tx reset with
the lanes in hibernate three tx_wclk edges before the gear would change.
The partner model now drops a burst at a gear other than its own. On
release 1.2's RTL the sign-off's bench run failed at the first step::

    fail run/test=gear: BENCH FAIL gear at 76682000 ps (lane reset at the burst end of a gear change to HS-G2): link not back in U0 62.5 us after the reset: STATUS 00000031, rmmi_tx_gear 3, partner at gear 2 in Recovery after 4 Recovery entries

Run one at a time on that RTL, the tx reset steps failed with
``rmmi_tx_gear`` 3 against the partner's gear 1, and with ``gear changed
from 3 to 2 outside hibernate (hibernate 0000)``. Those single-step runs
used a draft of the steps from before their last edit, and were not
repeated on the committed bench. On the release RTL the three steps end
in U0 at the new gear 1.95, 2.43 and 1.95 us after the reset, with two
Recovery entries each.

Build
-----

The build ran in a clone of the project beside the locked limits, whose
build folder was empty before the stopped run at aca3bdc. Every stage from
synthesis ran again at 3930e03, at the pinned thread counts (4, and 12 for global and
detailed routing), on a machine with 15 cores. At the release commit, which
adds only the bench and documents, ``make signoff`` found every stage
current.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - synthesis
     - 1.1 min
     - 38,605 cells in the flow's statistics (35,447 without buffers and
       ties, 12 macros), 38,593 in the sign-off's size check
   * - floorplan
     - 1.3 min
     - the frozen die of 158.423 x 106.341 um, 56.7% with taps at the
       floorplan
   * - placement
     - 5.5 min
     - timing-driven, scan stitched by location
   * - clock tree
     - 3.0 min
     - chains in clock order, hold repair to 15 ps (1,499 cells named
       ``hold*`` after the step)
   * - global route
     - 4.1 min
     - no overflow, 306,349 um, 200 hold cells
   * - detailed route
     - 16.6 min
     - 12,138 violations after the first pass, then 1,059, 521, 12, 2, 2,
       0; 427,434 vias
   * - finishing, GDS, ECO stage
     - about 15 min
     - no cell changed, no wire routed

The ECO stage timed each corner and mode in a session of its own::

    corner mode    setup_was   setup_ps   hold_was    hold_ps  short  slew  cap
    SS     func        21.38      21.38       7.61       7.61      0     0    0
    SS     shift      202.82     202.82      40.60      40.60      0     0    0
    TT     func       192.96     192.96       5.22       5.22      0     0    0
    TT     shift      311.12     311.12      23.19      23.19      0     0    0
    FF     func       286.56     286.56       3.65       3.65      0     0    0
    FF     shift      363.62     363.62      11.29      11.29      0     0    0
    ECO PASS: no corner or mode lost slack, hold is at least 0.5 ps at FF, no wire was routed and every net is still routed

Sign-off
--------

``make signoff`` at the release commit ran
``signoff run signoff/galliwasp.toml -j 8 --record`` on the signed
database::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 113 s
    FAIL  gatesim      22 of 24 items passed, 696 s
            fail synth/test=gear: fails from seed3: BENCH FAIL gear at 37871941 ps (tx reset in hibernate before the gear change to HS-G2): 2 data packets to the partner and 0 from it still queued at the reset
            fail final/test=gear: fails from seed3: (the same line)
    SIGNOFF FAIL galliwasp (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The step checks, before it pulses the reset, that data packets are still
queued both ways, so that the reset falls in mid-traffic. From random start
seed3 the netlists trained at a different time, and the partner's packets
had drained by the time the lanes hibernated, so the step stopped on that
check and did not judge the design. The RTL runs of the bench and every
other start on both netlists passed. The bench needs the step to queue its
traffic closer to the reset, and that change and a new sign-off are the
next work. The two items stand in signoff/pending, and
``signoff run --release`` was not run, because its bars allow nothing open.

An earlier ``make signoff`` in the same clone at 3930e03, with release
1.2's bench, ended ``SIGNOFF PASS galliwasp: 28 passed`` on the same
database, with the same layout figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (record release_1_2)
     - Release 1.3
   * - setup, func, slow corner
     - +16.9 ps
     - +21.4 ps (``up_rxd_tready`` to upstream_rx.beat_index[8])
   * - setup, shift, slow corner
     - +198.5 ps
     - +202.8 ps (output setup, ``core_rst_n`` to ``up_txd_tready``)
   * - hold, slow / typical / fast corner
     - +11.6 / +6.9 / +0.9 ps
     - +7.6 / +5.2 / +3.7 ps (``scan_in[5]`` to an SI pin)
   * - hold cells named ``hold*``
     - 1,798 (1,603 after the tree, 195 at global route)
     - 1,699 (1,499 after the tree, 200 at global route)
   * - synthesized cells (size check)
     - 38,681
     - 38,593
   * - cell area
     - 6,305.5 um2
     - 6,310.9 um2
   * - signal wire
     - 231,310 um
     - 231,607 um
   * - IR drop VDD, VSS
     - 1.48%, 1.21% (estimate)
     - 1.47%, 1.21% (estimate)
   * - power on the workload
     - 103.4 mW (estimate)
     - 103.4 mW (estimate)
   * - coverage, lines and branches
     - 97.7%, 96.7%
     - 98.1%, 97.0%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 15, 23, 29 and 105)
   * - ``packet_cycles``, ``ack_ns``
     - 459.89, 31.5 ns
     - 459.89, 31.5 ns

The repair costs about 20 flops. Setup and hold both read a few ps better
than in release 1.2, on the same kinds of path, from a new placement; the
paths were not traced further.

Own checks
----------

``make signoff`` then ran the project's own checks on the signed database,
and each passed: SCAN PASS (13 chains, 7,943 flops, 869 shifts, chains of
653 to 669 core_clk flops, 130 tx_wclk flops and 634 on each lane),
FOURSTATE PASS, CLOCK PLAN PASS (core_clk 318.1 ps of insertion and 57.8 ps
of skew, tx_wclk 186.7 and 22.8 ps, rx_wclk at most 162.1 and 14.6 ps, 4,545
of 5,279 core_clk flops gated (86.1%), enable slack at least +202.6 ps setup
and +311.8 ps hold), the cell report (56.7% at the floorplan, 59.0% final,
SLVT 11.6%) and ``make equiv equiv-ports equiv-selftest`` (the three
mutants 15, 23 and 105 proved equivalent in their modules, and the
self-test caught its known differences).

``make views views-check views-selftest`` built every view from the signed
database and the sign-off's extraction of it. LEF CHECK PASS (626 pins
against 626 ports, 14 VDD and 15 VSS M9 straps, obstructions over the whole
die on M1 to M9) and MODEL CHECK PASS for all five models, the data ports
within 8.5 ps optimistic; the self-test caught every broken view. The
integration notes give the model differences (section Release views).

``make drc`` (6 jobs) on the signed GDS counted 121,752 markers in 19
rules, every one of them a rule that the sign-off names as broken by stock
blocks (record drc_full).

The floorplan check on the placed database read::

    PASS utilization: DIE_AREA 0 0 158.423 106.341, CORE_AREA 1.08 1.08 157.302 105.030, die 158.423 x 106.341 um; synthesized cells with scan flops and macros fill 56.0 percent of the core
    PASS chains: 7943 scan flops on 13 chains of 653 669 655 663 667 661 655 654 130 634 634 634 634

The routed picture in runs/galliwasp_routed.png is the flow's final report
of this build's base variant, which the ECO stage left unchanged.

Not run or left open
--------------------

- The sign-off failed on one bench step's precondition on both netlists
  from seed3 (section Sign-off), and the release run was not made.
- The short core reset and the link disable in a gear change (rows 32 and
  33) have no testbench step; they were checked only in the scratch
  loopback bench.
- A lone reset while this side still sends TS2, after the partner has ended
  its own exchange with the new gear, still splits the gears (row 31). A
  filler burst after a tx reset of about 1 ns (row 34) and a tx reset on the
  edge that takes a new gear (row 35, reasoned only) stay open.
- Hold at the fast corner is +3.7 ps on one scan input, under the 15 ps
  margin that the flow repairs to before routing, and hold cells stay above
  the aim of 1,000 (1,699).
- The two Murphi models (``make model``) were not rerun. Neither models the
  gear change.
