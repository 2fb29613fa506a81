#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, run, say, work_dir

KEY = "reset_xcheck"


def check(arguments):
    design = json.loads(need_file(ROOT / "design.json", "design description").read_text())
    sources = []
    for name in design["files"]:
        path = ROOT / name
        if arguments.rtl_dir:
            path = Path(arguments.rtl_dir) / Path(name).name
        sources.append(need_file(path, "RTL file"))
    models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    if not models:
        raise CheckError("no SRAM models in rtl/macros")
    bench = need_file(arguments.bench, "testbench")
    say(KEY, f"RTL: {len(sources)} files of {design['top']}, SRAM models: {', '.join(m.name for m in models)}")
    say(KEY, f"bench: {bench}")

    # Compile with Icarus
    folder = work_dir("reset_xcheck")
    image = folder / "reset_xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", *models, *sources, bench]
    try:
        run(command, folder / "compile.log", timeout=300)
    except CheckError:
        # Name every construct that Icarus refused, by file and line
        text = (folder / "compile.log").read_text(errors="replace")
        refused = [line for line in text.splitlines() if re.search(r":\d+: (error|sorry)", line)
                   and "constant selects in always_" not in line]
        for line in refused:
            say(KEY, f"icarus refused {line}")
        raise CheckError(f"Icarus cannot compile the RTL ({len(refused)} errors), see {folder / 'compile.log'}")
    say(KEY, "compiled with iverilog -g2012")

    # Simulate
    output = run(["vvp", "-n", image], folder / "simulate.log", timeout=600)
    lines = [line for line in output.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        say(KEY, line)
    totals = [re.match(r"XCHECK checked (\d+) samples, (\d+) unknown", line) for line in lines]
    totals = [match for match in totals if match]
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    if len(totals) != 1 or len(verdicts) != 1:
        raise CheckError(f"the bench printed no sample count or verdict, see {folder / 'simulate.log'}")
    samples = int(totals[0].group(1))
    unknown = int(totals[0].group(2))
    figure(KEY, unknown)
    return verdicts[0] == "XCHECK PASS" and unknown == 0 and samples > 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Control outputs after reset, in Icarus")
    parser.add_argument("--bench", default=str(ROOT / "tests" / "reset_xcheck_tb.sv"))
    parser.add_argument("--rtl-dir", help="take the RTL files of design.json from this folder instead")
    main(KEY, lambda: check(parser.parse_args()))
