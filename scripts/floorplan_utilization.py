#!/usr/bin/env python3
# Starting utilization at the floorplan

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, run, say, work_dir

KEY = "floorplan_utilization"

# Starting utilization of the specification's targets, in percent, and the tolerance of one point
TARGET_PCT = 53.0
TOLERANCE_PCT = 1.0


def areas(level, database):
    folder = work_dir(KEY)
    output = run(["openroad", "-no_init", "-no_splash", "-exit", ROOT / "scripts" / "floorplan_area.tcl"],
                 folder / f"{level}.log", timeout=600, env={"DATABASE": str(database)})
    found = dict(re.findall(r"^(?:area|count) (\w+) ([0-9.]+)$", output, re.M))
    if set(found) != {"core", "cells", "srams", "banks"}:
        raise CheckError(f"no areas in {folder / f'{level}.log'}")
    values = {name: float(value) for name, value in found.items()}
    say(KEY, f"{level}: {database}: core {values['core']:.1f} um2, cells {values['cells']:.1f} um2, "
             f"SRAMs {values['srams']:.1f} um2, banks {values['banks']:.0f}")
    return values


def check(options):
    top = areas("skagway_pe", need_file(options.top, "top floorplan database"))
    bank = areas("pe_dir_bank", need_file(options.bank, "bank floorplan database"))
    if top["banks"] != 4:
        raise CheckError(f"the top floorplan holds {top['banks']:.0f} banks instead of 4")

    # Cells of both levels and every SRAM over the top's core
    content = top["cells"] + top["srams"] + top["banks"] * (bank["cells"] + bank["srams"])
    utilization = 100 * content / top["core"]
    say(KEY, f"content {content:.1f} um2 over core {top['core']:.1f} um2: {utilization:.2f} % "
             f"against {TARGET_PCT} % within {TOLERANCE_PCT} point")
    figure(KEY, f"{utilization:.2f}")
    return abs(utilization - TARGET_PCT) <= TOLERANCE_PCT


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Cells of both levels and SRAMs over the top's core at the floorplan")
    parser.add_argument("--top", default=str(ROOT / "build/skagway_pe/floorplan/2_1_floorplan.odb"))
    parser.add_argument("--bank", default=str(ROOT / "build/pe_dir_bank/floorplan/2_1_floorplan.odb"))
    main(KEY, lambda: check(parser.parse_args()))
