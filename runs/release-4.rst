release-4: fresh clone to GDS, top signed off but for one stale pending row, late change built
==============================================================================================

A fresh clone of ``62f1322`` with an empty build folder, on the RTL of ``b0c4279``, ran ``make
signoff``. The bank passed (SIGNOFF PASS, 28 checks). The top's global-route repair stopped twice on
the control trees' held nets (ODB-0373); the fixes (``52e9fab``, ``b77f19f``) were pulled into the same
checkout and ``make signoff`` went on from the global-route stage, the earlier stages unchanged. The top
reached GDS at 09:53, 2 hours 10 minutes after the clone; detailed routing took 48 minutes on twelve
threads. The top's sign-off was then run with ``--record`` in place of make's own call.

Top sign-off (``signoff run signoff/skagway_pe.toml --record``): 27 checks passed, DRC and LVS included.
The one failed item was the pending row for clock-pin slew, which no longer had a miss under it, so the
row is removed. Figures:

.. code-block:: text

   setup func SS +10.96 ps, TT +137.6, FF +195.0; shift SS +70.7 ps
   hold func/shift FF +6.88 ps, SS +30.96 ps
   clock-pin slew 49.67 ps (limit 60), clock skew 99.2 ps, port skew 14.7 ps, insertion 377.7 ps
   IR drop 1.448%, power 119.9 mW, 57,435 placed cells, 8,343.9 um2, wire 519,904 um
   router violations 0, DRC 0

Late change (``make skagway_pe_eco`` in the same checkout, ``f127384`` to ``34336e5``): one changed
sink (``u_ingress.rs_retry`` D), five gates, of them two from spares (INVx1, AOI21xp5) and three new
cells (AND4x1, OR3x1, OA211x2); three dead gates removed; 226 fill cells cleared around the new cells;
18 changed nets and 1,980 nets with unreadable wire ends routed again, 0 router violations in 35
minutes. After the final stage: setup +9.7 ps (slow), hold +6.8 ps (fast), 57,435 cells.

After the pending row was removed, a second whole sign-off of the top read SIGNOFF PASS (29 checks).
``make checks`` passed every check but ``check-reply-latency``, which could not run: it took the newest
bench logs, those of the changed top's sign-off being written at the same time, with no report above
them. It was not repeated.

The changed top's sign-off (``signoff run signoff/skagway_pe_eco.toml --record``) passed 28 checks and
failed one item:

.. code-block:: text

   FAIL  frozen  placement: 3 changes: _89826_ (removed), _89827_ (removed), _89828_ (removed)
   figures: cells_added 3, cells_removed 3, cells_moved 0, eco_changed_fraction 0.000104,
            setup +10.4 ps, hold +6.9 ps, clock-pin slew 49.9 ps, IR 1.448%

The three are the gates that drove the old D input of ``rs_retry``; they are now named as exceptions
in the configuration, and that sign-off has not been run again. ``make checks-eco`` was not run.
