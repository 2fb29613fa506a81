# Skagway-PE

Skagway-PE is one home slice of a cluster node controller's coherence protocol engine, built for the
ASAP7 kit at 900 MHz. It takes coherent requests for its share of home memory from the ring stop,
looks each one up in a 4-bank by 4-way directory of 16 SRAMs, answers accept or retry in a fixed slot
four cycles after the request, and resolves the common cases in hardware with grants, snoops and
invalidations. Firmware-only windows, directory parity errors and set-full evictions go to the service
processor through a command queue and come back through a reply queue, each in two 64x64 SRAMs on two
clocks. The directory bank `pe_dir_bank` is hardened once and placed four times along the north edge
of the top `skagway_pe`. A late protocol rule (a writeback from a node that a pending firmware
eviction does not hold is retried) is built as an ECO on the frozen top, `skagway_pe_eco`.

![Routed top level](runs/skagway_pe_routed.png)

Release 1.0 is signed off. From a fresh clone of `5b0489f` with an empty build folder, one
uninterrupted `make signoff` (run release-1.0, 2 h 52 min) built the bank, the top and the late change
to GDS and gave **SIGNOFF PASS** for `pe_dir_bank` (28 checks), `skagway_pe` (29, DRC and LVS included)
and `skagway_pe_eco` (30, with its `frozen` comparison), and every project check passed on both tops
(the frozen top's reply slot after a fix to its check, below). Each configuration then passed again
with `--release`. Release 1.0 is commit `5b0489f`, the one that run was built from, and the tag `v1.0`
marks the documents that go with it. The commits between them change only the reference model, its
tests, the reply-slot check, the recorded figures and the documents, and no build input. Figures that
rest on the typical-only SRAM views are estimates. signoff/pending is empty.

| Target (requirements) | Limit | Frozen top `skagway_pe` | Changed top `skagway_pe_eco` |
|---|---|---|---|
| Core clock, SS, 5% OCV | 1.111 ns, slack >= 0 | bank +12.9 ps; top func +11.0 ps, shift +70.7 ps | func +10.4 ps, shift +28.7 ps |
| Hold at FF | slack >= 0 | bank +13.8 ps; top +6.9 ps | +6.9 ps |
| Setup at TT and FF | slack >= 0 | +137.6 ps, +195.0 ps | +137.0 ps, +196.3 ps |
| Clock-pin slew at TT | at most 60 ps | 49.7 ps | 49.9 ps |
| Slew, capacitance | Liberty and SDC limits | met (`electrical`) | met |
| Outline, pins, macros | frozen with the RTL | die 231.120 x 166.320 um, 38,439.9 um2 | unchanged (`frozen`: ports, pins, pin order, outline, placement with 3 named exceptions) |
| Static IR drop | 2% over both levels, 1.5% at the top | top 1.448%, summed with the bank 1.766% | 1.448%, summed 1.766% |
| Reply to a request | at most 6 cycles | edge n+4, 0 misses in 12 bench runs | edge n+4, 0 misses in 12 runs of the patched bench |
| SLVT share | at most 32% | top 3.05%, bank 3.73% | 3.05% |
| Power, typical workload | estimate | 119.9 mW | 119.9 mW |
| ECO size | at most 3% of placed instances added, removed or moved | | 3 added, 3 removed, 0 moved of 57,435 placed: 0.010%; 2 spares rewired, 18 nets routed again |
| Size | about 48,000 estimated, about 61,000 planned | 53,016 cells after synthesis, 57,435 placed | 53,373 after synthesis of the patched RTL, 57,435 placed |
| Routing and DRC | no violation | 0 router, 0 DRC | 0 router, 0 DRC |

All figures are from run release-1.0 (`signoff` reports of each level); the top's equal release-4's.
The sums over levels, SLVT share and reply slot come from `make checks` and `make checks-eco` in the
same run, and the reply slot of the frozen top from the corrected check run again on that build.

## What was run and what was not

Run: release-1.0 as above, then `signoff run --release` on each configuration; `make handoff` on
release-1.0's databases (every stand-alone SDC within 0.002 ps of the flow's constraints, for the bank,
the frozen top and the changed top); `make model` at `d06df05` (both Murphi models pass); CI from a
fresh clone with an empty HOME at `08e3bc1` (9 min 32 s, passed); `signoff lock` in the project's
folder (LOCK PASS). In release-1.0 the `lock` check had nothing to compare, since that checkout stands
outside the project's folder. The frozen top's reply-slot check inside the make read the changed top's
bench logs; after its fix (`08e3bc1`) it was run again on the same build and passed. While the change
was routed, one commit that adds only the changed top's recorded figures to `runs/signoff.csv`
(`c32f790`) was pulled into that checkout, so that its `record` check could compare. Not run for this
release: `make bench-sweep` (150 seeds, outside sign-off) and `make rtl-change-proof`; their last runs
are recorded in the design review and in runs/.

## What is closed and what is open

Closed: specification, interface, design review, models, RTL, bench; the bank, the top and the changed
top signed off in one run (release-1.0); the late rule specified, reviewed (RE-1 to RE-12, RE-1 fixed in
the reference model), patched in `eco/` with its bench case and built on the frozen database with 3
cells added and 3 removed; hand-off views with stand-alone SDC (`make handoff`).

Open: review rows R4-1 and R5-6 (a listed miss of the bench, `make bench-overrun`) need design changes
after the freeze. R4-3 (a retry that legal traffic cannot reach, whose mutant survives) and R4-5 stand
as listed weaknesses with their reasons. The resizing repair round on a routed database is demonstrated
(eco-route-1) but is not part of the frozen flow.

## Using it

You need the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and Debian's
`rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model tests, the bench with coverage and mutants at both levels, the bank's early sign-off, the top through global placement with its early sign-off and floorplan check |
| `make model` | the Murphi protocol models (outside CI, about four minutes) |
| `make pe_dir_bank` | the bank from RTL to GDS and views |
| `make skagway_pe` | the top from RTL to GDS and layout pictures |
| `make skagway_pe_eco` | the late change on the frozen top: patched RTL and bench, synthesis, the cone plan, the change on the routed database, routing, final stage and GDS |
| `make handoff` | the hand-off views of the bank, the frozen top and the changed top in `build/handoff/`, with the stand-alone SDC compared against the flow's |
| `make checks`, `make checks-eco` | the project's own checks of the figures that sign-off does not measure, for the frozen and the changed top: four-state reset, chain flush, skew and insertion across the levels, flat timing, IR summed over the levels, SLVT share, floorplan utilization (frozen top), reply slot |
| `make signoff` | every level from a clean checkout to GDS, the late change included, then `signoff` on the bank, the top and the changed top, and both sets of checks |
| `make rtl-change-proof` | the one RTL change after the freeze (R4-4) proved against the frozen commit (outside CI) |
| `make bench-overrun` | the bench probe with beats past the ring stop's credit, a listed miss (R5-6, outside sign-off) |

`build/` is a link to a folder under `/var/cache` on the development machine; on any other machine
it is an ordinary folder, and `make` rebuilds every result from the committed files. A stage is redone
only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's own SRAM models |
| `tb/` | the self-checking top-level bench |
| `eco/` | the late change's RTL and bench patches, applied by `make` to a copy of the tree |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | pytest tests of the reference model and the four-state reset bench, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the stage scripts for both levels and the late change |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs, their records and layout pictures |
