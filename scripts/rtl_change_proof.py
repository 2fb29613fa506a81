#!/usr/bin/env python3
# Proofs of the RTL change after the freeze

import argparse
import difflib
import json
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CHECKS_DIR, ROOT, CheckError, figure, main, need_file, need_tool, say

KEY = "rtl_change_proof"
FROZEN_COMMIT = "1a17473"
UNITS = ("pe_action.sv", "pe_ingress.sv")
CUTS = ROOT / "scripts" / "rtl_change_cuts.sv"
LANE_CHECK = ROOT / "scripts" / "rtl_change_lane_check.sv"
TIMEOUT = 900

# The top only carries the new flag from pe_ingress to pe_action, so these are the lines that it may add
WIRING = re.compile(r"^\s*(logic\s+d1_decoded_lane_error;|\.d1_decoded_lane_error\s*\(d1_decoded_lane_error\),?)\s*$")

# One-hot D1 operation bits, one for each of opcodes 1 to 6
READ_SHARED = 1
WRITEBACK = 8

# Equivalence of the two pe_action units: name, gold ties, gate ties, expected outcome
# The control treats every parity error as one in lane 3 alone, so it must leave the update term unproven.
ACTION_EQUIVALENCE = [
    ("action_tied",
     {"d1_parity_error": "1'b0"},
     {"d1_parity_error": "1'b0", "d1_decoded_lane_error": "1'b0"},
     "proven"),
    ("action_lanes012",
     {},
     {"d1_decoded_lane_error": "d1_parity_error"},
     "proven"),
    ("action_lane3_control",
     {},
     {"d1_decoded_lane_error": "1'b0"},
     "unproven"),
]

# Bounded properties of the new pe_action from any state: a request in D1 at step 1 is decided at
# step 2 and its results are in the flops at step 3
PROPERTIES = [
    ("s1_retry",
     {1: {"d1_operation": READ_SHARED}, 2: {"cam_hit": 1}},
     {"cmd_valid": 0, "request_parity_error": 0, "x3_cam_hit": 1, "x3_is_writeback": 0},
     "proven"),
    ("s4_retry",
     {1: {"d1_operation": READ_SHARED, "lookup_lost": 1}},
     {"cmd_valid": 0, "request_parity_error": 0, "x3_retry_other": 1, "x3_is_writeback": 0},
     "proven"),
    ("writeback_taken",
     {1: {"d1_operation": WRITEBACK}},
     {"cmd_valid": 1, "request_parity_error": 1, "cmd_data[114]": "update_valid"},
     "proven"),
    ("free_reported",
     {1: {"d1_operation": WRITEBACK}, 3: {"cmd_data[114]": 1}},
     {"update_valid": 1, "update_way": "cmd_data[121:120]", "update_entry[30:29]": 0},
     "proven"),
    ("lanes012_free_nothing",
     {1: {"d1_operation": WRITEBACK, "d1_decoded_lane_error": 1}},
     {"update_valid": 0, "cmd_data[127:114]": 0},
     "proven"),
    ("reset_clears_both",
     {1: {"d1_operation": WRITEBACK}, 2: {"reset": 1}},
     {"update_valid": 0, "cmd_valid": 0},
     "proven"),
    ("always_free_control",
     {1: {"d1_operation": WRITEBACK}},
     {"cmd_data[114]": 1},
     "disproven"),
]


def yosys(script, log):
    """Run Yosys on a script file and return its exit code and log, or None for a time-out."""
    script_path = log.with_suffix(".ys")
    script_path.write_text(script)
    started = time.monotonic()
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), str(script_path)], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT} s", time.monotonic() - started
    text = log.read_text(errors="replace") if log.is_file() else ""
    return result.returncode, text, time.monotonic() - started


def last_error(text):
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return errors[-1] if errors else "no ERROR line, exit code only"


