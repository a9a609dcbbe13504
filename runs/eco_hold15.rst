Hold to 15 ps on the signed-off database
========================================

The ECO stage was run on the signed-off routed database (copied into the
variant ``signed``) to raise every hold slack under 15 ps at the fast corner
to at least 15 ps, without losing setup slack at the slow corner. It was run
in one call::

   make eco ECO_SOURCE_VARIANT=signed ECO_VARIANT=eco_hold15 -j 2

Cause
-----

On the first trial (ECO trial on the first routed pass) the stage lost 40.8 ps
of setup for two reasons. Its repair_design added four buffers before the
hold repair, so the design was no longer routed and repair_timing ran with no
parasitics source: every net that it changed was timed without wire
(EST-0027). The stage then accepted the result on the repair session's own
figures, and the loss was seen only at sign-off.

Fix
---

The hold repair now runs with the detailed-routing parasitics source, set
explicitly after repair_design. The nets that it changes get their wire from
the incremental global route, and every other net keeps the source's
extraction. After legalization each touched net gets a placement estimate and
the estimated setup is logged. The touched nets are rerouted (incremental
global route and detailed route, with a retry that also clears the wire of a
net that stops the router with DRT-1231), the fill goes back in, and the
result is extracted with the platform's rules after ``setRC.tcl`` and
``flow/final_rc.tcl``, as in the flow's final report. The source is extracted
the same way; that SPEF equals the flow's own ``6_final.spef`` line for line
below its header. The source and the result are each timed in six sessions,
one for each corner (SS, TT, FF) and mode (func, shift), and
``flow/eco_compare.tcl`` fails the stage when any worst setup or worst hold
slack falls, when a slew or capacitance violation or a routing violation is
left, or when an endpoint at FF stays under the hold target.

The margins follow from the source's own timing. At FF, 222 endpoints were
under 15 ps in func mode and 108 in shift mode (all of them among the func
ones), and 720 were under 16 ps. None of the endpoints under 20 ps at FF has
less than 150 ps of setup slack at SS, so the hold margin is 16 ps and the
setup margin 100 ps.

Results
-------

The source was timed by the stage itself, one session a corner and mode,
with its own extraction. Its func figures equal the sign-off's to the
hundredth of a picosecond. In shift mode the sign-off reads 6.03 ps of hold at
FF (scan_in[6] into an SI pin), against 11.50 ps here with the shift SDC's own
port budgets, so the repair works on the func constraints with scan_en and
test_mode free, which hold the scan_in[6] path at 6.03 ps too.

.. list-table:: Worst slack of the source, before the ECO (ps)
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
     - Hold endpoints under 15 ps
   * - SS func
     - 20.78
     - 12.12
     - 2
   * - SS shift
     - 150.37
     - 37.72
     - 0
   * - TT func
     - 191.31
     - 8.27
     - 2
   * - TT shift
     - 271.25
     - 21.57
     - 0
   * - FF func
     - 272.69
     - 6.03
     - 222
   * - FF shift
     - 338.14
     - 11.50
     - 108

The repair session (slow and fast corners, flow constraints) found 722
endpoints under the 16 ps margin and inserted 718 hold buffers; repair_design
changed nothing. Legalization moved only the new cells (390.4 um in all,
9.3 um at most). With the 1,435 touched nets estimated from placement, the
session read 20.00 ps of setup before and after the repair and 16.00 ps of
hold (this two-corner session reads 20.00 ps where the single SS func session
reads 20.78 ps).

The first detailed route ran pin access in 11:53 and two iterations: 784
violations after 25:15 and 115 after 26:19. Halfway through the third it
stopped::

   [ERROR DRT-1231] Pin lane\[3\].buffer.storage\[9\]\[23\]$_DFFE_PP_/SI does not have access point
   [WARNING FLW-0986] wire of _07704_ destroyed after DRT-1231 on lane\[3\].buffer.storage\[9\]\[23\]$_DFFE_PP_/SI

Net _07704_ was not touched by the repair. The router keeps nothing of an
interrupted run, so the retry began again with pin access, 70 minutes after
the first attempt started. The retry passed the point where the first one
stopped:

.. list-table:: Detailed route, retry
   :header-rows: 1

   * - Step
     - Time (min:s)
     - Violations after it
   * - pin access
     - 12:16
     -
   * - iteration 0
     - 26:24
     - 892
   * - iteration 1
     - 26:04
     - 223
   * - iteration 2
     - 4:02
     - 207

