scan-reorder: chains ordered by clock leaf, and planned trees for the test and reset controls
============================================================================================

The eight chains are stitched by location on the placed top, before the clock tree exists. In
top-route-4 only 2,248 of the 8,718 links between top flops joined two flops on the same clock leaf,
and hold repair after the tree put 4,879 buffers into the design, most of them on those links. The
reset bypass of ``rst_n`` in shift mode ran through a 19-deep chain of repair buffers, and the worst
shift setup path at the slow corner went through it.

Two runs were made from top-route-4's databases, timed with placement parasitics:

- scan-reorder-1: the tree stage on top-route-4's scan database, with the chains ordered again
  after ``clock_tree_synthesis`` (``flow/skagway_pe/reorder.tcl``).
- scan-reorder-2: placement, scan and the tree stage from top-route-4's global placement, with
  planned trees for the three synchronized resets built in placement and for ``scan_en`` and
  ``test_mode`` built in the scan stage (``flow/skagway_pe/control_trees.tcl``), then the chain
  order of scan-reorder-1.

Both used ``cts.tcl`` as committed at ``2561d96``. Routing and sign-off were not run.

Chain order
-----------

Each chain keeps its flops, its bank segment, its ports and its length. Its top flops are grouped by
the net that clocks them, and the groups are ordered by subtree of the clock tree, each subtree placed
where its flops stood in the stitcher's order. Inside a group the flops go nearest first, and the last
group ends on the flop nearest the port buffer. A synchronizer's first stage stays off both ends, as in
the stitcher. The chains are then traced again and held to the planned order, and
``build/skagway_pe/scan/chains.txt`` is written again with the new order lines.

.. code-block:: text

   reorder: chain 0, 1349 top flops on 154 leaves, links within a leaf 324 before, 1195 after
   reorder: chain 4, 1452 top flops on 162 leaves, links within a leaf 360 before, 1290 after
   reorder: links within one leaf, 2248 before and 7694 after

On top-route-4's tree, before timing repair, the scan inputs short of the 15 ps hold margin at the fast
corner fell from 4,715 (39.5 ns in all) to 360 (0.8 ns in all). The hold buffers below are the cells named
``hold*`` that the tree stage added, a few more than repair_hold reports, sorted by the pins that they
feed.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - top-route-4
     - scan-reorder-1
     - scan-reorder-2
   * - Links within one leaf (of 8,718)
     - 2,248
     - 7,694
     - 7,689
   * - Hold buffers, repair_hold's count
     - 4,879
     - 776
     - 768
   * - Hold buffers by name
     - 5,010
     - 784
     - 769
   * - On a shift link (QN to the next SI)
     - 4,562
     - 347
     - 351
   * - On functional paths
     - 292
     - 419
     - 405
   * - Feeding both
     - 156
     - 18
     - 13
   * - Cells, cell area
     - 60,276, 8,594.2 um2
     - 56,147, 8,175.5 um2
     - 56,484, 8,164.3 um2

Slack in ps, in each mode with its own constraints (``scan_en`` and ``test_mode`` held as in sign-off):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-4
     - scan-reorder-1
     - scan-reorder-2
   * - func setup, SS
     - +15.5
     - +46.5
     - +50.8
   * - func hold, SS / FF
     - +24.3 / +14.9
     - +27.3 / +11.8
     - +27.6 / +11.6
   * - shift setup, SS
     - +24.5
     - +66.8
     - +138.8
   * - shift hold, SS / FF
     - +35.8 / +14.9
     - +33.2 / +12.6
     - +27.6 / +11.9
   * - Worst scan input hold, FF, func / shift
     - +14.9 / +14.9
     - +11.8 / +14.5
     - +12.7 / +13.0
   * - Scan inputs under 15 ps of hold, FF, func / shift
     - 1 / 1
     - 54 / 46
     - 49 / 40

Hold is met everywhere, but after the reorder some scan inputs and a few functional paths (the worst
into ``u_ingress.d1_class[1]``) keep less than the 15 ps repair margin at FF. The tree stage repairs hold with
``scan_en`` free, where it read +14.5 and +14.8 ps, and sign-off's modes hold ``scan_en`` constant. No
pin is over its slew or capacitance limit at SS in any of the three.

The first form of the script left the chains' first and last links bare, since the stitcher's repair
buffers on them went with the old links: 16 pins then read up to 755 ps of slew at SS. The script now
ends with ``repair_design``, which found 42 slew violations in scan-reorder-1 and 12 in scan-reorder-2.

