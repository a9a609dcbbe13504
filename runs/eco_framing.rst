Release 1.1: the framing change as an ECO on release 1.0
=========================================================

Release 1.1 takes a framing set with one symbol out of place, flags only the
repaired lane at a deskew realignment and reads 0x55C1_0002 from ID
(specification, sections Framing sets on receive and Release 1.1). It is
made on release 1.0's signed database (variant ``eco`` of the build of
release 1.0's sources, whose sign-off passed again in this build with the
figures of record release_1_0) by ``make eco-framing``, into the variant
``framing``.

Changed cones
-------------

The patched copy was synthesized with release 1.0's settings. Both netlists
were simulated from the same random register states (2,048 patterns); no
register outside the 19 declared ones differs, and 14 of the 19 differ in
the patterns (the framing classes change only on beats that random data never
forms). ``flow/eco_cones.py`` walked the 19 cones of the new netlist and
stopped at every net that the routed database already holds with the same
driver and that z3 proves equal to the new one:

.. list-table::
   :header-rows: 1

   * - Registers
     - Cells in the new cones
     - Cells copied
   * - link_rx beat_is_shp, sdp, slc, end, edb
     - 94
     - 69
   * - deskew repair_take[3:0]
     - 185 (the count comparison they share with the repair)
     - 38
   * - deskew beat_err[3:0], held_err[3:0]
     - 42
     - 35
   * - register_port reg_rdata[1:0] (the read multiplexer)
     - 63
     - 46
   * - all 19, each cell once (a few cells serve two groups)
     - 371
     - 184, with 53 nets of the database reused, each proved equal

The sweep then removed 78 cells that drove nothing but the old cones. The
cone cells were placed at the centre of the cells that share their nets and
legalized with every other cell held and a free site to either side (81 um
in all, 1.5 um at most). The hold repair at the stage's 15 ps target (16 ps
margin) added 531 cells, 530 of them HB4xp67, and moved or resized no cell.

.. list-table:: The frozen check (sign-off)
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 715
   * - cells removed
     - 78
   * - cells moved
     - 0
   * - cells resized
     - 0
   * - nets rerouted
     - 1,553

The source as the router sees it
--------------------------------

The third job of the stage's routed pass (record eco_hold15) ended at 89
violations on release 1.0's database, 70 naming VDD or VSS and 72 a clock net
with a non-default rule. The router's own check (``make route-check``, at 8
threads, with no other router or sign-off running) was run on the source:

.. list-table:: ``drt::check_drc`` on release 1.0
   :header-rows: 1

   * - Database
     - Violations
     - Kinds
   * - the flow's detailed route (``5_2_route.odb``), whose session ended at 0
     - 478
     - 319 end-of-line keep-out, 81 metal spacing, 37 corner spacing, 31
       end-of-line spacing, 10 minimum width, on M2 to M4
   * - the signed database (``eco/6_final.odb``)
     - 478
     - the same

No violation of the source names VDD or VSS, and 23 name a clock net. The
sign-off's routing check passes on the same database. So a router that reads
a routed database afresh starts from 478 violations that its own routing
session did not count and the sign-off does not find, and the 89 of the third
job were not in the source as the router sees it. The pass made them: its
router rips up untouched nets as well, the trunk and leaf clock nets among
them, and left those 89 where it routed such nets again beside the rails.

Fix: untouched wires held
-------------------------

The pass now routes the touched nets in a scratch session read from the
patched DEF, in which every other routed net is made special, its segments
and vias copied shape by shape (``flow/eco_route_held.tcl``); the router
cannot move special wire. Their new wiring is spliced into the patched DEF
(``flow/eco_splice.py``) and the result is filled and written
(``flow/eco_finish.tcl``).

* First runs: 40,675 nets held (749,303 shapes), 1,429 touched. The router
  went from 1,193 violations to 21 by its seventh iteration and stayed there.
  All 21 were shorts on M2 between a touched net and a held one.
* A held net named in a violation is freed for the next pass. With the 18
  freed nets' wire kept, 25 shorts were left at the same places. With their
  wire removed and routed again from guides (26 nets), the router ended at 0
  violations in nine iterations (8.3 minutes at 12 threads).
* The sign-off on that result (not recorded) found 39 open nets: nets whose
  wire the database dropped in the patch session without a change of their
  pins (repair tried and undid a buffer), or that lost a load to a removed
  cell, were not in the touched list. Both are touched now.
* The same run's routing check found 155 violations (corner spacing on M2
  and M3, end-of-line on M4), each between a new wire and a held one, and its
  DRC draw 43 corner-to-corner markers (M2.S.6, M3.S.6). The router holds
  special wire to its spacing but not to these rules, so its count of 0 did
  not show them.
