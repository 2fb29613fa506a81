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

*The routed top of run release-1.0.1: the macros as named boxes (bank0 to bank3; p, the PAT SRAM; ch and cl,
rh and rl, the command and reply queue SRAMs, high above low) over the signal wires of M2 and M3 (tan), M4 and
M5 (blue) and M6 and M7 (mauve). Supply straps and the wires over the macros are not drawn.*

Release 1.0.1 is signed off. It narrows the crossing exceptions to the first stages' D pins, so that the
synchronizers' scan inputs keep their hold checks, and it commits the worst paths of both tops
(`runs/paths-1.0.1.rst`). A fresh clone of `4f6d735` with an empty build folder ran `make signoff` (run
release-1.0.1). The changed top's sign-off then failed `record` alone, since runs/signoff.csv still held the
old exception counts (32 exceptions, now 48). With the rows that `signoff --record` wrote on the same
databases, `make signoff` was run again in that checkout, rebuilt nothing, and gave **SIGNOFF PASS** for
`pe_dir_bank` (29 checks), `skagway_pe` (30) and `skagway_pe_eco` (31), and every project check passed on both
tops. Release 1.0.1 is commit `4f6d735` with the runs/signoff.csv of `c507301`, and the tag `v1.0.1` marks
the documents that go with it. Figures that rest on the typical-only SRAM views are estimates.
signoff/pending is empty.

| Target (requirements) | Limit | Frozen top `skagway_pe` | Changed top `skagway_pe_eco` |
|---|---|---|---|
| Core clock, SS, 5% OCV | 1.111 ns, slack >= 0 | bank +12.9 ps; top func +13.2 ps, shift +69.4 ps | func +12.2 ps, shift +23.7 ps |
| Hold at FF | slack >= 0 | bank +13.8 ps; top +6.0 ps | +5.9 ps |
| Setup at TT and FF | slack >= 0 | +139.1 ps, +196.8 ps | +139.1 ps, +195.4 ps |
| Clock-pin slew at TT | at most 60 ps | 50.2 ps | 50.0 ps |
| Slew, capacitance | Liberty and SDC limits | met (`electrical`) | met |
| Outline, pins, macros | frozen with the RTL | die 231.120 x 166.320 um, 38,439.9 um2 | unchanged (`frozen`: ports, pins, pin order, outline, placement with 3 named exceptions) |
| Static IR drop | 2% over both levels, 1.5% at the top | top 1.448%, summed with the bank 1.766% | 1.448%, summed 1.766% |
| Reply to a request | at most 6 cycles | edge n+4, 0 misses in 12 bench runs | edge n+4, 0 misses in 12 runs of the patched bench |
| SLVT share | at most 32% | top 3.07%, bank 3.73% | 3.07% |
| Power, typical workload | estimate | 119.9 mW | 119.9 mW |
| ECO size | at most 3% of placed instances added, removed or moved | | 3 added, 3 removed, 0 moved of 57,437 placed: 0.010%; 2 spares rewired, 18 changed and 1,960 stranded nets routed again |
| Size | about 48,000 estimated, about 61,000 planned | 53,016 cells after synthesis, 57,437 placed | 53,373 after synthesis of the patched RTL, 57,437 placed |
| Routing and DRC | no violation | 0 router, 0 DRC | 0 router, 0 DRC |

All figures are from run release-1.0.1 (the `signoff` reports of each level). The sums over levels, SLVT
share, reply slot and worst paths come from `make checks` and `make checks-eco` in the same run.

## What was run and what was not

Run: release-1.0.1 as above (`runs/release-1.0.1.rst`), then `signoff run --release` on each configuration
(`pe_dir_bank` SIGNOFF PASS, 29 checks; `skagway_pe` SIGNOFF PASS, 30; `skagway_pe_eco` SIGNOFF PASS, 31);
CI from a fresh clone with an empty HOME at `de53ce5` (10 min 23 s, passed). `make handoff` was not run for 1.0.1; its stand-alone SDC comes from the same generator,
which copies the crossing exceptions as they stand. Not run for this release: `make bench-sweep`, `make
rtl-change-proof` and `make model`; their last runs are recorded in the design review and in runs/.