def frozen_file(name):
    """Return an RTL file as it stood at the frozen commit."""
    shown = subprocess.run(["git", "-C", str(ROOT), "show", f"{FROZEN_COMMIT}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0 or not shown.stdout:
        raise CheckError(f"git cannot show {name} at {FROZEN_COMMIT}: {shown.stderr.strip()}")
    return shown.stdout


def frozen_history():
    need_tool("git")
    found = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{FROZEN_COMMIT}^{{commit}}"],
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise CheckError(f"the frozen commit {FROZEN_COMMIT} is not in the history of {ROOT}; "
                         f"a shallow or exported checkout cannot run this proof, so fetch the full history first")


def uncovered_changes(new_rtl):
    """List the changes to the RTL that no proof here covers."""
    design = json.loads(need_file(ROOT / "design.json", "design description").read_text())
    uncovered = []
    for name in design["files"]:
        unit = Path(name).name
        if unit in UNITS:
            continue
        new_lines = need_file(new_rtl / unit, "new RTL file").read_text().splitlines()
        changes = [line for line in difflib.unified_diff(frozen_file(name).splitlines(), new_lines, lineterm="", n=0)
                   if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        if not changes:
            continue
        wiring = [line for line in changes if unit == "skagway_pe.sv" and line.startswith("+") and WIRING.match(line[1:])]
        others = [line for line in changes if line not in wiring]
        if wiring:
            say(KEY, f"{unit}: {len(wiring)} added lines that declare or connect d1_decoded_lane_error")
        if others:
            say(KEY, f"{unit}: {len(others)} changed lines that no proof covers, first: {others[0][0]} {others[0][1:].strip()}")
            uncovered.append(unit)
    return uncovered


def side_script(name, files, top, ties=None, removed=(), cuts=False):
    ties = ties or {}
    lines = [f"read_slang {' '.join(str(path) for path in files)} --top {top}", f"hierarchy -top {top}"]
    if cuts:
        lines.append("expose -input w:*.cut_read")
    lines += ["proc", "async2sync", "opt_clean"]

    # A tied input stops being a port, so both sides drive it from the same value
    ports = [*removed, *ties]
    if ports:
        lines.append("delete -port " + " ".join(f"{top}/{wire}" for wire in ports))
    if ties:
        lines.append(f"cd {top}")
        lines += [f"connect -set {wire} {value}" for wire, value in ties.items()]
        lines.append("cd ..")
    lines += ["opt", f"rename {top} {name}", f"design -stash {name}", ""]
    return "\n".join(lines)


EQUIVALENCE_TAIL = """design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 4
equiv_status -assert
"""


def equivalence(name, gold, gate, folder):
    """Run one equivalence and return proven, unproven or error, with the cell counts."""
    code, text, seconds = yosys(gold + "\n" + gate + "\n" + EQUIVALENCE_TAIL, folder / f"{name}.log")
    if code is None:
        return "error", text, seconds
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not counts:
        return "error", last_error(text), seconds
    proven, unproven = (int(value) for value in counts[-1])
    if code == 0 and unproven == 0 and proven > 0 and "Equivalence successfully proven!" in text:
        return "proven", f"{proven} of {proven} $equiv cells proven", seconds
    if code != 0 and unproven > 0 and re.search(r"^ERROR: Found \d+ unproven \$equiv cells", text, re.M):
        names = re.findall(r"Unproven \$equiv \S+: \\(\S+?)_gold( \[\d+\])?", text)
        shown = ", ".join(f"{wire}{bit.strip()}" for wire, bit in names[:4])
        return "unproven", f"{unproven} of {proven + unproven} $equiv cells unproven ({shown})", seconds
    return "error", last_error(text), seconds


def sat(name, source, options, folder, top="pe_action", prepare="proc\nopt_clean"):
    """Run one SAT call and return proven, disproven, satisfiable, unsatisfiable or error."""
    script = f"read_slang {' '.join(str(path) for path in source)} --top {top}\nhierarchy -top {top}\n{prepare}\nsat {options}\n"
    code, text, seconds = yosys(script, folder / f"{name}.log")
    if code is None:
        return "error", text, seconds
    if "-prove" in options:
        if code == 0 and "SAT proof finished - no model found: SUCCESS!" in text:
            return "proven", "", seconds
        if code != 0 and "SAT proof finished - model found: FAIL!" in text:
            return "disproven", "counterexample in the log", seconds
    else:
        if code == 0 and "SAT solving finished - model found" in text:
            return "satisfiable", "", seconds
        if "SAT solving finished - no model found" in text:
            return "unsatisfiable", "the assumptions allow no trace", seconds
    return "error", last_error(text), seconds


def property_options(settings, proofs):
    # Present a ring request with wrong parity in D1 at step 1, out of reset for both steps
    steps = {1: {"d1_valid": 1, "d1_action": 0, "d1_parity_error": 1, "reset": 0}, 2: {"reset": 0}}
    for step, values in settings.items():
        steps.setdefault(step, {}).update(values)
    assumptions = " ".join(f"-set-at {step} {wire} {value}"
                           for step, values in sorted(steps.items()) for wire, value in values.items())
    goals = " ".join(f"-prove {wire} {value}" for wire, value in proofs.items())
    return assumptions, goals


def check(options):
    new_rtl = Path(options.rtl_dir).resolve()
    new_units = {unit: need_file(new_rtl / unit, "new RTL file") for unit in UNITS}
    need_file(CUTS, "clock-gate cut points")
    need_file(LANE_CHECK, "ingress lane check")
    need_tool("yosys")
    folder = Path(options.work_dir).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.log"):
        old.unlink()
    results = []

    def record(name, outcome, expected, detail, seconds=None):
        results.append((name, outcome, expected))
        verdict = "as expected" if outcome == expected else f"MISS, expected {expected}"
        timing = "" if seconds is None else f" in {seconds:.0f} s"
        say(KEY, f"{name}: {outcome}{timing}, {verdict}" + (f" ({detail})" if detail else ""))

    frozen_history()
    say(KEY, f"new RTL: {new_rtl}, frozen RTL: commit {FROZEN_COMMIT}")
    say(KEY, f"logs: {folder}")

    # Hold every other RTL file to the frozen commit
    uncovered = uncovered_changes(new_rtl)
    record("other_files", "changed" if uncovered else "unchanged", "unchanged", ", ".join(uncovered))

    with tempfile.TemporaryDirectory(prefix="rtl_change_proof_") as temporary:
        frozen = Path(temporary)
        for unit in UNITS:
            (frozen / unit).write_text(frozen_file(f"rtl/{unit}"))

        # Compare pe_action with the frozen unit
        for name, gold_ties, gate_ties, expected in ACTION_EQUIVALENCE:
            gold = side_script("gold", [frozen / "pe_action.sv"], "pe_action", ties=gold_ties)
            gate = side_script("gate", [new_units["pe_action.sv"]], "pe_action", ties=gate_ties)
            outcome, detail, seconds = equivalence(name, gold, gate, folder)
            record(name, outcome, expected, detail, seconds)

        # Compare pe_ingress on every output that the frozen unit has
        # The new flag is dropped from the gate's ports, because the frozen unit has nothing to match it with.
        gold = side_script("gold", [frozen / "pe_ingress.sv", CUTS], "pe_ingress", cuts=True)
        gate = side_script("gate", [new_units["pe_ingress.sv"], CUTS], "pe_ingress",
                           removed=["d1_decoded_lane_error"], cuts=True)
        outcome, detail, seconds = equivalence("ingress", gold, gate, folder)
        record("ingress", outcome, "proven", detail, seconds)

    # Check both ingress parity flags against the lane map
    outcome, detail, seconds = sat("ingress_lanes", [new_units["pe_ingress.sv"], CUTS, LANE_CHECK],
                                   "-seq 3 -prove-skip 2 -verify -prove u_lane_check.lane_mismatch 0", folder,
                                   top="pe_ingress", prepare="expose -input w:*.cut_read\nproc\nasync2sync\nflatten\nopt_clean")
    record("ingress_lanes", outcome, "proven", detail, seconds)

    # Prove each pe_action property, and show that its assumptions alone have a trace
    for name, settings, proofs, expected in PROPERTIES:
        assumptions, goals = property_options(settings, proofs)
        outcome, detail, seconds = sat(f"property_{name}", [new_units["pe_action.sv"]],
                                       f"-seq 3 -prove-skip 2 -verify {assumptions} {goals}", folder)
        record(f"property_{name}", outcome, expected, detail, seconds)
        outcome, detail, seconds = sat(f"assumption_{name}", [new_units["pe_action.sv"]],
                                       f"-seq 3 {assumptions}", folder)
        record(f"assumption_{name}", outcome, "satisfiable", detail, seconds)

    errors = [name for name, outcome, _ in results if outcome == "error"]
    misses = [name for name, outcome, expected in results if outcome != expected]
    say(KEY, f"{len(results) - len(misses)} of {len(results)} runs as expected")
    figure(KEY, len(misses))
    if errors:
        raise CheckError(f"{len(errors)} runs could not complete: {', '.join(errors)}")
    for name in misses:
        log = folder / f"{name}.log"
        say(KEY, f"miss: {name}" + (f", see {log}" if log.is_file() else ""))
    return not misses


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Equivalence and properties of the post-freeze RTL change")
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="folder that holds the new RTL files of design.json")
    parser.add_argument("--work-dir", default=str(CHECKS_DIR / KEY), help="folder for the scripts and logs")
    main(KEY, lambda: check(parser.parse_args()))
