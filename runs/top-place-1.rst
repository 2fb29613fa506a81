top-place-1: the trial netlist placed
=====================================

The top was placed on the designed floorplan (banks along the north edge, X3 and the PAT SRAM across
the middle, request pins in the middle of the south edge, queue SRAMs east) with scan flops, clock
gates, 5% OCV, 10% on the SRAMs and 30 ps of setup uncertainty, timed at the slow corner with ideal
clocks. The bank was timed by its routed Liberty.

Before timing repair the worst slack was -395 ps, into ``u_bank0/write_ways[0]``; in the run at
``PAT_DEPTH`` 32 it was -294 ps into ``u_pat.r2_hits[28]``. In that run about 660 ps of the forwarding
path went through a 10-deep buffer tree behind one select flop, which the RTL then shortened. After
repair:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup WNS, slow (ps)
     - TNS
   * - ``clk``
     - +20.5
     - 0
   * - ``fw_clk``
     - +522.8
     - 0
   * - ``pclk``
     - +889.3
     - 0

Hold was +15.0 ps at the fast corner and the SLVT share 0.3% of 55,452 placed cells. The trial
netlist's bar (no worse than -56 ps on ``clk``) is met. The worst paths left:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Stages
     - Start and end
   * - +20.5
     - 20
     - ``u_bank_port.forward_set[3]`` to ``u_bank_port.forward_entry[18]``
   * - +21.9
     - 20
     - ``u_action.update_set[4]`` to ``u_action.cmd_data[112]``
   * - +22.1
     - 18
     - ``u_action.r2_word[54]`` to ``u_pat.pending_holder[13]``
   * - +25.1
     - 21
     - ``u_ingress.d1_word[18]`` to ``u_bank_port.forward_in_use[1]``

The clock tree (top-cts-1) then gave +21.3 ps on ``clk`` at the slow corner and +14.5 ps of hold at the
fast one, with 62,867 cells and 8,496.5 um2 of cell area. The layout picture of the placed top is
``skagway_pe_placed.png``.
