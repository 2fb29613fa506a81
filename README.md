# Skagway-PE

Skagway-PE is one home slice of a cluster node controller's coherence protocol engine, built for the
ASAP7 kit at 900 MHz. It takes coherent requests for its share of home memory from the ring stop,
looks each one up in a 4-bank by 4-way directory of 16 SRAMs, answers accept or retry in a fixed slot
four cycles after the request, and resolves the common cases in hardware with grants, snoops and
invalidations. Firmware-only windows, directory parity errors and set-full evictions go to the service
processor through a command queue and come back through a reply queue, each in two 64x64 SRAMs on two
clocks. The directory bank `pe_dir_bank` is hardened once and placed four times along the north edge
of the top `skagway_pe`. The late protocol rule (a writeback from a node that a pending firmware
eviction does not hold is retried) and the credit guard against ring stops that send past their credit
are part of the RTL.

![Routed top level](runs/skagway_pe_routed.png)

*The routed top of run release-2.0: the macros as named boxes (bank0 to bank3; p, the PAT SRAM; ch and cl,
rh and rl, the command and reply queue SRAMs, high above low) over the signal wires of M2 and M3 (tan), M4 and
M5 (blue) and M6 and M7 (mauve). Supply straps and the wires over the macros are not drawn.*

Release 2.0 mends four faults of release 1.1 in the RTL and lays the top out afresh (run release-2.0):
an action that waits for a command slot no longer holds the reply queue (review row GR-2), a late `SYNC`
after two core resets no longer acts on the second core (R4-1), writebacks and reads past the ring
stop's credit can no longer overflow a bank's update queue (GR-15), and an APB read racing `rst_n`
ends with `apb_pslverr` or the register's value (R2-7). The late writeback rule and the credit guard,
which releases 1.0 and 1.1 added as an ECO and a metal revision, are now part of the RTL, so the top is
one design with one layout. A fresh clone of `990339e` with an empty build folder ran `make signoff`;
the bank signed off, and the top's sign-off stopped on one port register's clock skew and on the
record of its excepted endpoints. The routed repair round then delayed that register's clock gate
branch by threshold flavor alone (`05d3596`), and `make skagway_pe` redid that round, the final stage
and the GDS in the same checkout. `signoff run --record` on the result passed and renewed the record
(`f2e317b`). A second `make signoff` at `f2e317b` rebuilt nothing and gave **SIGNOFF PASS** for
`pe_dir_bank` (29 checks) and `skagway_pe` (30, record included), and every project check passed
(`make checks`). So the release is one fresh-clone build with one stage redone, not one uninterrupted
run.
Figures that rest on the typical-only SRAM views are estimates. signoff/pending is empty.

Earlier releases stay rebuildable from their tags. `v1.0` marks the records of release 1.0, built from
`5b0489f`, `v1.0.1` those of release 1.0.1, built from `4f6d735` with the runs/signoff.csv of
`c507301`, and `v1.1` those of release 1.1, built from `bdfb867`, which signed off the frozen top, the
changed top of the late change (`skagway_pe_eco`) and the metal revision (`skagway_pe_metal_eco`). To
rebuild one, clone the repository, check out its build commit (for 1.0.1, also take runs/signoff.csv
from `c507301`), and run `make signoff` with an empty build folder.

| Target (requirements) | Limit | Bank `pe_dir_bank` | Top `skagway_pe` |
|---|---|---|---|
| Core clock, SS, 5% OCV | 1.111 ns, slack >= 0 | +12.9 ps | func +14.0 ps, shift +88.0 ps |
| Hold at FF | slack >= 0 | +13.8 ps | +7.6 ps |
| Setup at TT and FF | slack >= 0 | | +152.4 ps, +203.1 ps |
| Clock-pin slew at TT | at most 60 ps | | 52.5 ps |
| Port register skew, SS | 5% of the period (55.6 ps) | | 49.4 ps |
| Slew, capacitance | Liberty and SDC limits | met (`electrical`) | met |
| Outline, pins, macros | frozen with the RTL | | die 231.120 x 166.320 um, 38,439.9 um2; pins placed afresh |
| Static IR drop | 2% over both levels, 1.5% at the top | 0.405% | 1.440%, summed with the bank 1.758% (VDD) |
| Reply to a request | at most 6 cycles | | edge n+4, 0 misses in 12 bench runs |
| Throughput, addresses spread across the banks | one request per cycle (`bench_spread_accepts_per_kcycle` at least 1,000) | | 1,000: 1,200 accepted in the 1,200 cycles of the workload's window |
| SLVT share | at most 32% | 3.73% | 3.32% |
| Power, typical workload | estimate | 18.6 mW a bank | 120.2 mW |
| Size | about 48,000 estimated, about 61,000 planned | 1,712 cells after synthesis, 2,438 placed | 53,890 after synthesis, 58,670 placed |
| Routing and DRC | no violation | 0 router, 0 DRC | 0 router, 0 DRC |

