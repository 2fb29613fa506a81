top-route-4: the top rebuilt without synthesis's buffers, on the stronger grid, with a repair round after routing
===============================================================================================================

Both levels built from an empty build folder on a fresh machine, on the frozen RTL of ``1a17473`` with the
flow of ``9d6ce50`` to ``49f48c0`` (``make pe_dir_bank``, then ``make skagway_pe``); placement, the tree
and global routing on eight threads, detailed routing, the repair round and the final stage on twelve.
The bank came out equal to bank-2 (setup +12.949 ps, hold +13.83 ps) and passed its whole sign-off again
(SIGNOFF PASS, 28 checks).

What changed against top-release-1
----------------------------------

- Global placement first takes out synthesis's 5,806 buffers, and placement's repair builds each
  fan-out tree again (3,230 buffers in 649 nets).
- The grid of ``runs/top-release-1.rst`` (v6): M7 every 5.4 um, the M8 and M9 mesh every 10.8 um at
  2 um, M5 every 0.54 um over each register-file SRAM.
- A tied-low scan_out gets its own port buffer in the chain stitcher, since no synthesis buffer stands
  there any more.
- A repair round (``eco``) on the routed database, timed on its own extraction.

Stage by stage
--------------

Slack at the slow (setup) and fast (hold) corners, in ps, from each stage's own report.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Cells, cell area
     - Note
   * - placement
     - +20.4
     - +15.5
     - 52,426, 7,565.7 um2
     - top-place-1 had 55,452 cells
   * - clock tree
     - +15.5
     - +14.9
     - 60,276, 8,594.2 um2
     - 
   * - global route, before repair
     - -66.3
     - +2.4
     - 
     - top-route-2 read -168.3; wire 577,272 um against 739,692
   * - global route, after repair
     - +19.5
     - +13.1
     - 60,602, 8,636.0 um2
     - overflow 0; M7 carries 0.46% of the demand
   * - detailed route, placement estimate
     - +142.7
     - -19.0
     - 
     - 56 minutes on twelve threads (114 on eight in top-release-1); violations by pass 29,978,
       6,183, then down to 0
   * - repair round, extracted, before repair
     - -51.8 (83 endpoints)
     - +1.7
     - 
     - 
   * - repair round, flavor swaps
     - -21.6 (4 endpoints)
     - +7.0
     - 60,602, 8,636.0 um2, SLVT 2.5%
     - 678 cells to SLVT, none moved

Global route's estimate read 71 ps better than extraction on the same database, and the placement
estimate after detailed routing 194 ps better, so only extracted figures are taken to judge closure.

The repair round
----------------

The first form of the round repaired slew, capacitance, setup and hold freely (243 cells new, resized or
moved, 549 nets to route again), legalized only those cells and routed their nets again. Its detailed
router stopped three times on a pin with no access point (DRT-1231), each time on a net that the round had
not touched, the later stops after ten to twenty minutes of routing. Removing that net's
wire and routing again found a new one each time, so that form was stopped. A flavor-only pass through
``repair_timing -sequence vt_swap`` crashed in the global router's callback on swapMaster. The round now
swaps cells for their SLVT twins by script: drivers of clock pins over 75 ps at the slow corner (four),
drivers of nets over 90% of their slew limit (58), and every cell on a path short of a 10 ps margin, in
passes (558, 37, 15, 6, then none). No cell moves and no wire changes.

Sign-off
--------

``signoff run signoff/skagway_pe.toml --record``: SIGNOFF FAIL, 27 checks passed; failed slack and
electrical. drc, lvs, routing, ir, clocks, crossings, levels, power, gatesim, equiv, bench, coverage and
mutants passed.

