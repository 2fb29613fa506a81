bank-1: the directory bank to GDS
=================================

The bank ``pe_dir_bank`` was taken from synthesis to a routed, filled database with its GDS and its
views for the top (LEF and one Liberty file for each corner, each written in an OpenROAD session of its
own). Then the whole sign-off ran on it.

Two things had to change before it closed. After the clock tree, ``repair_timing -hold`` inserted
nothing on the port-to-SRAM paths, which missed hold by 2 to 27 ps, and it padded shared input nets at
the cost of setup at the far SRAMs. The flow now pads each SRAM input pin with one RVT buffer at a
time while that pin keeps 80 ps of setup slack, and feeds each SRAM clock pin from a ``BUFx12`` beside
it on the clock port, which cut the pads from about 600 to 71. The stock global-route reserve of 0.25
overflowed the central channel on M2 to M5; 0.10 routed clean.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
   * - placement
     - 2,246
     - 253.5
     - +20.1
     - +13.7
   * - clock tree
     - 2,368
     - 266.3
     - +19.6
     - +15.0
   * - global route (overflow 0)
     - 2,438
     - 271.7
     - +20.1
     - +7.2
   * - final, extracted
     - 2,438
     - 271.7
     - +9.7
     - +13.8

Sign-off excerpt (``signoff run signoff/pe_dir_bank.toml``)::

    PASS  rtl          6 of 6 items passed, 96 s
    FAIL  coverage     2 of 3 items passed, 104 s
    FAIL  mutants      0 of 2 items passed, 106 s
    PASS  gatesim      2 of 2 items passed, 106 s
    PASS  drc          3 of 3 items passed, 111 s
    PASS  ir           2 of 2 items passed, 114 s
    figures: ... setup_slack_ns=0.012949 hold_slack_ns=0.01383 ...
    SIGNOFF FAIL pe_dir_bank (not signed off): 25 passed; failed: coverage, mutants, record

Coverage and mutants failed because the bank's configuration ran the workload alone; it now runs all
twelve bench runs. ``record`` failed because ``runs/signoff.csv`` had no row yet. The other figures:
clock skew 4.7 ps, latency 179 ps, clock slew 21 ps, port skew 2.6 ps, IR drop 0.31% on VDD and
0.40% on VSS against the bank's share of 0.5%, power 18.6 mW (estimate), 23.4 mm of wire, and
5,853 deck markers in rule classes that stock blocks break too, which are not judged.

The picture ``pe_dir_bank_placed.png`` shows the final bank, cells by kind (flops blue, clock buffers
green, SRAMs grey), drawn from its final DEF by ``flow/skagway_pe/image.py`` in placed mode. The four
SRAMs stand in two columns with their pins toward the central channel, and the compare logic fills the
channel's south half, next to the bank's pins.
