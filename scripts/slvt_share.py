#!/usr/bin/env python3
# SLVT share of both levels

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, say
from netlist import read_netlist

KEY = "slvt_share"
BANK = "pe_dir_bank"
BANK_COPIES = 4

# SLVT share of the specification's targets, in percent of standard cells
LIMIT_PCT = 32.0


def flavors(path, level):
    """Count the standard cells of one level by threshold flavor."""
    modules = read_netlist(need_file(path, f"{level} final netlist"))
    if level not in modules:
        raise CheckError(f"no module {level} in {path}")
    counts = {}
    for master, name, _ in modules[level].instances:
        match = re.search(r"_ASAP7_75t_(L|R|SL|SRAM)$", master)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        elif not re.match(r"(fakeram|fakeregfile|pe_dir_bank)", master):
            raise CheckError(f"{path}: {name} is a {master}, neither a kit cell nor a macro")
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"{path} holds no standard cell")
    return counts, total


def report(label, counts, total):
    share = 100 * counts.get("SL", 0) / total
    say(KEY, f"{label}: {total} cells, SLVT {counts.get('SL', 0)}, LVT {counts.get('L', 0)}, "
             f"RVT {counts.get('R', 0)}: SLVT {share:.2f} % (at most {LIMIT_PCT} %)")
    return share


def check(options):
    say(KEY, f"netlists: {options.top_netlist}, {options.bank_netlist} ({BANK_COPIES} copies)")

    # Each level, then both with the bank counted once for each copy
    # The figure is the highest of the three shares, since each is held to the limit.
    bank, bank_total = flavors(options.bank_netlist, BANK)
    shares = [report(BANK, bank, bank_total)]
    top, top_total = flavors(options.top_netlist, "skagway_pe")
    shares.append(report("skagway_pe", top, top_total))
    both = {flavor: top.get(flavor, 0) + BANK_COPIES * bank.get(flavor, 0) for flavor in set(top) | set(bank)}
    share = report("both levels", both, top_total + BANK_COPIES * bank_total)
    worst = max(share, *shares)
    figure(KEY, f"{worst:.2f}")
    return worst <= LIMIT_PCT


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="SLVT cells of both final netlists against the limit")
    parser.add_argument("--top-netlist", default=str(ROOT / "build/skagway_pe/final/6_final.v"))
    parser.add_argument("--bank-netlist", default=str(ROOT / "build" / BANK / "final/6_final.v"))
    main(KEY, lambda: check(parser.parse_args()))
