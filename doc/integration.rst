Galliwasp-SSIC integration notes
================================

``galliwasp`` is the SuperSpeed Inter-Chip link and protocol controller of the
application processor.
It sits between the four M-PHY lanes to the modem die and the processor's USB 3
protocol layer, and carries link-layer traffic at HS-G3B.
It is delivered as one hard block in ASAP7 at 1.0 GHz, 158.423 x 106.341 um,
with twelve register file macros inside.
Its ports and registers are specified in the interface specification, and its
design, timing targets and floorplan in the specification.

Release 1.4 is the current release, built from synthesis and signed off,
and the README names its commit and says what is open.
Its ports, pins, pin order, outline and scan ports are those of releases
1.0 to 1.3.
The figures in these notes come from its sign-off (section Release views)
unless a section names another run.

Views
-----

``make views`` writes every view into ``build/views`` from one routed database
and the sign-off's extraction of it.
The database is ``VIEWS_SOURCE/6_final.odb`` (by default the signed
database, the variant ``eco``) and the parasitics are
``VIEWS_SPEF_DIR/{SS,TT,FF}.spef`` (by default those of the last sign-off,
``build/signoff/galliwasp/parasitics``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``galliwasp.gds``
     - a copy of the signed-off, filled GDS
   * - abstract LEF
     - ``galliwasp.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: outline, every signal
       pin on its layer at its place, the M9 supply pins, and obstructions
       over the whole outline on M1 to M9
   * - timing models
     - ``galliwasp_func_SS.lib``, ``_func_TT``, ``_func_FF``,
       ``_shift_SS``, ``_shift_FF``, each with its ``_min.lib`` copy
     - ``write_timing_model``, one corner a session, from the stand-alone SDC
       of the mode and corner without drivers on any port, then
       corrected as described under Timing models
   * - stand-alone SDC
     - ``galliwasp_MODE_CORNER.sdc`` for the same five
     - the mode's SDC as sign-off reads it, written out with every
       reference resolved into a number
   * - netlist
     - ``galliwasp.v``
     - ``write_verilog -include_pwr_gnd`` of the routed database, with the
       supply ports and the physical cells (taps, fill, decap)
   * - parasitics
     - ``galliwasp_SS.spef``, ``_TT``, ``_FF``
     - copies of the sign-off's extraction at each corner (ASAP7 has one RC
       set, so the three are the same)
   * - clock plan report
     - ``galliwasp_clock_plan.rpt``
     - ``make clock-plan`` on the same database at the slow corner

``make views-check`` compares the abstract with the database and times each
model in a wrapper against the flat block (section Checks of the views).

Release views
-------------

``make views views-check views-selftest`` built every view of the table
above from release 1.4's signed database and the parasitics of its
sign-off, and both checks and the self-test passed.
The abstract matched the database in size and in all 626 pins, with 339
signal pins on the east M4, 180 on the west M4, 77 on the north M5 and 28 on
the south M5, 14 ``VDD`` and 15 ``VSS`` M9 straps each inside its pin, and
every layer from M1 to M9 covered.
The pins, their order and the outline are those of releases 1.0 to 1.3.
The models differed from the block as follows (model slack less block slack,
positive where the model is optimistic).

.. list-table::
   :header-rows: 1

   * - Model
     - Setup, data ports
     - Hold, data ports
     - Setup, scan ports
     - Hold, scan ports
   * - ``func`` SS
     - -1.6 to +8.2 ps
     - -49.8 to +3.1 ps
     - -7.2 to +14.8 ps
     - -58.3 to +7.4 ps
   * - ``func`` TT
     - -0.4 to +6.7 ps
     - -35.9 to +1.5 ps
     - -5.5 to +15.0 ps
     - -45.6 to +5.8 ps
   * - ``func`` FF
     - -1.1 to +6.2 ps
     - -28.2 to +1.7 ps
     - -4.3 to +14.9 ps
     - -38.6 to +4.7 ps
   * - ``shift`` SS
     - -1.5 to +8.2 ps
     - -49.8 to +3.2 ps
     - -7.2 to +14.8 ps
     - -58.3 to +7.4 ps
   * - ``shift`` FF
     - -1.1 to +6.2 ps
     - -28.2 to +1.7 ps
     - -4.3 to +14.9 ps
     - -38.6 to +4.7 ps

