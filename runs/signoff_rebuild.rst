Whole sign-off after the rebuild with the two layout fixes
==========================================================

The whole run on the planned trunk (record signoff_trunk) missed on twelve
M4.W.3 markers on the trunk wires and on scan_in[6], which met its first scan
flop with no port buffer.
The trunk's non-default rule now doubles the width on M5 to M7 only, and the
scan stitch buffers every scan input.
This record covers the rebuild from a clean checkout that took both fixes
through the flow, and the whole sign-off on it.

Runs
----

``make signoff`` ran twice, each time in a fresh clone with an empty build
folder, so the design was built from synthesis to GDS from committed files
alone:

1. At commit d48d9c7 (113 minutes for the build and every check).
2. At commit 43bd9f8, which only takes the two answered rows off the open
   list and adds ``--record`` to the target (115 minutes).

The flow is deterministic at its pinned thread counts (4, and 12 for routing):
a placement and route of the same inputs in another folder gave the same
router violation counts at every iteration and a DEF identical in every line
after the header.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (run 1)
     - What it gave
   * - synthesis
     - 2.6 min
     - 38,760 cells, 35,513 without buffers and ties
   * - floorplan
     - 2.5 min
     - die 158.423 x 106.341 um, 56.9% filled
   * - placement
     - 17.5 min
     - timing-driven; scan stitched by location with a port buffer on every
       scan input
   * - clock tree
     - 8.2 min
     - core_clk balanced with 7 delay buffers (spread 131.0 to 46.9 ps),
       tx_wclk with 8; 4,606 hold cells at the 15 ps margin
   * - global route
     - 11.7 min
     - no overflow (19.4% of the resources used), 312,483 um; setup -22.0 ps
       on three endpoints repaired by two Vt swaps to +3.7 ps; 239 hold cells
   * - detailed route
     - 40.5 min
     - 11,906 violations after the first pass, then 1,126, 558, 17, 5, 5, 0
   * - finishing and GDS
     - 4.8 min
     - setup +14.1 ps in the flow's own final report

The design has 44,011 placed cells (47,028 with fill and taps counted by the
cell report), 61.2% of the core filled, 234,268 um of signal wire and
438,429 vias.

Sign-off, run 1 (d48d9c7)
-------------------------

Every check ran in both modes at the slow, typical and fast corners.
The misses of the earlier run are gone, and the verdict failed only on the
rows of the open list that nothing failed under any more::

    FAIL  electrical   13 of 14 items passed, 185 s
            fail pending/port_buffers: nothing fails under the pending row galliwasp:electrical:port_buffers: remove the row
    FAIL  drc          3 of 4 items passed, 820 s
            fail pending/rule/M4.W.3: nothing fails under the pending row galliwasp:drc:rule/M4.W.3: remove the row
    SIGNOFF FAIL galliwasp (not signed off): 26 passed; failed: drc, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable in run 1 only because its clone had no locked limits
beside it to compare with; run 2 compared them and passed.

Sign-off, run 2 (43bd9f8)
-------------------------

Every check ran in both modes at the slow, typical and fast corners, and
every one passed; the project's own checks after it passed too::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 216 s
    PASS  slack        42 of 42 items passed, 221 s
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  rtl          7 of 7 items passed, 1512 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SCAN PASS 13 chains, 8043 flops, 867 shifts
    FOURSTATE PASS
    CLOCK PLAN PASS
    SLVT share 10.8% is within 32%

``make signoff`` exited 0.
Not applicable: frozen (nothing frozen), antenna (the kit has no antenna
rules), rebuilt and levels (no hardened block), faults (no fault listed),
record (the figures were written, not compared).
The figures in runs/signoff.csv are this run's.
Every figure in report.json equalled run 1's but the RTL simulation time.

Figures
-------

