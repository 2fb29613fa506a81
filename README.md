# Skagway-PE

Skagway-PE is one home slice of a cluster node controller's coherence protocol engine, built for the
ASAP7 kit at 900 MHz. It takes coherent requests for its share of home memory from the ring stop,
looks each one up in a 4-bank by 4-way directory of 16 SRAMs, answers accept or retry in a fixed slot
four cycles after the request, and resolves the common cases in hardware with grants, snoops and
invalidations. Firmware-only windows, directory parity errors and set-full evictions go to the service
processor through a command queue and come back through a reply queue, each in two 64x64 SRAMs on two
clocks. The directory bank `pe_dir_bank` is hardened once and placed four times along the north edge
of the top `skagway_pe`. A late protocol rule (a writeback from a node that a pending firmware
eviction does not hold is retried) is built as an ECO on the frozen top, `skagway_pe_eco`, and a credit guard
against ring stops that send past their credit is built from that top's placed spare cells as a metal
revision, `skagway_pe_metal_eco`.

![Routed top level](runs/skagway_pe_routed.png)

*The routed top of run release-1.0.1: the macros as named boxes (bank0 to bank3; p, the PAT SRAM; ch and cl,
rh and rl, the command and reply queue SRAMs, high above low) over the signal wires of M2 and M3 (tan), M4 and
M5 (blue) and M6 and M7 (mauve). Supply straps and the wires over the macros are not drawn.*

Release 1.1 adds the metal revision `skagway_pe_metal_eco`: a credit guard that retries a writeback which a
ring stop sends past its credit, so that the command queue is never overwritten and its free count never
wraps (review row R5-6). It is built on the changed top's routed database from ten spare cells that were
already placed, with no cell added, removed, moved or resized. A fresh clone of `bdfb867` with an empty
build folder ran `make signoff` (run release-1.1, 4 h 24 min), which built every level to GDS, the late
change and the metal revision included. It gave **SIGNOFF PASS** for `pe_dir_bank` (29 checks),
`skagway_pe` (30), `skagway_pe_eco` (31) and `skagway_pe_metal_eco` (31), and `signoff run
--release` then passed on each. Every project check passed on the three tops but one: the metal-only
comparison of the GDS (`make check-metal-base-layers`) fails, because 180 M1 shapes differ, all of them
V1 landing pads on cell pins. That is a listed miss (see below). Release 1.1 is commit `bdfb867`, and the
tag `v1.1` marks the documents that go with it. Figures that rest on the typical-only SRAM views are
estimates. signoff/pending is empty.

Earlier releases stay rebuildable from their tags. `v1.0` marks the records of release 1.0, built from
`5b0489f`, and `v1.0.1` those of release 1.0.1, built from `4f6d735` with the runs/signoff.csv of
`c507301`. To rebuild one, clone the repository, check out its build commit (for 1.0.1, also take
runs/signoff.csv from `c507301`), and run `make signoff` with an empty build folder.

| Target (requirements) | Limit | Frozen top `skagway_pe` | Changed top `skagway_pe_eco` | Metal revision `skagway_pe_metal_eco` |
|---|---|---|---|---|
| Core clock, SS, 5% OCV | 1.111 ns, slack >= 0 | bank +12.9 ps; top func +13.2 ps, shift +69.4 ps | func +12.2 ps, shift +23.7 ps | func +12.4 ps, shift +23.2 ps |
| Hold at FF | slack >= 0 | bank +13.8 ps; top +6.0 ps | +5.9 ps | +5.9 ps |
| Setup at TT and FF | slack >= 0 | +139.1 ps, +196.8 ps | +139.1 ps, +195.4 ps | +139.0 ps, +195.2 ps |
| Clock-pin slew at TT | at most 60 ps | 50.2 ps | 50.0 ps | 50.0 ps |
| Slew, capacitance | Liberty and SDC limits | met (`electrical`) | met | met |
| Outline, pins, macros | frozen with the RTL | die 231.120 x 166.320 um, 38,439.9 um2 | unchanged (`frozen`: ports, pins, pin order, outline, placement with 3 named exceptions) | unchanged (`frozen`: ports, pins, pin order, outline, placement and base layers, no exception) |
| Static IR drop | 2% over both levels, 1.5% at the top | top 1.448%, summed with the bank 1.766% | 1.448%, summed 1.766% | 1.448%, summed 1.766% |
| Reply to a request | at most 6 cycles | edge n+4, 0 misses in 12 bench runs | edge n+4, 0 misses in 12 runs of the patched bench | edge n+4, 0 misses in 12 runs of the doubly patched bench, with the credit-overrun cases |
| SLVT share | at most 32% | top 3.07%, bank 3.73% | 3.07% | 3.07% |
| Power, typical workload | estimate | 119.9 mW | 119.9 mW | 119.9 mW |
| ECO size | at most 3% of placed instances added, removed or moved | | 3 added, 3 removed, 0 moved of 57,437 placed: 0.010%; 2 spares rewired, 18 changed and 1,960 stranded nets routed again | 0 added, removed or moved; 10 spares rewired, 1 gate tied off; 23 changed nets routed again, 206 nets with changed wires |
| Size | about 48,000 estimated, about 61,000 planned | 53,016 cells after synthesis, 57,437 placed | 53,373 after synthesis of the patched RTL, 57,437 placed | 53,843 after synthesis of the doubly patched RTL, 57,437 placed |
| Routing and DRC | no violation | 0 router, 0 DRC | 0 router, 0 DRC | 0 router, 0 DRC |
| Metal only | every layer up to and including M1 unchanged | | | missed: layers below M1 unchanged, 180 M1 shapes changed (V1 landing pads); V1 to M7 changed, M8 and M9 unchanged |

