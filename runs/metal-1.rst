metal-1: the credit guard built from the changed top's spares alone, routed on its changed nets only
=====================================================================================================

The metal revision's flow ran once to GDS, from a second checkout of main, on copies of release-1.0.1's
databases. Its build stamps matched the release's once ``BANK_VIEWS`` was given as the release checkout's
path (the stamps hash the bank views by absolute path). The run used the guard's RTL patch of ``ef794e2``.
It used no bench patch for the layout stages, since the bench changes nothing that is synthesized. The
sign-off's tree carried all four patches.

Two earlier starts of the same stage were killed by the kernel's OOM killer in the router's first pass,
at 27 GB, while the release's sign-off runs and KLayout sessions shared the machine. The run below had the
machine to itself.

The change
----------

The cone was planned against the changed top's own final netlist (clock pins and scan outputs left out).
The guard synthesizes its merged reply-pointer bit as ``reply_write_gray[6]``, which the plan matched to
the layout's ``reply_write_pointer[6]`` by its next state. That gives one changed sink,
``u_action.r2_operation[3]/D``, and 6 gates. Yosys mapped them onto 10 spare functions, checked against
the plan over 4,096 random patterns:

.. code-block:: text

   metal eco: 646 free spares of 10 functions, 2 already in use
   metal eco: spare_2_invx1_26 (INVx1_ASAP7_75t_R) at (137.59 27.81) um for mapped NOT 0 drives metal_eco_net_0
   metal eco: spare_0_oai21xp5_6 (OAI21xp5_ASAP7_75t_R) at (146.23 26.46) um for mapped OAI3 2 drives metal_eco_net_1
   metal eco: spare_0_nand2xp5_0 (NAND2xp5_ASAP7_75t_R) at (133.27 26.46) um for mapped NAND 3 drives metal_eco_net_2
   metal eco: spare_4_invx1_50 (INVx1_ASAP7_75t_R) at (137.59 28.89) um for mapped NOT 1 drives metal_eco_net_3
   metal eco: spare_2_aoi21xp5_31 (AOI21xp5_ASAP7_75t_R) at (148.39 27.81) um for mapped AOI3 4 drives metal_eco_net_4
   metal eco: spare_0_and2x2_3 (AND2x2_ASAP7_75t_R) at (139.75 26.73) um for mapped AND 5 drives metal_eco_net_5
   metal eco: spare_2_and2x2_27 (AND2x2_ASAP7_75t_R) at (139.75 27.81) um for mapped AND 6 drives metal_eco_net_6
   metal eco: spare_2_nand2xp5_24 (NAND2xp5_ASAP7_75t_R) at (133.06 27.81) um for mapped NAND 7 drives metal_eco_net_7
   metal eco: spare_2_nor2xp33_25 (NOR2xp33_ASAP7_75t_R) at (135.43 27.81) um for mapped NOR 8 drives metal_eco_net_8
   metal eco: spare_4_aoi21xp5_55 (AOI21xp5_ASAP7_75t_R) at (147.64 28.89) um for mapped AOI3 9 drives metal_eco_net_9
   metal eco: u_action.r2_operation[3]$_DFF_P_/D from d1_operation\[3\] to metal_eco_net_9
   metal eco: _66819_ (INVx1_ASAP7_75t_L) drives nothing now, inputs tied to spare_tie_0 5.8 um away
   metal eco: no cell added, removed, moved or resized

The inputs are ``cmd_free[0:3]``, ``cmd_valid``, the R2 writeback term, ``d1_operation[3]`` and
``u_fwq.core_state[1]`` (the flush-end state of GR-1). Where repair had buffered an input, the net nearest
the spare was taken (``cmd_free`` bits from their repair buffers' outputs, for example). The one gate that
the change leaves driving nothing, the inverter that drove the old D input, stays placed with its input on
a tie-low cell 5.8 um away.

Routing
-------

Only the 23 nets whose pins changed lost their wires. The detailed router did not stop on a pin without
an access point (DRT-1231), although 3,251 routed nets end a wire out of reach of their pins' access
points (the late change routed all of them again). Its violations went 416, 234, 234, 0 over four passes,
in 26 minutes, and no unchanged net was routed again by the flow:

.. code-block:: text

   metal eco: 23 changed nets to route again, 13 wires destroyed
   metal eco: 0 router violations, 1 attempts, 26 minutes in the last detailed route, 23 changed and 0 unchanged nets routed again

The router's own repair passes may move other nets' wires near the changed ones. The GDS comparison below
counts 747 changed M2 shapes and 1,144 V2 cuts, which is more than 23 nets alone would give.

Metal-only proof
----------------

``scripts/gds_metal_diff.py`` on the changed top's GDS against the revision's:

.. code-block:: text

   gds_metal_diff: 19/0 M1 drawing (base): 180 changed shapes (via cells 180, other cells and macros 0, top cell 0)
   gds_metal_diff: changed: 1 base layer, 12 metal layers; 0 unknown layers (51 s)
   gds_metal_diff: base layers changed only inside via cells: M1 drawing (180 shapes)
   gds_metal_diff: FAIL

No layer below M1 differs, and no standard cell or macro differs or moved. M1 differs only in the M1
landing pads of V1 via cells that the router placed or removed. By the rule that every layer up to and
including M1 is a base layer, the revision is not metal-only, so the check fails and the make target stops
there. A metal revision on ASAP7 that reroutes any pin connection changes V1 vias and so the M1 mask. Meeting
the rule would need a router that never places a V1 whose pad reaches past the pin it lands on. This stays a
listed miss with its figure (180 M1 shapes, all in via cells).

Timing at the final stage (flow's report, multi-corner)
-------------------------------------------------------

.. code-block:: text

   slow setup_wns_ps 11.0   slow hold_wns_ps 28.9   fast setup_wns_ps 195.1   fast hold_wns_ps 5.8   cells 57437

Sign-off
--------

``signoff run signoff/skagway_pe_metal_eco.toml --record`` on this build, from the second checkout (so
``lock`` was N/A), after a first run that could not read the bank's sign-off report in that checkout
(power and ir errored, and the run was stopped):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=0.012381 hold_slack_ns=0.005886 ... metal_eco_changed_cells=0
   SIGNOFF PASS skagway_pe_metal_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Sign-off's own ``base_layers`` comparison passed, and it counted 0 cells added, removed or moved and 206
nets whose wires changed (the late change: 1,849). Setup at SS is +12.4 ps in ``func`` and +23.2 ps in
``shift``, hold at FF +5.9 ps, clock-pin slew 49.97 ps, IR 1.448%. ``make checks-metal`` was not run, and
this is not a release run: the revision is not yet part of ``make signoff``.
