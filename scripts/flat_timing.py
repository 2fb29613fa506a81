#!/usr/bin/env python3
# Flat timing across the hierarchy

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, read_report, say
from flat_common import CORNERS, MODES, arguments, inputs, session

KEY = "flat_timing"
SIGNOFF_CORNER = {"slow": "SS", "fast": "FF"}


def view_timing(options):
    """The top's own slack on the bank views, from its sign-off report, else its final stage figures."""
    report_path = Path(options.top_report)
    if report_path.is_file():
        figures = read_report(report_path).get("figures", {})
        found = {}
        for mode in MODES:
            for corner in CORNERS:
                for kind in ("setup", "hold"):
                    name = f"{kind}_slack_{mode}_{SIGNOFF_CORNER[corner]}_ns"
                    if name not in figures:
                        raise CheckError(f"{report_path} has no figure {name}")
                    found[mode, corner, kind] = float(figures[name])
        return found, str(report_path)
    figures_path = Path(options.top_figures)
    if not figures_path.is_file():
        raise CheckError(f"neither {report_path} nor {figures_path} exists, so there is no timing on the views")
    found = {}
    for line in figures_path.read_text().splitlines():
        match = re.match(r"(slow|fast) (setup|hold)_wns_ps (-?[0-9.]+)$", line.strip())
        if match:
            found["func", match.group(1), match.group(2)] = float(match.group(3)) / 1000
    if len(found) != 4:
        raise CheckError(f"{figures_path} lacks setup or hold slack at a corner")
    return found, f"{figures_path} (func only)"


def check(options):
    files, trial = inputs(options)
    for name, path in files.items():
        say(KEY, f"{name.lower()}: {path or 'none'}")
    views, source = view_timing(options)
    say(KEY, f"timing on the bank views: {source}")

    # One sta session for each mode and corner
    worst = None
    negative = 0
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            output, log = session(KEY, "timing", mode, corner, files, options)
            values = dict(re.findall(r"^timing (\w+) (\S+)$", output, re.M))
            try:
                flat = {name: float(values[name]) for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")}
            except (KeyError, ValueError):
                raise CheckError(f"no slack figures in {log}")
            for kind in ("setup", "hold"):
                slack = flat[f"{kind}_wns"]
                reference = views.get((mode, corner, kind))
                difference = "" if reference is None else f"{slack - reference:+.4f}"
                rows.append((mode, corner, kind, slack, flat[f"{kind}_tns"], reference, difference))
                negative += slack < 0
                worst = slack if worst is None else min(worst, slack)

    # Print the comparison
    say(KEY, "mode   corner  check  flat WNS   flat TNS   views WNS  flat - views (ns)")
    for mode, corner, kind, slack, total, reference, difference in rows:
        shown = "-" if reference is None else f"{reference:.4f}"
        say(KEY, f"{mode:6} {corner:7} {kind:6} {slack:9.4f} {total:10.4f} {shown:>10} {difference:>10}")
    figure(KEY, f"{worst:.4f}")
    if trial:
        say(KEY, "trial without the top's parasitics: the figures are not a result")
    return negative == 0 and not trial


if __name__ == "__main__":
    parser = arguments("Setup and hold of the top and its banks read flat in sta")
    parser.add_argument("--top-report", default=str(ROOT / "build/skagway_pe/signoff/report.json"))
    parser.add_argument("--top-figures", default=str(ROOT / "build/skagway_pe/final/6_final.figures"))
    main(KEY, lambda: check(parser.parse_args()))
