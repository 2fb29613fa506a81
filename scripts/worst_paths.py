#!/usr/bin/env python3
# Worst paths of a signed-off top, and its synchronizer scan links timed one session per mode and corner

import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, read_report, run, say

KEY = "worst_paths"
SESSIONS = [("func", "slow"), ("shift", "slow"), ("func", "fast"), ("shift", "fast")]
LINKS = 38
CORNERS = {"slow": "SS", "fast": "FF"}


def run_session(options, mode, corner):
    """One openroad session of scripts/worst_paths.tcl, which writes the table of scan links."""
    out_dir = Path(options.out)
    libs = options.sram_libs + [str(Path(options.bank_views) / f"pe_dir_bank_{corner}.lib")]
    env = dict(LEVEL="skagway_pe", BUILD_DIR=options.build, STAGE_DIR=str(out_dir), VIEW_CORNER=corner,
               MODE=mode, OUT_DIR=str(out_dir), MACRO_LIBS=" ".join(libs),
               DATABASE="final/6_final.odb", SPEF=str(Path(options.signoff) / "parasitics" / f"{CORNERS[corner]}.spef"),
               CONSTRAINTS=str(ROOT / options.constraints))
    run([options.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit", "scripts/worst_paths.tcl"],
        out_dir / f"{mode}_{corner}.log", 3600, env=env)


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


def split_paths(path):
    """The paths of a sign-off timing report, each with its slack in ps."""
    text = need_file(path, "sign-off timing report").read_text(errors="replace")
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        match = re.search(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not match:
            raise CheckError(f"{path}: a path without a slack line")
        paths.append((1000 * float(match.group(1)), "Startpoint: " + block[:match.end()]))
    if not paths:
        raise CheckError(f"{path} holds no path")
    return paths


def check(options):
    need_file(ROOT / options.build / "final" / "6_final.odb", "routed top")
    signoff = ROOT / options.signoff
    for corner in CORNERS.values():
        need_file(signoff / "parasitics" / f"{corner}.spef", "sign-off parasitics")
    figures = read_report(signoff / "report.json").get("figures", {})
    out_dir = Path(options.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    failing = 0

    # The worst path of each kind, as the sign-off run reported it
    # Its reports hold the worst paths of each group at each mode and corner, with the clock paths expanded.
    for mode in ("func", "shift"):
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            key = f"{kind}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise CheckError(f"the sign-off report has no figure {key}")
            slack, text = min(split_paths(signoff / "timing" / mode / corner / f"{kind}.rpt"), key=lambda item: item[0])
            start = re.match(r"Startpoint: (\S+)", text).group(1)
            end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
            (out_dir / f"{mode}_{corner}_{kind}.txt").write_text(text + "\n")
            say(KEY, f"{mode} {corner} {kind}: {start} -> {end}, slack {slack:.1f} ps "
                     f"(sign-off's figure {1000 * figures[key]:.1f} ps)")
            if abs(slack - 1000 * figures[key]) > 0.1:
                say(KEY, f"{mode} {corner} {kind}: the report's worst path is not the sign-off's figure")
                failing += 1
            failing += slack < 0

    # The scan links into the first stages, timed here on the sign-off's parasitics
    with ThreadPoolExecutor(max_workers=len(SESSIONS)) as pool:
        list(pool.map(lambda session: run_session(options, *session), SESSIONS))
    for mode, corner in SESSIONS:
        rows = read_links(out_dir / f"{mode}_{corner}_links.txt")
        if len(rows) != LINKS:
            raise CheckError(f"{mode} {corner}: {len(rows)} first-stage scan inputs, not {LINKS}")
        unchecked = [row[0] for row in rows if row[1] == "unchecked"]
        holds = [float(row[1]) for row in rows if row[1] != "unchecked"]
        buffered = [row for row in rows if not row[5].startswith(("SDF", "DFF"))]
        say(KEY, f"{mode} {corner}: {len(rows)} first-stage scan inputs, {len(unchecked)} without a hold check"
                 + (f", worst hold {min(holds):.1f} ps" if holds else ""))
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
    parser.add_argument("--signoff", required=True, help="the top's sign-off run folder, whose parasitics are read")
    parser.add_argument("--out", required=True, help="folder for the reports")
    parser.add_argument("--constraints", default="constraints/skagway_pe", help="folder of the modes' SDC")
    parser.add_argument("--openroad", default="openroad")
    main(KEY, lambda: check(parser.parse_args()))
