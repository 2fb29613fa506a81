# Shared steps of the project's own checks

import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS_DIR = ROOT / "build" / "checks"


class CheckError(Exception):
    """A check that cannot run: a missing tool, file or section, or an unparsed line."""


def say(key, text):
    print(f"{key}: {text}", flush=True)


def figure(key, value):
    print(f"figure {key} {value}", flush=True)


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} is missing: {path}")
    return path


def need_tool(name):
    found = shutil.which(name)
    if found is None:
        raise CheckError(f"tool {name} is not installed")
    return found


def work_dir(name):
    folder = CHECKS_DIR / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def run(command, log, timeout, cwd=ROOT, env=None):
    """Run one tool, keep its output in log, and raise on a time-out or a non-zero exit."""
    need_tool(command[0])
    log = Path(log)
    started = time.monotonic()
    with open(log, "w") as stream:
        stream.write("# " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout,
                                    env=None if env is None else {**os.environ, **env})
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode} after {seconds:.0f} s, "
                         f"see {log}\n{tail}")
    return text


def read_report(path):
    """Read a sign-off report.json and return it with its checks."""
    path = need_file(path, "sign-off report")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if not isinstance(report.get("checks"), dict):
        raise CheckError(f"{path} has no checks section")
    return report


def main(key, body):
    """Run a check body, which returns True when it passed, and exit non-zero on a miss or an error."""
    try:
        passed = body()
    except CheckError as error:
        say(key, f"FAIL (cannot run) {error}")
        sys.exit(2)
    if passed:
        say(key, "PASS")
        sys.exit(0)
    say(key, "FAIL")
    sys.exit(1)
