rc-fit: the top's wire estimates fitted to its extraction
=========================================================

On the routed top of top-route-4, global route's estimate read the slow corner's setup at +19.5 ps, and the
OpenRCX extraction of the same cells read -51.8 ps. Repair at global route therefore stopped about 70 ps
short of what the extraction shows. This run fits the estimate's layer values to that extraction and
writes them to ``flow/skagway_pe/layer_rc.tcl``, which replaces the platform's ``setRC.tcl`` and the
``set_wire_rc -clock -layer M5`` line. Every figure comes from top-route-4's detailed-routed database,
which still holds global route's guides, and from its extraction with the platform's
``rcx_patterns.rules``.

Method
------

``scripts/layer_rc_fit.py`` reads every routed net of the detailed-routed database (60,135 nets, 1,231 of
them clock nets) and takes its centerline length on each layer and its vias from the wires, and its
global-route guide lengths. It reads each net's total capacitance (coupling counted to ground) and its
resistor tree from the extraction. A regression over all signal nets gives each layer's unit R and C and
each via's resistance. A second fit takes up to 400 nets routed mostly on one layer (85% of their length
where enough nets qualify, 50% on M2, 30% on M5, any share on M7), removes the rest of each net at the
regression's values, and takes the median. Both fits agree within 6% on every layer but M7. The extracted
resistance equals the extraction rules' values (M2 29.8 ohm/um, M4 18.0, M6 11.9), and the vias come out
at 17.4 to 17.8 ohm (V1 to V3), 12.2 (V4, V5) and 8.6 (V6).

The detailed route follows the guides closely in length but not in layer. Over all nets, 453,016 um of
guide became 467,771 um of wire, and on nets with at least 10 um of guide the median net grew by 3.5% (10%
at the 90th percentile). Of that guide length, 8.5% ended on another layer, mostly M2 guides routed on
M4.

.. list-table:: Guide and routed length per layer, all nets
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Guide (um)
     - 125,885
     - 143,915
     - 106,213
     - 26,028
     - 50,134
     - 841
   * - Routed (um)
     - 93,676
     - 151,110
     - 137,932
     - 30,492
     - 53,672
     - 889

With the extraction's own values in place of the platform's, the global-route estimate read -9.9 ps,
still 42 ps short. Nets above 20 fF then came within 5% of their extracted capacitance, but the estimated
wire delays of long nets were only about two thirds of the extracted ones. The cause is the way OpenRCX builds its trees.
It hangs a segment's coupling capacitance on the segment's far node. Over the resistors of 200 ohm or more,
13,107 fF of coupling sits on the far side and 121 fF on the driver side. The estimate spreads each
segment's capacitance evenly over its two ends. The fit's second pass therefore keeps capacitance at the
extraction's values and raises resistance until the estimate's Elmore delays match the extraction's. It
uses the 2,739 signal nets whose driver has less than 30 ps of slack at the slow corner under extraction,
and compares them with an estimate made from the extraction's values. Capacitance of those nets
(10 um or longer) was 1.6% above that estimate, and their Elmore delay 1.49 times above it, between 1.27
(M5) and 1.62 (M3) by layer.

Values
------

Resistance is in ohm/um and capacitance in fF/um. M7 carries 889 um of wire, too little to fit its
capacitance (37 nets), so it keeps the platform's capacitance and takes the all-layer Elmore factor. M1
carries only pin access and keeps the platform's values. M8 and M9 take the extraction rules' resistance
(8.45 and 8.89 ohm/um), since power-grid analysis stops on a layer without it (PSM-0021).

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform R
     - Platform C
     - Extracted R
     - Extracted C
     - Estimate R
     - Estimate C
   * - M2
     - 46.23
     - 0.1845
     - 29.77
     - 0.1805
     - 46.31
     - 0.1835
   * - M3
     - 36.33
     - 0.1540
     - 31.30
     - 0.1695
     - 49.83
     - 0.1722
   * - M4
     - 20.31
     - 0.1894
     - 18.00
     - 0.2155
     - 23.93
     - 0.2190
   * - M5
     - 19.30
     - 0.1716
     - 18.98
     - 0.1646
     - 23.80
     - 0.1673
   * - M6
     - 11.86
     - 0.1761
     - 11.87
     - 0.2107
     - 16.28
     - 0.2142
   * - M7
     - 12.53
     - 0.1470
     - 12.53
     - (0.1470)
     - 18.39
     - 0.1494
   * - Signal, placement
     - 32.32
     - 0.1733
     - 
     - 
     - 35.79
     - 0.1930
   * - Clock, placement
     - 19.30 (M5)
     - 0.1716 (M5)
     - 
     - 
     - 25.08
     - 0.1713

The placement values are weighted by the routed length share of each layer: for signal nets 19.5% on M2,
32.5% on M3, 29.7% on M4, 6.1% on M5, 12.0% on M6. Clock nets run 28.1% on M2, 28.7% on M3, 26.8% on
M4, 13.6% on M5 and 2.8% on M6, since every leaf reaches its pins through M2 and M3. The clock value uses
the clock nets' own extracted capacitance (0.124 fF/um on M5, 0.181 on M4) and the extracted resistance
without the Elmore factor. The 93 trunk nets of the tree carry a double-spacing rule, so little of their
capacitance is coupling.