.. code-block:: text

   FAIL  electrical   3 of 13 items passed
         fail slew/func/SS: 13 pins over; worst _62852_/Y 0.357 ns (at most 0.32), _62816_/Y 0.3479 ns (at most 0.32)
         fail capacitance/func/SS: 2 pins over; worst _61853_/Y 25.94 fF (at most 23.04), _61925_/Y 24.8 fF (at most 23.04)
         fail slew/func/FF: 7 pins over; worst clone4131/A 0.3255 ns (at most 0.32), clone4132/B 0.3254 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.021633 ns (at least 0), u_msg.sa_ready$_SDFF_PP0_/QN to u_bank3/set[6]; 4 of 18325 endpoints miss, by 0.04671 ns in all
   PASS  ir           drop/VDD 0.84114 % (at most 1.5), 5.89 mV at u_pat_sram.g_32x46.u_macro
                      drop/VSS 0.89214 % (at most 1.5), 6.25 mV at u_pat_sram.g_32x46.u_macro
   PASS  clocks       slew/func/TT 48.567 ps (at most 60); port skew at most 14.9 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - -21.6 / +156.5 / +211.5 ps
   * - Setup, shift, SS
     - +114.0 ps
   * - Hold, worst (FF, both modes)
     - +7.0 ps
   * - Clock latency, skew
     - 376.9 ps, 50.3 ps
   * - IR drop, VDD / VSS
     - 0.84% / 0.89%
   * - Power (workload, typical)
     - 119.3 mW, of which 101.7 mW in the banks and SRAMs
   * - Signal wire, vias
     - 467,771 um, 728,202
   * - Cells, cell area, utilization
     - 60,602, 8,636.0 um2, 72.6%
   * - DRC, router violations
     - 0, 0

The worst setup path runs from ``u_msg.sa_ready`` through single-drive AO21x1, AO32x1 and INVx1 cells to
the set index of ``u_bank3``, whose last net reaches 31 fF at 348 ps of slew; the slew failures are the
same weak drivers on long nets into the banks. Both call for stronger sizes, which a flavor swap cannot
give.

A sizing step, tried after the sign-off run
-------------------------------------------

A step after the flavor swaps gave the cells still too weak (drivers of nets over 95% of their slew limit
or over their capacitance limit, and cells on a path short of 5 ps with an output slew over 80 ps) their
next stronger SLVT size, only where the row had room beside them, so that no other cell moved. Of 20 such
cells, 13 were resized; five had no stronger size in the library (two BUFx24, two AOI21x1, NOR2x2) and one
no room. On the extracted parasitics of the untouched nets, setup read +14.2 ps and hold +7.0 ps. Only the
36 nets of the resized cells lost their wires. The router then stopped on a pin without an access point
four times: first on the same three untouched pins, in the same order, as the first form of the round
(``u_bank_port.queue_entry[1][86]/SE``, ``u_pat.g_entry[8].address[5]/D``,
``u_action.cmd_data[119]/SI``), then on ``u_bank_port.queue_entry[2][334]/SI``, the later stops 10 to
20 minutes into a pass. The error therefore comes from routing again on this routed database at all, not from the
cells moved. The step was stopped and is not in the flow; the top's database stays the one of the
flavor-only round above.

Sign-off again with the misses listed
-------------------------------------

With ``skagway_pe:slack`` and ``skagway_pe:electrical`` in ``signoff/pending``, the same databases
read SIGNOFF OPEN: 28 checks passed (``record`` now compares with the recorded row and passes); open:
slack, electrical.


Slack by mode and corner
------------------------

From sign-off's report of the same databases, in ps; TNS counts the setup endpoints that miss.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (setup)
     - TNS
     - Hold
   * - func
     - SS
     - -21.6
     - -46.7
     - +23.4
   * - func
     - TT
     - +156.5
     - 0.0
     - +13.2
   * - func
     - FF
     - +211.5
     - 0.0
     - +7.0
   * - shift
     - SS
     - +114.0
     - 0.0
     - +23.4
   * - shift
     - TT
     - +307.6
     - 0.0
     - +13.2
   * - shift
     - FF
     - +404.4
     - 0.0
     - +7.0
