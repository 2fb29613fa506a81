Runs
====

Each row is one run that decided something, newest last. Slack is the worst of the run's own report at
the slow corner (setup) and the fast corner (hold), in ps. Figures that rest on the typical-only SRAM
views are estimates. A run before detailed routing has no DRC count, and one before global routing no
overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - bank-1
     - ``pe_dir_bank``
     - final, GDS, views, sign-off
     - +12.9
     - 0
     - +13.8
     - 0
     - 0 (router), 0 judged (deck)
     - 271.7 um2 cells, 4,223.5 um2 die
     - `bank-1 <bank-1.rst>`_
   * - top-synth-1
     - ``skagway_pe``
     - synthesis, ``PAT_DEPTH`` 32
     - 
     - 
     - 
     - 
     - 
     - 58,327 cells
     - `top-synth <top-synth.rst>`_
   * - top-synth-2
     - ``skagway_pe``
     - synthesis, ``PAT_DEPTH`` 24
     - 
     - 
     - 
     - 
     - 
     - 54,031 cells
     - `top-synth <top-synth.rst>`_
   * - top-place-1
     - ``skagway_pe``
     - placement, ideal clocks
     - +20.5
     - 0
     - +15.0
     - 
     - 
     - 55,452 cells, core 227.2 x 162.0 um
     - `top-place-1 <top-place-1.rst>`_
   * - top-cts-1
     - ``skagway_pe``
     - clock tree
     - +21.3
     - 0
     - +14.5
     - 
     - 
     - 62,867 cells, 8,496.5 um2
     - `top-place-1 <top-place-1.rst>`_
   * - bank-2
     - ``pe_dir_bank``
     - whole sign-off, twelve bench runs
     - +12.9
     - 0
     - +13.8
     - 0
     - 0 (router), 0 judged (deck)
     - 271.7 um2 cells, 4,223.5 um2 die
     - `bank-2 <bank-2.rst>`_
   * - top-route-1
     - ``skagway_pe``
     - global route; detailed route stopped in its fifth pass
     - +12.2
     - 0
     - +15.0
     - 0
     - 616 (router, after the fourth pass)
     - 63,231 cells, 8,533.7 um2
     - `top-route-1 <top-route-1.rst>`_
   * - bank-release-1
     - ``pe_dir_bank``
     - clean clone, ``make pe_dir_bank-signoff``
     - +12.9
     - 0
     - +13.8
     - 0
     - 0 (router), 0 judged (deck)
     - 271.7 um2 cells, 4,223.5 um2 die
     - `bank-release-1 <bank-release-1.rst>`_
   * - top-route-2
     - ``skagway_pe``
     - global route, from the RTL at HEAD
     - +18.9
     - 0
     - +12.2
     - 0
     - 
     - 62,738 cells, 8,503.7 um2
     - `top-route-2 <top-route-2.rst>`_
   * - top-route-3
     - ``skagway_pe``
     - global route; placement density 0.55 with M2 and M3 reserves, then back to 0.60
     - -147.2, then +12.3
     - -739.5, then 0
     - -0.3, then +6.4
     - 0
     - 
     - 63,647 cells, 8,559.7 um2 (the kept run)
     - `top-route-3 <top-route-3.rst>`_
   * - top-release-1
     - both levels
     - clean clone, ``make signoff``: GDS and the first whole sign-off of the top (SIGNOFF FAIL)
     - -57.5 (func), -28.3 (shift)
     - -4,634
     - +10.3
     - 0
     - 0 (router); drc passed
     - 63,142 cells, 8,494.5 um2
     - `top-release-1 <top-release-1.rst>`_
   * - top-route-4
     - both levels
     - fresh build: no synthesis buffers, stronger grid, flavor-only repair round; GDS and whole sign-off (SIGNOFF FAIL: slack, electrical)
     - -21.6 (func SS), +114.0 (shift SS); -57.9 flat
     - -46.7
     - +7.0
     - 0
     - 0 (router), 0 (deck)
     - 60,602 cells, 8,636.0 um2
     - `top-route-4 <top-route-4.rst>`_
   * - rc-fit
     - ``skagway_pe``
     - estimate against extraction on top-route-4's routed database
     - -41.9 fitted at global route, -51.8 extracted
     - 
     - 
     - 
     - 
     - 
     - `rc-fit <rc-fit.rst>`_
   * - ir-sources
     - both levels
     - drop analysis from the supply bumps, on top-route-4 and a re-gridded copy: top 1.44% / 1.25%, summed 1.76% / 1.65% (VDD / VSS)
     - 
     - 
     - 
     - 
     - 
     - 
     - `ir-sources <ir-sources.rst>`_
   * - scan-reorder-1, -2
     - ``skagway_pe``
     - tree stage on copies: chains by clock leaf, planned control trees
     - +46.5, +50.8 (func SS, estimate)
     - 0
     - +11.8, +11.6
     - 
     - 
     - 56,147 and 56,484 cells after the tree
     - `scan-reorder <scan-reorder.rst>`_
   * - top-route-5
     - both levels
     - fresh clone to GDS and whole sign-off (SIGNOFF FAIL: clocks; slack and electrical met)
     - +16.5 (func SS), +63.8 (shift SS); +15.4 flat
     - 0
     - +5.3
     - 0
     - 0 (router), 0 (deck)
     - 61,665 cells, 8,820.3 um2
     - `top-route-5 <top-route-5.rst>`_
   * - top-route-6
     - ``skagway_pe``
     - fresh clone: chains by clock leaf, planned control trees, leaf move; routed; timing, layout and structure groups of sign-off (electrical and clocks missed)
     - +11.8 (func SS)
     - 0
     - +5.6
     - 0
     - 0 (router)
     - 57,868 cells, 8,363.8 um2
     - `top-route-6 <top-route-6.rst>`_
   * - rtl-change-proof
     - ``skagway_pe``
     - the R4-4 change against the frozen RTL: equivalence of ``pe_action`` and ``pe_ingress``, lane flags, properties
     - 
     - 
     - 
     - 
     - 
     - 
     - `rtl-change-proof <rtl-change-proof.rst>`_
   * - release-2, release-3
     - both levels
     - fresh clones for the release: bank signed off, top stopped in setup repair at the tree stage (ODB-0373, RSZ-3006)
     - -99.3 before repair
     - 
     - -30.8 before repair
     - 
     - 
     - 
     - `release-2-3 <release-2-3.rst>`_
   * - eco-route-1
     - ``skagway_pe``
     - a repair round that resizes and buffers on top-route-6's routed database and routes again: 0 router violations in 92 minutes
     - +24.1 (func SS)
     - 0
     - +6.1
     - 
     - 0 (router)
     - 57,974 cells, 8,374.9 um2
     - `eco-route-1 <eco-route-1.rst>`_
   * - release-4
     - all levels
     - fresh clone, ``make signoff`` resumed from global route after two fixes; top sign-off: every check passes but a stale pending row; late change routed clean
     - +11.0 (func SS), +70.7 (shift SS)
     - 0
     - +6.9
     - 0
     - 0 (router), 0 (deck)
     - 57,435 cells, 8,343.9 um2
     - `release-4 <release-4.rst>`_
   * - release-1.0
     - all levels
     - fresh clone of ``5b0489f``, one uninterrupted ``make signoff`` (2 h 52 min): SIGNOFF PASS for the bank, the top and the changed top, then with ``--release``; every project check passes
     - +11.0 (func SS), changed top +10.4
     - 0
     - +6.9
     - 0
     - 0 (router), 0 (deck)
     - 57,435 cells, 8,343.9 um2; change 3 added, 3 removed
     - `release-1.0 <release-1.0.rst>`_
   * - release-1.0.1
     - all levels
     - fresh clone of ``4f6d735``, crossing exceptions narrowed to the first stages' D pins; ``make signoff`` stopped at the changed top's ``record`` (old exception counts), then ran again with the recorded rows, rebuilding nothing: SIGNOFF PASS for the bank, the top and the changed top; every project check passes
     - +13.2 (func SS), changed top +12.2
     - 0
     - +6.0
     - 0
     - 0 (router), 0 (deck)
     - 57,437 cells, 8,344.1 um2; change 3 added, 3 removed
     - `release-1.0.1 <release-1.0.1.rst>`_, `paths <paths-1.0.1.rst>`_
   * - metal-1
     - ``skagway_pe_metal_eco``
     - the credit guard on copies of release-1.0.1's changed top: 10 spares rewired, 1 gate tied, no cell added, removed or moved; 23 changed nets routed, 0 unchanged; SIGNOFF PASS (29); GDS comparison fails on 180 M1 shapes, all V1 landing pads
     - +11.0 (flow, SS)
     - 0
     - +5.8 (flow, FF)
     -
     - 0 (router)
     - 57,437 cells
     - `metal-1 <metal-1.rst>`_
   * - metal-held-1
     - ``skagway_pe_metal_eco``
     - the changed nets alone routed, every other net held as special wiring, V1 vias kept inside M1 pins: 5 M2 shorts against held nets after 8 passes, then a router crash writing access points; not taken into the flow
     -
     -
     -
     - 0 (23 nets)
     - 5 (router)
     -
     - `metal-held-1 <metal-held-1.rst>`_
   * - release-1.1
     - all levels
     - fresh clone of ``bdfb867``, one uninterrupted ``make signoff`` (4 h 24 min) with the metal revision: SIGNOFF PASS for the bank, the top, the changed top and the metal revision, then with ``--release``; every project check passes but the metal revision's GDS comparison (180 M1 shapes, V1 landing pads, a listed miss)
     - +13.2 (func SS), changed top +12.2, metal revision +12.4
     - 0
     - +6.0; metal revision +5.9
     - 0
     - 0 (router), 0 (deck)
     - 57,437 cells, 8,344.1 um2; metal revision 0 added, removed or moved, 10 spares rewired, 206 nets with changed wires
     - `release-1.1 <release-1.1.rst>`_
   * - top-2.0-1
     - ``skagway_pe``
     - mended RTL, placement: setup repair stopped in its first round on a control tree's held net (ODB-0373); fixed by leaving gate cloning out
     - -653.0 (placer estimate before repair)
     - -203,545
     -
     -
     -
     - 53,899 cells after synthesis
     - `top-2.0-1 <top-2.0-1.rst>`_
   * - release-2.0
     - all levels
     - fresh clone of ``990339e``: the mended RTL synthesized and laid out afresh; the top's first sign-off failed port skew (one chain-end register on a clock gate branch, 75.8 ps) and the record; the routed repair round took RVT twins on that branch (``05d3596``), the record was renewed (``f2e317b``), and a second ``make signoff`` gave SIGNOFF PASS for the bank and the top with every project check passing; ``make handoff`` later on the same databases, at tag ``v2.0``
     - +14.0 (func SS), shift +88.0
     - 0
     - +7.6
     - 0
     - 0 (router), 0 (deck)
     - 58,670 cells, 8,467.5 um2
     - `release-2.0 <release-2.0.rst>`_
   * - repro-2.0
     - all levels
     - fresh clone of ``840a227`` (every stamp changed), one ``make signoff`` from an empty folder in 2 h 9 min: SIGNOFF PASS for the bank and the top, routed and final databases, DEF and netlist byte-identical to release-2.0's; then at ``873d6a0`` with the ``flavor_twin`` repair round (``01fd73a``): same repair database, SIGNOFF PASS again with the ``reply_timing`` bench; again at ``6df6c29`` and ``1a39944`` with nothing rebuilt
     - +14.0 (func SS)
     - 0
     - +7.6
     - 0
     - 0 (router), 0 (deck)
     - 58,670 cells, 8,467.5 um2
     - `repro-2.0 <repro-2.0.rst>`_
   * - rebuild-2.0
     - all levels
     - fresh clone of ``564c5ff`` on a replaced machine, one ``make signoff`` from an empty folder in 2 h 38 min: SIGNOFF PASS for the bank and the top with release-2.0's figure lines; then at ``b37406a`` with three new bench checks: nothing rebuilt, SIGNOFF PASS again for both levels, every project check passed
     - +14.0 (func SS)
     - 0
     - +7.6
     - 0
     - 0 (router), 0 (deck)
     - 58,670 cells, 8,467.5 um2
     - `rebuild-2.0 <rebuild-2.0.rst>`_
