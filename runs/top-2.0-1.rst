top-2.0-1: placement repair stopped on a control tree's held net
================================================================

The first layout of the mended RTL (commit ``14cdc03``) ran in the development checkout with an
empty build folder. Synthesis gave 53,899 cells (53,618 for the RTL with the late rule and the credit
guard but without the mends, 53,715 at the freeze). The placement stage stopped in its first round of
setup repair:

.. code-block:: text

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -652.971 |  -203545.2 |  -189274.5 |    870 | u_pat_sram.g_32x46.u_macro/ren_in
   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_reset_tree_0_58
   Error: place.tcl, 25 ODB-0373

The slack before repair is the placer's estimate with ideal clocks and no repair of timing yet. A run
of the RTL without the mends, stopped at the same point, started from -905.5 ps with 705 violating
endpoints, so the mends did not make it worse. The stop is the trap that the repair after the clock
tree already avoids: repair_timing cloned a gate whose inputs include a net of a planned control tree,
which the flow holds with dont_touch, and the clone could not join that net.

Fix (``990339e``): the placement stage's repair_timing runs with ``-skip_gate_cloning``, as the
stages after the tree do. The run was stopped, and the release run release-2.0 was started from a
fresh clone of that commit instead of going on in this checkout.
