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

The design is **not signed off**. The figures below come from commit `0452277` and the runs named in
`runs/README.rst`; figures that rest on the typical-only SRAM views are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | top +21.3 ps after the clock tree; bank +12.9 ps signed (extracted) | top-cts-1, bank-1 |
| Hold at FF, 8 ps | slack >= 0 | top +14.5 ps after the clock tree; bank +13.8 ps (extracted) | top-cts-1, bank-1 |
| Firmware clock, APB clock | 1.666 ns, 10 ns | +444.5 ps, +630.4 ps (top, after the clock tree) | top-cts-1 |
| Outline | 1.4:1, long side south, 53% | core 227.232 x 162.000 um (1.403:1), 53.7% at the floorplan | top-synth-2 |
| Reply to a request | at most 6 cycles | always at edge n+4 (bench assertion, twelve runs pass) | bench |
| Throughput, addresses spread over the banks | 1 request a cycle | 1,000 accepted per 1,000 offered | bench, workload |
| SLVT share | at most 32% | bank 3.7%, top 0.7% (after the clock tree) | bank-1, top-cts-1 |
| Static IR drop per rail | 2% (1.5% top, 0.5% bank) | bank 0.40%; top not measured yet | bank-1 |
| Directory read with compare and way select | inside the SRAM read cycle | met in the bank (+12.9 ps) | bank-1 |
| Planned size | about 48,000 cells | 60,879 cells at `PAT_DEPTH` 24 (both levels, synthesis) | top-synth-2 |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the protocol models, the reference
model and its tests, the RTL at full size, the self-checking bench (twelve runs pass, coverage and
mutants pass their bars at the top), the bank to GDS with its views, and the top placed and through
its clock tree with timing met at the slow and fast corners.

Open: the top's routing, GDS and first full sign-off run; the bank's mutant bar (24 of 30, bar 26);
flat timing, skew and IR drop summed across the levels; the chain flush of the top. Every open item
stands in `signoff/pending` with its figure.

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
| `make skagway_pe-place` | the top through placement |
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
