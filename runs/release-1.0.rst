release-1.0: one uninterrupted make signoff from a fresh clone, every level signed off
====================================================================================

A fresh clone of ``5b0489f`` with an empty build folder ran ``make signoff`` from 12:56:38 to
15:48:25, 2 hours 52 minutes, with no stop and no resumed stage. The thread counts were those pinned in
the Makefile (bank 4, top 8, top routing and final 12, changed top 8 and 12). The bank reached its
views in 6 minutes and passed its sign-off at 13:05. The top reached GDS at 14:33, with detailed routing
taking 44 minutes, and passed its sign-off at 14:42. The late change reached GDS at 15:22 and passed its
sign-off at 15:37. Both sets of checks followed.

Before and beside it, the changed top was signed off on release-4's databases in that run's checkout.
With the three removed gates named as exceptions, ``--only frozen`` passed every item and failed only
on the stale pending row, which was then removed (``5b0489f``). The whole sign-off that followed failed
one check, ``record``, because runs/signoff.csv held no row for the changed top. ``make checks-eco``
passed on that build. ``make handoff`` there rebuilt the change with ``fc3d841`` (the same five gates,
three removals and 18 nets) and passed. A sign-off with ``--record`` on the rebuilt change then read
SIGNOFF PASS (29 checks) and wrote the changed top's rows, committed as ``c32f790``.

One commit was pulled into the checkout while the change was being routed (``c32f790``, runs/signoff.csv
only). It adds the changed top's recorded figures, without which that sign-off's ``record`` check could
not compare. No build input changed, and no stage ran again.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS
     - Hold FF
     - Clock-pin slew
     - IR drop
     - Cells
   * - ``pe_dir_bank``
     - SIGNOFF PASS, 28 checks
     - +12.9 ps
     - +13.8 ps
     - 
     - 
     - 1,712 after synthesis, 271.7 um2
   * - ``skagway_pe``
     - SIGNOFF PASS, 29 checks
     - func +10.96 ps, shift +70.7 ps
     - +6.88 ps
     - 49.67 ps
     - 1.448%
     - 57,435 placed, 8,343.9 um2
   * - ``skagway_pe_eco``
     - SIGNOFF PASS, 30 checks
     - func +10.38 ps, shift +28.7 ps
     - +6.86 ps
     - 49.85 ps
     - 1.448%
     - 57,435 placed, 3 added, 3 removed, 0 moved

The top's figures equal release-4's to the last digit (setup 0.010961 ns, hold 0.006879 ns, wire
519,904 um), so the flow repeats at its pinned thread counts. The late change made the same five gates
as on release-4 (spares ``spare_0_invx1_2`` and ``spare_0_aoi21xp5_7``, new AND4x1, OR3x1 and OA211x2)
and removed the same three. Its ``frozen`` check passed with the three removed
gates named as exceptions, and ``eco_changed_fraction`` was 0.000104 of the 57,435 placed cells.

The changed top's shift setup at the slow corner was +28.7 ps, against +70.7 ps on the frozen top. The
worst path is the same on both, from ``rst_n`` through the core reset tree to
``u_ingress.reg_read_data[19]`` under the 1.111 ns bound. The new OA211x2 takes its C input from
``_65972_``, the net that drives the reset tree's root buffer, so that net's load rose from 2.4 to
15.0 fF and the path lost 42 ps at those two cells. The cone match reads the synthesized netlists, in
which ``_65972_`` is the only net with that function. The reset tree built on it later is not seen, so
the new gate joins the tree at its root, where a leaf beside the new cells would have added little load. The
path still meets, so the change was kept as built.

The project's checks all passed on both tops:

.. code-block:: text

   reset X-check 0, chain flush 0 (bank and top), clk skew read flat across both levels 143.2 ps (SS)
   flat timing: func SS setup +10.3 ps, FF hold +6.8 ps, at most 3.1 ps from the views
   IR summed over levels 1.766% (frozen), 1.766% (changed); SLVT 3.73% (bank), 3.05% (top)
   floorplan utilization 53.49%, reply slot 0 misses

The frozen top's reply-slot check passed on the wrong logs. It took the newest bench logs, which after
``make signoff`` are the changed top's, so it read the patched bench's runs. It now reads the frozen
top's own sign-off runs (``08e3bc1``). Run again on this build, it passed on the frozen bench's 12 runs,
and on a copy of them with ``BENCH FAIL`` added to one log it failed.

Each configuration was then run with ``--release``: ``pe_dir_bank`` SIGNOFF PASS (28), ``skagway_pe``
SIGNOFF PASS (29), ``skagway_pe_eco`` SIGNOFF PASS (30). The ``lock`` check had nothing to compare in this
checkout, since it stands outside the project's own folder; ``signoff lock`` in the project's folder
read LOCK PASS.

``make handoff`` on this build wrote the views of the bank, the frozen top and the changed top. Each
stand-alone SDC agreed with the flow's constraints within 0.001 ps on every clock's worst slack and
within 0.002 ps on every port, in both modes and at every corner.
