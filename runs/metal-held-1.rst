metal-held-1: the changed nets routed with every other net held, and V1 vias kept inside M1 pins
================================================================================================

metal-1 failed the metal-only rule on M1 alone. Its 180 changed M1 shapes are parts of V1 landing
pads: 94 of pads that the router placed and 86 of pads that it removed. A pad (the VIA12 cell's M1 enclosure, 18 by 22
nm) is the pin's own width, so a pad placed where the pin runs horizontally, or at its end, sticks out
of the pin. 148 of the 180 shapes are 18 by 11 nm, half a pad. The router also changed the wires of
206 nets for 23 changed ones, by its own repairs.

This run tried both at once, outside the project's flow, on the same databases and plan as metal-1:

* Every routed net other than the 23 changed ones was held. Its wire was detached and copied, with
  its 106,112 RECT patches read from the changed top's DEF, into special wiring of the same shapes,
  and its guides were cleared. The global router then routed the 23 nets alone (890 um) and the
  detailed router saw the rest as fixed.
* ``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``, so that every new pad lies
  inside its pin.
* After routing, each removed V1 pad was to be kept as an M1 patch on the pin's net, so that the M1
  mask would stay as it was.

The detailed router then needed 11.8 GB in place of 29.8 GB and 11 minutes at three threads. It did
not converge, and it did not finish:

.. code-block:: text

   held: 56914 nets held as special wiring, 1338150 shapes and 106112 patches, 17 s
   [INFO GRT-0014] Routed nets: 23
   [INFO DRT-0199]   Number of violations = 215.   (then 45, 36, 10, 10, 5, 5, 5)
   violation type: Short  srcs: net:net1483 net:net5767  bbox = (159.3310, 28.5300) - (159.4490, 28.5480) on Layer M2
   Signal 11 received ... odb::dbITerm::setAccessPoint ... drt::io::Writer::updateDbAccessPoints

Five M2 shorts between a changed net and a held neighbour were left after eight passes. With the pads
kept inside the pins, some changed pins have access only under a held neighbour's wire, which the
router can no longer move. The router then crashed while writing the access points back to the
database, so no routed result was saved, no pad was kept and the GDS was not compared.

The attempt was not taken into the flow. Meeting the rule this way would need the held neighbours of
each short released and routed again, their removed pads kept as well, and the routing done in a
scratch session read from DEF, where the access points are not written back. The metal-only rule on M1
stays a listed miss of the metal revision.
