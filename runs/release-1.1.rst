release-1.1: the metal revision built in make signoff, every level signed off from a fresh clone
==================================================================================================

A fresh clone of ``bdfb867``, beside the project's folder and with an empty build folder, ran ``make
signoff`` from 05:21:21 to 09:45:24, 4 hours 24 minutes, at the pinned thread counts, with no stop and no
resumed stage. The bank reached its views at 05:28. The top reached GDS at 07:22, with detailed routing
taking 55 minutes. The late change reached GDS at 08:18 and the metal revision at 09:00, its router
taking 25 minutes. Each level's sign-off passed, lock and record included:

.. code-block:: text

   SIGNOFF PASS pe_dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS skagway_pe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS skagway_pe_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS skagway_pe_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make checks`` and ``make checks-eco`` passed every check. ``make checks-metal`` passed every check but
``check-metal-base-layers``, so ``make signoff`` ended with an error after all three lists had run:

.. code-block:: text

   gds_metal_diff: 19/0 M1 drawing (base): 180 changed shapes (via cells 180, other cells and macros 0, top cell 0)
   gds_metal_diff: changed: 1 base layer, 12 metal layers; 0 unknown layers (61 s)
   gds_metal_diff: base layers changed only inside via cells: M1 drawing (180 shapes)
   gds_metal_diff: FAIL
   signoff: failed: checks-metal

This is the listed miss of metal-1 with the same count. The M1 shapes are parts of V1 landing pads on
cell pins (metal-held-1 gives their kinds and the attempt to avoid them). ``signoff run --release`` then
passed on each of the four configurations in the same checkout.

The metal revision
------------------

The build repeated metal-1 exactly. The cone has one changed register input,
``u_action.r2_operation[3]/D``, and 6 gates, which Yosys mapped onto 10 spare functions. Ten spares
were rewired (2 AND2x2, 2 AOI21xp5, 2 INVx1, 2 NAND2xp5, 1 NOR2xp33, 1 OAI21xp5; the integration notes
name each with its gate) and the inverter ``_66819_`` was left placed with its input on a tie-low cell:

.. code-block:: text

   metal eco: 10 spares used, 1 gates left placed with their inputs tied
   metal eco: no cell added, removed, moved or resized
   metal eco: 0 router violations, 1 attempts, 25 minutes in the last detailed route, 23 changed and 0 unchanged nets routed again

The router's passes went 416, 234, 234 and 0 violations. Sign-off counted 206 nets with changed wires
(the late change: 1,849), 0 cells added, removed or moved, and ``frozen`` passed with ports, pins, pin
order, outline, placement and base layers kept. Changed shapes by layer, from the GDS comparison:

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Layer      M1      V1      M2      V2      M3      V3      M4      V4      M5      V5      M6      V6, M7
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Shapes     180     368     747     1,144   850     587     370     170     141     112     58      4, 2
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

No layer below M1 and neither M8 nor M9 differs, and no cell or macro placement differs.

Slack before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Changed top
     - Metal revision
   * - setup, func SS
     - +12.2 ps
     - +12.4 ps
   * - setup, shift SS
     - +23.7 ps
     - +23.2 ps
   * - setup, func TT and FF
     - +139.1, +195.4 ps
     - +139.0, +195.2 ps
   * - hold, FF
     - +5.9 ps (5.872)
     - +5.9 ps (5.886)
   * - clock-pin slew, TT
     - 49.97 ps
     - 49.97 ps
   * - IR drop, top
     - 1.448%
     - 1.448%
   * - power, typical workload
     - 119.89 mW
     - 119.89 mW

The worst setup path is still ``u_action.update_way[0]`` to ``u_action.cmd_data[101]``. The new D input
of ``r2_operation[3]`` has +514 ps of setup slack at SS in ``func``.

The frozen top, the changed top and the bank repeated release-1.0.1's figures: top setup func SS +13.2
ps, shift SS +69.4 ps, hold FF +6.0 ps, 57,437 cells; bank setup +12.9 ps, hold +13.8 ps. The checks of
the metal revision read: reset X-check and chain flush 0 mismatches; clk skew across both levels 141.8 ps
(SS); flat timing func SS setup +11.0 ps and FF hold +5.8 ps, at most 3.7 ps from the views; IR summed
1.766%; SLVT 3.07%; reply slot 0 misses; worst paths equal to sign-off's, 38 of 38 synchronizer scan
links checked, worst hold +15.2 ps.

Hand-off
--------

The hand-off was built in the same checkout, each level as its own ``build/handoff/NAME/done``
target: the bank's from 07:53, while the make still ran, the frozen and changed tops' from 09:07, after
their sign-offs, and the metal revision's from 10:02. A plain ``make handoff`` at 10:34 then rebuilt nothing and listed
the views of all four levels. For each level the stand-alone constraints agreed with the flow's in every
mode and corner. The metal revision's LEF equals the changed top's byte for byte. Its stand-alone SDC
differ from the changed top's only in the input and output delays, through the measured clock
arrivals, in all six modes and corners. The largest difference is 2.3 ps (``func``, typical corner,
``clk`` late: 302.3 against 304.6 ps). At the slow corner in ``func``, ``clk`` arrives late at 405.4
against 403.9 ps and early at 350.6 against 352.8 ps.

``runs/skagway_pe_placed.png`` was drawn again by this run and is committed from it.
