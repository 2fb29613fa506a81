top-route-1: the top through global routing
============================================

This record covers the top's first pass from the placed database to GDS on the routed bank's views: the
power grid, scan stitching and ECO spares, the clock trees, global and detailed routing, fill and the GDS
merge. The flow is ``make skagway_pe`` (flow/skagway_pe.mk), on 8 threads. The RTL moved three times
during the pass, and each time the top was rebuilt from synthesis. Only the last build reached detailed
routing.

Runs
----

Slack is in ps, setup at the slow corner and hold at the fast corner, for ``clk`` unless a clock is
named. ``fw_clk`` kept over 440 ps of setup slack and ``pclk`` over 460 ps in every run. Placement
figures count standard cells without taps and fill, and utilization counts cells, taps and macros over
the core (36,812 um2).

=====  ========  ===============  ======  =====  =====  ========  ==============  ======  ======  =====  =====
Run    RTL       Stage            Setup   TNS    Hold   Overflow  Router DRC      Cells   Area    Util.  SLVT
=====  ========  ===============  ======  =====  =====  ========  ==============  ======  ======  =====  =====
1      8ee0d6b   clock tree       +21.8   0      +14.5  .         .               63,117  8,530   .      0.6%
1      8ee0d6b   global route     +13.2   0      +13.8  0         .               63,352  8,556   .      0.7%
2      c902354   global route     +15.2   0      +14.8  0         .               63,159  8,528   .      0.9%
3      5534640   placement        +20.3   0      +16.4  .         .               55,248  7,498   69.4%  0.3%
3      5534640   scan, spares     .       .      +15.3  .         .               56,200  7,682   69.9%  0.3%
3      5534640   clock tree       +20.6   0      +14.9  .         .               63,030  8,511   72.1%  0.7%
3      5534640   global route     +12.2   0      +15.0  0         .               63,231  8,534   72.2%  0.9%
3      5534640   detailed route   .       .      .      .         9,030 (pass 3)  .       .       .      .
=====  ========  ===============  ======  =====  =====  ========  ==============  ======  ======  =====  =====

Run 1 was built on 8ee0d6b with ``PAT_DEPTH`` already set to 24 in the working tree. Before
repair, the clock tree of run 3 read -110.7 ps setup and -51.8 ps hold, and its global route
-168.3 ps setup and -20.7 ps hold at the fast corner, with 30.8% of the routing resource in use (M7 at
3%). The scan stage's setup figure is left out because it times the shift-mode reset bound before its
repair (-113 ps). Hold repair after the tree added about 3,700 buffers, most of them on scan links
between flops of different leaf clusters. The 672 spare cells (56 ties aside) are 1.06% of the routed
estimate's 63,231 cells.

Power grid: PDN-0179 with M8 straps over M6
-------------------------------------------

An earlier grid joined the M6 straps straight to an M8/M9 mesh with stacked vias. pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (229.3920, 73.5270) on M6 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (65.8080, 73.5270) - (68.3280, 164.1690) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 are both horizontal, so an M6 strap meets M8 only where the two happen to overlap, and pdngen
finds every M6 strap below the banks and between them unconnected. It repairs such a channel only with a
layer that crosses M6, and the grid had none above it. The grid now has narrow M7 straps (0.544 um,
21.6 um pitch), which cross both M6 and M8, and the banks' M6 pins are joined by V6 from those straps.
pdngen then reports every shape on VDD and VSS connected. The V6 cuts are spaced 78 nm and the V8 cuts
114 nm, which the deck needs.

Scan enable left unbuffered
---------------------------

The first clock-tree run, with ``scan_en`` freed for shift-path hold repair, read -39.6 ns:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
     8763 10744.0 70460.3 36120.1 36120.1 ^ scan_en (in)

Placement held ``scan_en`` and ``test_mode`` constant, so ``buffer_ports`` and ``repair_design`` passed
them by and one net ran from the pin to 8,763 scan flops and clock gates. The scan stage now buffers both
controls at their pins and repairs the nets (about 220 buffers). It also places each ``scan_out`` port
buffer at its pin and orders each chain back from its ``scan_out`` pin, since ``scan_out[4]`` missed its
half-period functional budget by 97 ps when the chain ended 100 um away.

Shift-mode reset bound
----------------------

With ``test_mode`` free, ``rst_n`` reaches the whole core reset tree through the bypassed synchronizer,
and its one-period bound read -131 ps before the tree. The clock-tree and global-route stages now free
``test_mode`` as well as ``scan_en`` (with their own paths left out), so that repair covers that bound.

Open points
-----------

- Detailed routing of run 3 had not converged when this record was written: 39,590 violations after
  the first pass, 10,553 after the second and 9,030 after the third (2,526 end-of-line keep-out and 578
  shorts on M2 among them), each of the first three passes taking about 25 minutes.
  Its input is ``build/skagway_pe/groute/5_1_groute.odb``. The scan stage's script changed after this
  run (the chain order is now written as comments), so ``make skagway_pe`` rebuilds from the scan
  stage, and the fill, final database, SPEF, GDS, routed picture and ``make skagway_pe-signoff``
  follow from it. The run then reached 616 violations after the fourth pass and 317 during the
  fifth, and was stopped there with the session that had started it, before it wrote a database. It has to be run again
  from the global-route database; no detailed-route figure beyond these counts exists.
- ``equiv`` passed on the globally routed database of run 3 (6 of 6 items, scan_en held at 0), as did
  ``structure`` with the four port-bit entries, ``crossings`` (10 of 10) and ``size``. ``grid`` failed
  there on 10,276 supply pins of repair buffers, which the final stage connects.
- The cells stay out of the strips west and east of the banks, and the south band is packed (see the
  placed picture), which is where the router's violations are.
