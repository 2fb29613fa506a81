ir-sources: static drop with the chip's supply bumps as sources
===============================================================

Until this run the top's drop analysis fed every M9 pin over its whole length, and the bank's every M6
pin. Both now take their real sources. The top is fed by a checkerboard of flip-chip bumps at 43.2 um,
six columns at x = 7.56 + 43.2 i and four rows at y = 18.36 + 43.2 j, with VDD in the south-west corner.
Each 20 um pad feeds the M9 straps of its own net that lie wholly under it, at points 4 um apart along
each strap. The bank is fed where the top's M7 straps cross its M6 pins (136 VDD and 153 VSS points at
the offset of ``u_bank0``). The integration notes derive both under Power.

Every figure below is from ``signoff run ... --only ir`` (signoff 1.6d) on the routed databases of
top-route-4, unless the row says a copy. The sum is the project's ``scripts/ir_drop_sum.py`` given the
two reports with ``--bank-report`` and ``--top-report``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Sources, top mesh
     - Top VDD
     - Top VSS
     - Bank VDD
     - Bank VSS
     - Sum VDD
     - Sum VSS
   * - every pin fed, mesh as built (top-route-4)
     - 0.841%
     - 0.892%
     - 0.315%
     - 0.400%
     - 1.156%
     - 1.293%
   * - bumps, mesh as built (2.0 um straps every 10.8 um a net)
     - 1.824%
     - 1.556%
     - 0.318%
     - 0.405%
     - 2.142% (fail)
     - 1.961%
   * - bumps, mesh of 1.6 um straps every 5.4 um a net, on a copy
     - 1.436%
     - 1.250%
     - 0.318%
     - 0.405%
     - 1.754%
     - 1.655%

The limits are 1.5% for the top, 0.5% for the bank and 2% summed. With the mesh as built the top
misses on both rails and the sum misses on VDD::

   FAIL  ir           0 of 2 items passed, 324 s
         fail drop/VDD: 1.8239 % (at most 1.5), 12.8 mV at u_fwq.u_reply_sram_low.u_macro (220.18, 20.4)
         fail drop/VSS: 1.5561 % (at most 1.5), 10.9 mV at u_pat_sram.g_32x46.u_macro (115.792, 35.856)
   ir_drop_sum: VDD: bank 0.3179 % + top 1.8239 % = 2.1418 % (at most 2.0 %); top over its 1.5 %, sum over 2.0 %
   ir_drop_sum: VSS: bank 0.4049 % + top 1.5561 % = 1.9610 % (at most 2.0 %); top over its 1.5 %

With the denser mesh both levels pass::

   drop/VDD 1.4363 % (at most 1.5), 10.1 mV at u_fwq.u_reply_sram_low.u_macro (220.18, 20.4)
   drop/VSS 1.2496 % (at most 1.5), 8.75 mV at u_pat_sram.g_32x46.u_macro (115.792, 35.856)
   ir_drop_sum: VDD: bank 0.3179 % + top 1.4363 % = 1.7542 % (at most 2.0 %)
   ir_drop_sum: VSS: bank 0.4049 % + top 1.2496 % = 1.6545 % (at most 2.0 %)

The bank's worst point is ``clkbuf_macro_0`` at its north edge (2.22 mV on VDD, 2.83 mV on VSS), as
with every pin fed. At the offset of ``u_bank3``, where the M7 straps cross 0.648 um further east, the
bank read 0.3206% and 0.4039%.

Cause
-----

A map of the worst drop in each 10.8 um square of the top shows where the bumps cost most. On VDD the
south-east corner (x above 194 um, y below 32 um) reads 10.2 to 12.8 mV, against 0.7 to 4.2 mV with
every pin fed. The queue SRAMs and their clock buffers stand in and just north of it. The corner bump at (223.56, 18.36) is
VSS, so their VDD current comes from the bumps at (180.36, 18.36) and (223.56, 61.56), about 40 um away,
through the mesh alone. On VSS the worst point stays the PAT SRAM, which already read 6.25 mV with every
pin fed and gains 4.6 mV from the 28 um to its nearest VSS bump.

The M8 and M9 straps are 2 um wide every 10.8 um for each net, so each rail has 18.5% of each layer.
They cannot be wider, because the kit's deck allows M8 and M9 at most 2 um wide (M8.W.5, M9.W.5) and
wants 1 um between long edges (M8.S.8, M9.S.8). Straps of 1.6 um every 5.4 um for each net leave 1.1 um
between them and give each rail 29.6% of each layer, 1.6 times the metal. M8 keeps its offset, and M9
moves to an offset of 1.35 um, so that every bump column stands midway between a VDD and a VSS strap,
1.35 um from each. Signals end at M7, so only M8, M9 and their vias change: 30 M8 and 42 M9 straps a
net in place of 15 and 21, and 1,260 V8 via arrays a net in place of 315.

Method
------

The denser mesh was judged on a copy of the routed database: ``pdngen -ripup``, the changed grid
script, then ``pdngen``, written to a new database and checked with ``-D database=``. The same steps with
the unchanged script kept every shape count of each net and read the same drop (1.8239% and 1.5561%),
so the copy differs from the build only in the grid. On the copy with the new mesh, sign-off's grid and
routing checks passed (every shape connected, 0 router violations, 0 shorts, 0 opens in 60,204 nets).

The sources in ``signoff/skagway_pe.toml`` follow the straps as built. The same bumps land on other
straps once the mesh changes, so the sources change with it, to 170 points for each net in place of 110.

The array was also tried 1.35 um further east. On the built mesh each VDD pad then covers one strap
instead of two, and the top read 2.115% and 1.556%. On the new mesh with M9 at its old offset, where
that position is midway between straps, it read 1.413% and 1.252%, within 0.03% of the figures above.

Not checked
-----------

- The DRC deck and LVS on the new mesh, since no GDS was written from the copy, and the flow rebuilt
  from its grid stage.
- Package, bump and pad resistance, which the analyses leave out, and the current that each bump and
  via carries (the kit gives no current limits).
- Dynamic drop, and any corner but the typical one at which sign-off takes power (119.3 mW). The SRAM
  powers are estimates.
- The bank at the offsets of ``u_bank1`` and ``u_bank2``, which lie between the two that were run.
