Skagway-PE integration notes
============================

Skagway-PE is handed over as one hard block, ``skagway_pe``, with the four directory banks
(``pe_dir_bank``) already placed inside it. You integrate it as a macro with its LEF, its Liberty
views and its GDS, and you time the paths around it with its SDC. This page lists what you need to
know beyond the interface specification.

Views
-----

``make signoff`` builds every level from a clean checkout, and ``make handoff`` then collects the
views below into ``build/handoff/``. None of them is committed. The SDC files source
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so your timing session needs that file, or a
``set_input_delay -clock clk`` with the block's measured mean arrival in its place.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS
     - ``build/skagway_pe/final/6_final.gds`` (banks merged)
   * - Netlist
     - ``build/skagway_pe/final/6_final.v``, with ``build/pe_dir_bank/final/6_final.v`` for the banks
   * - Parasitics
     - ``build/skagway_pe/final/6_final.spef`` and the bank's, read with ``-path u_bankN``
   * - Constraints
     - ``constraints/skagway_pe/func.sdc`` and ``shift.sdc``
   * - Block abstract
     - ``build/skagway_pe/views/skagway_pe.lef`` and ``skagway_pe_slow.lib``, ``_typical.lib`` and
       ``_fast.lib``, each written in a timing session of its own
   * - Bank abstract
     - ``build/pe_dir_bank/views/pe_dir_bank.lef`` and one Liberty file a corner

Clocks, resets and modes
------------------------

The block has three asynchronous clocks: ``clk`` at 1.111 ns, ``fw_clk`` at 1.666 ns and ``pclk`` at
10 ns. Each has its own active-low reset, which the block synchronizes itself, so you can drive the
resets from any domain. In scan shift all three clocks run at 10 ns, ``test_mode`` and ``scan_en`` are
high, and every reset synchronizer passes its port through.

The port budgets count from the mean clock arrival at the block's port registers, so your clock tree
must deliver ``clk`` to the block's pin with the insertion that the block's Liberty view gives. The
budgets are 720 ps on ``rq_*`` and ``rs_*``, 445 ps on ``sn_*`` and ``sa_*``, 40% of the firmware
period on ``fc_*`` and ``fr_*``, and 5 ns on the APB and scan ports. Every input is timed with a
``BUFx2_ASAP7_75t_L`` driver and every output with a 10 fF load.

Pins and floorplan
------------------

The outline is a rectangle of 1.4:1 with its long side south. The request and reply pins stand in the
middle of the south edge with the snoop ports on either side, the firmware queue ports on the east
edge, and the APB, scan, clock and reset pins on the west edge. Place the ring stop's arbiter south of
the block, because the south budgets leave less than 400 ps between the pins and the block's flops.

Power
-----

The block's supply pins are on M9. Signals use M1 to M7. The block may drop 1.5% of the supply from
its M9 pins to its cells and 0.5% more inside each bank, so your grid must keep its own drop to the
M9 pins within what is left of your budget. The SRAM power figures used for the block's own IR
analysis are estimates: 2.0 mW for each directory SRAM, 1.2 mW for each queue SRAM and 0.8 mW for the
PAT SRAM.

Scan
----

There are eight chains. Chains 0 to 3 are on ``clk`` and each passes through one bank's own
segment; chains 4 and 5 are on ``clk`` at the top; chain 6 is on ``fw_clk`` and chain 7 on
``pclk``. No chain crosses a clock domain. Each ASAP7 scan flop has only an inverted output, so each
chain inverts once per flop; the chain list with lengths and inversion counts is written to
``build/skagway_pe/scan/chains.txt``.

The late change
---------------

X3 keeps the signals that the planned writeback rule needs as named registers:
``x3_is_writeback``, ``x3_cam_hit``, ``x3_hit_fw_eviction``, ``x3_directory_hit`` and
``x3_requester_sharer``. Spare cells are placed beside the banks in the X3 region, so the rule can be
added to the frozen database without moving the macros or the pins.
