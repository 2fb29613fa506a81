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

The bank `pe_dir_bank` and the top `skagway_pe` are signed off: SIGNOFF PASS for both in run
release-4 (29 checks at the top, DRC and LVS included), built from a fresh clone at `62f1322` (RTL of
`b0c4279`) and resumed from global route after two fixes at `b77f19f`. The changed top
`skagway_pe_eco` read SIGNOFF FAIL on one item only: `frozen` placement named the three gates that the
change removes, which are now listed as exceptions in its configuration; that run was not repeated, so
the changed top is **not signed off**. `make checks` on release-4 passed every check but the reply
slot, which read the changed top's logs written while it ran (no report above them) and was not
repeated. Figures that rest on the typical-only SRAM views are estimates. Release 1.0 is not marked.

| Target (requirements) | Limit | Frozen top (release-4) | Changed top (release-4, flow stage) |
|---|---|---|---|
| Core clock, SS, 5% OCV | 1.111 ns, slack >= 0 | bank +12.9 ps; top func +11.0 ps, shift +70.7 ps (sign-off) | +10.4 ps (sign-off) |
| Hold at FF | slack >= 0 | bank +13.8 ps; top +6.9 ps (sign-off) | +6.9 ps (sign-off) |
| Clock-pin slew at TT | at most 60 ps | 49.7 ps | 49.9 ps |
| Slew, capacitance | Liberty and SDC limits | met (sign-off `electrical`) | met |
| Outline, pins, macros | frozen with the RTL | die 231.120 x 166.320 um, 38,439.9 um2 | ports, pins, pin order, outline unchanged (`frozen`); placement differs by the 3 removed gates |
| Static IR drop per rail | 2% in all (1.5% top) | top 1.448% | 1.448% |
| Reply to a request | at most 6 cycles | edge n+4 (bench) | edge n+4 (bench with the patch, helper runs) |
| SLVT share | at most 32% | 3.0% (flow figure) | 3.0% |
| Power, typical workload | estimate | 119.9 mW | not measured yet |
| ECO size | at most 3% of instances added, removed or moved | | 3 added, 3 removed, 0 moved: 0.010% of placed cells (sign-off goal); 2 spares rewired, 226 fill cells replaced |
| Size | about 48,000 estimated, about 61,000 planned | 53,016 cells after synthesis, 57,435 placed | 57,435 placed |
| Routing | no violation | 0 router, 0 DRC | 0 router violations |

## What was run and what was not

Run: release-4 as above; CI from a clean clone with an empty HOME at `de0bfe3` (11 min 40 s, passed);
the late change on release-4's frozen database; `make rtl-change-proof` (20 of 20 runs as expected).
Run on the final build: both top sign-offs and the changed top's, `make checks`. Not run: `make
checks-eco`, `make handoff` on release-4 (built on top-route-5's databases only). Not run at all: a single
uninterrupted `make signoff` from a fresh clone with the late change included.

## What is closed and what is open

Closed: specification, interface, design review, models, RTL, bench; the bank signed off; the top
routed with every sign-off check met (release-4); the late rule specified, reviewed (RE-1 to RE-12),
patched in `eco/` with its bench case, and built on the frozen database with a clean route; hand-off
views and stand-alone SDC (`make handoff`).

Open: the changed top's sign-off again with its exceptions, `make checks-eco`, and the reply-slot
check on release-4; review rows R4-1, R4-3, R4-5, R5-6 (listed miss, `make bench-overrun`), RE-1;
the resizing repair round is demonstrated (eco-route-1) but not in the frozen flow; release 1.0.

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