From run 2; run 1 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func)
     - +20.8 ps (up_rxd_tready to upstream_rx.beat_index[8])
   * - setup slack, slow corner (shift)
     - +264.7 ps (core_rst_n to lane[0].buffer.read_flushing)
   * - hold slack, fast corner (func and shift)
     - +6.0 ps (scan_in[6] to a transmit_queue[1] write data flop, SI pin)
   * - hold slack, slow and typical corners
     - +12.1 ps and +8.3 ps (the same path)
   * - core_clk mean arrival (sign-off, slow corner)
     - 255.8 ps; port registers at most 18.8 ps from the mean (limit 50)
   * - clock pin slew, typical corner (worst)
     - 24.8 ps (limit 60)
   * - signal slew and load, slow corner (worst)
     - 288.1 ps (limit 320) and 12.3 fF (limit 23.0), both on a hold cell
   * - IR drop, VDD and VSS
     - 1.47% and 1.41% (estimate, typical-only macro views)
   * - power on the workload, typical corner
     - 103.3 mW, 84.3 mW of it in the register files (estimate)
   * - packet_cycles, ack_ns
     - 459.89 (at most 460), 31.5 ns (at most 50)
   * - coverage, lines and branches
     - 96.4% and 95.6%
   * - mutants caught, all and control
     - 90% (27 of 30) and 95% (19 of 20)
   * - placed cells, utilization
     - 44,011, 61.2%
   * - router violations, DRC markers judged
     - 0, 0 (the deck ran on 36 of the die's 176 windows)

The four mutant survivors are the ones listed in the README.
The RTL comparison passed with the ``[[retimed]]`` list; three compare points
(link_rx.finish_crc[26], link_tx.crc16[7], link_tx.crc32[24]) rest on 20,000
random cycles instead of a proof.

Project checks
--------------

``make clock-plan`` (slow corner, extracted parasitics)::

    clock     branch  flops macros   insertion ps   skew ps  result
    core_clk  RX       1197      0          283.9      13.1  ok
    core_clk  TX       1395      0          289.0      18.3  ok
    core_clk  BUF      1950     24          317.7      59.3  ok
    core_clk  SM        717      0          294.7      13.2  ok
    core_clk  all      5259     24          317.7      59.3  ok
    tx_wclk   all       132      0          201.3      27.4  ok
    rx_wclk0  all       666      0          141.5       6.9  ok
    rx_wclk1  all       666      0          141.8       7.2  ok
    rx_wclk2  all       666      0          146.9       9.4  ok
    rx_wclk3  all       666      0          158.7      12.9  ok
    gated share: 4542 of 5259 core_clk flops behind a regional gate (86.4%)  ok
    enable slack: BUF 217.8 ps, RX 262.1 ps, TX 244.2 ps, lane gates 2,758.0 ps
    CLOCK PLAN PASS

The BUF branch's skew rose from 42.9 to 59.3 ps against the earlier run, and
its insertion from 307.0 to 317.7 ps; both stay inside the plan (350 ps and
80 ps).

``make scan-shift`` on the final netlist: SCAN PASS, 13 chains, 8,043 flops,
867 shifts.
``make four-state``: FOURSTATE PASS.
``make cell-report``: 56.9% filled at the floorplan and 61.2% final, SLVT
10.8% of the final cells (limit 32%).

DRC windows
-----------

The sign-off's deck runs on a draw of 36 of the die's 176 windows.
The whole run judged its draw with no marker.
Seventeen further draws (``signoff run signoff/galliwasp.toml --only drc
--seed N`` for N from 2 to 18, each in its own output folder) ran on the GDS
of run 1, whose DEF equals run 2's in every line after the header.
Each passed with no marker judged.
Together with the default draw they judged 142 distinct windows of the 176,
counted from the clipped window layouts that each run leaves in its drc
folder; the other 34 windows have not been judged.
The draws overlap more than a uniform draw would, and new windows came
slowly (127 after nine draws, 133 after twelve, 140 after fifteen).

No ECO was applied: nothing missed.
