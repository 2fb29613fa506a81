#!/usr/bin/env python3
# IR drop summed over the levels

import argparse
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, read_report, say

KEY = "ir_drop_sum"
RAILS = ["VDD", "VSS"]

# Static IR drop of the slice, per rail, from the specification's targets
TOTAL_LIMIT_PCT = 2.0


def level_drops(level, report_path):
    """Drop per rail in percent from one level's sign-off report, with that level's locked share."""
    limits_path = need_file(ROOT / "signoff" / f"{level}.limits.toml", f"{level} limits")
    limits = tomllib.loads(limits_path.read_text()).get("limits", {})
    if "ir_drop_pct" not in limits:
        raise CheckError(f"{limits_path} has no ir_drop_pct")
    share = float(limits["ir_drop_pct"])
    report = read_report(report_path)
    ir = report["checks"].get("ir")
    if ir is None or not ir.get("items"):
        raise CheckError(f"{report_path} has no ir section")
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match is None:
            raise CheckError(f"{report_path}: cannot read {name}: {item.get('text')!r}")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError(f"{report_path} gives no drop for {', '.join(missing)}")
    say(KEY, f"{level}: {report_path}, status {ir.get('status')}, "
             + ", ".join(f"{rail} {drops[rail]:.4f} %" for rail in RAILS) + f", share {share} %")
    return drops, share


def check(options):
    bank, bank_share = level_drops("pe_dir_bank", options.bank_report)
    top, top_share = level_drops("skagway_pe", options.top_report)
    if bank_share + top_share > TOTAL_LIMIT_PCT + 1e-9:
        raise CheckError(f"the shares {bank_share} + {top_share} % exceed the slice's {TOTAL_LIMIT_PCT} %")

    # Hold each rail and each level to its share, and the sum to the slice's limit
    passed = True
    worst = 0.0
    for rail in RAILS:
        total = bank[rail] + top[rail]
        worst = max(worst, total)
        misses = []
        if bank[rail] > bank_share:
            misses.append(f"bank over its {bank_share} %")
        if top[rail] > top_share:
            misses.append(f"top over its {top_share} %")
        if total > TOTAL_LIMIT_PCT:
            misses.append(f"sum over {TOTAL_LIMIT_PCT} %")
        passed = passed and not misses
        say(KEY, f"{rail}: bank {bank[rail]:.4f} % + top {top[rail]:.4f} % = {total:.4f} % "
                 f"(at most {TOTAL_LIMIT_PCT} %)" + (f"; {', '.join(misses)}" if misses else ""))
    figure(KEY, f"{worst:.4f}")
    return passed


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Static IR drop of the bank and the top, summed per rail")
    parser.add_argument("--bank-report", default=str(ROOT / "build/pe_dir_bank/signoff/report.json"))
    parser.add_argument("--top-report", default=str(ROOT / "build/skagway_pe/signoff/report.json"))
    main(KEY, lambda: check(parser.parse_args()))
