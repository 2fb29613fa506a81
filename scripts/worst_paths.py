#!/usr/bin/env python3
# Worst paths of a routed top and its synchronizer scan links, one session per mode and corner

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, run, say

KEY = "worst_paths"
SESSIONS = [("func", "slow"), ("shift", "slow"), ("func", "fast"), ("shift", "fast")]
LINKS = 38


def run_session(options, mode, corner):
    """One openroad session of scripts/worst_paths.tcl; its log lines that start with 'paths:'."""
    out_dir = Path(options.out)
    libs = options.sram_libs + [str(Path(options.bank_views) / f"pe_dir_bank_{corner}.lib")]
    env = dict(LEVEL="skagway_pe", BUILD_DIR=options.build, STAGE_DIR=str(out_dir), VIEW_CORNER=corner,
               MODE=mode, OUT_DIR=str(out_dir), MACRO_LIBS=" ".join(libs),
               DATABASE="final/6_final.odb", SPEF="final/6_final.spef",
               CONSTRAINTS=str(ROOT / options.constraints))
    text = run([options.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/worst_paths.tcl"],
               out_dir / f"{mode}_{corner}.log", 3600, env=env)
    lines = text.splitlines()
    return [line for line in lines if line.startswith("paths:")]


def read_links(path):
    """The scan links into the first stages, pin by pin."""
    rows = []
    for line in need_file(path, "scan link table").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"{path}: unparsed line {line!r}")
        rows.append(fields)
    return rows


def check(options):
    for name in ("final/6_final.odb", "final/6_final.spef"):
        need_file(ROOT / options.build / name, "routed top")
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        results = list(pool.map(lambda session: run_session(options, *session), SESSIONS))
    failing = 0
    for (mode, corner), lines in zip(SESSIONS, results):
        for line in lines:
            say(KEY, line.removeprefix("paths: "))
        worst = [line for line in lines if line.startswith("paths: worst ")]
        if len(worst) != 2:
            raise CheckError(f"{mode} {corner}: {len(worst)} worst-path lines, not 2")
        for line in worst:
            match = re.search(r"slack (-?[\d.]+) ps", line)
            if not match:
                raise CheckError(f"unparsed line {line!r}")
            failing += float(match.group(1)) < 0
        rows = read_links(out_dir / f"{mode}_{corner}_links.txt")
        if len(rows) != LINKS:
            raise CheckError(f"{mode} {corner}: {len(rows)} first-stage scan inputs, not {LINKS}")
        unchecked = [row[0] for row in rows if row[1] == "unchecked"]
        holds = [float(row[1]) for row in rows if row[1] != "unchecked"]
        buffered = [row for row in rows if not row[5].startswith(("SDF", "DFF"))]
        say(KEY, f"{mode} {corner}: {len(rows)} first-stage scan inputs, {len(unchecked)} without a hold check, "
                 f"worst hold {min(holds):.1f} ps" if holds else f"{mode} {corner}: no scan input has a hold check")
        say(KEY, f"{mode} {corner}: {len(buffered)} scan inputs driven through a cell that repair added")
        for row in buffered:
            say(KEY, f"  {row[0]} driven by {row[4]} ({row[5]})")
        if mode == "shift":
            failing += len(unchecked) + sum(value < 0 for value in holds)
    figure(KEY, failing)
    return failing == 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Worst paths of a routed top, and its synchronizer scan links")
    parser.add_argument("--build", required=True, help="build folder of the top, such as build/skagway_pe")
    parser.add_argument("--bank-views", required=True, help="folder of the bank's Liberty views")
    parser.add_argument("--sram-libs", nargs="+", required=True, help="Liberty of the SRAMs")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--constraints", default="constraints/skagway_pe", help="folder of the modes' SDC")
    parser.add_argument("--openroad", default="openroad")
    main(KEY, lambda: check(parser.parse_args()))
