#!/usr/bin/env python3
# Hand-off constraints

import argparse
import re
import sys
from pathlib import Path

SIGNOFF_SOURCE = "/opt/signoff/sdc.tcl"
CLOCK_COMMANDS = ("create_clock", "create_generated_clock")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")


class GeneratorError(Exception):
    pass


def say(text):
    print(f"handoff_sdc: {text}", flush=True)


# Figures written by handoff_sdc.tcl

def read_figures(path):
    arrivals = {}
    slacks = {}
    ports = {}
    text = Path(path).read_text()
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "arrival":
            clock, pin, late, early = fields[1:5]
            arrivals[clock] = {"pin": pin, "late": float(late), "early": float(early)}
        elif fields[0] == "slack":
            clock, check, scope, value = fields[1:5]
            slacks[(clock, check, scope)] = float(value)
        elif fields[0] == "port":
            ports[fields[1]] = (float(fields[2]), float(fields[3]))
    if not slacks:
        raise GeneratorError(f"{path} holds no slack")
    return arrivals, slacks, ports


# Commands of a Tcl file, each with the comment lines above it

def split_commands(text):
    commands = []
    comments = []
    pending = ""
    for line in text.splitlines():
        if not pending:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                comments.append(stripped)
                continue
        pending = f"{pending}\n{line}" if pending else line
        if balanced(pending):
            commands.append((comments, pending))
            comments = []
            pending = ""
    if pending:
        raise GeneratorError(f"unfinished command at the end: {pending!r}")
    return commands, comments


def balanced(text):
    depth = 0
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
    return depth == 0 and not text.endswith("\\")


def split_words(command):
    words = []
    position = 0
    text = command.replace("\\\n", " ")
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text.startswith("{*}", position):
            position += 3
        depth = 0
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            elif character.isspace() and depth == 0:
                break
            position += 1
        words.append(text[start:position])
    return words


# Values of the source's variables

def arithmetic(expression, where):
    if not re.fullmatch(r"[\d.\s+\-*/()eE]+", expression):
        raise GeneratorError(f"{where}: {expression!r} is not plain arithmetic")
    return eval(expression, {"__builtins__": {}})


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


class Source:
    def __init__(self, arrivals):
        self.arrivals = arrivals
        self.numbers = {}
        self.objects = {}
        self.clocks = {}

    def substitute(self, text, where):
        def replace(match):
            name = match.group(1)
            if name in self.numbers:
                return number(self.numbers[name])
            if name in self.objects:
                return self.objects[name]
            raise GeneratorError(f"{where}: ${name} has no value that the hand-off can write in")
        return re.sub(r"\$\{?(\w+)\}?", replace, text)

    def value(self, word, where):
        word = self.substitute(word, where)
        match = re.fullmatch(r"\[expr \{(.*)\}\]", word, re.S)
        return arithmetic(match.group(1) if match else word, where)

    # Record one of the source's variables
    def assign(self, words, where):
        name = words[1]
        value = words[2]
        mean = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
        if mean:
            clock = mean.group(1)
            if clock not in self.arrivals:
                raise GeneratorError(f"{where}: no measured arrival for {clock}")
            self.clocks[name] = clock
        elif re.fullmatch(r"\[(get_|all_)\w+.*\]", value, re.S):
            self.objects[name] = self.substitute(value, where)
        else:
            self.numbers[name] = self.value(value, where)

    # One constraint with its arrival written in
    def constraint(self, words, where):
        clock = None
        written = [words[0]]
        for word in words[1:]:
            expansion = re.fullmatch(r"\{\*\}\$(\w+)", word)
            if expansion and expansion.group(1) in self.clocks:
                clock = self.clocks[expansion.group(1)]
                written += ["-clock", clock]
            elif expansion:
                raise GeneratorError(f"{where}: cannot expand {word}")
            else:
                written.append(self.substitute(word, where))
        if clock is None:
            return " ".join(written)
        if words[0] not in DELAY_COMMANDS:
            raise GeneratorError(f"{where}: {words[0]} counts from a clock arrival")
        bounds = [index for index, word in enumerate(written) if word in ("-max", "-min")]
        if len(bounds) != 1:
            raise GeneratorError(f"{where}: a delay from a clock arrival needs exactly one of -max and -min")
        index = bounds[0]
        arrival = self.arrivals[clock]["late" if written[index] == "-max" else "early"]
        budget = self.value(written[index + 1], where)
        sign = 1 if words[0] == "set_input_delay" else -1
        written[index + 1] = number(budget + sign * arrival)
        return " ".join(written)


