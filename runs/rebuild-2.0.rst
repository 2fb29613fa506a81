rebuild-2.0: release 2.0 rebuilt on a replaced machine, then signed off with three new bench checks
====================================================================================================

The machine that held every earlier build folder was replaced, so no database of release 2.0 was left.
A fresh clone of ``564c5ff`` was made beside the project's folder, with an empty build folder, and ran
``make signoff`` at the pinned thread counts from 07:07:46 to 09:45:24 (2 h 38 min). The run took
longer than repro-2.0 (2 h 9 min) because bench builds and simulations shared the cores with it.
Detailed routing took 64 minutes.

.. code-block:: text

   SIGNOFF PASS pe_dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS skagway_pe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: every check passed

The figure lines of both levels are the same as release-2.0's, and the ``record`` check, which holds
them to ``runs/signoff.csv``, passed at both levels:

.. code-block:: text

   figures: ... synth_cells=53890 ... cell_area_um2=8467.5 ... power_mw=120.17 period_ns=1.111
            setup_slack_ns=0.014046 hold_slack_ns=0.007593 timed_endpoints=37367 exceptions=48
            excepted_endpoints=6402 ...
   ir_drop_sum: VDD: bank 0.3179 % + top 1.4401 % = 1.7580 % (at most 2.0 %)

No database from the earlier machine was left to compare with, so no database of this build was
compared byte by byte with release-2.0's. The layout picture that ``make runs/skagway_pe_routed.png``
wrote from this build's final database is byte-identical to the committed one.

Second pass
-----------

The clone was then brought to ``b37406a``, which adds three bench checks and changes no layout input:
the whole ``RESET`` word in every run, the ``bank_pressure`` case at the end of ``review2`` and the
``evict_wait`` case at the end of ``firmware``. ``make signoff`` ran from 09:46:13 to 10:09:13 (23
min) and rebuilt nothing. Both levels signed off again with the new bench, on the RTL and on the
netlists, and the figure lines were unchanged:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 122 s      (pe_dir_bank)
   PASS  gatesim      24 of 24 items passed, 200 s
   SIGNOFF PASS pe_dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  bench        17 of 17 items passed, 144 s      (skagway_pe)
   PASS  gatesim      24 of 24 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 660 s
   SIGNOFF PASS skagway_pe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: every check passed

Not run on this build: ``signoff run --release`` and ``make handoff``. The release's hand-off stands at
tag ``v2.0``.
