Release 1.4: the gear change split at the end of the TS2 exchange
=================================================================

Release 1.4 is commit c72874a, and it is signed off (section Sign-off). It
holds release 1.3's mend of design review row 24 and mends row 31: a lone
tx or lane reset, or a link disable, on one side during its TS2 exchange
after the other side had ended its own with a new gear agreed left the two
sides at different gears, and both restarted Recovery every U0 recovery
period at their own gears until a core reset. The repair adds registers, so
the database was built anew from synthesis.

Cause and repair
----------------

RECOVERY_CONFIG went to RECOVERY_STALL on a lone reset, and the link disable
applied outside the gear change states, so one side dropped an agreement on
which the other had already acted. No rule at one side's end of the
exchange can tell whether the other side has ended its own, and a rule that
commits earlier moves the same split to the partner. Nothing brought a side
back from a gear at which it received nothing.

The first form of the repair (f92424d) returned a side to the gear from
before the change when its training after the change had heard no burst
for a U0 recovery period. Its review, in a scratch bench of two blocks
connected lane to lane in which a burst is received only if it starts and
stays at the receiver's gear, found three ways in which that form split the
two sides for good where the RTL before it recovered (design review, rows
36 to 38): a side disabled or in a long tx reset after the change hears the
other's burst and keeps the new gear while the other returns, hibernate
exits that differ by about a U0 recovery period, and unequal U0 recovery
periods. Hearing the partner does not show that the partner hears this
side.

The repair (80e5d70) makes gear 3 the one gear that every side returns to.
Training at any other gear that has not ended when the U0 recovery period
expires, in the TS1 or the TS2 phase, takes the side through GEAR_STALL and
hibernate to gear 3, and gear 3 is left only by a change that both sides
agree. Two split sides therefore meet at gear 3, where the training sets
still carry the target gear, and make the change again. The layout run
started at f92424d was stopped in its finishing step for this, and the run
below is the second.

The same scratch bench on 80e5d70, with U0_RECOVERY_TICKS 20,000 and
HIBERNATE_TICKS 1,000 on both sides unless named:

.. list-table::
   :header-rows: 1

   * - Case
     - f92424d
     - 80e5d70
   * - plain change to gear 2
     - U0 at gear 2
     - U0 at gear 2 after 2.0 us
   * - CONTROL[0] cleared on one side in GEAR_STALL, set 60 us later
     - split at 363 us
     - U0 at gear 2, 24.6 us after the enable
   * - tx reset of 20.6 ns on one side in its TS2 exchange
     - U0 at gear 2
     - U0 at gear 2 after 42.2 us
   * - tx reset of 30 us as one side leaves GEAR_HOLD
     - split
     - U0 at gear 2, 33.4 us after the reset
   * - tx reset of 19.8 or 20.0 us in GEAR_HOLD
     - split
     - U0 at gear 2 after 24.5 and 24.3 us
   * - U0 recovery periods of 40 and 10 us, 3 us tx reset in GEAR_STALL
     - split
     - U0 at gear 2 after 44.6 us
   * - HIBERNATE_TICKS 20,900 or 25,000 on one side, or 100 and 20,000
     - split, or changes without end
     - changes without end, no U0 in 400 us
   * - HIBERNATE_TICKS 0 on both sides
     - U0
     - U0 at gear 2 after 1.1 us