def generate(source_path, figures_path, database, corner, generator):
    arrivals, _, _ = read_figures(figures_path)
    text = Path(source_path).read_text()
    commands, trailing = split_commands(text)
    source = Source(arrivals)
    lines = []

    # Title and origin
    title = text.splitlines()[0].strip()
    if not title.startswith("#") or not commands or title not in commands[0][0]:
        raise GeneratorError(f"{source_path} does not begin with a title line")
    commands[0][0].remove(title)
    lines.append(f"{title}, {corner} corner")
    lines.append(f"# generated by {generator} from {source_path} and {database}; do not edit")

    last_clock = max((index for index, (_, command) in enumerate(commands)
                      if split_words(command)[0] in CLOCK_COMMANDS), default=None)
    if last_clock is None:
        raise GeneratorError(f"{source_path} creates no clock")
    propagated = False
    for index, (comments, command) in enumerate(commands):
        where = f"{source_path}: {command.splitlines()[0]}"
        words = split_words(command)
        if index > last_clock and not propagated and any(comments):
            lines += ["", "# Routed clock trees", "set_propagated_clock [all_clocks]", ""]
            propagated = True
        lines.extend(comments)
        if words[0] == "source":
            if words[1] != SIGNOFF_SOURCE:
                raise GeneratorError(f"{where}: sources a file that the hand-off cannot carry")
            lines.append(f"# Arrivals at the {corner} corner in ps, at the register that each clock's budgets count from")
            for clock in sorted(arrivals):
                arrival = arrivals[clock]
                lines.append(f"#   {clock}: late {number(arrival['late'])}, early {number(arrival['early'])}, at {arrival['pin']}")
            lines.append("# Input delays add the late arrival to -max and the early one to -min. Output delays subtract them.")
            continue
        if words[0] == "set":
            if len(words) != 3:
                raise GeneratorError(f"{where}: cannot read this set")
            source.assign(words, where)
            continue
        lines.append(source.constraint(words, where))
    if not propagated:
        lines += ["", "# Routed clock trees", "set_propagated_clock [all_clocks]"]
    lines.extend(comment for comment in trailing if comment)
    written = "\n".join(collapse_blank(lines)) + "\n"
    for line in written.splitlines():
        if not line.startswith("#") and re.search(r"\$\{?[A-Za-z]|\bsource\b|at_mean_arrival", line):
            raise GeneratorError(f"the written constraints still depend on a variable or a sourced file: {line}")
    return written


def collapse_blank(lines):
    result = []
    for line in lines:
        if line == "" and (not result or result[-1] == ""):
            continue
        result.append(line)
    while result and result[-1] == "":
        result.pop()
    return result


# Slack of the flow's constraints against the hand-off's on the same design

def compare(flow_path, handoff_path, tolerance):
    _, flow, flow_ports = read_figures(flow_path)
    _, handoff, handoff_ports = read_figures(handoff_path)
    rows = []
    failures = []
    for key in sorted(set(flow) | set(handoff)):
        clock, check, scope = key
        if key not in flow or key not in handoff:
            failures.append(f"{clock} {check} {scope} is timed by one set of constraints only")
            continue
        difference = round(handoff[key] - flow[key], 3) + 0.0
        rows.append(f"{clock:7} {check:6} {scope:8} {flow[key]:10.3f} {handoff[key]:10.3f} {difference:9.3f}")
        if abs(difference) > tolerance:
            failures.append(f"{clock} {check} {scope} differs by {difference:.3f} ps")
    if set(flow_ports) != set(handoff_ports):
        failures.append(f"the port lists differ: {sorted(set(flow_ports) ^ set(handoff_ports))[:5]}")
    worst = (0.0, "")
    for port in sorted(set(flow_ports) & set(handoff_ports)):
        for check, flow_slack, handoff_slack in zip(("setup", "hold"), flow_ports[port], handoff_ports[port]):
            if flow_slack == handoff_slack:
                continue
            difference = round(handoff_slack - flow_slack, 3) + 0.0
            if abs(difference) >= abs(worst[0]):
                worst = (difference, f"{port} {check}")
    if abs(worst[0]) > tolerance:
        failures.append(f"port slack differs by {worst[0]:.3f} ps at {worst[1]}")
    header = f"{'clock':7} {'check':6} {'paths':8} {'flow':>10} {'hand-off':>10} {'change':>9}"
    lines = [header] + rows
    lines.append(f"largest change of one port's slack: {worst[0]:.3f} ps{' at ' + worst[1] if worst[1] else ''}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description="Write or check the hand-off SDC of one mode and corner")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the hand-off SDC from the flow's SDC and the measured arrivals")
    write.add_argument("--source", required=True, help="the flow's SDC of the mode")
    write.add_argument("--figures", required=True, help="figures of handoff_sdc.tcl with the flow's SDC")
    write.add_argument("--database", required=True, help="routed database that the figures come from")
    write.add_argument("--corner", required=True)
    write.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare slack under the flow's SDC and the hand-off SDC")
    check.add_argument("--flow", required=True, help="figures with the flow's SDC on the routed database")
    check.add_argument("--handoff", required=True, help="figures with the hand-off SDC on the hand-off netlist")
    check.add_argument("--tolerance", type=float, default=1.0, help="largest change of slack in ps")
    check.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "write":
            say(f"writing {arguments.out} from {arguments.source} at the {arguments.corner} corner")
            text = generate(arguments.source, arguments.figures, arguments.database, arguments.corner,
                            "scripts/handoff_sdc.py")
            Path(arguments.out).write_text(text)
            say(f"wrote {arguments.out}, {sum(1 for line in text.splitlines() if line and not line.startswith('#'))} commands")
        else:
            say(f"comparing {arguments.handoff} with {arguments.flow}")
            lines, failures = compare(arguments.flow, arguments.handoff, arguments.tolerance)
            verdict = "FAIL" if failures else "PASS"
            lines += [f"failed: {failure}" for failure in failures]
            lines.append(f"handoff_sdc: {verdict} {Path(arguments.handoff).stem}, tolerance {arguments.tolerance} ps")
            Path(arguments.report).write_text("\n".join(lines) + "\n")
            print("\n".join(lines), flush=True)
            if failures:
                return 1
    except (GeneratorError, OSError, ValueError, KeyError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
