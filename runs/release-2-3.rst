release-2 and release-3: fresh clones stopped at the tree stage
===============================================================

Two fresh clones of main with empty build folders, started with ``make signoff`` to be the release
run, stopped in the top's tree stage. Both passed the bank (SIGNOFF PASS, 28 checks, as bank-2) and the
top through synthesis, placement and the scan stage, on the RTL of ``b0c4279``.

release-2 (``da3eb7e``) moved every clock leaf that stood more than 2 um outside its sinks' box (73
leaves, 59 of them from outside the box). Before repair the tree read -99.3 ps of setup (TNS -9,714 ps)
and -30.8 ps of hold at the slow corner. Setup repair then stopped:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_mode_tree_0_1

release-3 (``9063b00``) went back to moving only the leaves whose sinks read over 75 ps (21 leaves),
and kept the control trees' nets released through repair. Before repair it read the same -99.3 ps and
-30.8 ps, so the wider leaf move had not caused them (top-route-6 read -117.7 ps at the same point and
repaired to +20.6 ps). Setup repair stopped again:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'core_reset_buffer_0_64/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net core_reset_tree_1_7

Cause and fix
-------------

Setup repair clones gates, and a clone takes its inputs from the original's nets. Where one of them is
a control tree's held net, the database refuses the connection. With the nets released instead, repair
tries to buffer a tree net in front of a held tree buffer and stops too. top-route-6 passed the same
stage only because its repair happened to clone no gate on a tree net. The nets stay held, as in
top-route-6, and repair at the tree stage and at global route now runs with ``-skip_gate_cloning``
(``62f1322``). The wider leaf move of release-2 is kept, since it did not change the tree's timing
before repair.

Not reached: everything after the tree stage.