All figures are from run release-2.0: the `signoff` reports of each level, and `make checks` in the same
checkout for the sums over levels, the SLVT share and the reply slot. Run repro-2.0 rebuilt both levels
from an empty folder at `840a227` and gave the same sign-off figure lines and byte-identical routed
databases, then signed off again with the same figure lines after each later change up to `1a39944`
(`runs/repro-2.0.rst`). Run rebuild-2.0 rebuilt both levels again from an empty folder on a replaced
machine at `564c5ff`, with the same figure lines, and signed off at `b37406a` with the three bench
checks described below (`runs/rebuild-2.0.rst`).

## What was run and what was not

Run: release-2.0 as above (`runs/release-2.0.rst`), then `signoff run --release` on both configurations
in the same checkout (PASS, 29 and 30 checks); `make bench-sweep` on the mended RTL (300 runs, all
passed); `make model` after the message model's firmware reset was changed (both models pass); the
reference model's 202 tests; CI from a fresh clone with an empty HOME at `1430e16` (15 min 4 s, passed)
and again at `d23e459` (10 min 28 s) and `7c49ef7` (10 min 18 s), both passed; `make handoff` on the
release's databases at tag `v2.0` (no layout stage ran again, and the stand-alone SDC of both levels
agree with the flow's constraints in every mode and corner). Not run for this release: the flows of the
ECO and the metal revision, which are outside the build. Since the release: run repro-2.0, `make
signoff` from an empty build folder in a fresh clone of `840a227` (2 h 9 min, SIGNOFF PASS for both
levels, every project check passed), and `make signoff` again in that clone at `873d6a0` plus the repair
round's `flavor_twin` (the repair round ran again with a byte-identical result), at `6df6c29` and at
`1a39944` (nothing rebuilt), each with SIGNOFF PASS for both levels and every project check passing;
`make bench` and `make bench-bank` at `e04cddf`, `6df6c29` (top only), `1e4b416` and `09bb5b0` (all
passed, with the known survivors); CI from a fresh clone with an empty HOME at `ee99eb9` (11 min 41 s),
`01fd73a` (13 min 55 s), `1a39944` (15 min 11 s) and `09bb5b0` (12 min 22 s), all passed. The sign-off
passes of repro-2.0 end at `1a39944`; `09bb5b0` only merges two copies of a bench loop, and its bench
logs match those of `1a39944`. `signoff run --release` and `make handoff` were not run on the repro-2.0
build. On a replaced machine: run rebuild-2.0, `make signoff` from an empty build folder in a fresh
clone of `564c5ff` (2 h 38 min, SIGNOFF PASS for both levels with release-2.0's figure lines, every
project check passed), then `make signoff` in that clone at `b37406a` (nothing rebuilt, SIGNOFF PASS for
both levels with the new bench on the RTL and the netlists, every project check passed); `make bench`
and `make bench-bank` at `0ff1825` (passed, with the known survivors); CI from a fresh clone with an
empty HOME at `b37406a` (13 min 28 s, passed). `2ffcf4d` then let two bench cases share one loop; its
`make bench` and `make bench-bank` passed, its bench logs match those of `b37406a`, and CI at `2ffcf4d`
passed (11 min 12 s); it was not signed off again. `signoff run --release` and `make handoff` were not
run on this build either.

After the release the interface and the specification were corrected, with no change of RTL: a
`DIR_WRITE` makes no lookup, `FW_DONE` has bit 80 clear, and the reply-path timing gives the latest
edges of a firmware-started action and the delay that a read-ahead adds. Those edges were worked out
from the RTL and then checked in zero-delay simulation over 36 `fw_clk` phases, with a ring stop that
uses its full credit, on a bench that is not part of the repository. The interface also says that
forwarding neither clears nor sets a directory parity error (S3) and that a firmware eviction's `DONE`
holds the reply head for 3 edges. The parity rule was read from the RTL and not simulated.

The bench's `reply_timing` case (alone, and at the end of `firmware`) checks the reply-path table at the
ports at eight `fw_clk` phases: the earliest and latest D1 entries of `EVICT`, `DIR_WRITE` and `REPLAY`,
the head holds of every reply kind including a firmware eviction's `DONE`, the `ACK` that frees a slot,
and the earliest `FW_DONE`. It also evicts a way that a `DIR_WRITE` left without sharers and checks that
writebacks of the block sampled at the eviction's D1 edge and the edge after are retried, and later ones
accepted. It does not check the internal edges E+2 and E+3, the limit of two replies in three edges, the
read-ahead's delay, an action sent back, the edge at which an `EVICT` that waited for a PAT entry
enters (which `evict_wait` bounds on one side), or a synchronizer that resolves late.

