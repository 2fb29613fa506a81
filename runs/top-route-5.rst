top-route-5: both levels from a fresh clone, with fitted estimates, limited bank input slew and bumps as sources
==============================================================================================================

A fresh clone with an empty build folder, on the frozen RTL of ``1a17473``: ``make pe_dir_bank-signoff``
at ``98ac991``, then ``make signoff`` at ``7260f36`` and, from the tree stage, at ``28494bb`` (the bank's
flow is the same at all three). The bank took 9 minutes to its sign-off and came out equal
to bank-2 (setup +12.949 ps, hold +13.83 ps, SIGNOFF PASS, 28 checks). The top took 1 hour 52 minutes
from synthesis to GDS, with placement, the tree and global routing on eight threads and detailed routing,
the repair round and the final stage on twelve. The first attempt at the tree stage (flow at
``7260f36``) crashed in the tree builder with ``-macro_clustering_size 1`` and was replaced by the bank
leaves of ``28494bb``; the run went on from the tree stage.

What changed against top-route-4
--------------------------------

- The estimates use layer values fitted to top-route-4's extraction (``runs/rc-fit.rst``), and global
  route repairs with 20% slew and capacitance margins.
- The bank's views take their data inputs at 60 ps (slow and typical) or 0 ps (fast), and every data
  input carries a 60 ps slew limit that the top's repair keeps.
- Each bank's clock pin that shares a leaf gets a BUFx12 of its own beside the pin.
- Placement density 0.50 instead of 0.60, and the outline fixed at 226.800 x 162.000 um.
- The M8/M9 mesh at 5.4 um with 1.6 um straps, and sign-off's drop analysis fed from the supply bumps
  (``runs/ir-sources.rst``).

Placement density
-----------------

At 0.60 the placer packed the south band and left the strips beside the banks empty; the maps below
are percent of each 10.8 um bin's free area at placement (``scripts/density_map.tcl``), north row first,
``##`` for a bank. At 0.50 the peak bin falls from 69% to 61%, the strips take cells near their south
ends, and placement's slack (+18.1 against +20.4 ps) and wirelength after repair are unchanged. After
routing, wire is 9% longer than top-route-4's (510,705 against 467,771 um).

.. code-block:: text

   0.60 (top-route-4)                                      0.50
    0  0  0 30 42 39 36 43 44 45 35 42 40 37 34 41 44 47 46 49 35    46 40 34 39 35 33 34 36 36 36 30 33 33 31 27 31 37 41 46 48 49
    0  0  0 39 55 57 58 59 65 64 61 57 54 56 47 61 60 51 43 51 14    45 49 46 46 48 48 49 49 55 52 53 50 46 42 40 46 48 44 38 44 34
    0  0  0 43 62 60 65 62 62 61 58 56 55 56 58 61 61 53 47 54 32    44 47 47 50 47 50 58 53 51 47 47 50 44 46 49 46 45 41 37 45 42
   27 36 36 48 58 67 67 58 58 61 36 64 60 58 56 54 54 49 35 50 13    45 46 48 53 56 54 53 48 49 52 29 53 51 52 50 46 47 40 29 42 31
   51 55 56 57 56 56 55 60 67 64 45 63 62 63 58 56 56 48 44 54  2    47 47 48 52 50 51 54 51 54 51 38 57 50 52 52 48 48 42 39 44  9
   54 55 56 59 58 59 57 59 62 63 66 69 64 60 62 59 56 50 48 58 16    45 48 48 51 50 50 51 54 56 61 56 51 52 53 49 48 52 47 38 47 40
    8 39 54 54 56 59 63 51 56 64 61 62 55 60 60 60 42 12 28 40  5    39 41 46 49 47 46 53 55 57 50 53 50 48 47 48 49 50 26 36 30  6

