eco-route-1: a repair round that resizes and buffers on the routed top, routed again without a router stop
========================================================================================================

The round ran once on a copy of top-route-6's routed top (57,868 cells) with its extraction, on four threads. It
repaired slew, capacitance, setup and hold against the extracted parasitics, legalized the changed cells and
routed their nets again through the procedures in ``flow/skagway_pe/eco_route.tcl``. The detailed router
finished with no violation and did not stop on a pin.

Cause and fix
-------------

A routed wire that ends on a pin inside a detailed-router window needs one of that pin's access points in
the same window. The route stage leaves such ends on pins that cross a gcell edge, most of them on the M2
strap inside an SDFHx1 scan pin. When a later router run reads those nets back, it stops with DRT-1231 on
nets that the change never touched. The earlier forms of the round in ``runs/top-route-4.rst`` stopped so.

Before the change, ``eco_route_start`` finds every such wire end for all seven alignments of the router's
window grid. The nets found lose their wires together with the changed nets, and the router routes them
again along their old guides. Should the router still stop on a pin, that net's wire is destroyed too and
the router runs again, three times at most. That retry was not needed here.

.. code-block:: text

   eco_route: 2908 pins on 1950 nets end a wire out of reach of their access points
   eco_route: 106 instances added, 0 removed, 9 resized in place, 138 moved, 130 swapped to another flavor in place
   eco_route: 537 changed nets and 1939 stranded ones to route again, 1926 wires destroyed
   [INFO DRT-0267] cpu time = 05:40:03, elapsed time = 01:27:24, memory = 22272.07 (MB), peak = 24914.74 (MB)
   eco_route: 0 router violations, 1 attempts, 92 minutes in the last detailed route

The changes were 104 hold buffers (HB4xp67, RVT), one buffer from setup repair, one cloned gate, 12 cells
resized to another footprint, 130 cells swapped to their SLVT twin and pin swaps on 10 cells. The resizer's
own legalization during hold repair also moved 135 unchanged cells by up to 1.24 um, and their nets were
routed again too.

Router passes
-------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - pin access and setup
     - 
     - 5
   * - 0
     - 12,303
     - 32
   * - 1
     - 1,196
     - 29
   * - 2
     - 885
     - 14
   * - 3
     - 21
     - 10
   * - 4 to 6
     - 5, 5, 0
     - 2

The router used 5:40 hours of processor time, 59% of the 9:38 hours that the whole route of the same top
took. The stranded nets routed again are nearly four times as many as the changed ones.

Before and after
----------------

Slack in ps. The flow's figures come from an OpenRCX extraction of each database, timed in the flow's
session on the sign-off constraints. Sign-off's figures are from ``signoff run signoff/skagway_pe.toml
--only slack,electrical -D database=...`` on each database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed top
     - Threshold-only round
     - This round
   * - Setup, slow, flow extraction
     - -2.1
     - +10.4
     - +23.4
   * - Hold, fast, flow extraction
     - +7.9
     - +7.9
     - +15.0
   * - Setup, func, SS, sign-off
     - +0.7
     - +11.8
     - +24.1
   * - Hold, FF, sign-off
     - +5.6
     - +5.2
     - +6.1
   * - Sign-off slack
     - pass
     - pass
     - pass
   * - Cells, cell area
     - 57,868, 8,363.8 um2
     - 57,868, 8,363.8 um2
     - 57,974, 8,374.9 um2
   * - SLVT share
     - 2.9%
     - 2.9%
     - 3.1%
   * - Router violations
     - 0
     - (no routing)
     - 0

At the end of the round, with placement estimates on the changed nets, setup read +40.1 ps. The extraction
read +23.4 ps, so the repair to twice the flow's setup margin was needed. Sign-off's worst hold (+6.1 ps)
is on the input ``rq_data[56]`` into ``u_ingress.p0_data[56]``, which the round's hold repair did not
reach.

Not checked
-----------

The stop on router violations was seen to fail once. On the routed bank with every wire destroyed and the
router held to one pass, ``eco_route_finish`` stopped with 157 violations. The retry after a stop on a pin
without an access point has not run, since no stop came.

Only the slack and electrical checks of sign-off were run on the result. The drc, routing, antenna and
LVS checks were not run. The slew at the four bank ``scan_en`` pins stays over the bank's 60 ps limit in the
flow's report (89 to 102 ps), since their control-tree buffers are held from repair. Sign-off's electrical
check passed here only because these sign-off runs read the bank's views of an older build, which carry no
60 ps limit on the bank's data inputs; on top-route-6's own views those pins fail it (``runs/top-route-6.rst``,
fixed since in the control trees). The round is not part of the release flow, whose repair round swaps
threshold flavors only; its procedures serve the late change (``flow/skagway_pe/late_eco.tcl``).
