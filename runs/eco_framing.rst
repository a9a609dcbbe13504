Release 1.1: the framing change as an ECO on release 1.0
=========================================================

Release 1.1 takes a framing set with one symbol out of place, flags only the
repaired lane at a deskew realignment and reads 0x55C1_0002 from ID
(specification, sections Framing sets on receive and Release 1.1). It is
made on release 1.0's signed database (variant ``eco`` of the build of
release 1.0's sources, whose sign-off passed again in this build with the
figures of record release_1_0) by ``make eco-framing``, into the variant
``framing``, and its sign-off passed (section Sign-off of release 1.1).

.. image:: galliwasp_framing_routed.png
   :alt: release 1.1's routed database: release 1.0's cells in grey, the
         copied cone cells in red, the ECO's hold cells in blue and the wire of
         every net that the ECO routed in green (make eco-framing-picture)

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

.. list-table:: The frozen check (sign-off of release 1.1, below)
   :header-rows: 1

   * - Figure
     - Value
     - Goal (specification, Release 1.1)
   * - cells added
     - 715
     - 970 at most
   * - cells removed
     - 78
     - 310 at most
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - nets rerouted
     - 1,722 (1,553 on the first routed result, before the rounds)
     - 2,200 at most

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
sign-off's routing check passes on the same database. Every one of the 478
lies within 40 nm of a line of the database's 0.57 um GCell grid, in which
the flow's router worked. The same check on a 2.85 um grid, run on three of
the four strips of the die, found 114 of them, each one of the 478 and none
new; so some of the class depends on where the check cuts the die, and the
rest is wiring at the edges of the router's old GCells that its own session
did not count. A router that reads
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
  finds them. So each round of the pass ends with that check (strip by strip,
  since the whole die at once took over 40 GB).

Four ways were tried before the one that converged:

