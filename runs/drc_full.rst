DRC of the whole die with the platform's deck
=============================================

The sign-off judges a random draw of 36 of the die's 176 windows in each
run. ``make drc`` runs the platform's KLayout deck on the whole final GDS as
the last flow stage, outside CI, and counts its markers. The sign-off stays
the verdict.

Running the deck
----------------

The deck was first run unchanged on the whole 43bd9f8 GDS. In its deep mode
it reached GATE.S.2 (a sized gate layer against the gate layer) in about ten
minutes and had not left it 65 minutes later, at 14 GB. A copy switched to
tiled flat mode (20 um tiles, 4 threads) reached the same rule after 25
minutes on one thread and was stopped too. The stage therefore cuts the GDS
into 48 windows of 20 um that overlap by 2 um, runs the unchanged deck on
each, and counts each marker in the one window whose inner box holds its
centre.

First count: 4,681 markers, made by the windows
-----------------------------------------------

On the build of c0e8ec1 the stage counted 4,681 markers, 739 of them on
front-end layers (V0.W.1, V0.LIG.A.1, LIG.W.1, LIG.LISD.OV.1 and
SRAM.LIG.GATE.OV.2 among them), in rules that no sign-off draw had shown.
Two faults of the stage made them.

* ``layout.clip`` turns every cell that the clip line crosses into a cut copy
  of its own (``SDFHx1_ASAP7_75t_L$14``), and the cut leaves slivers of V0,
  LIG, LISD and gate that break those rules.
* The deck runs in deep mode and reports a marker inside a cell once, in that
  cell's own coordinates (about 0 to 2 um). The count read them as die
  coordinates, so only window_0_0, whose inner box holds the origin, counted
  cell markers, and there they were the cut copies at its clip lines. In the
  other 47 windows every marker inside a cell was dropped as if it lay in the
  overlap, real cell markers included.

On the release 1.0 GDS (60088b1) the old stage gave window_0_0 876 markers,
369 of them in the five rules above, and all 369 lie within 5.5 nm of the
clip lines x = 22 um and y = 22 um, 2 um outside the inner box. One of them
(LIG.W.1, LIG.LISD.OV.1, V0.W.1 and V0.LIG.A.1 at 10.071, 21.997 um, in the
SDFHx1 of ``lane[1].buffer.storage[1][6]``) is 3 nm from the clip edge, and a
window re-centred on it, like the neighbouring window_1_0 that sees it 4 um
inside its edge, shows no marker within 0.5 um. Each of the 31 cell types
under the 369 markers, placed alone and whole, breaks none of the five rules.

Fix
---

Each window is flattened before it is written (b93cc77), so every marker is
reported once for each placement, in die coordinates. The outer windows'
inner boxes reach out to their clip edges, so a marker on the die's edge
still lands in a window. The count now fails on a marker that is not in the
report's top cell and on one whose centre lies in no inner box, rather than
dropping it, and it reads the rule names that the deck runs into their
descriptions (the blank name is M1.S.2). ``make drc-selftest`` (in CI) shows
the count failing on a marker in a cell's own coordinates and on a marker
outside every window, besides a report with one marker and a report cut
short. The old count passed both new inputs.

For each rule inside the cells, the number of placements times the markers
that each cell type shows alone equals the whole-die count exactly
(LIG.S.4-5 8,037, LIG.LISD.S.7 3,264, V0.S.1 835, LIG.SDT.S.8 12,
GATE.ACTIVE.S.4 2), so each cell marker is counted once for each placement.
Across the whole run, the 133,225 markers of 81 further rules all touch their
window's clip edge (0.043 um at most) and lie in the overlaps, apart from two
GATE.ACTIVE.S.4 markers counted below; none of them is counted.

Result on the release 1.0 GDS
-----------------------------

The fixed stage ran on the signed GDS of release 1.0, rebuilt from a checkout
of 5faeb19, whose RTL, bench and flow are those of 60088b1 (4 jobs, 52
minutes), and counted 122,205 markers in 18 rules. Every one of them lies in
a rule that the sign-off names as broken by stock blocks too (its STOCK list,
``signoff help decks``), and none lies in any other rule. The sign-off run on
the same database passed, and its draw of 36 windows found 26,198 markers in
17 of those rules.

