# Skagway-PE

Skagway-PE is one home slice of a cluster node controller's coherence protocol engine, built for the
ASAP7 kit at 900 MHz. It takes coherent requests for its share of home memory from the ring stop,
looks each one up in a 4-bank by 4-way directory of 16 SRAMs, answers accept or retry in a fixed slot
four cycles after the request, and resolves the common cases in hardware with grants, snoops and
invalidations. Firmware-only windows, directory parity errors and set-full evictions go to the service
processor through a command queue and come back through a reply queue, each in two 64x64 SRAMs on two
clocks. The directory bank `pe_dir_bank` is hardened once and placed four times along the north edge
of the top `skagway_pe`.

![Routed top level](runs/skagway_pe_routed.png)

The design is **not signed off**. The directory bank `pe_dir_bank` passes the whole sign-off
(SIGNOFF PASS, run top-route-5, equal to bank-2). The top `skagway_pe` is routed with no router or DRC
violation and meets setup, hold, slew, capacitance, IR drop and every project check, flat timing
included; its whole sign-off reads SIGNOFF FAIL on one check, listed in `signoff/pending`: `clocks`
(clock-pin slew at the typical corner 119.8 ps on 78 of 8,840 pins, against 60 ps). The figures below
come from run top-route-5 (recorded in `runs/README.rst`), built from a fresh clone with the RTL frozen
at `1a17473` and the flow at commit `28494bb`. The RTL has since changed once, at `b0c4279`, to fix
review case R4-4 (the outline stays); no database has been built from it yet; the fix for the clock-slew miss (`cca22b9`) and the chain
reorder and control trees (`ce9b428`) have not been routed yet. Figures that rest on the typical-only
SRAM views are estimates.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | bank +12.9 ps; top +16.5 ps, extracted, on the bank's views; +15.4 ps read flat across both levels | top-route-5 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | bank +13.8 ps; top +5.3 ps; flat +4.6 ps (func), +1.9 ps (shift) | top-route-5 |
| Scan shift mode | slack >= 0 | top setup +63.8 ps, hold +5.3 ps | top-route-5 |
| Firmware clock, APB clock | 1.666 ns, 10 ns | met at every corner (sign-off `slack` items pass) | top-route-5 |
| Outline | 1.4:1, long side south, 53%; frozen with the RTL | core 226.800 x 162.000 um (1.400:1), die 231.120 x 166.320 um (38,439.9 um2; bank 4,223.5 um2); 53.63% at the floorplan | top-route-5, checks |
| Signal layers, power layers | M1 to M7, M8 and M9 for power | top signals M2 to M7, mesh on M8 and M9, pins on M9; bank signals M2 to M5, pins on M6 | top-route-4, bank-2 |
| Clock-pin slew at TT | at most 60 ps | top 119.8 ps on 78 of 8,840 pins (**missed**, see `signoff/pending`) | top-route-5 |
| Skew and insertion across both levels | project check | skew 179.4 ps, insertion and skew per tree in `make check-clock-skew` | top-route-5 |
| Reply to a request | at most 6 cycles | always at edge n+4 (bench assertion; twelve runs pass) | bench |
| Throughput, addresses spread over the banks | 1 request a cycle | 1,000 accepted per 1,000 offered | bench, workload |
| SLVT share | at most 32% | both levels 3.73% | top-route-5 |
| Static IR drop per rail, fed from the supply bumps | 2% in all (1.5% top, 0.5% bank) | top 1.44% (VDD, the worse rail); summed over both levels 1.76% | top-route-5 |
| Power, typical workload | estimate | 120.0 mW | top-route-5 |
| Directory read with compare and way select | inside the SRAM read cycle | met in the bank (+12.9 ps) | bank-2 |
| Size | about 48,000 cells estimated; about 61,000 planned at `PAT_DEPTH` 24, corrected to the first synthesis (60,879 for both levels) | 53,715 top cells after synthesis; 61,665 top cells after routing, 8,820 um2 | top-route-5 |

## What is closed and what is open

Closed: the specification, interface and design review (`doc/`); the protocol models (`make model`)
and the reference model with its tests; the RTL at full size, frozen at `1a17473` and changed once
since for R4-4 (`b0c4279`, reviewed, with an equivalence run for correct traffic whose scripts are not
yet in the repository); the self-checking
bench, whose twelve runs pass and whose coverage and mutants pass their bars at both levels; the bank
from RTL to GDS, signed off; the top from RTL to GDS with setup and hold met in both modes at every
corner on the banks' views and read flat, no slew or capacitance miss, eight scan chains that flush
clean, a grid within the IR limit from the supply bumps at each level and summed, no DRC or router
violation, and sign-off's layout, function, power and crossing checks passed (top-route-5).

Open, each with its figure in `signoff/pending` or `doc/design_review.rst`:

- the top's clock-pin slew at the typical corner (119.8 ps on 78 PAT holder flops, limit 60 ps): their
  leaf buffer stands 30 um from flops placed in the strip east of bank 3; the tree stage now moves such
  leaves among their sinks, which has not been routed yet;
- the chain reorder by clock leaf and the planned reset and test-control trees, judged on copies up to
  global route only (`runs/scan-reorder.rst`);
- a repair round that resizes and buffers on the routed top and routes again (the current round swaps
  threshold flavors only);
- the review cases still open (R4-1, R4-3, R4-5), and a release run from a fresh clone, on the RTL of
  `b0c4279`, that ends in SIGNOFF PASS at both levels.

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
| `make checks` | the project's own checks of the figures that sign-off does not measure: four-state reset, chain flush of both levels, skew and insertion across the levels, flat timing, IR summed over the levels, SLVT share, floorplan utilization, reply slot |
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
