repro-2.0: release 2.0 rebuilt from an empty folder after the stamp and bench changes
=====================================================================================

The layout inputs of release 2.0 have not changed since tag ``v2.0``, but ``flow/common.mk`` has
changed twice: its stamps write paths relative to the checkout (``7c49ef7``), and a missing stamp input
now stops the build (``840a227``). Both changes alter every stamp, so every stage runs again. This run
checks that the current tree still builds the release from committed files alone.

A fresh clone of ``840a227`` was made beside the project's folder, with an empty build folder, and ran
``make signoff`` at the pinned thread counts from 06:30:27 to 08:39:25 (2 h 9 min). No stamp named a
missing file. The bank signed off by 06:41. The top reached its GDS at 08:18: detailed routing took 52
minutes, and the repair round gave the same messages as in release-2.0.

.. code-block:: text

   SIGNOFF PASS pe_dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS skagway_pe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: every check passed

The outputs were compared with the release-2.0 build folder. These files are byte-identical: the top's
placed, clock-tree, routed and repaired databases, its final DEF and final netlist, and the bank's final
DEF. The other outputs that were compared differ as follows:

- the synthesized top netlist, in its ``src`` attributes;
- the final SPEF, in its ``*DATE`` line;
- the global-route database, by 8 bytes, while its log, its timing reports and its figures match;
- the GDS of both levels, in the dates of their library and structure records. Every other record is
  the same, by a record-by-record comparison that skipped only those dates.

Both levels' sign-off figure lines match release-2.0's, so the README's figures stand for this tree.

Second pass
-----------

The clone was then brought to ``873d6a0``, which adds the bench's ``reply_timing`` case. The working
copy of ``flow/skagway_pe/eco.tcl`` was also replaced by the ``flavor_twin`` version, committed as
``01fd73a``. ``make signoff`` ran from 08:54:04, for 24 min 36 s.

- The repair round's stamp changed, and the round ran again with the same messages.
- Its database came out byte-identical, so the final stage, the GDS and the views did not run again.
- Both levels signed off again with the new bench: the top's bench passed 17 of 17 and its gate-level
  simulation 24 of 24. Every project check passed, and the figure lines were unchanged.

Not run: ``signoff run --release`` and ``make handoff`` on this build. The release's hand-off stands at
tag ``v2.0``.

Later passes
------------

At ``6df6c29`` (the bench's single-phase plusarg renamed), ``make signoff`` in the same clone ran from
09:26 for 27 min 5 s. It rebuilt nothing, signed off both levels (SIGNOFF PASS, 29 and 30 checks), and
every project check passed. The figure lines were again unchanged.

At ``1a39944`` (the bench's model and check of an ``EVICT`` of a way without sharers), ``make signoff``
ran from 10:29 for 26 min 12 s with the same outcome: nothing rebuilt, SIGNOFF PASS for both levels,
every project check passed, and the figure lines unchanged.