.. list-table::
   :header-rows: 1

   * - Rules
     - Markers
     - Rules with the most
   * - named by the sign-off as broken by stock blocks
     - 122,205
     - V7.M8.AUX.2 40,572, V4.M5.AUX.2 26,444, V6.M7.AUX.2 16,240,
       V2.M3.AUX.2 9,034, M1.S.2 8,580, LIG.S.4-5 8,037, V5.M6.AUX.2 5,609,
       LIG.LISD.S.7 3,264, V1.S.4 1,583, M4.S.5 1,156, V0.S.1 835,
       M1.S.6 551, M5.S.5 160, GATE.S.1 88, M4.S.3 22, M4.S.4 16,
       LIG.SDT.S.8 12, GATE.ACTIVE.S.4 2
   * - all others
     - 0
     -

The two GATE.ACTIVE.S.4 markers (72.62, 56.09 and 72.99, 55.69 um) lie inside
the design's only two AO211x2_ASAP7_75t_R cells, ``_43057_`` and
``_54836_``, and the cell shows them when placed alone; the sign-off's draw
did not include those cells. No front-end marker of the first count is left.
By layer: front end 12,238, M1 9,131, V1 1,583, M4 and M5 1,354, and the via
arrays of V2 to V7 97,899.

Result on the release 1.1 GDS
-----------------------------

``make drc DRC_GDS=build/flow/results/asap7/galliwasp/framing/6_final.gds
DRC_JOBS=4`` ran the same stage on release 1.1's signed GDS (made by
``make eco-framing``, record eco_framing) and counted 122,300 markers in the
same 18 rules, every one of them named by the sign-off as broken by stock
blocks too; none lies in any other rule. The stage's verdict line reads
``DRC FAIL 122300 markers`` because it counts every marker; the split is what
decides. The first routed result of the ECO, before its route was mended in
rounds, had 142 markers in other rules (M2.S.6 46, M3.S.6 94, M4.S.2 2); this
result has none.

.. list-table::
   :header-rows: 1

   * - Rules
     - Release 1.1
     - Release 1.0 (above)
     - c0e8ec1 (first count, old stage)
   * - named by the sign-off as broken by stock blocks
     - 122,300
     - 122,205
     - not split
   * - all others
     - 0
     - 0
     - at least 739, on front-end layers, made by the old windows
   * - in all
     - 122,300
     - 122,205
     - 4,681 (the old stage dropped every marker inside a cell outside
       window_0_0)

Rule by rule, release 1.1 against release 1.0: V7.M8.AUX.2 40,572 (same),
V4.M5.AUX.2 26,444 (same), V6.M7.AUX.2 16,240 (same), V2.M3.AUX.2 9,034
(same), M1.S.2 8,584 (8,580), LIG.S.4-5 8,037 (same), V5.M6.AUX.2 5,737
(5,609), LIG.LISD.S.7 3,264 (same), V1.S.4 1,583 (same), M4.S.5 1,114
(1,156), V0.S.1 835 (same), M1.S.6 550 (551), M5.S.5 162 (160), GATE.S.1 88
(same), M4.S.3 27 (22), M4.S.4 15 (16), LIG.SDT.S.8 12 (same),
GATE.ACTIVE.S.4 2 (same). The cells that the ECO added bring no front-end
marker, and the changes lie in the routing rules that the new wire touches.

Result on the release 1.2 GDS
-----------------------------

``make drc`` (8 jobs, 18 minutes) ran the same stage on release 1.2's
signed GDS, built from synthesis in a fresh clone of 3a2efd9 (record
release_1_2), and counted 121,719 markers in the same 18 rules, every one of
them named by the sign-off as broken by stock blocks too; none lies in any
other rule::

    total 121719 markers in 48 windows, 258 rules checked, 181450 markers in the overlaps left to the neighbouring windows
    DRC FAIL 121719 markers

As before, the verdict line counts every marker and the split is what
decides. The sign-off's draw of 36 windows on the same GDS found 26,217
markers in 17 of those rules and passed.

