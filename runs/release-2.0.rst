release-2.0: the mended RTL laid out afresh, both levels signed off
===================================================================

A fresh clone of ``990339e``, beside the project's folder and with an empty build folder, ran ``make
signoff`` from 22:51:50 at the pinned thread counts. The RTL holds the late writeback rule, the credit
guard and the mends of four faults of release 1.1 (review rows GR-2, R4-1, GR-15 and R2-7), so
the top was synthesized and laid out anew inside the outline frozen with the RTL. The bank reached its
views at 22:57 and signed off (SIGNOFF PASS, 29 checks). The top reached GDS at 00:52; placement
repair ended at +21.1 ps, the tree's repair at +20.1 ps and global routing with no overflow and +17.1
ps. Detailed routing took 62 minutes and ended with no violation (29,400, 5,328, 4,369 ... 1, 0 in its
passes). Between the clone and the top's sign-off, commits that changed only the bench, the documents
and the models were pulled into the checkout; no build input changed.

The top's sign-off failed two checks:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 600 s
           fail port_skew/func/SS/clk: 0.07582 ns (at most 0.05555), u_ingress.g_window[1].mask[30]$_SDFFE_PP0P_/CLK at 0.3313, mean 0.4071; 1 of 235 port registers over
           fail port_skew/func/TT/clk: 0.056134 ns (at most 0.05555), u_ingress.g_window[1].mask[30]$_SDFFE_PP0P_/CLK at 0.2479, mean 0.3041; 1 of 235 port registers over
   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 6402, recorded as 6388 (within 0.02)

The register ``u_ingress.g_window[1].mask[30]`` ends scan chain 0, so in ``func`` it launches to
``scan_out[0]`` and counts as a port register. It sits on the clock gate branch of window 1, which
the tree builder hangs from an early leaf of the root tree, 76 ps ahead of the register tree's mean at
the slow corner. Its functional paths have 396 ps of setup slack or more. A trial on the routed
database gave the branch's clock gate and two buffer levels their RVT twins, which share footprint and
pins: the register's clock moved from 354.3 to 386.4 ps at the slow corner and from 214.8 to 226.0 ps at
the fast one, and the design's worst hold stayed at 7.6 ps. The routed repair round takes that swap
(``05d3596``); ``make skagway_pe`` in the same checkout redid the repair round, the final stage and the
GDS:

.. code-block:: text

   eco: 3 cells of the window 1 clock branch to RVT
   eco: 45 instances to another threshold flavor, none moved, no wire changed

The excepted endpoints rose by 14 with the new registers of the mends. ``signoff run
signoff/skagway_pe.toml --record`` on the new database passed (29 checks) and wrote the record, which
went in as ``f2e317b``. A second ``make signoff`` in the same checkout, from 02:25:35 to 02:50:31, rebuilt
nothing and passed:

.. code-block:: text

   SIGNOFF PASS pe_dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS skagway_pe: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: every check passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1 (frozen top)
     - release-2.0
   * - setup, func SS
     - +13.2 ps
     - +14.0 ps
   * - setup, shift SS
     - +69.4 ps
     - +88.0 ps
   * - hold, FF
     - +6.0 ps
     - +7.6 ps
   * - port register skew, func SS
     - passed (figure not kept)
     - 49.4 ps
   * - clock-pin slew, TT
     - 50.2 ps
     - 52.5 ps
   * - IR drop, top / summed with the bank (VDD)
     - 1.448% / 1.766%
     - 1.440% / 1.758%
   * - power, typical workload
     - 119.9 mW
     - 120.2 mW
   * - cells after synthesis / placed
     - 53,016 / 57,437
     - 53,890 / 58,670
   * - SLVT share, top
     - 3.07%
     - 3.32%
   * - floorplan utilization
     - 53.0%
     - 53.69%
   * - router violations, DRC
     - 0, 0
     - 0, 0

The worst paths (``make check-worst-paths``): func setup ``u_bank_port.forward_bank[1]`` to
``u_bank_port.forward_tag_match[1]`` (+14.0 ps), shift setup ``rst_n`` to
``u_apb.held_read_data[29]`` (+88.0 ps), hold at the fast corner ``u_action.engine_index[3]`` to the
PAT SRAM (+7.6 ps in both modes).

``signoff run --release`` then passed on both configurations in the same checkout (29 and 30 checks).

Hand-off
--------

``make handoff`` was run later, in a checkout of tag ``v2.0`` at the same path, on this run's build
folder. Its stamps matched, so no layout stage of either level ran again. It wrote the top's three
timing views in 3 minutes and checked the stand-alone SDC of both levels against the flow's constraints
in both modes and at every corner (04:35 to 04:53). The worst slack of each clock agreed within 0.001 ps
and each port's slack within 0.002 ps, on the bank and on the top. A second ``make handoff`` rebuilt
nothing. The integration notes take their clock arrivals, SDC comparison and IR paragraph from this run.
At the slow corner in ``func``, the late arrival of ``clk`` at the top's port registers is 434.0 ps and
the early one 381.1 ps; in ``shift`` the top's ``clk`` arrivals move by up to 4.8 ps.
