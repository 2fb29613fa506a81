#!/usr/bin/env python3
# Clock insertion delay and skew across both levels

import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, figure, main, say
from flat_common import CORNERS, arguments, inputs, session

KEY = "clock_skew"


def summary(values):
    return (f"{len(values)} pins, insertion min {min(values):.4f} max {max(values):.4f} "
            f"mean {statistics.mean(values):.4f} ns, skew {max(values) - min(values):.4f} ns")


def check(options):
    files, trial = inputs(options)
    for name, path in files.items():
        say(KEY, f"{name.lower()}: {path or 'none'}")
    worst_skew = 0.0
    unclocked = 0
    for corner in CORNERS:
        output, log = session(KEY, "clocks", "func", corner, files, options)
        arrivals = {}
        for line in output.splitlines():
            if not line.startswith("pin "):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise CheckError(f"cannot read {line!r} in {log}")
            _, clock, pin, late, early = fields
            if late == "none" or early == "none":
                unclocked += 1
                say(KEY, f"{corner}: {pin} has no arrival of {clock}")
                continue
            try:
                arrivals.setdefault(clock, {})[pin] = float(late)
            except ValueError:
                raise CheckError(f"cannot read the arrival in {line!r} in {log}")
        for line in output.splitlines():
            if line.startswith("unclocked "):
                unclocked += 1
                say(KEY, f"{corner}: {line.split()[1]} takes no clock")
        if not re.search(r"flat: \d+ register and macro clock pins in all", output):
            raise CheckError(f"no count of clock pins in {log}")
        clocks = re.findall(r"flat: clock (\S+) reaches (\d+) ", output)
        if not clocks:
            raise CheckError(f"no clock was reported in {log}")
        for clock, count in clocks:
            pins = arrivals.get(clock, {})
            if int(count) == 0 or not pins:
                unclocked += 1
                say(KEY, f"{corner}: clock {clock} reaches no register or macro clock pin")
                continue

            # Whole tree, then each level
            values = list(pins.values())
            say(KEY, f"{corner} {clock}: both levels, {summary(values)}")
            top = [time for pin, time in pins.items() if not re.match(r"u_bank\d/", pin)]
            if top:
                say(KEY, f"{corner} {clock}: top level, {summary(top)}")
            for bank in sorted({pin.split("/")[0] for pin in pins if re.match(r"u_bank\d/", pin)}):
                inside = [time for pin, time in pins.items() if pin.startswith(bank + "/")]
                say(KEY, f"{corner} {clock}: {bank}, {summary(inside)}")
            worst_skew = max(worst_skew, max(values) - min(values))
    figure(KEY, f"{worst_skew:.4f}")
    if trial:
        say(KEY, "trial without the top's parasitics: the figures are not a result")
    return unclocked == 0 and not trial


if __name__ == "__main__":
    parser = arguments("Clock insertion delay and skew over every register and macro clock pin of both levels")
    main(KEY, lambda: check(parser.parse_args()))