Slack on the same database
--------------------------

``scripts/layer_rc_check.tcl`` opens the detailed-routed database with the functional constraints, the
built clock tree and scan_en and test_mode freed, as the global-route stage does, and times it under each
set of parasitics. "Global route, stage's guides" reads the guides that the database keeps, which are the
global-route stage's own after its repair. With the platform's values it gives that stage's figures
exactly. "Global route, rerouted" takes the detailed wires out in the session and runs global route again
with the stage's layers and adjustment (577,974 um of wire). All figures are in ps.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, slow
     - TNS, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
     - Worst setup endpoint, slow
   * - Extraction
     - -51.8
     - -987.6
     - +22.1
     - +213.6
     - +1.7
     - ``u_action.cmd_data[115]``
   * - Global route, stage's guides, platform values
     - +19.5
     - 0
     - +29.7
     - +209.5
     - +13.1
     - ``u_action.cmd_data[100]``
   * - Global route, stage's guides, extracted values
     - -9.9
     - -35.0
     - +29.8
     - +210.5
     - +11.7
     - ``u_action.cmd_data[115]``
   * - Global route, stage's guides, fitted values
     - -41.9
     - -1,928.0
     - +23.8
     - +205.8
     - +2.4
     - ``u_action.cmd_data[100]``
   * - Global route, rerouted, platform values
     - +18.0
     - 0
     - +28.9
     - +208.3
     - +9.3
     - ``u_action.directory_parity_error``
   * - Global route, rerouted, fitted values
     - -45.5
     - -1,433.2
     - +32.2
     - +203.0
     - +6.1
     - ``u_action.directory_parity_error``
   * - Placement, platform values
     - +43.6
     - 0
     - +24.3
     - +216.4
     - +13.9
     - ``u_pat.snoop_pending[3]``
   * - Placement, fitted values
     - +0.8
     - 0
     - +30.8
     - +210.6
     - +12.0
     - ``u_pat.snoop_pending[3]``

With the fitted values, global route's worst setup slack lies 9.9 ps above the extraction's on the stage's
guides and 6.3 ps above it after rerouting, against 71.3 ps and 69.8 ps with the platform's values. The
three worst endpoints under extraction (``cmd_data[115]``, ``[103]``, ``[112]``) fail in both fitted
estimates, by 23 to 44 ps. Over the 68 endpoints that fail under extraction, the estimate's slack minus the extraction's
averaged +42.9 ps (standard deviation 11.7) with the platform's values and -6.4 ps (10.9) with the fitted
ones on the stage's guides, and +47.2 ps (13.6) and +0.3 ps (12.4) after rerouting. The fitted estimate is
pessimistic in total. On the stage's guides 124 endpoints fail in it, against 68 under extraction, and its
TNS is about twice the extraction's. On the stage's guides, hold at the fast corner now falls on the
extraction's own worst endpoint (``u_ingress.g_window[10].base[33]``, +2.4 against +1.7).

The placement estimate moved from 95 ps to 53 ps above the extraction, and still averages 44 ps
optimistic on the failing endpoints. Its single signal value is only the length-weighted average of the
layer values, and its own tree lengths were not compared with the routed ones.

The detailed-route stage's figures (+142.7 setup, -19.0 hold) are timed without wire parasitics. A session
that reads the detailed-routed database with the same constraints and no parasitics gives exactly those
figures.

To reproduce the fit, write the extraction's values, list the near-critical nets under extraction
(``RC_CASE=spef``, ``RC_NEAR_SLACK=30``), make a global-route estimate from the extraction's values
(``RC_CASE=groute_database``, ``RC_VALUES`` naming that file), and run the fit again with both:

.. code-block:: text

   openroad -python -no_splash -exit scripts/layer_rc_fit.py 5_2_route.odb 5_2_route.spef OUT
   openroad -python -no_splash -exit scripts/layer_rc_fit.py 5_2_route.odb 5_2_route.spef OUT \
       near_critical_nets.txt estimate_slow.spef

The fit stops with a failure when fewer than 98% of the routed nets are found in the extraction, as it
did on a truncated extraction (21,588 of 60,135).

Not checked
-----------

- The flow has not been rerun with the new values. Placement, the clock tree and repair at global route
  will all see different parasitics, and the clock tree is built on a different wire value.
- Only the OpenRCX extraction was compared, not sign-off's own. One extraction, at the rules' single
  corner, serves both timing corners.
- The global-route estimate cannot tell the clock trunk nets from signal nets. With the fitted values it
  gives them 1.4 to 1.8 times their extracted capacitance (``clk``: 27.4 against 15.3 fF). That adds 70 to
  90 ps of insertion delay at launch and capture alike (``u_bank0/clk`` at 401.7 against 313.7 ps). On
  register paths it mostly cancels, but it does not cancel for input and output budgets.
- Nets under 2 fF come out about 40% heavier in the estimate than in the extraction. The cause was not
  traced, and no layer value can correct it without moving the long nets.
- The values rest on one database. M5 (32 sinks in the Elmore fit) and M7 (no sinks) are thinly covered.