.. list-table:: Trials of the rounds (run by hand on this build)
   :header-rows: 1

   * - Trial
     - What the next round routed
     - Outcome
   * - free the held nets named beside a routed net
     - the freed nets from guides, with the touched nets
     - 210, then 197 violations beside a routed net after two rounds: each
       freed net, routed again, came close to held nets of its own
   * - every routed net with wire in the ECO's region regular (tiles of 1 um
       under the touched nets' global routes), the rest held
     - 33,649 nets regular, 7,026 held
     - the router stopped in its third iteration with DRT-1231 (no access
       point on ``SI`` of ``framer[0].framer.rmmi_tx_data[15]``); with the
       clock and non-default-rule nets held as well and that net's wire
       cleared, it stalled at 801 violations, most of them end-of-line
       keep-out between untouched nets, the source's own class above
   * - keep-out box over each marker, from the state after those two rounds
     - the routed nets of the markers from guides, with an obstruction over
       each marker that the wire must clear by its spacing (on M2, where the
       wire ends at a pin's access point, the held net freed instead)
     - 162 became 94, every one on a net routed in that round
   * - corner guard, from that state
     - the same nets, with an obstruction just beyond every held line end on
       M2 and M3 along their guides (268,039 boxes for 102 nets)
     - the router stalled at about 1,500 violations; stopped
   * - mend in place, from the keep-out result
     - the nets of every violation between a routed net and another as
       regular nets, each with its wire kept
     - 94, then 13, then 5; the router mended each violation where it was

The last is the pass now (``flow/eco_route_free.py``). The nets of every
violation that the check finds between a routed net and another net are
regular in the next round with their wire, and every other net is held; the
router sees the rule between two regular nets, rips up only what breaks it
and keeps the rest of their wire. Since the global router skips a net with
wire, kept wire is detached while the guides are made. The nets of a
violation found again at the same place are routed again from guides.
Violations between held nets alone and those of one net with itself (the
source's own class above) are left.

.. list-table:: Rounds of ``make eco-framing``
   :header-rows: 1

   * - Round
     - Nets routed
     - Router
     - Check: beside a routed net / all
   * - 1
     - 1,527 touched, then 18 held nets freed by its first pass's shorts
     - 21 shorts on M2 after pass 1; 0 after pass 2
     - 181 / 649
   * - 2
     - 315 nets of those 181 violations, wire kept
     - 65 after its first iteration, 0 after its sixth
     - 18 / 485 (3 found again)
   * - 3
     - 28 with wire kept, 6 freed from guides
     - 0
     - 7 / 474 (1 found again)
   * - 4
     - 11 with wire kept, 2 freed from guides
     - 0
     - 7 / 468
   * - 5
     - 9 with wire kept
     - 0
     - 1 / 462
   * - 6
     - 2 with wire kept
     - 0
     - 0 / 461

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

Sign-off of release 1.1
-----------------------

``make -j4 eco-framing`` built the result in one piece from the cones on:
source nets and cones, the patch session, the six rounds above, extraction,
GDS and the timing of both modes at every corner before and after. (It
reran from the cones because the number of rounds allowed, which its stamps
record, had gone from six to ten; an earlier run of the same scripts, resumed
by hand after its second round, had ended in the same sixth round with the
same counts.) Then
``signoff run signoff/galliwasp_framing.toml -j 8 --record`` ended
``SIGNOFF PASS galliwasp-framing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (this run)
     - Release 1.0 (record release_1_0)
   * - setup, worst over modes and corners
     - +22.3 ps (func, slow corner, ``up_rxd_tready`` to upstream_rx)
     - +23.1 ps
   * - hold, worst over modes and corners
     - +13.6 ps (fast corner, into the write data of transmit_queue[1]'s
       register file)
     - +1.9 ps
   * - routing
     - 0 opens, 0 shorts, 0 rule violations
     - the same
   * - DRC draw (36 of 176 windows)
     - 0 markers judged; 26,222 in the 17 rules that stock blocks break
     - 0 judged
   * - LVS, equivalence, gate-level simulation
     - pass; equiv proves the patched database against the new synthesis
     - pass
   * - frozen
     - 715 added, 78 removed (listed), 0 moved, 0 resized, 1,722 nets
       rerouted; ports, pins, pin order, outline, clock tree and placement
       kept
     - (the start)
   * - bench, coverage, mutants
     - 12 of 12; 97.3% of lines, 96.4% of branches; 27 of 30 and 19 of 20
       (survivors 15, 23, 29 and 104)
     - 12 of 12; 96.5%, 95.7%; 27 of 30, 19 of 20
   * - IR drop and power (estimates)
     - 1.51% VDD, 1.21% VSS; 103.3 mW
     - 1.51%, 1.21%; 103.2 mW

The stage's own timing of each corner and mode (``flow/eco_time.tcl``, one
corner a session, on each database's own extraction), before and after:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup before, after (ps)
     - Hold before, after (ps)
     - Endpoints under 15 ps of hold, before, after
   * - slow, func
     - +23.11, +22.33
     - +9.38, +22.26
     - 2, 0
   * - slow, shift
     - +193.39, +166.86
     - +38.93, +42.41
     - 0, 0
   * - typical, func
     - +202.45, +202.17
     - +7.97, +18.88
     - 3, 0
   * - typical, shift
     - +293.99, +275.42
     - +22.27, +25.18
     - 0, 0
   * - fast, func
     - +277.32, +279.05
     - +1.91, +13.61
     - 149, 1
   * - fast, shift
     - +347.46, +334.99
     - +12.26, +15.28
     - 33, 0

No setup or hold endpoint fails, and no slew or capacitance limit is broken,
at any corner before or after. The fast corner's hold, +13.6 ps in ``func``,
is the sign-off's figure too, with one endpoint under the stage's 15 ps
target where release 1.0 had 149.
The repair ran to a 16 ps margin before routing; the routed wire took the
rest. The goal of the frozen check on rerouted nets (2,200) holds with 1,722.

The own checks on release 1.1's database, each run by its make target in
this build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift`` on the ECO's netlist
     - SCAN PASS: 13 chains, 8,044 flops, 865 shifts (no flop was added, so
       the chains are release 1.0's)
   * - ``make four-state-framing`` on the patched RTL
     - FOURSTATE PASS
   * - ``make clock-plan`` (slow corner, ECO's extraction)
     - CLOCK PLAN PASS: core_clk 300.6 ps and 42.8 ps, tx_wclk 198.2 ps and
       21.6 ps, rx_wclk at most 156.0 ps and 11.8 ps, gated share 86.3%;
       smallest enable slack +205.9 ps setup (TX gate; 264.0 in release 1.0,
       a drop whose path was not traced) and +295.8 ps hold
   * - ``make cell-report``
     - 44,502 cells final, utilization 59.6% (59.2% in release 1.0), SLVT
       10.7%
   * - ``make equiv``
     - EQUIV PROVED for the three survivors 104 (sram_128x64), 15 (striper,
       in scrambler_striper) and 23 (lane_rx, in lane_receive), run on
       ``rtl/``; the patch changes only link_rx, deskew and register_port, so
       these modules are the same in release 1.1; ``equiv-ports`` and the
       self-test passed

Release bars
------------

``signoff run signoff/galliwasp_framing.toml -j 8 --release`` on the same
database, after the recorded run, ended
``SIGNOFF PASS galliwasp-framing: 30 passed; not applicable: antenna, rebuilt, levels, faults``:
the release bars held, and the record check compared its 17 figures with the
rows that the recorded run had written to runs/signoff.csv.

Whole-die DRC
-------------

``make drc`` on release 1.1's GDS counted 122,300 markers, every one in a
rule that the sign-off names as broken by stock blocks too, and none in any
other rule; the first routed result had 142 in M2.S.6, M3.S.6 and M4.S.2
(record drc_full, section Result on the release 1.1 GDS).

Not run
-------

``make signoff`` from a clean checkout with an empty build folder has not run
through both releases: this build held release 1.0's database (rebuilt from
5faeb19 and signed off again at the start of this work), and release 1.1 was
made on it by one ``make eco-framing``. The intermediate results above the
final rounds (the freeing rounds, the keep-out and corner-guard trials and
the first mend-in-place rounds) were run by hand with the pass's scripts of
the time, in a variant that was then set aside.
