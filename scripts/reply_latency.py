#!/usr/bin/env python3
# Reply slot assertion in the last bench run

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, say

KEY = "reply_latency"
FAILURES = ("BENCH FAIL", "has no reply at edge", "rs_valid high in a slot", "Assertion failed", "%Error")


def run_logs(folder):
    """The bench run logs of one sign-off run folder."""
    logs = sorted(path for path in (folder / "coverage" / "line0").glob("test=*.log")
                  if path.is_file() and ".again." not in path.name)
    if not logs:
        raise CheckError(f"no bench run log in {folder / 'coverage' / 'line0'}")
    return logs


def run_inputs(report):
    """The input files of a sign-off run, with their hashes, from its report."""
    return json.loads(need_file(report, "sign-off report").read_text()).get("inputs", {})


def stale_inputs(folder):
    """Bench and RTL files that changed since the sign-off run that wrote these logs."""
    for parent in [folder, *folder.parents]:
        report = parent / "report.json"
        if report.is_file():
            break
    else:
        raise CheckError(f"no report.json above {folder}, so the run's inputs are unknown")
    inputs = run_inputs(report)
    sources = [name for name in inputs if re.search(r"(^|/)(tb|rtl)/", name)]
    if not sources:
        raise CheckError(f"{report} names no bench or RTL input")
    changed = [name for name in sources if not (ROOT / name).is_file()
               or hashlib.sha256((ROOT / name).read_bytes()).hexdigest() != inputs[name]]
    return report, changed


def bench_of(folder):
    """The top testbench that the sign-off run in this folder simulated."""
    report = folder / "report.json"
    names = [name for name in run_inputs(report) if name.endswith("tb/skagway_pe_tb.sv")]
    if len(names) != 1:
        raise CheckError(f"{report} names {len(names)} top testbenches, not one")
    return ROOT / names[0]


def run_top(folder):
    """The configuration that the sign-off run in this folder judged."""
    report = json.loads(need_file(folder / "report.json", "sign-off report").read_text())
    name = report.get("name")
    if not isinstance(name, str) or not name:
        raise CheckError(f"{folder / 'report.json'} names no configuration")
    return name


def check(options):
    # The named sign-off run, which must be of the named top
    run_dir = Path(options.run_dir)
    if not run_dir.is_absolute():
        run_dir = ROOT / run_dir
    top = run_top(run_dir)
    if top != options.top:
        raise CheckError(f"{run_dir} holds a sign-off run of {top}, not of {options.top}")
    bench = need_file(bench_of(run_dir), "top testbench")
    if "has no reply at edge" not in bench.read_text():
        raise CheckError(f"{bench} holds no reply slot assertion")
    runs = [Path(path) for path in options.logs] if options.logs else run_logs(run_dir)
    say(KEY, f"{top}: bench {bench}, {len(runs)} run logs in {runs[0].parent}")

    # The run must be of the bench and RTL as they stand
    stale = 0
    if not options.logs:
        report, changed = stale_inputs(runs[0].parent)
        for name in changed:
            say(KEY, f"{name} changed since the run recorded in {report}")
        stale = len(changed)

    # Each run must end in BENCH PASS with no failure, and some run must count replies
    failing = 0
    replies = 0
    for path in runs:
        lines = need_file(path, "run log").read_text(errors="replace").splitlines()
        if not lines or not re.match(r"\[0\] run \S+ seed", lines[0]):
            raise CheckError(f"{path} is not a log of the top testbench")
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        problems = [line for line in lines if any(text in line for text in FAILURES)]
        counted = [int(value) for value in re.findall(r"(\d+) replies", "\n".join(lines))]
        passed = verdicts[-1:] == ["BENCH PASS"] and not problems
        failing += not passed
        replies = max(replies, max(counted, default=0))
        say(KEY, f"{path.name}: {'passed' if passed else 'FAILED'}, "
                 f"{max(counted, default=0)} replies checked in their slot"
                 + (f"; {problems[0].strip()}" if problems else ""))
    if replies == 0:
        say(KEY, "no run shows a reply counted by the assertion")
        failing += 1
    figure(KEY, failing + stale)
    return failing == 0 and stale == 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="The reply slot assertion ran and passed in a sign-off run's bench runs")
    parser.add_argument("--run-dir", required=True, help="sign-off output folder whose bench runs are read")
    parser.add_argument("--top", required=True, help="configuration that the sign-off run must be of")
    parser.add_argument("logs", nargs="*", help="run logs to read instead of the sign-off run's own")
    main(KEY, lambda: check(parser.parse_args()))
