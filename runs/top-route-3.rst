top-route-3: a wider spread with M2 and M3 reserves, tie cells, and repair at global route
==========================================================================================

The detailed router of top-route-1 spent most of its passes on M2 end-of-line and short markers in the
packed south band, while the strips west and east of the banks held few cells. This run tried to give the
router room: a placement density of 0.55 in place of 0.60, and global-route reserves of 0.40 on M2 and
0.25 on M3 (0.15 elsewhere), so that global routes leave more of M2 for pin access. It was judged at
global route on the RTL of ``d4b94f7``, with ``make skagway_pe-groute THREADS=8``.

Result
------

Placement and the clock tree came out as before, but timing at global route fell apart after repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup before repair
     - Repair's own estimate
     - Setup after rerouting
     - TNS
     - Hold, fast
     - Wire length
   * - top-route-2 (0.60, 0.15 on every layer)
     - -168.3 ps
     - .
     - +18.9 ps
     - 0
     - +12.2 ps
     - 739,692 um
   * - 3a (0.55, M2 0.40, M3 0.25)
     - -187.8 ps
     - +20.0 ps
     - -126.8 ps
     - -1,123.7 ps
     - -14.7 ps
     - 835,522 um
   * - 3b (as 3a, with the two fixes below)
     - -161.5 ps
     - +20.1 ps
     - -147.2 ps
     - -739.5 ps
     - -0.3 ps
     - .

M2's demand fell from 256,486 to 218,032 tracks, but the wire length rose by 13%. The worst path of 3b ends
in a net of one load that placement left 63 um long, from the action unit at x = 105.7 um to
``u_pat.pending_snoop`` at x = 42.6 um, and routed at 21.4 fF:

.. code-block:: text

     1   21.4  243.1   95.3 1663.3 ^ _89882_/Y (AO21x1_ASAP7_75t_SL)
               279.5   51.4 1714.6 ^ u_pat.pending_snoop$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -147.2   slack (VIOLATED)

The lower density pulls the PAT's logic and the action unit further apart, and the reserves send the
long nets between them round detours. Repair met its margin on its own estimate, and lost it once the
changed nets were routed again. The top went back to 0.60 and 0.15 on every layer. The router's time
is left to be cut another way.

Fixes kept
----------

- Tie cells. Synthesis left two tie cells, whose nets reached 309 and 49 pins across the core, and the
  reset synchronizers' pins on them read a slew of 15 ns. The floorplan now gives each constant pin a
  tie cell of its own with ``repair_tie_fanout``.
- Incremental routing. Global route started its incremental router after repair and legalization, so
  cells that legalization moved kept routes that missed their pins. It now starts before the first
  change.
- Slew and capacitance. Global route repaired setup and hold only, and 236 pins were over the slew
  limit (455 ps at worst, against 320). It now runs ``repair_design`` with 10% margins first.

With these fixes, density 0.60 and 0.15 on every layer, the top on the RTL of ``1989e33`` read
+12.3 ps setup at the slow corner and +6.4 ps hold at the fast corner after global route, with no
overflow, no slew or capacitance miss, 63,647 cells and 8,559.7 um2 of cell area (SLVT 0.7%).

Not checked
-----------

The two settings were tried together, so this run does not tell which of them cost the time. Neither
run went on to detailed routing.
