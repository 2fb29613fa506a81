top-route-6: chains by clock leaf, planned control trees and leaf moves, routed
===============================================================================

A fresh clone of ``8253674`` with an empty build folder, on the frozen RTL of ``1a17473``: the first
routing of the chain order by clock leaf, the planned trees for the resets, ``scan_en`` and
``test_mode`` (``runs/scan-reorder.rst``) and the move of slow clock leaves (``cca22b9``). Placement,
the tree and global routing ran on eight threads, detailed routing on twelve. The top took 1 hour 57
minutes from synthesis to the repair round, 66 minutes of it in detailed routing. A copy stopped after
global routing (run for the same flow a few hours earlier) gave the same figures at every stage.

The repair round stopped twice, first on a held control-tree buffer (ODB-0368) and then on a lookup by
the timer's name of a cell with indices; both are fixed (``87c4795``, ``3eae54f``) and the round and the
final stage were run again on the same routed database. Sign-off was run only for its timing, layout
and structure groups, since the checkout's bench already held the R4-4 cases that the frozen RTL fails.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS (ps)
     - Hold, FF (ps)
     - Cells
   * - tree (estimate)
     - +20.6
     - +14.7
     - 57,412
   * - global route (fitted estimate)
     - +0.9
     - +15.0
     - 57,868
   * - extracted, before the repair round
     - -2.1 (1 endpoint)
     - +7.9
     - 57,868
   * - sign-off
     - +11.8
     - +5.6 (+5.2 after the clock swaps below)
     - 57,868

Against top-route-5, the tree stage added 599 hold buffers instead of several thousand, and the cell
count fell from 61,665 to 57,868.

Sign-off
--------

``slack``, ``routing``, ``ir``, ``placement``, ``structure``, ``corners``, ``parasitics``, ``sdc``,
``constrained`` and ``exceptions`` passed. Two items failed:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 4 pins over; worst u_bank2/scan_en 0.1011 ns (at most 0.06)
   OPEN  clocks       slew/func/TT: 63.931 ps (at most 60), u_pat.g_entry[10].address[38]$_DFF_P_/CLK;
                      15 of 8840 pins over

The banks' ``scan_en`` pins shared regions of the planned tree with flops, whose buffers were sized
for 100 ps. The tree now gives each bank pin a buffer of its own beside the pin, sized for 45 ps at the
slow corner; on this run's placement the pins read 13.4 ps (``3eae54f``).

The clock-pin slew fell from 119.8 ps on 78 pins (top-route-5) to 63.9 ps on 15. The 15 pins sit on
the gated trees of PAT entries 9, 10, 15 and 20, whose leaves stood 15 to 30 um outside their sinks'
box. At the tree stage those sinks read under 60 ps on the estimate, so the move by estimated slew
(over 75 ps) passed them by. The tree stage now moves every leaf that stands more than 2 um outside
its sinks' box, and any leaf whose sinks read over 60 ps (``da3eb7e``). On this run's tree that moves
56 leaves, and the worst of those flops falls to 24 ps on the estimate.

The repair round also takes the SLVT twin of each clock driver whose pins read over 62 ps at the slow
corner. Run on this database it swapped 19 drivers, and the worst pin went from 63.9 to 62.6 ps (6
pins over), so the swap alone does not close the miss: the slew is set by the wire from a distant leaf.

Not run here: the bench, coverage, mutants, gate-level simulation, equivalence, crossings, power, DRC
and LVS.
