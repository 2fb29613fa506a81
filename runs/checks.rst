Project checks seen to fail
===========================

Each check that the project writes was run once on a bad input and failed. The bad inputs were made
under ``build/`` and are not committed. This record lists what was planted and what the check said.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/skagway_pe/check.tcl`` (floorplan and scan targets)
     - the database from before the scan flop swap
     - fails: 9,447 plain flops left
   * - same
     - a copy with ``u_bank2`` mirrored
     - fails: 7 targets missed, 14,523 cells in keep-outs
   * - same
     - ``SIGNAL_LAYERS=M2-M8``
     - fails on the routing layers
   * - ``model/murphi/check.sh``
     - broken copies of both models
     - fails: "writeback hits an entry that does not wait for it", "set-full miss while a way is free"
   * - same
     - ``rumur`` removed from ``PATH``
     - fails: "FAIL: rumur not found"
   * - ``scripts/reset_xcheck.py``
     - RTL copy with the reset of ``rs_valid`` removed
     - fails: 3 unknown samples
   * - ``scripts/scan_flush.py``
     - a flop's scan enable tied low; a chain list one flop short; an unreadable chain line
     - fails: 90 mismatches; length differs from the netlist; line not parsed
   * - ``scripts/flat_timing.py``
     - an unknown cell in the bank netlist; a top SPEF with no nets
     - fails on both
   * - ``scripts/flat_timing.py``, after it stopped counting unloaded outputs (top-route-4)
     - the top SPEF of top-route-4 with one loaded net's parasitics taken out
     - fails: 1 driven net has no parasitics
   * - ``scripts/scan_flush.py``, after it read the clock gate's GCLK as an output (top-route-4)
     - the top netlist of top-route-4 with the scan enable of ``u_action.action_entry[18]`` tied low
     - fails: chain 5, 779 mismatches
   * - ``scripts/clock_tree.py``
     - a flop with its clock tied low
     - fails: the flop receives no clock
   * - ``scripts/ir_drop_sum.py``
     - a top report at 1.72% on VDD; a report without its IR section
     - fails: sum 2.0343%; cannot run
   * - ``scripts/slvt_share.py``
     - a bank copy with most cells moved to SLVT
     - fails: 48.40%
   * - ``scripts/reply_latency.py``
     - a bench log with a missed reply slot
     - fails
   * - ``scripts/reply_latency.py --run-dir``, after it named the sign-off run to read (release-1.0)
     - a copy of the frozen top's 12 sign-off bench logs with ``BENCH FAIL`` added to one
     - fails: ``test=random,seed=1.log`` FAILED
   * - ``scripts/reply_latency.py``, after the run folder and the top became required (release-1.0.1)
     - no ``--run-dir``; the frozen top's sign-off folder given as the changed top's (``--top
       skagway_pe_eco``); the bank's early sign-off folder given as the top's
     - usage error, exit 2; cannot run: the folder holds a sign-off run of ``skagway_pe``; cannot run: a run
       of ``pe_dir_bank``. With the right top on the same folder it passes.
   * - ``scripts/worst_paths.py`` (release-1.0.1)
     - the frozen top of release-1.0.1 timed with the constraints of ``d22ad9d``, whose hold exceptions name
       the first stages as whole cells
     - fails: 38 of 38 scan links into the first stages have no hold check, in both modes and corners
   * - ``scripts/eco_spare_map.py``
     - a copy of the script that maps NAND onto AND2, on the late change's plan
     - cannot run: the mapped cone differs from the plan at ``u_ingress.rs_retry/D``
   * - ``scripts/floorplan_utilization.py``
     - the placed database given as the floorplan
     - fails: 55.92%
   * - ``scripts/seed_sweep.py`` (``make bench-sweep``)
     - the RTL and bench of ``f617b0a``, before the fixes of R4-6 to R4-8
     - fails: 292 passed, 8 failed (``random`` seeds 4, 28, 53, 85, 113, 121, 123 and 148)
   * - ``tests/test_reference_model.py``
     - each test's first assertion inverted, and nine deliberately broken copies of the model
     - 68 of 68 inverted copies fail; every broken model is caught by 1 to 47 tests
   * - same, the late rule's boundary tests (RE-1)
     - the model from before RE-1's fix
     - 6 fail: the writebacks at t - 3 to t - 1 and w + 1, the lower eviction's case and the stream test
   * - ``scripts/gds_metal_diff.py`` (bank GDS of the release run as reference)
     - the reference against itself; a copy with one M3 box added; a copy with one of the top cell's own M3
       shapes moved by 0.2 um
     - passes: no layer differs; passes with 30/0 M3 listed (1 changed shape); passes with 30/0 M3 listed (5)
   * - same
     - a copy with one ``SDFHx1_ASAP7_75t_L`` moved by one site (0.054 um)
     - fails: 17 base layers changed (V0 71 shapes, M1 39, LISD 46), and M2, M2 pin and V1 inside the cell.
       Every changed base-layer shape comes from other cells and macros, none from via cells.
   * - same
     - a copy with one ``VIA_VIA12`` placement moved by one M2 track (36 nm); a copy with one of the top
       cell's own M1 wires moved by 0.2 um
     - fails: M1 only, 2 shapes, both from via cells, and the last line reads ``base layers changed only
       inside via cells: M1 drawing (2 shapes)``; fails: M1 only, 1 shape, from the top cell's own shapes
   * - same
     - a copy with one ``NOR2x1_ASAP7_75t_L`` mirrored in place; one ``XOR2x2_ASAP7_75t_L`` swapped for
       ``XNOR2x2_ASAP7_75t_L``; one ``BUFx2_ASAP7_75t_L`` swapped for ``BUFx2_ASAP7_75t_SL``
     - fails: 17 base layers; 6 base layers; 2 base layers (97/0 SLVT and 98/0 LVT, 1 shape each)
   * - same
     - a copy with one box on 30/7, a datatype that the ASAP7 layer properties do not name
     - fails: 30/7 is an unknown layer
   * - same
     - a truncated copy; a text file; a copy with its top cell renamed; a copy with a second top cell; a
       missing file
     - cannot run (exit 2) on each
   * - ``scripts/gds_metal_diff.py`` (top GDS of the release run as reference)
     - the reference against itself; a copy with one M3 box added
     - passes: no layer differs, 26 s (27 s with the sources of base-layer shapes counted); passes with
       30/0 M3 listed (1), 30 s
   * - same
     - a copy with one top-level ``NAND2x1_ASAP7_75t_L`` moved by one site; a copy with one
       ``XOR2x2_ASAP7_75t_L`` inside ``pe_dir_bank`` moved by one site
     - fails: 17 base layers, 30 s; 17 base layers with four times the counts of one bank, 33 s (a flat XOR of
       the whole top gives the same counts in 433 s). With sources counted, the second case gives the same
       counts, every one from other cells and macros (the four banks), in 29 s.
   * - same
     - the changed top of the late change (3 cells added and 3 removed, 21 fill, tap and decap cells and about
       29,000 via placements changed)
     - fails: 10 base layers (M1 1,229 shapes, M1 pin texts 231, V0 78, LISD 58) and 12 metal layers, 270 s.
       With sources counted, the counts are the same in 359 s. M1 has 1,194 shapes from via cells alone, 9
       from other cells alone and 26 from both. The other 9 base layers change only in other cells.

The bench's own checks were tested the same way: 14 output faults planted in a wrapper around a copy
of the top were each caught by at least one run, before the mutant runs of the sign-off command.

The copies of the GDS files for ``scripts/gds_metal_diff.py`` were made outside ``build/`` and are not
committed. On every copy of the bank the script's counts equal those of a plain flat XOR of each layer of the
whole layout, which takes 11 s on the bank against the script's 1 to 2 s.

Note that M1 counts as a base layer, and every V1 via cell carries its own M1 pads, so a change that only
routes again still fails on M1 wherever a V1 via moves. To tell such a change from a moved or swapped cell,
the script reports where each changed base-layer shape comes from. The three sources are the via cells placed
in the top, the other cells and macros placed in the top with everything inside them (a bank's own vias
included), and the top cell's own shapes. Each source is XORed on its own, and a changed shape is put down to
the one source whose XOR it overlaps, or to more than one. A via cell is recognized by its content: it holds
no instances and has shapes only on the drawing layers of one cut from V1 up and of the two metals that the
cut joins. In the release top GDS these are exactly the 24 cells whose names begin with ``VIA_``. The last
line of the report says whether the base layers changed only inside via cells. The pass and fail rule is
unchanged.