All figures are from run release-1.1 (the `signoff` reports of each level). The sums over levels, SLVT
share, reply slot and worst paths come from `make checks`, `make checks-eco` and `make checks-metal` in the
same run.

## What was run and what was not

Run: release-1.1 as above (`runs/release-1.1.rst`), then `signoff run --release` on each configuration;
`make handoff` in the same checkout, which wrote the views of all four levels and compared the stand-alone
constraints with the flow's in every mode and corner; CI from a fresh clone with an empty HOME at `eccc5fb`
(11 min 16 s, passed). Not run for this release: `make bench-sweep`, `make rtl-change-proof` and `make model`
(their last runs are recorded in the design review and in runs/). The Murphi models were not changed
for the credit guard: their ring stop sends no beat past the two that `rq_ready` still lets in, and the
guard acts only on such beats.

## What is closed and what is open

Closed: specification, interface, design review, models, RTL, bench; the bank, the top, the changed top
and the metal revision signed off (release-1.1); the late rule built on the frozen database with 3 cells
added and 3 removed; the credit guard (R5-6) specified, reviewed (GR-1 to GR-14), patched in `eco/` and
built from the changed top's placed spares alone; hand-off views with stand-alone SDC for all four levels
(`make handoff`, release 1.1). Every crossing exception names its source clock and the first stages' D
pins, and all 38 scan links into the synchronizers are timed for hold in both modes.

Listed misses: the metal revision's GDS differs from the changed top's on M1, in 180 V1 landing pads, so it
fails the rule that a metal revision leaves every layer up to and including M1 unchanged
(`check-metal-base-layers`, the one project check that fails). Any rerouted pin connection on ASAP7 lands a
V1 via on an M1 pin, and where the pad reaches past the pin the M1 mask changes. An attempt to route the
changed nets alone with every other net held and every new via kept inside its pin left 5 shorts and
crashed the router (`runs/metal-held-1.rst`). The router's own repairs also moved wires near the 23 changed
nets, so sign-off counts 206 nets with changed wires. R5-6 stays a listed miss of the frozen and ECO revisions (`make
bench-overrun`).

Open: R4-1 needs a design change after the freeze, and GR-2 (a firmware-started action that waits for a
command slot holds the acknowledgments behind it, in every revision) needs a change of the reply path that a
metal revision cannot make; the interface specification gives firmware the rule that narrows it. R4-3 and
R4-5 stand as listed weaknesses. The resizing repair round on a routed database is demonstrated
(eco-route-1) but is not part of the frozen flow. The build stamps name the bank views by absolute path, so
a build folder moved to another checkout path runs the top again from synthesis.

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
| `make skagway_pe_metal_eco` | the metal revision on the changed top: doubly patched RTL, synthesis, the cone against the changed top's netlist mapped onto spare functions, spares rewired, changed nets routed, final stage and GDS |
| `make handoff` | the hand-off views of the bank, the frozen top, the changed top and the metal revision in `build/handoff/`, with the stand-alone SDC compared against the flow's |
| `make checks`, `make checks-eco`, `make checks-metal` | the project's own checks of the figures that sign-off does not measure, for the frozen top, the changed top and the metal revision: four-state reset, chain flush, skew and insertion across the levels, flat timing, IR summed over the levels, SLVT share, floorplan utilization (frozen top), reply slot, worst paths from the sign-off reports and the hold checks of the synchronizers' scan links; for the metal revision also the metal-only comparison of its GDS with the changed top's (`check-metal-base-layers`, a listed miss) |
| `make signoff` | every level from a clean checkout to GDS, the late change and the metal revision included, then `signoff` on each of the four, and the three sets of checks, each run in full before the make fails on any |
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
| `eco/` | the late change's and the credit guard's RTL and bench patches, applied by `make` to copies of the tree |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | pytest tests of the reference model and the four-state reset bench, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the stage scripts for both levels, the late change and the metal revision |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs, their records and layout pictures |
