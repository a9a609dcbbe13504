First routed pass with the stock tree
=====================================

The design of commit 11bc166 (RTL of b462d25) was taken from the placed
database through the stock clock tree builder, global and detailed routing,
fill and GDS in a variant of its own, to try every layout and timing check of
the sign-off before the planned trunk was ready.
The sign-off ran with
``--only crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``.

Detailed routing took 66 minutes at 8 threads and ended with no violation
(11,862 after the first pass, 902, 338, 6, 0).
Global routing had no overflow, with M2 at 39% and M3 at 32% of its
resources.

Placement, macros, grid, routing, antenna (the kit has no antenna rules),
power, LVS, corners, parasitics, crossings, constrained and exceptions
passed.
These were the misses::

    drc    rule/M6.W.2: 83 of 'Max. vertical width of M6 : 640nm' at (79.38, 57.78) ...
    drc    rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    ir     drop/VSS: 3.46 % (at most 3), 24.2 mV at clkbuf_leaf_2_buf_clk (146.07, 105.3)
    slack  hold/func/FF: -0.013172 ns, link_rx.rx_ts2 to link_state.config_received[1]; 64 of 16935 endpoints miss
    clocks port_skew/func/SS/core_clk: 0.056976 ns (at most 0.05), register_port.request_data[0]; 68 of 442 port registers over
    electrical slew/func/SS: 1 pins over; worst hold6042/Y 0.3274 ns (at most 0.32)
    sdc    input_delay/shift: rmmi_rx_* [-0.1197, 1.28] ns against the mean clock arrival at SS (min at most 0, max at least 1.4)

The DRC markers sit exactly where the 0.12 um M5 straps cross the 1.6 um M8
straps (x = 2.7 + 10.8 k, y = 2.7 + 10.8 k from the core origin).
A via stack from M5 straight to M8 leaves M6 and M7 pads 1.6 um tall, over the
M6 width limit.
The grid was rebuilt with M6 straps of 0.288 um and M7 straps of 0.544 um, so
that every stack steps through straps of its own layer, and with M5 straps
every 5.4 um in place of 10.8 um, which also shortens the rail runs that set
the VSS drop.
The shift mode's RMMI budgets were moved to the mean clock arrival, as the
other shift budgets are.

The clock plan report on this routed database (``make clock-plan
FLOW_VARIANT=pass1``, with its SPEF) shows why the trunk is needed:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Skew (ps)
   * - core_clk, all regions
     - 493.1
     - 107.4
   * - tx_wclk
     - 207.2
     - 14.7
   * - rx_wclk0 to rx_wclk3
     - 130.5 to 134.9
     - 9.4 to 11.6

Other figures of the run: setup slack +6.0 ps at the slow corner
(up_rxd_tready to upstream_rx), power 103.4 mW on the workload at the
typical corner (84.3 mW of it in the register files, an estimate from their
typical-only views), VDD drop 2.18%, utilization 61.2%, 44,419 placed cells,
238,409 um of signal wire.
The gate-level bench, equivalence, RTL and DRC-clean GDS checks were not part
of this run.