* The router's check of the whole result, with every net regular again,
  finds them. Each round now ends with that check, and the held nets it names
  beside a routed net are freed for the next round (``flow/eco_route_free.py``):

.. list-table:: Rounds of the held-wire route (run by hand on this build)
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's count
     - Router's check of the whole result
   * - 1 (26 nets freed by shorts)
     - 1,553
     - 0
     - 678, of which 210 beside a routed net (180 held nets named)
   * - 2
     - 1,733
     - 0
     - 647, of which 197 beside a routed net (147 held nets named)

The remaining 468 and 450 lie between held nets alone, the source's own 478
less those that the routed nets replaced. The count beside routed nets fell
from 210 to 197 only, because each freed net, routed again, comes close to
held nets of its own. A third round (1,880 nets) was stopped in its second
iteration, at 364 violations, to try the variant below.

A variant kept every routed net with wire in the ECO's region (tiles of 1 um
under the touched nets' global routes, widened by one tile) regular, wire and
all, and held only the rest. The hold cells lie all over the die, so the
region covered 9,846 tiles, 33,649 nets stayed regular and 7,026 were held.
The router went from 1,768 violations to 410 and then stopped in its third
iteration, as the stage's routed pass did on this database before::

   [ERROR DRT-1231] Pin framer\[0\].framer.rmmi_tx_data\[15\]$_SDFFE_PN0P_/SI does not have access point

It was not kept. A last trial, run from a scratch copy of the script and not
committed, cut the region to the cells on touched nets (7,915 tiles), held
every clock net and every net with a non-default rule, kept 30,361 nets
regular and cleared the wire of a net that stopped the router with DRT-1231.
The two pins of the earlier job stopped it again (``rmmi_tx_data[15]`` of
framer 0 and ``rx_beat_data[21]`` of the descrambler); the retry then went
from 2,291 violations to 801 in twelve iterations and stayed there:

.. list-table:: Last trial, 801 violations left
   :header-rows: 1

   * - Violations
     - Between
   * - 402, 114 and 30 end-of-line keep-out on M3, M3 and M4
     - untouched nets alone (114 with a clock net)
   * - 98 and 28 end-of-line spacing on M3
     - untouched nets alone (28 with a clock net)
   * - 52 shorts and 33 end-of-line keep-out on M2
     - a touched net and another

So a router that may rip up untouched nets stalls on the end-of-line rules
that its own fresh check already counts on release 1.0's database (the 478
above) and that the sign-off's routing check does not find. That, not the new
cells, is what stops a regular pass on this database, and it is why the
untouched wires are held. The held-wire pass does not converge yet either,
because new wire comes too close to held wire, and release 1.1 is not signed
off. What is left to try: give the router the corner and end-of-line rules
against held wire in another way (routing blockages drawn around held wire to
the rules' reach, for example), or settle why its fresh check counts the 478
that its routing session and the sign-off do not.

Sign-off of the first result
----------------------------

``signoff run signoff/galliwasp_framing.toml`` on the first routed result
(with its 39 open nets, so not a signed result) ended
``SIGNOFF FAIL galliwasp-framing: 24 passed; failed: frozen, routing, drc,
lvs, parasitics, record``. The frozen check then failed only on the 78
removed cells, which are now listed with their reason. What passed there:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, coverage, mutants (patched RTL and bench)
     - 12 of 12 runs, 97.3% of lines and 96.4% of branches, 27 of 30 and 19
       of 20 (survivors 15, 23, 29 and 104, as in release 1.0)
   * - equiv (patched database against the new synthesis)
     - passed
   * - gatesim, structure, crossings, placement, grid, macros, power, IR
     - passed (IR 1.51%, power 103.2 mW, both estimates)
   * - slack (with 39 nets unextracted)
     - setup +23.1 ps (slow corner), hold +12.1 ps (fast corner), shift
       +167.0 ps
   * - frozen figures
     - 715 added, 78 removed, 0 moved, 0 resized, 1,553 nets rerouted

``make drc`` on the same first result's GDS counted 122,421 markers, 122,279
of them in rules that the sign-off names as broken by stock blocks and 142 in
others: M2.S.6 46, M3.S.6 94 (corner-to-corner spacing) and M4.S.2 2. They
are the corner and end-of-line misses of the new wire above, where release
1.0's GDS has none (record drc_full).

Not run
-------

No routed release 1.1 database has passed the sign-off, so the clock plan,
the cell report, the release bars, the views and the clean-checkout run of
``make signoff`` have not been run on release 1.1. Two own checks ran on the
way: ``make four-state-framing`` passed on the patched RTL, and the scan shift
passed on the ECO's netlist after the first freeing round (13 chains, 8,044
flops, 865 shifts; no flop was added, so the chains are release 1.0's). The rounds above were run
by hand, step by step, with the pass's scripts; ``make eco-framing`` now
chains them, but has not yet been run in one piece.