Control trees
-------------

Each control net is built as a tree by region. Its sinks are split into regions of at most 48 sinks
within 60 um, each with a buffer at its middle, and those buffers into regions of at most 12 until a
root beside the driver can take them. Links over 60 um get repeaters, and each buffer is sized up from
``BUFx4f`` until the slew at its loads is under 100 ps at SS. The buffers and their nets are marked do
not touch, so repair leaves them alone and still works on the logic behind the sinks. The synchronized
resets are found as the widest net within a few gates of each ``u_*_reset_sync`` second stage, since
synthesis folds the bypass multiplexer into those gates.

Insertion is from the driver's output to the sinks, in ps. Setup is the worst path through the net at
SS. Hold through the resets in shift mode is not timed, since the reset ports carry a hold false path.

.. list-table::
   :header-rows: 1

   * - Net
     - Sinks
     - Buffers, depth
     - Insertion, SS
     - Insertion, FF
     - Setup, func
     - Setup, shift
   * - core reset (``_28525_``), before
     - 1,863
     - 82, 19
     - 0.6 to 711.7
     - 0.7 to 441.8
     - +53.3
     - +24.5
   * - core reset, after
     - 1,863
     - 89, 6
     - 121.5 to 284.9
     - 62.3 to 170.6
     - +212.0
     - +138.8
   * - firmware reset (``_38539_``), before
     - 266
     - 12, 7
     - 26.1 to 255.6
     - 17.1 to 156.5
     - +1,196.0
     - +513.6
   * - firmware reset, after
     - 266
     - 10, 3
     - 92.7 to 153.6
     - 49.7 to 91.6
     - +1,223.6
     - +536.7
   * - APB reset (``_35255_``), before
     - 88
     - 5, 3
     - 2.8 to 137.4
     - 3.2 to 96.7
     - +9,641.1
     - +680.8
   * - APB reset, after
     - 88
     - 9, 3
     - 85.1 to 138.2
     - 44.6 to 84.1
     - +9,662.3
     - +703.4
   * - ``scan_en``, before
     - 8,770
     - 198, 24
     - 114.5 to 1,520.9
     - 72.2 to 1,014.6
     - constant
     - constant
   * - ``scan_en``, after
     - 8,770
     - 302, 7
     - 241.4 to 433.7
     - 133.4 to 252.4
     - constant
     - constant
   * - ``test_mode``, before
     - 4
     - 3, 3
     - 117.0 to 202.9
     - 68.9 to 129.7
     - constant
     - constant
   * - ``test_mode``, after
     - 4
     - 11, 5
     - 134.2 to 245.4
     - 74.8 to 142.9
     - constant
     - constant

``scan_en`` and ``test_mode`` are constants in both modes, so their insertion was measured with the case
analysis removed and the port timed from the ``clk`` edge. At FF the core reset's paths have +555.1 ps
(func) and +525.2 ps (shift), and its worst hold path in func +113.0 ps (+76.8 before). The worst slew
at the tree's loads at SS is 95.4 ps on the core reset and 112.0 ps on ``scan_en``. ``test_mode`` got
slower, since its tree now carries repeaters across the core to the core reset's gates.

The resets' trees are built in placement, ahead of ``repair_design``. ``scan_en`` and ``test_mode`` are
built in the scan stage in place of its port buffers, because the floorplan check requires every scan
enable on the net ``scan_en`` in the placed database.

The first form of the trees had no repeaters, and the core reset's root drove its region buffers up to
188 um away at 441 ps of slew. Buffers and their nets also took the same names, which Verilator refuses
in the chain flush, so the buffers are now named like ``core_reset_buffer_1_4`` and their nets like
``core_reset_tree_1_4``. The trees' supplies are connected before they are marked, since
``global_connect`` skips do-not-touch cells.

Chain flush
-----------

Netlists written from both tree-stage databases passed ``scripts/scan_flush.py`` with every chain traced
at its listed length and inversions and no mismatch (FLUSH PASS). Scan-reorder-1's netlist with one scan
input of chain 5 tied low failed as it should: ``the chain from scan_in[5] splits or stops after 700 flops``.

Not checked
-----------

Routing, extraction, the repair round and sign-off were not run, so every figure here is a placement
estimate. The final netlist's flush and ``check-scan-flush-top`` on it were not run. The repair round's
flavor swaps change masters by script and were not checked against the do-not-touch marks.