At the boundary, release 1.4's sign-off reads setup slack of +19.5 ps (func,
slow corner, ``up_rxd_tready`` into upstream_rx) and hold slack of +9.2 ps
(fast corner, ``up_txh_valid`` into upstream_tx), IR drop of 1.47% and
1.21% and power of 103.5 mW (estimates).
The elastic buffers are 20 words deep, so the scan chains are shorter than
in releases 1.0 and 1.1 (section Test mode and scan).
What the ports show for received framing sets and flagged symbols is in
the interface specification (section Received framing).
ID reads 0x55C1_0002, as in release 1.1.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, each 0.024 um wide and 0.24 um deep from the edge.
Positions are in micrometres from the south-west corner, along the edge (y on
the west and east, x on the north and south).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Ports, in order along the edge
   * - west (M4)
     - 180
     - lane 0 at 1.8 to 24.7, lane 1 at 28.4 to 51.3, lane 2 at 55.0 to
       77.9, lane 3 at 81.6 to 104.4. Each lane holds ``rmmi_rx_data`` i
       with ``rx_wclk`` i and ``rx_rst_n`` i among its bits, then
       ``rmmi_rx_ctrl``, ``rmmi_rx_err``, ``rmmi_rx_burst``,
       ``rmmi_tx_data``, ``rmmi_tx_ctrl``, ``rmmi_tx_burst``,
       ``rmmi_tx_ready`` and ``rmmi_tx_hibern8`` of the lane.
       ``tx_rst_n`` (52.128), ``tx_wclk`` (52.800) and ``rmmi_tx_gear``
       (53.5 to 54.2) sit between lanes 1 and 2.
   * - east (M4)
     - 339
     - receive payload channel ``up_rxd_*`` at 2.4 to 21.0, receive header
       channel ``up_rxh_*`` at 21.4 to 50.9, transmit header channel
       ``up_txh_*`` at 55.4 to 85.0, transmit payload channel ``up_txd_*``
       at 85.3 to 104.0
   * - north (M5)
     - 77
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` at 50.9 to
       70.3, ``core_clk`` (71.136), ``core_rst_n`` (71.760), ``reg_ack``,
       ``reg_rdata`` at 72.5 to 78.3
   * - south (M5)
     - 28
     - ``test_mode`` (13.728), ``scan_en`` (15.792), then ``scan_in`` and
       ``scan_out`` interleaved at 17.9 to 70.2

The LEF is the reference for every pin's exact shape.
Lane i of the block must reach lane i of the partner, because the block has
no lane reversal or polarity control.
The chip routes no signal across the block, which is blocked on M1 to M9.

Power
-----

The supply pins are the block's M9 straps, which run north to south over the
whole height: 14 ``VDD`` straps and 15 ``VSS`` straps, each 1.6 um wide, at a
pitch of 10.8 um for each net and 5.4 um between a ``VDD`` and the next
``VSS`` strap.
The first ``VSS`` strap is at x = 2.98 um and the first ``VDD`` strap at
x = 8.38 um.
Below them the block's own grid runs down to the macros' M4 supply strips and
the M1 and M2 rails.

The block's static IR-drop budget is 3% of the supply on each rail (18.9 mV
at 0.63 V), counted from its M9 pins.
The release run measured 1.47% on ``VDD`` and 1.21% on ``VSS`` (estimate)
with every M9 strap fed along its whole length, taking the
workload's power and 2.0 mW for each 128x64 macro and 1.2 mW for each 64x64
macro.
That assumes each strap held at the supply along its whole length, the best
case, so the chip's grid must meet every strap of both nets along its length
from above, not only at its ends.
Drops in a hierarchy add, so the chip's own drop up to the M9 pins must fit
in what its limit leaves after the block's share.
In the release run's power report (typical corner, on the workload) the
twelve register file instances account for 63.5 mW of the block's 103.4 mW
(estimate).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift period
     - Setup and hold uncertainty
   * - ``core_clk``
     - SoC clock controller
     - 1.000 ns
     - 10 ns
     - 30 ps, 10 ps
   * - ``tx_wclk``
     - PHY transmit PLL
     - 3.432 ns (291.36 MHz)
     - 10 ns
     - 100 ps, 10 ps
   * - ``rx_wclk0`` to ``rx_wclk3``
     - CDR of lane i, within 300 ppm
     - 3.431 ns
     - 10 ns
     - 100 ps, 10 ps

The six clocks are asynchronous to each other, and the block needs no phase
relation between them.
Lower gears only slow the lane clocks, and a receive lane clock may stop in
hibernate.
The setup uncertainty must cover the jitter of the chip's clock sources.

The block balances its own trees.
The chip sees each clock pin as a sink with the insertion delay below, the
clock's mean arrival at its registers, which is also the reference of the
upstream and register port budgets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS
     - Mean arrival TT
     - Mean arrival FF
   * - ``core_clk``
     - 254.6 ps
     - 192.5 ps
     - 157.7 ps
   * - ``tx_wclk``
     - 162.0 ps
     - 119.7 ps
     - 96.2 ps
   * - ``rx_wclk0`` to ``rx_wclk3``
     - 129.8 to 143.5 ps
     - 98.6 to 109.4 ps
     - 81.1 to 90.3 ps

Each is the mid-point of the early and late arrival at the register nearest
the mean, which the release views' stand-alone SDCs of ``func`` give at each
corner.
They count from the clock source through the BUFx4 that sign-off puts in
front of every clock pin, which adds about 9 ps on ``core_clk`` at the slow
corner, and the chip's own last tree stage takes its place.

The clock plan report of the release views (``galliwasp_clock_plan.rpt``,
slow corner, on the sign-off's extraction) gives the tree inside the block.

.. list-table::
   :header-rows: 1

   * - Clock and branch
     - Flops
     - Insertion
     - Skew
   * - ``core_clk`` RX region (gated)
     - 1,200
     - 290.0 ps
     - 17.3 ps
   * - ``core_clk`` TX region (gated)
     - 1,395
     - 286.7 ps
     - 17.7 ps
   * - ``core_clk`` BUF region (gated, with the 24 macro clock pins)
     - 1,950
     - 318.1 ps
     - 57.8 ps
   * - ``core_clk`` SM region (ungated)
     - 734
     - 281.8 ps
     - 15.2 ps
   * - ``core_clk``, all
     - 5,279
     - 318.1 ps
     - 57.8 ps
   * - ``tx_wclk``, all (ungated branch and four lane gates)
     - 132
     - 186.7 ps
     - 22.8 ps
   * - ``rx_wclk0`` to ``rx_wclk3``
     - 636 each
     - 144.3 to 162.1 ps
     - 8.8 to 14.6 ps

4,545 of the 5,279 core_clk flops (86.1%) sit behind a regional gate.
Each gate's enable pin, the four lane gates' included, meets setup against
its own gate's clock, by at least 202.6 ps on the regional gates and
2,769 ps on the lane gates, and hold by at least 311.8 ps.
The four lane gates share one enable net (``tx_fifo.lane_enable``), so the
lanes are gated together.

Resets
------

Each clock has its own active-low reset (``core_rst_n``, ``tx_rst_n``,
``rx_rst_n0`` to ``rx_rst_n3``), asserted asynchronously and released through
a two-stage synchronizer, so a domain leaves reset on the second edge of its
own clock after the release.
Each reset must reach its synchronizers within 1.0 ns of the pin, which the
block meets with about 980 ps to spare at the slow corner.

At power-up every reset must be held for at least 16 cycles of the slowest
clock (55 ns at gear 3) with all clocks running, so that the synchronizers
between the domains hold settled values when the resets end.
Any release order works, because the block handles a reset of one domain
alone, but releasing ``core_rst_n`` last avoids one needless entry into
Recovery.
A lane reset may be asserted while its lane clock is stopped, and the lane
leaves reset once its clock runs.

A core reset restarts the link layer.
Sequence numbers and credits start afresh and ``rmmi_tx_gear`` returns to
HS-G3, so the partner's link layer and the PHY must be reset with the core,
and the chip's reset sequencing must provide this.
A lone tx or lane reset is handled as a link error, and traffic resumes after
Recovery without loss.
One at the end of a gear change, like a link disable there, can leave the
two sides at different gears until both return to gear 3 and change again
(specification, section Gear change), so each side's HIBERNATE_TICKS must be
well below the other side's U0_RECOVERY_TICKS.
The specification tabulates the outcome of each lone reset.

Port budgets
------------

The budgets are the specification's.
Minimum input and output delays are 0 ns.
Every input, the clocks included, is taken as driven by a BUFx4_ASAP7_75t_L,
every output drives 4 fF, and the register port outputs drive 6 fF.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Ports
     - Clock
     - Input (outside)
     - Output (outside)
     - Counted from
   * - RMMI receive (``rmmi_rx_*`` i)
     - ``rx_wclk`` i
     - 1.40 ns
     -
     - the clock pin
   * - RMMI transmit and gear (``rmmi_tx_*`` outputs)
     - ``tx_wclk``
     -
     - 1.55 ns
     - the clock pin
   * - PHY ready (``rmmi_tx_ready`` i)
     - ``tx_wclk``
     - 1.40 ns
     -
     - the clock pin
   * - upstream channels (``up_*``)
     - ``core_clk``
     - 400 ps
     - 450 ps
     - the mean arrival at the block's registers
   * - register port (``reg_*``)
     - ``core_clk``
     - 550 ps
     - 550 ps
     - the mean arrival at the block's registers
   * - scan ports (``scan_in``, ``scan_out``), carrying no data
     - the chain's clock
     - 400 ps
     - 450 ps
     - the mean arrival at the block's registers
   * - resets
     - own clock
     - 1.0 ns to the synchronizers, asynchronous
     -
     - the pin

In scan shift (``shift``) every clock runs at 10 ns and every budget above is
kept, but the RMMI budgets also count from the mean arrival at the block's
registers, because the specification's pin timing covers the functional mode
only.

A budget counted from the mean arrival means that the chip's tree must give
the neighbouring registers the block's own mean arrival at that corner (the
table in section Clocks), so the ``core_clk`` pin should be balanced as a sink
of that insertion delay.
Sign-off times these budgets from the register nearest the mean.
The stand-alone SDC turns each into a delay from the clock pin, using that
register's early and late arrival at its corner.
An input delay is the budget plus the late arrival for setup and plus the
early arrival for hold.
An output delay is the budget less the late arrival, for setup and for hold,
because for setup sign-off credits the clock path that the output's register
shares with the reference register, which takes back nearly all of the
spread between early and late.
At the slow corner in ``func`` the core_clk reference arrives 234.1 ps early
and 279.3 ps late in the release views, so an upstream input reads 679.3 ps
(-max) and 234.1 ps (-min), and an upstream output 170.7 ps (-max) and
-279.3 ps (-min).

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that loads one
corner only, because with several loaded the fast model takes the slow
corner's clock-to-output.
The session reads a copy of the stand-alone SDC of its mode and corner that
puts no driver on any port, because the chip's own drivers and clock tree
drive them and a model written with one counts that driver's delay into every
arc: about 25 ps on a clock port, and on a data input its delay into that
input's load, which the chip's driver then adds a second time.
A model holds the clock insertion of each clock pin (``min_clock_tree_path``
and ``max_clock_tree_path``), a setup and a hold arc from each data input to
its clock, and a clock-to-output arc to each output.
The supply ports are ``pg_pin`` entries.

Two corrections follow the writer.

- ``write_timing_model`` sets the derates aside, so its setup and hold arcs
  carry no on-chip variation, and the chip's derates cannot add it back
  because they apply to delay arcs only.
  Each input's arcs are widened by what the derates cost its worst path in
  the block (its slack without derates less its slack with them).
- The writer gives each output one clock-to-output arc, its latest path, which
  a timer then also uses for hold, and a library holds one arc for each pair
  of pins.
  Each model therefore comes with a copy for min analysis
  (``galliwasp_MODE_CORNER_min.lib``), in which every clock-to-output arc is
  earlier by the spread between the latest and the earliest path.
  It must be read as the min library of the same cell (in OpenSTA,
  ``read_liberty -min``), or hold at the outputs reads up to 170 ps
  optimistic.

The chip's own 5% derates apply to the models' delay arcs as to any cell.
The reset inputs cannot be carried (section Known weaknesses).

Test mode and scan
------------------

In functional mode ``scan_en`` and ``test_mode`` must be held at 0.
In scan shift both are 1 and every clock runs at 100 MHz.
``test_mode`` forces every clock gate open and bypasses the reset
synchronizers, so each reset pin drives its domain's reset directly and must
be held inactive while shifting.
The reset synchronizer flops are on no chain.
Each chain stays in one clock domain, and chains invert along their length
because the scan flops have only an inverting output.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
     - 654
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``core_clk``
     - 670
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``core_clk``
     - 660
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``core_clk``
     - 658
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``core_clk``
     - 655
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``core_clk``
     - 673
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``core_clk``
     - 654
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``core_clk``
     - 654
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``tx_wclk``
     - 130
   * - ``scan_in[9+i]`` to ``scan_out[9+i]``
     - ``rx_wclk`` i
     - 634 each

The chain lengths are those of the release run.
The longest chain, 673 flops, shifts in 6.73 us at 100 MHz.
Scan capture is not a separately timed mode.

Register file macros
--------------------

The twelve register files are the kit's ``fakeregfile_128x64`` (eight) and
``fakeregfile_64x64`` (four).
The kit gives them a typical Liberty view only, which sign-off uses at every
corner with 10% derates on their arcs, so every figure that passes through
them (paths into and out of the macros, power and IR drop) is an estimate.
The timing models inherit that view.
The kit has no layout for them, so each is an empty cell of its LEF size in
the GDS, and the chip must place the memory layout of the same abstract in
those cells.

Checks of the views
-------------------

``make views-check`` runs two checks, and ``make views-selftest`` feeds each a
broken view and passes only if the check fails on it.

- The abstract is compared with the database: size, every pin's name,
  direction, use, layer and shapes, the supply pins against every M9 strap of
  the grid, and obstructions over the whole outline on M1 to M9.
- Each model is timed in a wrapper of one instance with the stand-alone SDC
  of its mode and corner, and each port's setup and hold slack is compared
  with the flat block's, timed with the mode's own SDC as sign-off times it.

The tolerance allows the model to read at most 10 ps more optimistic than the
block on the data ports, 30 ps on the scan ports, and 60 ps more pessimistic
on any port.
The reasons for each limit are given in Checks of the hand-off views.
A port whose worst setup path is bounded by ``set_max_delay`` is listed but
not compared, because a model cannot carry a bound that ignores the clock
latency.

The results on the release views are in section Release views.

The model reads pessimistic hold at the outputs, by up to 49.8 ps on the data
ports at the slow corner and 28.2 ps at the fast one, because its output
budgets count from the late clock arrival.
The optimistic end is set by the clock pin's driver (about 8 ps at the slow
corner) on the outputs' setup, and the scan outputs read up to 15.0 ps
optimistic for setup.

Known weaknesses
----------------

- All four ``tx_wclk`` lane gates share one enable, so no lane is gated on
  its own; the specification shows that the lanes enter and leave stall and
  hibernate together.
- The gated share of core_clk flops is 86.1%, 1.1 points over the plan's 85%.
- The regions are not fenced, so the TX and BUF trees span most of the die.
- Hold repair put 1,794 cells in, after the tree and at global route, most
  of them on input ports and the register files' inputs.
- Fast-corner hold inside the block is thin on the input ports: +9.2 ps on
  ``up_txh_valid`` into upstream_tx.
- A link command that found the receive command queue full would be
  dropped; the specification bounds the arrivals so that at most three of
  the four entries are held.
- A core reset alone needs the partner's reset too.
- The abstract carries no antenna data, so nets that the chip routes to the
  block's pins must be checked and repaired for antennas at the chip level.
- The reset inputs are bounded by a 1.0 ns delay that ignores the clock
  latency, which a model cannot carry, so through a model they read later by
  the clock's insertion delay than in the block (about 280 ps on
  ``core_rst_n`` at the slow corner).
  In ``shift`` the same holds for ``up_rxh_valid``, ``up_rxd_tvalid``,
  ``up_txh_ready`` and ``up_txd_tready``, whose worst paths start at
  ``core_rst_n`` and pass the reset synchronizer's bypass.
  These are listed, not compared, by the model check, and should be timed
  on the netlist with the SPEF.
- Through a model the scan outputs read up to 15.0 ps optimistic for setup,
  where they carry no data in ``func``.
- A tool that cannot read the ``_min.lib`` copy as the min library times
  hold at the outputs on the latest path, up to 170 ps optimistic on the
  views of the sign-off run at 43bd9f8 (not measured on the release views).
- The M9 obstruction covers the whole block, pins included, so the chip meets
  the supply pins from above, or with M9 straps that lie exactly on them.
- The register files' timing, power and IR figures rest on their typical
  view and are estimates.
