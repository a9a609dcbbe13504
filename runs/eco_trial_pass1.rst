ECO trial on the first routed pass
==================================

The scripted ECO stage (``flow/eco.tcl`` and ``flow/eco.mk``, target ``eco``)
was tried on the routed database of the first pass (variant pass1, stock
tree) with ``ECO_SOURCE_VARIANT=pass1 ECO_VARIANT=pass1eco``.
It reads the routed database with the flow's own extraction, repairs slew,
capacitance and hold (10 ps margin) with unchanged cells locked, reroutes the
touched nets, refills, extracts again and times each corner in a session of
its own.
The sign-off was run on the result with ``--only slack,electrical,routing,drc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold, fast corner (func and shift)
     - -13.2 ps, 64 endpoints
     - +9.0 ps
   * - setup, slow corner (func)
     - +6.0 ps
     - -40.8 ps, 13 endpoints
   * - slew at the slow corner
     - 1 pin over (0.3274 ns)
     - 0 (worst 0.301 ns)
   * - routing
     - clean
     - clean
   * - cells added
     -
     - 248 (244 hold, 4 slew)

The stage fixed hold and slew but broke setup.
The worst new path (up_txh_valid to upstream_tx.txq_write_address[1]) starts
with a delay cell that the repair put on the input port, which the repair
timed without wire (EST-0027) and which came out more than 40 ps slower at the
slow corner once routed.
A setup margin of 60 ps left hold 10.9 ps short on the register port inputs.
The stage is therefore not applied to the final design yet; it needs an
estimated wire load for new nets or a setup repair after the hold repair.

Detailed routing of the touched nets took most of the 63 minutes of the
repair step (pin access 8 minutes, the first two iterations 21 minutes each).
The pass1eco run was assembled from the stage's steps run one at a time,
so ``make eco`` has not run end to end in one call.
The DRC markers of the first pass (the grid's M6 and M7 pads) remain, because
the ECO does not touch the grid.