(The seven southern rows; at 0.50 the western strip's bins north of them read 23 to 45%, the eastern
strip's 32 to 50%.)

Stage by stage
--------------

Slack at the slow (setup) and fast (hold) corners, in ps, from each stage's own report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells, cell area
     - top-route-4
   * - placement
     - +18.1
     - +16.3
     - 53,559, 7,745.8 um2
     - +20.4 / +15.5
   * - clock tree
     - +14.7
     - +14.9
     - 60,991, 8,737.3 um2
     - +15.5 / +14.9
   * - global route, before repair
     - -106.3
     - -1.7
     -
     - -66.3 / +13.1 (platform values)
   * - global route, after repair
     - +12.3
     - +14.1
     - 61,665, 8,820.3 um2
     - +19.5 / +13.1
   * - repair round, on the extraction, before
     - +5.1
     - +5.2
     -
     - -51.8 / +1.7
   * - repair round, after (26 cells to SLVT)
     - +15.4
     - +5.2
     - 61,665, 8,820.3 um2
     - -21.6 / +7.0

Global route now reads pessimistic, as the fit predicted, and the extracted setup before the repair
round (+5.1 ps) lay 7 ps under global route's (+12.3 ps). The round found no net near its slew or
capacitance limit. Detailed routing took 59 minutes and ended with no violation.

Sign-off of the top
-------------------

``SIGNOFF FAIL``, 25 checks passed; failed: ``slack`` and ``electrical`` only on their pending rows
(nothing failed under them), ``record`` on the figures of top-route-4 in ``runs/signoff.csv``, and
``clocks``:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed
     slew/func/TT   119.79 ps (at most 60), u_pat.g_entry[10].holder[0]$_DFF_P_/CLK; 78 of 8840 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-route-4
   * - setup, func, SS / TT / FF
     - +16.5 / +156.0 / +208.0
     - -21.6 / +156.5 / +211.5
   * - setup, shift, SS
     - +63.8
     - +114.0
   * - hold, SS / TT / FF (both modes)
     - +8.6 / +7.5 / +5.3
     - +23.4 / +13.2 / +7.0
   * - slew and capacitance misses
     - none
     - 13 slew (SS), 7 (FF), 2 capacitance
   * - clock-pin slew at TT
     - 119.8 ps, 78 pins over 60
     - 48.6 ps
   * - IR drop, top, bumps as sources
     - 1.44%
     - 0.84% (every M9 pin fed)
   * - cells after routing, cell area, wire
     - 61,665, 8,820.3 um2, 510,705 um
     - 60,602, 8,636.0 um2, 467,771 um
   * - power, typical workload
     - 120.0 mW
     - 119.3 mW

The clock-slew miss is new. The flops of the PAT entries' holder registers now sit partly in the strip
east of bank 3 (x 194 to 221 um, y 71 to 122 um for entry 10), while the tree builder put their leaf
buffer at its branch point under bank 3, 30 um from its nearest sink. The estimate at the tree stage
already showed it (161 clock pins over 60 ps at the slow corner, against 26 at top-route-4), and the
repair round's flavor swap cannot move a buffer. The tree stage now moves each leaf whose sinks see more
than 75 ps at the slow corner to the middle of its sinks (after ``ce9b428``); on the scan-reordered
database of the next run that moved 12 leaves and left 3 pins over 75 ps. That has not been routed.

Project checks (``make checks`` on this build): all pass. Flat timing func SS setup +15.4 ps (views
+16.5), func FF hold +4.6 ps (views +5.3), shift FF hold +1.9 ps (views +5.3); cross-level clock skew
179.4 ps, the banks' internal insertion at FF 0.188 to 0.256 ns against the top's 0.229 to 0.288 ns
(banks 1 and 2, on their own leaves, arrive 45 ps before banks 0 and 3); IR summed over both levels
1.76% (VDD, the worse rail); SLVT share 3.73%; utilization 53.63%; chain flush of all eight chains and
the bank's; reply slot.

Not checked here: the DRC deck's run on this GDS passed inside sign-off, but ``make handoff`` was not
run; the cross-level skew has no limit of its own, and its growth from 85.9 to 179.4 ps follows the bank
leaves, whose feed point was chosen for slew, not for balance.
