#!/usr/bin/env python3
# Random and stress runs over many seeds

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, main, need_tool, run, say, work_dir

KEY = "seed_sweep"


def build(folder, threads):
    """Compile the bench with every RTL and macro model file that design.json names."""
    design = json.loads((ROOT / "design.json").read_text())
    sources = sorted(str(path) for path in (ROOT / "rtl" / "macros").glob("*.sv"))
    sources += [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    need_tool("verilator")
    say(KEY, f"building the bench from {len(sources)} files")
    run(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"], "-Mdir", folder / "obj", *sources],
        folder / "build.log", timeout=1800)
    binary = folder / "obj" / f"V{design['bench']['top']}"
    if not binary.is_file():
        raise CheckError(f"verilator wrote no {binary}")
    return binary, design["clocks"][0]["period_ns"]


def one_run(binary, period, test, seed, folder, timeout):
    """Run one seed and return its verdict line, or the reason that it has none."""
    log = folder / f"{test}_{seed}.log"
    try:
        result = subprocess.run([str(binary), f"+test={test}", f"+seed={seed}", f"+period_ns={period}"],
                                cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text = result.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\nseed_sweep: timed out after {timeout} s\n"
    log.write_text(text)
    verdicts = re.findall(r"^.*BENCH (?:PASS|FAIL).*$", text, re.M)
    if not verdicts:
        return test, seed, False, "no verdict"
    passed = "BENCH PASS" in verdicts[-1] and not any("BENCH FAIL" in line for line in verdicts)
    return test, seed, passed, verdicts[-1].strip()


def check(options):
    folder = work_dir(KEY)
    binary, period = build(folder, options.threads)
    jobs = [(test, seed) for test in options.tests for seed in range(options.first, options.last + 1)]
    say(KEY, f"{len(jobs)} runs on {options.threads} threads")
    failures = []
    with ThreadPoolExecutor(max_workers=options.threads) as pool:
        results = pool.map(lambda job: one_run(binary, period, *job, folder, options.timeout), jobs)
        for test, seed, passed, verdict in results:
            if not passed:
                failures.append((test, seed))
                say(KEY, f"miss {test} seed {seed}: {verdict}")
    print(f"{len(jobs) - len(failures)} passed, {len(failures)} failed", flush=True)
    return not failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Bench runs over a range of seeds")
    parser.add_argument("--tests", nargs="+", default=["random", "stress"])
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=150)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()
    main(KEY, lambda: check(options))