Rule by rule, release 1.2 against release 1.1: V7.M8.AUX.2 40,572 (same),
V4.M5.AUX.2 26,444 (same), V6.M7.AUX.2 16,240 (same), V2.M3.AUX.2 9,034
(same), M1.S.2 8,349 (8,584), LIG.S.4-5 7,924 (8,037), V5.M6.AUX.2 5,719
(5,737), LIG.LISD.S.7 3,264 (same), V1.S.4 1,551 (1,583), M4.S.5 1,082
(1,114), V0.S.1 835 (same), M1.S.6 455 (550), M5.S.5 162 (same), GATE.S.1
33 (88), M4.S.3 24 (27), M4.S.4 12 (15), LIG.SDT.S.8 12 (same),
GATE.ACTIVE.S.4 7 (2). The cell rules follow the new placement and cell mix
of a build from synthesis. Each of the seven GATE.ACTIVE.S.4 markers lies
inside one of the design's AO211x2_ASAP7_75t_SL cells (``_44474_``,
``_47134_``, ``_47044_``, ``_46126_``, ``_46096_``, ``_46095_``,
``_55714_``), the cell type that showed the rule in release 1.0 in its RVT
flavour; whether the SLVT cell shows it when placed alone was not run.

Result on the release 1.3 GDS
-----------------------------

``make drc`` (6 jobs) ran the same stage on release 1.3's signed GDS, built
from synthesis (record release_1_3), and counted 121,752 markers in 19
rules, every one of them named by the sign-off as broken by stock blocks
too::

    total 121752 markers in 48 windows, 258 rules checked, 182238 markers in the overlaps left to the neighbouring windows
    DRC FAIL 121752 markers

The sign-off's draw of 36 windows on the same GDS found 26,153 markers in
18 of those rules and passed.

Rule by rule, release 1.3 against release 1.2: V7.M8.AUX.2 40,572 (same),
V4.M5.AUX.2 26,444 (same), V6.M7.AUX.2 16,240 (same), V2.M3.AUX.2 9,034
(same), M1.S.2 8,335 (8,349), LIG.S.4-5 7,936 (7,924), V5.M6.AUX.2 5,534
(5,719), LIG.LISD.S.7 3,264 (same), V1.S.4 1,583 (1,551), M4.S.5 1,142
(1,082), V0.S.1 835 (same), M1.S.6 521 (455), M5.S.5 156 (162), GATE.S.1
88 (33), M4.S.3 30 (24), M4.S.4 16 (12), LIG.SDT.S.8 12 (same),
GATE.ACTIVE.S.4 9 (7), and M1.S.4-5 1, a rule that release 1.2 did not show
and that the sign-off counts among those of stock blocks. The nine
GATE.ACTIVE.S.4 markers and the M1.S.4-5 marker were not traced to their
cells in this run.

Result on the release 1.4 GDS
-----------------------------

``make drc`` (8 jobs) ran the same stage on release 1.4's signed GDS, built
from synthesis (record release_1_4), and counted 121,958 markers in 18
rules, every one of them named by the sign-off as broken by stock blocks
too::

    total 121958 markers in 48 windows, 258 rules checked, 182786 markers in the overlaps left to the neighbouring windows
    DRC FAIL 121958 markers

Rule by rule, release 1.4 against release 1.3: V7.M8.AUX.2 40,572 (same),
V4.M5.AUX.2 26,444 (same), V6.M7.AUX.2 16,240 (same), V2.M3.AUX.2 9,034
(same), M1.S.2 8,363 (8,335), LIG.S.4-5 7,936 (same), V5.M6.AUX.2 5,692
(5,534), LIG.LISD.S.7 3,264 (same), V1.S.4 1,548 (1,583), M4.S.5 1,110
(1,142), V0.S.1 835 (same), M1.S.6 578 (521), M5.S.5 162 (156), GATE.S.1
99 (88), M4.S.3 38 (30), M4.S.4 14 (16), GATE.ACTIVE.S.4 17 (9) and
LIG.SDT.S.8 12 (same). M1.S.4-5 shows no marker. The 17 GATE.ACTIVE.S.4
markers were not traced to their cells in this run.

Not run
-------

The old stage was run again on window_0_0 and window_2_3 only, so the 4,681 of
c0e8ec1 has no like-for-like total on the release GDS. The count step of that
run stopped on a quoting fault of the first rule-name change and was run again
by hand with the rule's own arguments on the same 48 reports; the committed
stage is the corrected one.
