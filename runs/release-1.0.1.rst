release-1.0.1: crossing exceptions narrowed to the first stages' D pins, every level signed off again
=====================================================================================================

A fresh clone of ``4f6d735``, beside the project's folder and with an empty build folder, ran ``make signoff`` from
23:36:07 to 02:42:01 at the pinned thread counts (bank 4, top 8, top routing and final 12, changed top 8
and 12). The bank reached its views at 23:43 and passed its sign-off at 23:45. The top reached GDS at
01:33, with detailed routing taking 54 minutes, and passed its sign-off at 01:47. The late change
reached GDS at 02:29. Its sign-off failed one check, ``record``, and stopped the make:

.. code-block:: text

   fail exceptions: 48, recorded as 32 (within 0.02)
   SIGNOFF FAIL skagway_pe_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The crossing exceptions now name both ends, so there are 48 of them in place of 32 and they cover 6,388
endpoints in place of 6,540. runs/signoff.csv still held the old counts for both tops. For the frozen top
the rows had been written before its sign-off reached ``record``: ``signoff run --only
exceptions,constrained,sdc --record`` on the top's final database in a second checkout gave 48 and
6,388 (``3d00db6``), and that file alone was put into the release checkout while the top's sign-off ran.
The same run on the changed top's database ended a minute after its sign-off had already failed, and
gave the same counts (``c507301``). With that file in place, ``make signoff`` was run again in the same
checkout from 02:43:53. No stage ran again, since every stamp matched, and it gave SIGNOFF PASS for all
three levels and passed every project check.

For about a minute at 01:43, while the top's sign-off ran, the checkout stood at main's head by mistake and
was then set back to ``4f6d735`` with the new runs/signoff.csv. No file that the running sign-off or a
later stage reads differs between the two but that one.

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
     - SIGNOFF PASS, 29 checks (``lock`` included)
     - +12.9 ps
     - +13.8 ps
     -
     -
     - 1,712 after synthesis, 271.7 um2
   * - ``skagway_pe``
     - SIGNOFF PASS, 30 checks
     - func +13.2 ps, shift +69.4 ps
     - +6.0 ps
     - 50.23 ps
     - 1.448%
     - 57,437 placed, 8,344.1 um2
   * - ``skagway_pe_eco``
     - SIGNOFF PASS, 31 checks (``frozen`` included)
     - func +12.2 ps, shift +23.7 ps
     - +5.9 ps
     - 49.97 ps
     - 1.448%
     - 57,437 placed, 3 added, 3 removed, 0 moved

Against release-1.0 the top has two more cells, the hold buffers that repair now put on two of the
synchronizers' scan links (``runs/paths-1.0.1.rst``). Setup at SS rose from +11.0 to +13.2 ps and hold at
FF fell from +6.9 to +6.0 ps. The worst setup path moved to ``u_action.update_way[0]`` to
``u_action.cmd_data[101]``; the worst hold path is the same scan link as before. The late change made
the same five gates from the same two spares and three new cells, removed the same three gates and
routed 18 changed and 1,960 stranded nets again in 36 minutes with no router violation. Sign-off
counted 1,849 nets routed again.

The project's checks all passed on the frozen top:

.. code-block:: text

   reset X-check 0, chain flush 0 (bank and top), clk skew read flat across both levels 141.9 ps (SS)
   flat timing: func SS setup +11.6 ps, FF hold +5.9 ps, at most 3.5 ps from the views
   IR summed over levels 1.766%; SLVT 3.07% (top), 3.73% (bank); floorplan utilization 53.49%; reply slot 0 misses
   worst paths: each equal to sign-off's figure; 38 of 38 synchronizer scan links checked, worst hold +15.2 ps

and on the changed top:

.. code-block:: text

   reset X-check 0, chain flush 0, clk skew read flat 141.8 ps (SS)
   flat timing: func SS setup +10.8 ps, FF hold +5.8 ps, at most 3.6 ps from the views
   IR summed over levels 1.766%; SLVT 3.07%; reply slot 0 misses in the patched bench's 12 runs
   worst paths: 38 of 38 synchronizer scan links checked

The second ``make signoff`` took 42 minutes, all of it sign-off and checks. In this run the worst-path
check was still its first form (``4f6d735``), which timed the worst paths in sessions of its own on the
flow's parasitics. Its later form (``a6800b0``) takes them from the sign-off reports and checks each
against the sign-off figure; it was run on the same databases after the release, passed on both tops, and
gave the excerpts of ``runs/paths-1.0.1.rst``. The first form read fewer paths in ``shift``, since
OpenSTA passes no clock through a clock gate whose ``SE`` is held at 1.

Each configuration was then run with ``--release`` in the same checkout: ``pe_dir_bank`` SIGNOFF PASS
(29), ``skagway_pe`` SIGNOFF PASS (30), ``skagway_pe_eco`` SIGNOFF PASS (31). Here the checkout lies
beside the locked limits, so ``lock`` was judged in every run. ``make handoff`` was not run on this build.
