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

The block is fed from the chip's flip-chip bumps directly above it. Its supply pins are the M9 straps
of its mesh, and signals stay on M1 to M7, so M8 and M9 carry only VDD and VSS. The block's drop is
signed off with the bump array below, in the block's own coordinates (origin at the lower-left corner of
the die). Place the block so that your array lands on it this way.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Pattern
     - checkerboard: VDD and VSS alternate along every row and every column
   * - Pitch
     - 43.2 um in x and in y
   * - Columns
     - x = 7.56 + 43.2 i um, i = 0 to 5
   * - Rows
     - y = 18.36 + 43.2 j um, j = 0 to 3
   * - Bumps over the block
     - 12 VDD and 12 VSS
   * - Pad
     - 20 um square, joined through V9 to every M9 strap of its own net that lies wholly under it

.. list-table:: Net of each bump
   :header-rows: 1

   * - y (um)
     - x = 7.56
     - 50.76
     - 93.96
     - 137.16
     - 180.36
     - 223.56
   * - 147.96
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 104.76
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 61.56
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 18.36
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The array is centred on the 231.12 x 166.32 um die, 7.56 um in from the west and east edges and
18.36 um from the south and north. The M9 straps run north and south, 1.6 um wide, with VDD and VSS in
turn every 2.7 um. Each column stands midway between a VDD and a VSS strap, 1.35 um from both, and the
pitch is 16 strap spacings, so both rails land alike under every pad. A pad covers three straps of
its own net, or two where the mesh ends at the west and east edges, and joins only those.

The pitch is set by the top's share of the drop. A rail's bump serves 2p\ :sup:`2` of the die at a
pitch p, which is 3,732 um\ :sup:`2` at 43.2 um. At the workload's 119.3 mW the slice draws 170 mA
from each rail, about 14 mA a bump. The drop across the mesh grows with that area, and at 43.2 um, with
the M8 and M9 straps 1.6 um wide and 5.4 um apart for each rail, the top's worst point drops 10.1 mV
(1.44%) of its 10.5 mV. That point is the reply-queue SRAM in the south-east corner, where the corner
bump is VSS and the nearest VDD bumps are about 40 um away. A coarser array gives each bump more area and
does not fit, so the bumps over the block must be at least this dense.

A bank's metal ends at M6, and its supply pins are M6 straps across its whole width,
17 for each rail at 5.4 um. The top's M7 straps, 0.544 um wide and 5.4 um apart for each rail, cross
them, and a V6 array joins every crossing of the same net: 8 on each VDD pin and 9 on each VSS pin,
136 and 153 points in all. The bank's own analysis takes these crossings as its sources, so its drop
starts where the top's ends. The banks stand 48.384 um apart, which is not a multiple of 5.4 um, so
the M7 straps cross each copy 0.216 um further east than the one to its west. The bank's sources
are those of ``u_bank0``. At the offset of ``u_bank3`` its drop differs by less than 0.003% of the
supply.

The shares add up to the specification's 2% for each rail. The top may drop 1.5% (10.5 mV at 0.7 V)
from its bumps to its own cells and to the banks' M6 pins, and each bank 0.5% (3.5 mV) more from those
pins to its cells. Both analyses take the bumps as ideal, so the drop in your package, bumps and pads
comes on top. If your array differs in pitch, position or pad size, run the top's drop analysis again
with your bump positions as its sources. The SRAM power figures used for the analyses are estimates:
2.0 mW for each directory SRAM, 1.2 mW for each queue SRAM and 0.8 mW for the PAT SRAM.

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