The unequal hibernate times break the rule that the specification now
gives for HIBERNATE_TICKS (well below the other side's U0 recovery period),
and the link then changes again and again at gear 3 and the new gear rather
than staying split.

The testbench
-------------

The partner model follows the same rule, can reach its TS2 phase late or
hold its Recovery burst until it has received eight training sets, and
drops a burst at a gear other than its own (9d638cf, 27f42ba). Four steps
were added to +test=gear, in mid-traffic, with U0_RECOVERY_TICKS 9,000 and
HIBERNATE_TICKS drawn from 1,000 to 3,000:

.. list-table::
   :header-rows: 1

   * - Step
     - Gears on ``rmmi_tx_gear``
     - Time to U0 (bound)
     - RECOVERY_COUNT
   * - lane reset after the partner ended the exchange from HS-G2 to HS-G1
     - 2, 3, 1
     - 12.85 us (25.84)
     - +3
   * - tx reset after the partner ended the exchange from HS-G1 to HS-G2
     - 1, 3, 2
     - 12.66 us (26.06)
     - +3
   * - link disabled after the partner ended the exchange from HS-G2 to HS-G1
     - 2, 3, 1
     - 14.83 us (29.98)
     - +4
   * - partner reset after this side ended the exchange from HS-G3 to HS-G1
     - 3, 1, 3, 1
     - 20.82 us (27.90)
     - +4

The bound is a plain change plus the two sides' U0 recovery periods, three
hibernate times and 2 us. In the first three steps the partner ends its
exchange first, and the reset or disable on this side falls within 3 ns of
the partner's sixteenth TS2, so this side stays at the old gear and must
itself return to gear 3. They start from gear 2 or 1, because a side left
at gear 3 has nothing to return from. Each step checks that both sides end
in U0 at the new gear, that ``rmmi_tx_gear`` changed only in hibernate,
that STATUS shows 6 during this side's return, the RECOVERY_COUNT above,
and that nothing was lost, repeated or delivered stale.

Run one at a time on release 1.3's RTL (1d13f0f), each step failed, for
example::

    link not back in U0 31.6 us after the split: STATUS 00030011, rmmi_tx_gear 1, partner at gear 3 in Recovery after 1 returns

Those single-step runs used a scratch copy of the bench with a plusarg that
selects one step, which is not committed; the whole run stops at the first
step with the same message. The step of release 1.3 with a tx reset in
hibernate now queues two data packets each way once the lanes hibernate,
so data is still queued at the reset from every start; run alone on
release 1.2's RTL it still fails (``gear changed from 3 to 2 outside
hibernate``). +test=gear now simulates about 165 us, against 42 us before.

Build
-----

The build ran in a clone of the project beside the locked limits. Every
stage from synthesis ran at 80e5d70, at the pinned thread counts (4, and 12
for global and detailed routing), on a machine with 15 cores. At the
release commit, which adds only the bench and documents, ``make signoff``
found every stage current.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - What it gave
   * - synthesis
     - 0.9 min
     - 38,761 cells in the flow's statistics (35,621 without buffers and
       ties, 12 macros), 38,749 in the sign-off's size check
   * - floorplan
     - 0.7 min
     - the frozen die of 158.423 x 106.341 um, 56.8% with taps at the
       floorplan
   * - placement
     - 5.4 min
     - timing-driven, scan stitched by location
   * - clock tree
     - 2.9 min
     - chains in clock order, hold repair to 15 ps (1,604 hold buffers)
   * - global route
     - 3.5 min
     - no overflow, 308,442 um, 190 hold buffers, worst setup +2.5 ps
   * - detailed route
     - 15.8 min
     - 12,747 violations after the first pass, then 1,215, 543, 22, 1, 1,
       0; 428,598 vias
   * - finishing, GDS, ECO stage
     - about 15 min
     - no cell changed, no wire routed

The ECO stage timed each corner and mode in a session of its own::

    corner mode    setup_was   setup_ps   hold_was    hold_ps  short  slew  cap
    SS     func        19.51      19.51      21.43      21.43      0     0    0
    SS     shift      192.33     192.33      39.48      39.48      0     0    0
    TT     func       193.15     193.15      15.33      15.33      0     0    0
    TT     shift      297.19     297.19      21.84      21.84      0     0    0
    FF     func       279.80     279.80       9.20       9.20      0     0    0
    FF     shift      357.87     357.87      11.66      11.66      0     0    0
    ECO PASS: no corner or mode lost slack, hold is at least 0.5 ps at FF, no wire was routed and every net is still routed

Sign-off
--------

``make signoff`` at the release commit ran
``signoff run signoff/galliwasp.toml -j 8 --record`` on the signed
database::

    PASS  slack        42 of 42 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 727 s
    PASS  drc          3 of 3 items passed, 761 s
    PASS  bench        20 of 20 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 969 s
    SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every bench run passed on the RTL and on both netlists from three random
starts and from all ones, the hibernate step from seed3 included, so the
two gatesim rows of release 1.3 came out of signoff/pending.