At the time of this record the retry was in its fourth iteration (145
violations at 80%), and the result had not been extracted, timed, compared or
signed off. The after-ECO figures, the cells by master (``eco_cells.txt``), the route
result (``eco_route.txt``) and the sign-off lines are therefore missing here.

The retry was stopped at 03:12 by the end of the session that ran it, still
in its fourth iteration. The stage was then started again with the same
command at 03:28. Its repair gave the same 718 hold buffers, and its detailed
route reached 784 violations after iteration 0 and 275 at 90% of iteration 1
at 04:36, at 4 threads beside a whole sign-off run. It was stopped there,
before the DRT-1231 point of the first attempt, so the stage is still not
proven: no ECO result has been extracted, timed, compared or signed off.

Failed attempts
---------------

Two starts were stopped within ten minutes, before the router:

- The first timing session on the source crashed in OpenSTA's fanout count
  (signal 11 in ``CheckFanouts::check``). The stage counts slew and
  capacitance only, and leaves fanout to sign-off.
- Setting the detailed-routing source before repair_design stopped it with
  RSZ-0074 ("Failed to build tree from global routes for pin '_66711_/Y'"),
  because the session holds global routes only for the nets that change. The
  source is now set after repair_design, which changed nothing here.

Not checked
-----------

- Every figure after the ECO: the retry of the detailed route had not ended
  when this record was written (see Results).
- Fanout, in the stage's own timing, because of the OpenSTA crash above.
- Sign-off's equiv, rtl and structure checks cannot judge this variant: the
  configuration takes the synthesized netlist from the shared ``base``
  folder, which now holds a different synthesis from the one the signed
  database was built from.
- The stage does not protect the neighbours of new cells against DRT-1231 in
  advance. Clearing the wires of the nets on cells that abut a new cell before
  the first route would avoid the restart, which cost 70 minutes here; it was
  tried in the second job below and did not avoid it.

Second job: the build of c0e8ec1, neighbours' nets cleared
----------------------------------------------------------

At f45288b the stage also cleared, before the first detailed route, the wire
of every signal net on a cell that abutted a new cell or stood one site from
it, so that those nets were routed again from their kept guides. It ran on a
copy of the routed database of the c0e8ec1 build (variant ``signed3``) at 4
threads, beside a whole flow build::

   make eco ECO_SOURCE_VARIANT=signed3 ECO_VARIANT=eco_hold15b -j 2

The source read 6.30 ps of hold at FF in func mode (177 endpoints under
15 ps) and 18.97 ps of setup at SS. The repair found 598 endpoints under the
16 ps margin and added 596 cells (1,188 nets touched); the clearing took the
wire of 1,282 more nets on 1,084 neighbouring cells. Pin access took 10:42,
the first iteration 29:19 with 4,804 violations (784 without the clearing on
43bd9f8), the second 28:28 with 372, and the third stopped at 70%::

   [ERROR DRT-1231] Pin upstream_tx.header_words\[34\]$_DFF_P_/SI does not have access point

The retry was stopped in its first iteration, at 2,769 violations, to free the
machine for the release database. The clearing raised the first iteration's
violations six times and did not avoid DRT-1231, so it was taken out again
(8e33b28). New cells are now legalized with one free site to either side, so
that no existing cell gets a new abutting neighbour.

Third job: the release database
-------------------------------

The stage ran on the routed database of the release build (71c480c, record
release_1_0) at 8 threads with the default target and margins
(``make eco-signed`` at 8e33b28 and b61c9b8, variant ``eco``, kept as
``eco_route15``). The source's own timing, one session a corner and mode:

.. list-table:: Source of the third job (ps)
   :header-rows: 1

   * - Corner and mode
     - Setup
     - Hold
     - Hold endpoints under 15 ps
   * - SS func
     - 23.07
     - -2.74
     - 3
   * - SS shift
     - 193.39
     - 38.93
     - 0
   * - TT func
     - 202.46
     - -0.26
     - 3
   * - TT shift
     - 293.99
     - 22.27
     - 0
   * - FF func
     - 277.32
     - -3.00
     - 149
   * - FF shift
     - 347.46
     - 12.26
     - 33

The repair found 538 endpoints under the 16 ps margin and added 535 cells
(1,067 nets touched). Legalization with a free site to either side moved
only the new cells, 305.3 um in all and 10.5 um at most. In the same pass the
trunk rule took each layer's own width on M5 to M7 and its seven nets with
wire on M5 were routed again (b61c9b8; the finishing step now does this
instead, see record release_1_0).

