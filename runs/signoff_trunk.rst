Whole sign-off run on the planned trunk
=======================================

The RTL frozen at 3ec1327 was built from synthesis to GDS with the planned
core_clk trunk, the grid with M6 and M7 straps and the naming fix of the trunk
buffers, and the whole sign-off ran on it at commit 6b0f096
(``signoff run signoff/galliwasp.toml -j 8 --record``), with the project's own
checks beside it (``make scan-shift clock-plan four-state cell-report``).

Flow
----

The trunk script built the root buffer, the three regional trunks, the SM
branch and the lane roots, and the post-CTS hook balanced core_clk with seven
delay buffers (spread 102.0 to 39.5 ps) and tx_wclk with five.
Hold repair after the tree inserted 4,594 cells at the 15 ps margin, nearly
all on scan shift paths, and global routing added 172 more.
Global routing had no overflow (19.4% of the resources used), and setup was
+1.9 ps on its estimates.
Detailed routing took 68 minutes at 12 threads: 12,129 violations after the
first pass, then 1,162, 545, 30, 15, 14, 3, 3 and 0.

Sign-off
--------

Every check ran in both modes at the slow, typical and fast corners.
Lock, size, structure, design, bench (12 of 12), crossings, coverage, mutants
(27 of 30 over all modules, 19 of 20 in control logic), placement, grid,
macros, routing, antenna (the kit has none), LVS, corners, parasitics, power,
IR, clocks, slack, SDC, constrained, exceptions, equivalence with the
synthesized netlist and the gate-level bench (12 runs from three random starts
and from all ones, on the synthesized and the final netlist) passed.
The verdict line read FAIL only because the open list of the earlier stage
still had rows under which nothing failed; the misses themselves were three::

    OPEN  drc   rule/M4.W.3: 12 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (75.08, 76.91) ...
    OPEN  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
    OPEN  rtl   registers: 304 of 8414 registers' next states differ from the RTL; macros: 496 of 1744 macro inputs differ

The M4.W.3 markers lie on the core_clk trunk wires.
Their non-default rule doubles the width on every layer from M2 to M7, and a
double-width M4 wire is an even multiple of the minimum, which M4.W.3 forbids.
The rule must leave M4 at its own width (or take three times it), and the
tree be rebuilt from the clock tree stage.

scan_in[6] drives its first scan flop straight from the port.
The scan stitch leaves every scan input unbuffered, and hold repair happened
to buffer the other twelve.
scan_stitch.tcl must buffer every scan input, and the flow be rerun from
placement.

The RTL comparison pairs registers by name.
Synthesis merged 559 duplicate RTL registers (the payload buffers share their
address and write data registers, the queue halves their address and enable
registers), widened the register port's counter array by four, and copied
three read indexes into memory read ports, so 664 RTL registers had no
partner and every point that reads them was reported different.
Equivalence between the synthesized and the final netlist and the gate-level
bench both passed, and a separate proof of the register port's counters
against the flow's synthesis of that unit passed (593 of 593 points).
[[retimed]] entries that list these registers were added to the configuration
after the run; the check has not yet been rerun with them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (func)
     - +13.8 ps (up_rxd_tready to upstream_rx)
   * - hold slack, fast corner (func and shift)
     - +6.5 ps
   * - setup slack, slow corner (shift)
     - +160.6 ps
   * - core_clk mean arrival and skew (sign-off, slow corner)
     - 257.9 ps, 31.7 ps
   * - port registers from the mean (worst)
     - 17.0 ps
   * - clock pin slew, typical corner (worst)
     - 25.8 ps
   * - IR drop, VDD and VSS
     - 1.47% and 1.33% (estimate, typical-only macro views)
   * - power on the workload, typical corner
     - 103.3 mW, 84.3 mW of it in the register files (estimate)
   * - die, core
     - 158.423 x 106.341 um, 16,239 um2
   * - placed cells, utilization
     - 43,911, 61.1%
   * - signal wire, vias
     - 234,366 um, 437,697
   * - router violations, DRC markers judged
     - 0, 12

The project's own checks on the same database all passed.
``make clock-plan`` (slow corner, extracted parasitics)::

    clock     branch  flops macros   insertion ps   skew ps  result
    core_clk  RX       1197      0          287.0      12.4  ok
    core_clk  TX       1395      0          286.7      16.0  ok
    core_clk  BUF      1950     24          307.0      42.9  ok
    core_clk  SM        717      0          296.7      12.5  ok
    core_clk  all      5259     24          307.0      42.9  ok
    tx_wclk   all       132      0          184.6       9.2  ok
    rx_wclk3  all       666      0          164.2      16.7  ok
    gated share: 4542 of 5259 core_clk flops behind a regional gate (86.4%)  ok
    enable slack: RX 282.7 ps, TX 236.7 ps, BUF 225.1 ps, lane gates 2,774.1 ps
    CLOCK PLAN PASS

``make scan-shift`` on the final netlist: SCAN PASS, 13 chains, 8,043 flops,
867 shifts.
``make four-state``: FOURSTATE PASS.
``make cell-report``: 56.9% filled at the floorplan and 61.1% final, SLVT
10.9% of the final cells (limit 32%).

The ECO stage was not applied, because the sign-off found no timing or slew
miss.

Open list check
---------------

With the open list cut to the three misses and the two rows on the planned
size, the sign-off ran again on the same database with every check but the
bench, coverage, mutants, gate-level bench and RTL comparison
(``--only lock,design,size,structure,equiv,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,frozen``)::

    SIGNOFF PARTIAL galliwasp (not signed off): 20 passed; open: drc, electrical; not applicable: frozen, antenna

RTL comparison with the retimed registers listed
------------------------------------------------

With the merged, widened and copied registers listed under ``[[retimed]]``,
the RTL comparison ran again on the same final database
(``--only rtl``, 436 s) and passed every item.
Three compare points (link_rx.finish_crc[26], link_tx.crc16[7],
link_tx.crc32[24]) rest on 20,000 random cycles instead of a proof, and
twelve macro address inputs of transmit_queue[1] were always unknown in the
RTL's random cycles and were not compared there.
