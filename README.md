# Skagway-PE

Skagway-PE is one home slice of a cluster node controller's coherence protocol engine, built for the
ASAP7 kit at 900 MHz. It takes coherent requests for its share of home memory from the ring stop,
looks each one up in a 4-bank by 4-way directory of 16 SRAMs, answers accept or retry in a fixed slot
four cycles after the request, and resolves the common cases in hardware with grants, snoops and
invalidations. Firmware-only windows, directory parity errors and set-full evictions go to the service
processor through a command queue and come back through a reply queue, each in two 64x64 SRAMs on two
clocks. The directory bank `pe_dir_bank` is hardened once and placed four times along the north edge
of the top `skagway_pe`.

![Placed top level](runs/skagway_pe_placed.png)

The design is **not signed off**. The directory bank `pe_dir_bank` passes the whole sign-off
(SIGNOFF PASS, run bank-2). The top `skagway_pe` is globally routed with timing met, but it has no
detailed route, GDS or sign-off run yet. The figures below come from the runs named, recorded in
`runs/README.rst`; the top's global route (top-route-2) was built at commit `794a4a3`. The top's RTL
has changed since then (the fix of R4-2 in `pe_action`, `pe_pat` and the PAT SRAM wrapper), so its
layout figures are from the earlier RTL until the top is rebuilt; the bank is unchanged. Figures that
rest on the typical-only SRAM views are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | bank +12.9 ps (signed off, extracted); top +18.9 ps after global route (estimate from the route guides) | bank-2, top-route-2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank +13.8 ps (signed off); top +12.2 ps after global route | bank-2, top-route-2 |
| Firmware clock, APB clock | 1.666 ns, 10 ns | top at least +446 ps and +393 ps through global route | top-route-1 |
| Outline | 1.4:1, long side south, 53% | core 227.232 x 162.000 um (1.403:1), 53.7% at the floorplan | top-synth-2, checks |
| Signal layers, power layers | M1 to M7, M8 and M9 for power | top signals on M2 to M7, mesh on M8 and M9, pins on M9; bank signals M2 to M5, pins on M6 | top-route-1, bank-1 |
| Reply to a request | at most 6 cycles | always at edge n+4 (bench assertion; twelve runs pass) | bench |
| Throughput, addresses spread over the banks | 1 request a cycle | 1,000 accepted per 1,000 offered | bench, workload |
| SLVT share | at most 32% | bank 3.7%, top 0.7% (global route) | bank-2, top-route-2 |
| Static IR drop per rail | 2% in all (1.5% top, 0.5% bank) | bank 0.40%; top not measured yet | bank-2 |
| Directory read with compare and way select | inside the SRAM read cycle | met in the bank (+12.9 ps) | bank-2 |
| Planned size | about 48,000 cells | 60,879 cells at `PAT_DEPTH` 24 (both levels, synthesis); 62,738 top cells after global route | top-synth, top-route-2 |

## What is closed and what is open

Closed: the specification, interface and design review (`doc/`); the protocol models (`make model`)
and the reference model with its tests; the RTL at full size; the self-checking bench, whose twelve
runs pass and whose coverage and mutants pass their bars at both levels; the bank from RTL to GDS,
signed off; the top through scan stitching (eight chains), ECO spares, clock trees and global routing
with no overflow and timing met at the slow and fast corners.

Open, each with its figure in `signoff/pending` or `doc/design_review.rst`:

- the top's detailed routing (an earlier build reached 317 violations in its fifth pass before it was
  stopped), fill, GDS and its first whole sign-off run;
- the checks that need the top's final netlist: flat timing, skew and insertion across the levels, IR
  drop summed over the levels, the top's chain flush and SLVT share of both levels;
- a protocol fault found late and not fixed (R4-1, a SYNC taken across two quick core resets);
- the locked cell counts (84,000 and 3,000) against the requirements' estimate of about 48,000.

## Using it

You need the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and Debian's
`rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model tests, the bench with coverage and mutants at both levels, the bank's early sign-off, the top through global placement with its early sign-off and floorplan check |
| `make model` | the Murphi protocol models (outside CI, about three minutes) |
| `make pe_dir_bank` | the bank from RTL to GDS and views |
| `make skagway_pe` | the top from RTL to GDS and layout pictures |
| `make handoff` | the hand-off views of the top in `build/handoff/` |
| `make checks` | the project's own checks of the figures that sign-off does not measure |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the checks |

`build/` is a link to a folder under `/var/cache` on the development machine; on any other machine
it is an ordinary folder, and `make` rebuilds every result from the committed files. A stage is redone
only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's own SRAM models |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | pytest tests of the reference model and the four-state reset bench, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the stage scripts for both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs, their records and layout pictures |
