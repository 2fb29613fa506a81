#!/usr/bin/env python3
# Changed cones between the frozen and the patched netlist

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, main, say
from netlist import read_netlist

KEY = "eco_cones"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PATTERNS = 512
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    """Output pins of every cell, with the Python form of each output's function where it has one."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        cell = pin = None
        direction = None
        for line in text.splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells.setdefault(cell, {})
                pin = None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin:
                direction = match.group(1)
                if direction == "output":
                    cells[cell].setdefault(pin, None)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin and direction == "output":
                cells[cell][pin] = python_function(match.group(1))
    return cells


def python_function(text):
    """A Liberty function as a Python expression over bit-parallel integers in v."""
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r'v["\1"]', text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "liberty", "eval")


def lef_outputs(path):
    """Output pins of every cell or macro in a LEF file."""
    outputs = {}
    cell = pin = None
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
            outputs[cell] = {}
        elif words[0] == "PIN" and cell:
            pin = words[1]
        elif words[0] == "DIRECTION" and cell and pin and words[1].startswith("OUTPUT"):
            outputs[cell][pin] = None
    return outputs


def base(master):
    return FLAVOR.sub("", master)


def random_value(key):
    """The same random patterns for the same boundary signal in both netlists."""
    value = 0
    for part in range(PATTERNS // 256):
        digest = hashlib.sha256(f"{key}/{part}".encode()).digest()
        value = (value << 256) | int.from_bytes(digest, "big")
    return value


# Synthesis of the patched RTL restructures logic far from the change, and gate and net names differ between the two
# netlists. Registers keep their names, so every net is matched by its value over random patterns given the same
# values at the registers, macros and ports of both. A patched net whose value a frozen net already carries is taken
# from that net; the others are copied as gates. Sign-off's equivalence check then proves the changed database
# against the patched netlist, so a false match cannot pass unseen.
class Design:
    """One flat netlist with bit-parallel values of every net under shared random boundary values."""

    def __init__(self, path, top, cells):
        modules = read_netlist(path)
        if top not in modules:
            raise CheckError(f"{path}: no module {top}")
        module = modules[top]
        self.path = path
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.instances = {}
        self.driver = {}
        for master, name, pins in module.instances:
            if master not in cells:
                raise CheckError(f"{path}: no Liberty or LEF view names the pins of {master} ({name})")
            functions = cells[master]
            connections = {}
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = self.canonical(bits[0])
                connections[pin] = net
                if pin in functions:
                    self.driver[net] = (name, pin)
            self.instances[name] = (master, connections, functions)
        self.inputs = set()
        self.outputs = set()
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                if direction == "input":
                    self.inputs.add(bit)
                elif direction == "output":
                    self.outputs.add(bit)
        self.values = {}
        self.register_alias = {}

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def boundary(self, name):
        master, _, functions = self.instances[name]
        return SEQUENTIAL.match(master) is not None or any(function is None for function in functions.values())

    def value(self, net):
        """Simulated value of a net: boundary outputs, ports and undriven nets take random patterns."""
        net = self.canonical(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = random_value(("port" if current in self.inputs else "undriven") + ":" + current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections, functions = self.instances[name]
            if self.boundary(name):
                key = register_key(name)
                self.values[current] = random_value(f"boundary:{self.register_alias.get(key, key)}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in functions}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            v = {p: self.values[n] for p, n in inputs.items()}
            self.values[current] = eval(functions[pin], {}, {"v": v}) & MASK
            stack.pop()
        return self.values[net]


def inputs_first(gates):
    """Nets of the new gates, each after the new gates that drive its inputs."""
    order = []
    placed = set()

    def visit(net):
        if net in placed:
            return
        placed.add(net)
        for ref in gates[net]["inputs"].values():
            if ref["kind"] == "new":
                visit(ref["net"])
        order.append(net)

    for net in sorted(gates):
        visit(net)
    return order


def skipped(name, patterns):
    """Whether a pin or port name matches one of the patterns left out of the comparison."""
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def register_key(name):
    """A register's name without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def tcl_word(text):
    if "{" in text or "}" in text:
        raise CheckError(f"cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def tcl_reference(ref):
    if ref["kind"] == "frozen":
        return f"{{frozen {tcl_word(ref['inst'])} {ref['pin']}}}"
    if ref["kind"] == "port":
        return f"{{port {tcl_word(ref['name'])}}}"
    if ref["kind"] == "const":
        return f"{{const {ref['value']}}}"
    return f"{{new {tcl_word(ref['net'])}}}"


def write_tcl(plan, path):
    """The plan as Tcl lists, for the database session, which has no JSON reader."""
    lines = [f"# Generated by scripts/eco_cones.py from {plan['frozen']} and {plan['patched']}; do not edit", ""]
    lines.append("set eco_changed {")
    for item in plan["changed"]:
        sink = f"inst {tcl_word(item['inst'])} {item['pin']}" if "inst" in item else f"port {tcl_word(item['port'])} {{}}"
        lines.append(f"    {{{sink} {tcl_reference(item['ref'])}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    for gate in plan["gates"]:
        inputs = " ".join(f"{{{pin} {tcl_reference(ref)}}}" for pin, ref in gate["inputs"].items())
        lines.append(f"    {{{tcl_word(gate['net'])} {gate['master']} {gate['output']} {{{inputs}}} {tcl_word(gate['source'])}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def check(options):
    cells = read_liberty(options.liberty)
    for path in options.lef:
        for cell, pins in lef_outputs(path).items():
            cells.setdefault(cell, pins)
    say(KEY, f"{len(cells)} cells and macros with their output pins")
    say(KEY, f"reading {options.frozen}")
    frozen = Design(options.frozen, options.top, cells)
    say(KEY, f"reading {options.patched}")
    patched = Design(options.patched, options.top, cells)

    # A patched register without a frozen register of its name is the unmatched frozen register with the same next
    # state. Synthesis merges equal registers, such as the top bits of a binary and a Gray count, and names the one
    # that it keeps differently from run to run. Each candidate is tried as the twin, since a register's next state
    # can read its own output.
    frozen_registers = {register_key(name): name for name in frozen.instances if frozen.boundary(name)}
    patched_keys = {register_key(name) for name in patched.instances if patched.boundary(name)}
    unmatched = [name for key, name in sorted(frozen_registers.items()) if key not in patched_keys]
    for name in sorted(patched.instances):
        if not patched.boundary(name) or register_key(name) in frozen_registers:
            continue
        _, connections, cell_outputs = patched.instances[name]
        pins = [pin for pin in connections if pin not in cell_outputs and not skipped(pin, options.skip_pins)]
        twins = []
        for frozen_name in unmatched:
            _, frozen_connections, _ = frozen.instances[frozen_name]
            if any(pin not in frozen_connections for pin in pins):
                continue
            patched.register_alias[register_key(name)] = register_key(frozen_name)
            patched.values = {}
            if all(patched.value(connections[pin]) == frozen.value(frozen_connections[pin]) for pin in pins):
                twins.append(frozen_name)
        if len(twins) != 1:
            raise CheckError(f"{name} has no register of its name in the frozen netlist, and {len(twins)} unmatched "
                             "frozen registers have its next state")
        patched.register_alias[register_key(name)] = register_key(twins[0])
        patched.values = {}
        say(KEY, f"{name} is taken as the frozen {twins[0]}, which has the same next state")

    # Every frozen net by its simulated value, a boundary or port driver first
    frozen_nets = {}
    for net in list(frozen.driver) + sorted(frozen.inputs):
        key = frozen.value(net)
        driver = frozen.driver.get(net)
        rank = 0 if driver is None or frozen.boundary(driver[0]) else 1
        if key not in frozen_nets or rank < frozen_nets[key][0]:
            frozen_nets[key] = (rank, net)
    say(KEY, f"{len(frozen_nets)} distinct frozen signals over {PATTERNS} random patterns")

    # Sinks whose logic changed: inputs of registers and macros, and output ports
    changed = []
    for name in sorted(patched.instances):
        if not patched.boundary(name):
            continue
        key = register_key(name)
        frozen_name = frozen_registers[patched.register_alias.get(key, key)]
        _, connections, cell_outputs = patched.instances[name]
        _, frozen_connections, _ = frozen.instances[frozen_name]
        for pin, net in sorted(connections.items()):
            if pin in cell_outputs or skipped(pin, options.skip_pins):
                continue
            if pin not in frozen_connections:
                raise CheckError(f"{name}/{pin} has no frozen pin")
            if patched.value(net) != frozen.value(frozen_connections[pin]):
                changed.append({"inst": frozen_name, "pin": pin, "net": net})
    for port in sorted(patched.outputs):
        if skipped(port, options.skip_ports):
            continue
        if patched.value(port) != frozen.value(port):
            changed.append({"port": port, "net": port})
    say(KEY, f"{len(changed)} sink pins changed: " + ", ".join(
        f"{item['inst']}/{item['pin']}" if "inst" in item else item["port"] for item in changed[:20]))

    # Gates of the patched cones that the frozen netlist lacks, built back from each changed sink
    gates = {}
    order = []

    def reference(net):
        net = patched.canonical(net)
        key = patched.value(net)
        if re.fullmatch(r"1'b[01]", net):
            return {"kind": "const", "value": int(net[-1])}
        driver = patched.driver.get(net)

        # Look through a buffer, whose input carries the same signal
        if driver is not None and base(patched.instances[driver[0]][0]).startswith("BUF"):
            master, connections, functions = patched.instances[driver[0]]
            return reference(next(n for p, n in connections.items() if p not in functions))
        if key in frozen_nets and (key not in (0, MASK) or driver is None or patched.boundary(driver[0])):
            frozen_net = frozen_nets[key][1]
            if frozen_net in frozen.driver:
                driver, pin = frozen.driver[frozen_net]
                return {"kind": "frozen", "inst": driver, "pin": pin}
            return {"kind": "port", "name": frozen_net}
        if driver is None or patched.boundary(driver[0]):
            raise CheckError(f"{net} has no frozen counterpart and no gate to copy")
        return {"kind": "new", "net": net}

    pending = [item["net"] for item in changed]
    while pending:
        ref = reference(pending.pop())
        if ref["kind"] != "new" or ref["net"] in gates:
            continue
        net = ref["net"]
        name, pin = patched.driver[net]
        master, connections, cell_outputs = patched.instances[name]
        inputs = {}
        for input_pin, input_net in sorted(connections.items()):
            if input_pin in cell_outputs:
                continue
            inputs[input_pin] = reference(input_net)
            if inputs[input_pin]["kind"] == "new":
                pending.append(input_net)
        gates[net] = {"source": name, "master": master, "output": pin, "inputs": inputs}
        order.append(net)

    for item in changed:
        item["ref"] = reference(item["net"])
    plan = {
        "frozen": str(options.frozen),
        "patched": str(options.patched),
        "changed": changed,
        "gates": [dict(gates[net], net=net) for net in inputs_first(gates)],
    }
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(json.dumps(plan, indent=1) + "\n")
    write_tcl(plan, Path(options.out).with_suffix(".tcl"))
    for gate in plan["gates"]:
        say(KEY, f"new gate {gate['master']} from {gate['source']} driving {gate['net']}: " + ", ".join(
            f"{pin}={ref.get('net') or ref.get('inst', '') + '/' + ref.get('pin', '') if ref['kind'] != 'const' else ref['value']}"
            for pin, ref in gate["inputs"].items()))
    say(KEY, f"{len(changed)} changed sink pins, {len(plan['gates'])} new gates; wrote {options.out}")
    if not changed:
        raise CheckError("the netlists do not differ in any register's, macro's or output's logic")
    return True


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Changed cones between two netlists")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--top", default="skagway_pe")
    parser.add_argument("--skip-pins", nargs="*", default=[],
                        help="sink pins left out of the comparison, such as the clock pins of a frozen layout netlist")
    parser.add_argument("--skip-ports", nargs="*", default=[],
                        help="output ports left out of the comparison, such as scan outputs that only the layout drives")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    main(KEY, lambda: check(arguments))
