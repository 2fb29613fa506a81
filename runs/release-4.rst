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

Not finished at the time of this record: the changed top's sign-off, a second whole sign-off of the top
with the row removed, and ``make checks`` on this build.