Pin access took 5:24. The first attempt's iterations ended at 720 and 95
violations, and the third stopped with DRT-1231 on
``framer[0].framer.rmmi_tx_data[15]$_SDFFE_PN0P_/SI`` and
``descrambler.rx_beat_data[21]$_DFFE_PP_/SE``; the retry cleared both nets'
wires and ran again from pin access. Neither net stopped it again. Its
iterations ended at 856, 193, 177 and then 89 in every one of the remaining
iterations up to the 64th, and the stage failed after 72.2 minutes of
routing::

   [ERROR FLW-0980] 89 routing violations remain after the ECO

Of the 89, 74 are metal spacing, 9 shorts, 3 end-of-line keep-outs, 2 cut
spacing and 1 end-of-line spacing; 70 name ``VDD`` or ``VSS`` and 72 name a
clock net with a non-default rule (``clknet_0_*`` of the tree builder, and
trunk and tap nets), nearly all on M1 and M2 beside the rails. Whether the
router's checker finds the same on the source was not settled: a check of
the source's routed database with ``drt::check_drc`` was stopped by the
machine while three routers ran. The result was not extracted, timed or
signed off, so the routed pass is still not proven on a whole job.

Metal-free pass
---------------

What the release database needed was small: one endpoint under 0 ps at
each corner, all on scan input ports (scan_in[4] at SS, scan_in[6] at TT and
FF), whose port buffer drives the first flop's SI pin with nothing between.
A port buffer's RVT twin has the same footprint and pins, so the swap needs
no wire. ``ECO_KIND=swap`` (flow/eco_swap.tcl, 785b4b3 and 6a671c6) reads the
source in one session a corner (SS, then TT, then FF, each on the previous
one's result) with the mode's own constraints, as sign-off does, and swaps
the first cell with an RVT twin on the data path of each endpoint under the
target, the capturing flop excepted. Its result is extracted, timed in six
sessions and compared with the source as a routed pass's result is; its
route record says that no wire was routed, and the comparison then requires
only that every net is still routed.

Its first start took the first cell on each path as the report lists it,
which was the capturing flop: ``link_tx.stage2_data[1][30]`` went to RVT and
its hold fell from -2.74 to -3.31 ps at SS before the port buffer was
swapped. It was stopped, and the capturing cell is now left alone
(6a671c6). The next run also narrowed the trunk rule; it swapped the two
port buffers and read, after extraction::

   ECO FAIL: worst setup at TT func fell from 202.46 to 202.45 ps

The narrower trunk wires change the clock's extraction, and the comparison
allows no fall at all. The narrowing therefore moved into the flow's
finishing step (b9bff6f), ahead of the final database and GDS, so that the
ECO's source already has it and the ECO only swaps cells. On the refinished
database (``make eco-signed`` at b9bff6f, 1 ps target)::

   SS: 1 cells swapped to RVT in 2 rounds; hold -2.69 to 3.61 ps, setup 23.11 to 23.11 ps
   TT: 1 cells swapped to RVT in 2 rounds; hold -0.27 to 7.97 ps, setup 202.45 to 202.45 ps
   FF: 0 cells swapped to RVT in 1 rounds; hold 1.91 to 1.91 ps, setup 277.32 to 277.32 ps

``scan_in_buffer_4`` and ``scan_in_buffer_6`` went from BUFx2 LVT to BUFx2
RVT. The result, extracted and timed one corner and mode a session:

.. list-table:: Metal-free pass on the release database (ps)
   :header-rows: 1

   * - Corner and mode
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - SS func
     - 23.11
     - 23.11
     - -2.69
     - 9.38
   * - SS shift
     - 193.39
     - 193.39
     - 38.93
     - 38.93
   * - TT func
     - 202.45
     - 202.45
     - -0.27
     - 7.97
   * - TT shift
     - 293.99
     - 293.99
     - 22.27
     - 22.27
   * - FF func
     - 277.32
     - 277.32
     - -3.00
     - 1.91
   * - FF shift
     - 347.46
     - 347.46
     - 12.26
     - 12.26

::

   ECO PASS: no corner or mode lost slack, hold is at least 1 ps at FF, no wire was routed and every net is still routed

The target is 1 ps because scan_in[6]'s path has no other cell to swap, and
its port buffer's RVT twin leaves 1.91 ps at FF. Sign-off takes this
variant (``eco``); the whole run on it is in record release_1_0.

Where the stage stands
----------------------

- The metal-free pass is proven on a whole job: it gave the signed database.
- The routed pass is not: on the release database it repaired and legalized
  535 cells, and its detailed route did not converge (89 violations on clock
  nets with non-default rules beside the rails). Its aim, every fast-corner
  hold slack at 15 ps or more, is not reached.
