# Flat sta sessions over both levels

import argparse
import re
from pathlib import Path

from check_common import ROOT, CheckError, need_file, run, say, work_dir

CORNERS = ["slow", "fast"]
MODES = ["func", "shift"]


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--top-netlist", default=str(ROOT / "build/skagway_pe/final/6_final.v"))
    parser.add_argument("--top-spef", default=str(ROOT / "build/skagway_pe/final/6_final.spef"),
                        help="'none' reads the top without parasitics, for a trial that cannot pass")
    parser.add_argument("--bank-netlist", default=str(ROOT / "build/pe_dir_bank/final/6_final.v"))
    parser.add_argument("--bank-spef", default=str(ROOT / "build/pe_dir_bank/final/6_final.spef"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--work", help="folder for the sta logs (default: build/checks/KEY)")
    return parser


def inputs(options):
    """Check the four views and name them; a trial without top parasitics is flagged."""
    files = {
        "TOP_NETLIST": need_file(options.top_netlist, "top final netlist"),
        "BANK_NETLIST": need_file(options.bank_netlist, "bank final netlist"),
        "BANK_SPEF": need_file(options.bank_spef, "bank parasitics"),
    }
    trial = options.top_spef == "none"
    files["TOP_SPEF"] = "" if trial else need_file(options.top_spef, "top parasitics")
    return files, trial


def session(key, task, mode, corner, files, options):
    """Run one sta session of one mode and corner and return its output."""
    sdc = need_file(ROOT / "constraints" / "skagway_pe" / f"{mode}.sdc", f"top {mode} constraints")
    folder = Path(options.work) if options.work else work_dir(key)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{task}_{mode}_{corner}.log"
    environment = {name: str(value) for name, value in files.items()}
    environment.update(TASK=task, MODE=mode, CORNER=corner, SDC=str(sdc))
    say(key, f"sta {task}: mode {mode}, corner {corner}")
    output = run(["sta", "-no_init", "-no_splash", "-exit", ROOT / "scripts" / "flat_sta.tcl"], log,
                 timeout=options.timeout, env=environment)
    problems = [line for line in output.splitlines()
                if line.startswith("Error") or re.match(r"Warning\b.*(not found|unknown)", line)]
    if problems:
        raise CheckError(f"sta reported {len(problems)} problems reading the design, see {log}: {problems[0]}")
    annotation = re.search(r"flat: drivers without parasitics (\d+), outputs without a load (\d+)", output)
    if annotation is None:
        raise CheckError(f"no parasitic annotation count in {log}")
    missing = int(annotation.group(1))
    say(key, f"{mode} {corner}: {missing} drivers without parasitics, {annotation.group(2)} outputs without a load")
    if missing and files["TOP_SPEF"]:
        raise CheckError(f"{missing} driven nets have no parasitics, see {log}")
    return output, log
