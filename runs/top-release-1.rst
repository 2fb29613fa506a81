top-release-1: both levels from a clean clone to GDS, and the first whole sign-off of the top
============================================================================================

``make signoff`` on a fresh clone of ``7e376cd`` (the frozen RTL of ``1a17473``), with its own empty build
folder, at the pinned thread counts (four for the bank, eight for the top). It took 159.5 minutes. The
machine that held the build folder was replaced before the next session, so the databases are gone;
the figures below are from the run's own logs and sign-off report as read during the run.

Bank
----

``pe_dir_bank``: SIGNOFF PASS, 27 checks passed. Setup +12.949 ps, hold +13.83 ps, IR drop 0.40%, the
same figures as bank-2.

Top: layout
-----------

Detailed routing of the top ran for 114 minutes; the router's violation count by pass was 40,727,
11,839, 10,129, 815, 206, 48, 17, 17 and 0. Fill, the final netlist, DEF, parasitics and GDS followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 53,715
   * - Die, core
     - 38,440 um2, 36,742 um2
   * - Cells after routing, cell area
     - 63,142, 8,494.5 um2
   * - Signal wire
     - 607,410 um
   * - Power (workload, typical)
     - 45.188 mW
   * - Router violations
     - 0

Top: sign-off
-------------

``signoff run signoff/skagway_pe.toml``: SIGNOFF FAIL, 22 checks passed. drc, lvs, routing, gatesim,
power, equiv, bench, coverage and mutants passed. Failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as read from the report
   * - slack
     - func slow setup -57.5 ps, 241 endpoints, TNS -4.634 ns; shift slow setup -28.3 ps (6 endpoints,
       ``rst_n`` to ``u_bank_port.clear_set[0]``); hold +10.3 ps
     - The worst path runs from ``u_bank_port.forward_bank[2]`` to ``forward_entry[97]`` through a chain
       of twelve BUFx2 cells, each with a fanout of ten, that synthesis built and no stage took apart.
       Global route's estimate had read +19.4 ps on the same database before detailed routing.
   * - electrical
     - 97 pins over the 0.32 ns slew limit (worst 0.388 ns) at the slow corner; one pin over capacitance
       (23.7 fF against 23.04)
     - Nets routed longer than global route's estimate; nothing repaired on extracted parasitics.
   * - clocks
     - clock-pin slew 208 ps at the typical corner, against 60 ps, on 16 pins
     - One pclk leaf net, ``clknet_3_6__leaf_pclk``, driving ``u_apb.held_write_data`` registers.
   * - ir
     - VDD 4.80% (worst at ``u_fwq.u_reply_sram_low``), VSS 3.20% (worst at ``u_pat_sram``), limit 1.5%
     - The drop peaks at the register-file SRAMs, which the grid reaches over its M5 straps alone.
   * - crossings, levels
     - 
     - The clone lacked the bank report's key and the crossing entry of the reply pointer's top bit; both
       passed on the same databases once those were committed (``--only crossings,levels``).
   * - record
     - 
     - No ``--record`` run yet.

Project checks
--------------

``make checks`` in the same clone: reset_xcheck, scan_flush of the bank, slvt_share (3.73%),
floorplan_utilization (53.63%) and reply_latency passed. The top's chain flush passed, but its chain
trace read an undriven net behind each clock gate and failed; flat_timing and clock_skew stopped on 1,412
nets without parasitics, which are nets with no load that extraction leaves out. ir_drop_sum failed
(5.11%). The scripts have since been changed for both faults.

What it decided
---------------

The next top run takes synthesis's buffers out before placement, holds clock leaf slew to a flow
limit, puts straps over the register-file SRAMs, and adds a repair round on the routed database
against its extracted parasitics (the ``eco`` stage).

Grid variants for the IR drop
-----------------------------

To find where the drop came from, the globally placed top of the next build (RTL of ``1a17473``) was
given each grid in turn in a scratch OpenROAD session (``pdngen -ripup``, the variant, ``pdngen``) and
analysed with ``analyze_power_grid``: cells at an activity of 0.1 (0.2 on inputs), 1.2 mW for each
64x64 register file, 0.8 mW for the 32x46, 18.6 mW for each bank (its own sign-off figure), and M8 and
M9 given 8.4e-3 and 8.9e-3 kohm/um. The old grid read 5.01% and 3.39%, close to sign-off's 4.80% and
3.20%, with the same worst places, so the comparison stands in for sign-off's analysis; it is not
sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Variant
     - M5 (core, pitch)
     - M5 over SRAMs
     - M7 pitch
     - M8, M9 pitch and width
     - VDD
     - VSS
   * - old grid
     - 5.4 um
     - none
     - 21.6 um
     - 21.6 um, 1.6 um
     - 5.01%
     - 3.39%
   * - v3
     - 5.4 um
     - none
     - 10.8 um
     - 10.8 um, 1.6 um
     - 2.61%
     - 2.52%
   * - v1
     - 5.4 um
     - 1.08 um
     - 10.8 um
     - 10.8 um, 1.6 um
     - 1.40%
     - 1.47%
   * - v5
     - 5.4 um
     - 0.54 um
     - 10.8 um
     - 10.8 um, 2.0 um
     - 1.18%
     - 1.30%
   * - v4
     - 5.4 um
     - 1.08 um
     - 10.8 um
     - 5.4 um, 1.2 um
     - 1.30%
     - 1.33%
   * - v2
     - 2.7 um
     - 1.08 um
     - 5.4 um
     - 10.8 um, 2.0 um
     - 1.01%
     - 1.06%
   * - v6 (taken)
     - 5.4 um
     - 0.54 um
     - 5.4 um
     - 10.8 um, 2.0 um
     - 0.84%
     - 0.89%

The straps over the SRAMs matter most (v3 against v1), then M7's pitch. The worst place in every
variant stays at the PAT SRAM ``u_pat_sram``. Global route then used 0.46% of M7, so the denser M7
straps cost routing little.