## What is closed and what is open

Closed: specification, interface, design review, models, RTL, bench; the bank, the top and the changed
top signed off (release-1.0.1); the late rule specified, reviewed, patched in `eco/` and built on the
frozen database with 3 cells added and 3 removed; hand-off views with stand-alone SDC (`make handoff`,
release 1.0). Every crossing exception names its source clock and the first stages' D pins, and all 38
scan links into the synchronizers are timed for hold in both modes (worst +15.2 ps at FF).

In progress, not signed off: the metal revision (release 1.1), the credit-overrun guard of review row R5-6
built from the changed top's placed spares alone. Its specification, review (GR-1 to GR-14), RTL and bench
patches (`eco/guard_rtl.patch`, `eco/guard_tb.patch`), reference model, flow (`make skagway_pe_metal_eco`),
GDS comparison (`scripts/gds_metal_diff.py`), checks (`make checks-metal`) and sign-off configuration
(`signoff/skagway_pe_metal_eco.toml`) are committed. Its first build (run metal-1, on copies of
release-1.0.1's databases) rewired 10 spares and tied one dead gate, with no cell added, removed, moved or
resized, and routed only the 23 changed nets again, with no router violation. The GDS comparison fails by
its rule: no layer below M1 differs, but 180 M1 shapes do, all of them landing pads of V1 via cells. That
is a listed miss. The revision is not yet part of `make signoff`, and no fresh-clone release run of it has
been made. On that build `signoff run signoff/skagway_pe_metal_eco.toml --record` read **SIGNOFF PASS** (29
checks; `lock` N/A outside the project's folder): `frozen` with base layers kept and no exception, `equiv`
against the doubly patched netlist, 0 cells added, removed or moved, 206 nets with changed wires, setup
func SS +12.4 ps and shift SS +23.2 ps, hold FF +5.9 ps. `make checks-metal` was not run.

Open: R4-1 needs a design change after the freeze, and GR-2 (a firmware-started action that waits for a
command slot holds the acknowledgments behind it, in every revision) needs a change of the reply path that a
metal revision cannot make; the interface specification gives firmware the rule that narrows it. R4-3 and
R4-5 stand as listed weaknesses. R5-6 stays a listed miss of the frozen and ECO revisions (`make
bench-overrun`). The resizing repair round on a routed database is demonstrated (eco-route-1) but is not
part of the frozen flow. The build stamps name the bank views by absolute path, so a build folder moved to
another checkout path runs the top again from synthesis.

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
| `make skagway_pe_metal_eco` | the metal revision on the changed top: doubly patched RTL, synthesis, the cone against the changed top's netlist mapped onto spare functions, spares rewired, changed nets routed, final stage, GDS and the metal-only comparison (outside `make signoff`; its comparison fails on M1, a listed miss) |
| `make handoff` | the hand-off views of the bank, the frozen top and the changed top in `build/handoff/`, with the stand-alone SDC compared against the flow's |
| `make checks`, `make checks-eco`, `make checks-metal` | the project's own checks of the figures that sign-off does not measure, for the frozen top, the changed top and the metal revision: four-state reset, chain flush, skew and insertion across the levels, flat timing, IR summed over the levels, SLVT share, floorplan utilization (frozen top), reply slot, worst paths from the sign-off reports and the hold checks of the synchronizers' scan links |
| `make signoff` | every level from a clean checkout to GDS, the late change included, then `signoff` on the bank, the top and the changed top, and both sets of checks |
| `make rtl-change-proof` | the one RTL change after the freeze (R4-4) proved against the frozen commit (outside CI) |
| `make bench-overrun` | the bench probe with beats past the ring stop's credit on the frozen RTL, a listed miss of the frozen and ECO revisions (R5-6, outside sign-off) |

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