Three checks answer one-line faults of the RTL that passed every CI run at `564c5ff`. Every run compares
each `RESET` that firmware takes with its whole word (sequence 0, entry 63, bits 127:17 zero). The
`bank_pressure` case (alone, and at the end of `review2`) sends bursts of 5 and 8 read misses at
consecutive edges into each bank and checks `rq_ready` at every edge against the pressure count of S4:
low from n+5 to n+6 after 5 reads, and from n+5 to n+12 after 8. The `evict_wait` case (alone, and at
the end of `firmware`) fills the PAT so that a firmware `EVICT` waits for an entry, and checks that
`rq_ready` stays high while it waits, on an idle ring and under one beat an edge. Once an entry frees,
`rq_ready` must fall no earlier than 3 edges after the freed entry's grant is driven, and rise exactly 5
edges after it falls. With each fault in place, the runs that hold its check fail (every run for the
`RESET` fault, `review2` for the pressure count, `firmware` for the wait count).

## What is closed and what is open

Closed: specification, interface, design review, models, RTL, bench; the late writeback rule and the
credit guard as part of the RTL; the four faults of release 1.1 mended, each with a bench case that
fails on the earlier RTL (GR-2, R4-1, GR-15, R2-7), and reviewed (RV-1 and RV-2 found; RV-2 fixed in
the specification); the throughput figure counted per cycle of the window; the bank and the top signed
off (release-2.0).

Listed weaknesses: R4-5 as before. RV-1: the update-queue condition can send a firmware-started action
back once after a credited burst, which delays it and changes nothing else. Mutant 24 (the reset value
of `d1_lookup` stuck at 1) survives, because it reaches `r2_lookup` only in a cycle in which no lookup
is made, so no port can show it. At the bank, five mutants survive (`runs/bank-2.rst`): they change the
holding of `tag_q` between lookups, `lookup_q` or `result_valid` forced high, or an extra SRAM read
enable, which no output reads under legal traffic. The port register that ends scan chain 0 sits on a
clock gate branch, which the tree builder balances coarsely; the routed repair round delays that branch
by name, so a changed placement can need the list changed. The `evict_wait` bound after an entry frees
is one-sided, because the interface does not give the edge at which a waiting `EVICT` first enters, so a
wait count left at 1 or 2 at that moment would pass. A review of the three new checks built the bench
against three more one-line faults that all runs pass: every bank's requests counted in each bank's
pressure (each `bank_pressure` burst goes to one bank while the others are idle), a firmware-started
action left out of the pressure count, and S4's lookup-retry threshold moved from 6 to 7 queued updates.
They are listed and have no check yet.

Open: nothing beyond the listed weaknesses. A missing stamp input stops the build. Build stamps write
paths relative to the checkout, so a build folder can be taken to a checkout at another path; the build
folders of releases 1.0 to 2.0 hold stamps with absolute paths and keep them at their own tags.

## Using it

You need the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with OpenSTA, Yosys with its built-in `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`
with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and Debian's
`rumur` for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model tests, the bench with coverage and mutants at both levels, the bank's early sign-off, the top through global placement with its early sign-off and floorplan check |
| `make model` | the Murphi protocol models (outside CI, about five minutes) |
| `make pe_dir_bank` | the bank from RTL to GDS and views |
| `make skagway_pe` | the top from RTL to GDS and layout pictures |
| `make handoff` | the hand-off views of the bank and the top in `build/handoff/`, with the stand-alone SDC compared against the flow's |
| `make checks` | the project's own checks of the figures that sign-off does not measure: four-state reset, chain flush, skew and insertion across the levels, flat timing, IR summed over the levels, SLVT share, floorplan utilization, reply slot, worst paths from the sign-off reports and the hold checks of the synchronizers' scan links |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each and `make checks`, which runs in full before the make fails on any check |
| `make bench-sweep` | random and stress runs over seeds 1 to 150 (outside CI) |

`build/` is a link to a folder under `/var/cache` on the development machine; on any other machine
it is an ordinary folder, and `make` rebuilds every result from the committed files. A stage is redone
only when the content of its inputs changes.

The late change's ECO flow (`flow/skagway_pe_eco.mk`), the metal revision's flow
(`flow/skagway_pe_metal_eco.mk`), their scripts (`flow/skagway_pe/late_eco.tcl`,
`flow/skagway_pe/metal_eco.tcl`, `scripts/eco_cones.py`, `scripts/gds_metal_diff.py`), the patches in
`eco/`, their sign-off configurations (`signoff/skagway_pe_eco.toml`, `signoff/skagway_pe_metal_eco.toml`)
and the proof of the R4-4 change (`scripts/rtl_change_proof.py`) stay in the tree outside the build and
CI. They run at tag `v1.1` (build commit `bdfb867`), where `make skagway_pe_eco`,
`make skagway_pe_metal_eco`, `make checks-eco`, `make checks-metal` and `make rtl-change-proof` build and
check them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's own SRAM models |
| `tb/` | the self-checking top-level bench |
| `eco/` | the RTL and bench patches of the late change and the credit guard of releases 1.0 to 1.1 (outside the build) |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/` | pytest tests of the reference model and the four-state reset bench, with their cases |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the stage scripts for both levels |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs, their records and layout pictures |