``signoff run --release -j 8`` then ran on the same database in the same
clone, with the record that the run above wrote::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galliwasp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier ``make signoff`` in the same clone at 80e5d70, with release
1.3's bench, ended SIGNOFF OPEN on the same database, open only on those
two gatesim rows, with the same layout figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (record release_1_3)
     - Release 1.4
   * - setup, func, slow corner
     - +21.4 ps
     - +19.5 ps (``up_rxd_tready`` to upstream_rx.beat_index[8])
   * - setup, shift, slow corner
     - +202.8 ps
     - +192.3 ps
   * - hold, slow / typical / fast corner
     - +7.6 / +5.2 / +3.7 ps
     - +21.4 / +15.3 / +9.2 ps (``up_txh_valid`` into upstream_tx at the
       fast corner)
   * - hold buffers
     - 1,699 (1,499 after the tree, 200 at global route)
     - 1,794 (1,604 after the tree, 190 at global route)
   * - synthesized cells (size check)
     - 38,593
     - 38,749
   * - cell area
     - 6,310.9 um2
     - 6,330.6 um2
   * - signal wire
     - 231,607 um
     - 233,640 um
   * - IR drop VDD, VSS
     - 1.47%, 1.21% (estimate)
     - 1.47%, 1.21% (estimate)
   * - power on the workload
     - 103.4 mW (estimate)
     - 103.5 mW (estimate)
   * - coverage, lines and branches
     - 98.1%, 97.0%
     - 98.2%, 97.2%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 15, 23, 29 and 105)
   * - ``packet_cycles``, ``ack_ns``
     - 459.89, 31.5 ns
     - 459.89, 31.5 ns

The fast-corner hold is better than in release 1.3 and the setup a little
worse, from a new placement; the paths were not traced further.

Own checks
----------

``make signoff`` then ran the project's own checks on the signed database,
and each passed: SCAN PASS (13 chains, 7,944 flops, 873 shifts, chains of
654 to 673 core_clk flops, 130 tx_wclk flops and 634 on each lane),
FOURSTATE PASS, CLOCK PLAN PASS (core_clk 306.6 ps of insertion and 50.2 ps
of skew, tx_wclk 191.3 and 17.2 ps, rx_wclk at most 161.6 and 12.3 ps, 4,545
of 5,280 core_clk flops gated (86.1%), enable slack at least +140.3 ps setup
(the RX gate) and +301.3 ps hold), the cell report (56.8% at the floorplan,
59.1% final, SLVT 12.3%) and ``make equiv equiv-ports equiv-selftest`` (the
three mutants 15, 23 and 105 proved equivalent in their modules, and the
self-test caught its known differences).

``make views views-check views-selftest`` built every view from the signed
database and the sign-off's extraction of it. LEF CHECK PASS (626 pins
against 626 ports, 14 VDD and 15 VSS M9 straps, obstructions over the whole
die on M1 to M9) and MODEL CHECK PASS for all five models, the data ports
within 8.2 ps optimistic; the self-test caught every broken view. The
integration notes give the model differences (section Release views).

``make drc`` (8 jobs) on the signed GDS counted 121,958 markers in 18
rules, every one of them a rule that the sign-off names as broken by stock
blocks (record drc_full).

The floorplan check on the placed database read::

    PASS utilization: DIE_AREA 0 0 158.423 106.341, CORE_AREA 1.08 1.08 157.302 105.030, die 158.423 x 106.341 um; synthesized cells with scan flops and macros fill 56.0 percent of the core
    PASS chains: 7944 scan flops on 13 chains of 654 670 660 658 655 673 654 654 130 634 634 634 634

The routed picture in runs/galliwasp_routed.png is the flow's final report
of this build's base variant, which the ECO stage left unchanged.

Not run or left open
--------------------

- The testbench runs this side's return with equal hibernate times and U0
  recovery periods on both sides. Unequal periods, a long tx reset after
  the change and a late hibernate exit ran only in the scratch two-block
  bench, which is not part of the project.
- In the step with a partner reset, LANE_ERRORS may count 2 as this side
  changes gear under a partner burst that the lane skew cuts at different
  words; the step accepts 0 or 2, and the count was not traced further.
- The short core reset and the link disable in a gear change (rows 32 and
  33) have no testbench step. A filler burst after a tx reset of about 1 ns
  (row 34) and a tx reset on the edge that takes a new gear (row 35,
  reasoned only) stay open. Rows 39 and 40, which the return to gear 3
  covers, were reasoned only and not simulated.
- Hold at the fast corner is +9.2 ps, under the 15 ps margin that the flow
  repairs to before routing, and hold buffers stay above the aim of 1,000
  (1,794).
- The two Murphi models (``make model``) were not rerun. Neither models the
  gear change.
