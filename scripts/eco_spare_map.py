#!/usr/bin/env python3
# Changed cones mapped onto the spare cells' functions

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, main, need_file, need_tool, run, say
from eco_cones import python_function, read_liberty, write_tcl

KEY = "eco_spare_map"

# Yosys's simple gates and the spare masters that build them, with the master's pins in the gate's input order
SPARE_GATES = {
    "$_NOT_": ("INVx1_ASAP7_75t_R", ["A"]),
    "$_AND_": ("AND2x2_ASAP7_75t_R", ["A", "B"]),
    "$_NAND_": ("NAND2xp5_ASAP7_75t_R", ["A", "B"]),
    "$_OR_": ("OR2x2_ASAP7_75t_R", ["A", "B"]),
    "$_NOR_": ("NOR2xp33_ASAP7_75t_R", ["A", "B"]),
    "$_XOR_": ("XOR2xp5_ASAP7_75t_R", ["A", "B"]),
    "$_AOI3_": ("AOI21xp5_ASAP7_75t_R", ["A1", "A2", "B"]),
    "$_OAI3_": ("OAI21xp5_ASAP7_75t_R", ["A1", "A2", "B"]),
}
YOSYS_PINS = {"$_NOT_": ["A"], "$_AND_": ["A", "B"], "$_NAND_": ["A", "B"], "$_OR_": ["A", "B"],
              "$_NOR_": ["A", "B"], "$_XOR_": ["A", "B"], "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"]}
ABC_GATES = "AND,NAND,OR,NOR,XOR,AOI3,OAI3"


def liberty_text_functions(paths):
    """Each cell's output functions as Liberty text."""
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def reference_name(ref):
    """A Verilog name for a reference that the cone reads."""
    if ref["kind"] == "frozen":
        return "in_" + re.sub(r"\W", "_", f"{ref['inst']}__{ref['pin']}")
    if ref["kind"] == "port":
        return "in_" + re.sub(r"\W", "_", ref["name"])
    if ref["kind"] == "const":
        return f"1'b{ref['value']}"
    return "n_" + re.sub(r"\W", "_", ref["net"])


def cone_verilog(plan, functions):
    """The plan's new gates as one module of assignments, with the references it reads as inputs."""
    inputs = {}
    lines = []
    for gate in plan["gates"]:
        text = functions.get(gate["master"], {}).get(gate["output"])
        if text is None:
            raise CheckError(f"no Liberty function for {gate['master']}/{gate['output']}")
        expression = text
        for pin, ref in gate["inputs"].items():
            if ref["kind"] in ("frozen", "port"):
                inputs[reference_name(ref)] = ref
        names = {pin: reference_name(ref) for pin, ref in gate["inputs"].items()}
        expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: names[match.group(0)], expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        lines.append(f"    assign {reference_name({'kind': 'new', 'net': gate['net']})} = {expression};")
    outputs = {}
    for item in plan["changed"]:
        if item["ref"]["kind"] == "new":
            outputs["out_" + re.sub(r"\W", "_", item["ref"]["net"])] = item["ref"]["net"]
    wires = [reference_name({"kind": "new", "net": gate["net"]}) for gate in plan["gates"]]
    text = ["module cone ("]
    ports = [f"    input wire {name}" for name in sorted(inputs)] + [f"    output wire {name}" for name in sorted(outputs)]
    text.append(",\n".join(ports))
    text.append(");")
    text += [f"    wire {name};" for name in wires]
    text += lines
    text += [f"    assign {name} = {reference_name({'kind': 'new', 'net': net})};" for name, net in sorted(outputs.items())]
    text.append("endmodule")
    return "\n".join(text) + "\n", inputs, outputs


def read_mapped(path):
    """Cells and output-port drivers of Yosys's JSON netlist of the mapped cone."""
    design = json.loads(need_file(path, "mapped cone").read_text())
    module = design["modules"]["cone"]
    ports = {name: (port["direction"], port["bits"][0]) for name, port in module["ports"].items()}
    cells = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] not in YOSYS_PINS and cell["type"] != "$_BUF_":
            raise CheckError(f"the mapped cone holds a {cell['type']}, which no spare builds")
        cells.append((name, cell["type"], {pin: bits[0] for pin, bits in cell["connections"].items()}))
    return ports, cells


def evaluate(plan, functions_py, inputs, patterns):
    """Values of the plan's new nets under the given input patterns."""
    values = {}

    def value(ref):
        if ref["kind"] == "const":
            return patterns["mask"] if ref["value"] else 0
        if ref["kind"] in ("frozen", "port"):
            return patterns[reference_name(ref)]
        return values[ref["net"]]

    for gate in plan["gates"]:
        v = {pin: value(ref) for pin, ref in gate["inputs"].items()}
        values[gate["net"]] = eval(functions_py[gate["master"]][gate["output"]], {}, {"v": v}) & patterns["mask"]
    return values


def check(options):
    plan = json.loads(need_file(options.plan, "cone plan").read_text())
    functions = liberty_text_functions(options.liberty)
    functions_py = read_liberty(options.liberty)
    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    say(KEY, f"{len(plan['gates'])} gates and {len(plan['changed'])} changed sinks in {options.plan}")

    # Map the cone with Yosys onto the simple gates that the spares build
    verilog, inputs, outputs = cone_verilog(plan, functions)
    cone_file = out.with_name("cone.v")
    cone_file.write_text(verilog)
    mapped_file = out.with_name("cone_mapped.json")
    need_tool("yosys")
    run(["yosys", "-q", "-p", f"read_verilog {cone_file}; synth -flatten -top cone -noabc; "
         f"abc -g {ABC_GATES}; opt_clean -purge; write_json {mapped_file}"], out.with_name("yosys.log"), 600)
    ports, cells = read_mapped(mapped_file)

    # Each Yosys net as a reference of the new plan
    refs = {}
    for name, (direction, bit) in ports.items():
        if direction == "input":
            refs[bit] = inputs[name]
    for bit_value in ("0", "1"):
        refs[bit_value] = {"kind": "const", "value": int(bit_value)}
    drivers = {}
    for name, kind, connections in cells:
        drivers[connections["Y"]] = (name, kind, connections)

    def reference(bit):
        if bit in refs:
            return refs[bit]
        if bit not in drivers:
            raise CheckError(f"net {bit} of the mapped cone has no driver")
        name, kind, connections = drivers[bit]
        if kind == "$_BUF_":
            return reference(connections["A"])
        return {"kind": "new", "net": f"spare_map_{bit}"}

    gates = []
    for index, (name, kind, connections) in enumerate(cells):
        if kind == "$_BUF_":
            continue
        master, master_pins = SPARE_GATES[kind]
        gate_inputs = {pin: reference(connections[yosys_pin]) for pin, yosys_pin in zip(master_pins, YOSYS_PINS[kind])}
        gates.append({"source": f"mapped {kind[2:-1]} {index}", "master": master, "output": "Y", "inputs": gate_inputs,
                      "net": f"spare_map_{connections['Y']}"})
    changed = []
    for item in plan["changed"]:
        item = dict(item)
        if item["ref"]["kind"] == "new":
            port = "out_" + re.sub(r"\W", "_", item["ref"]["net"])
            item["ref"] = reference(ports[port][1])
        changed.append(item)

    # Order the gates inputs first
    by_net = {gate["net"]: gate for gate in gates}
    ordered = []
    done = set()

    def visit(net):
        if net in done:
            return
        done.add(net)
        for ref in by_net[net]["inputs"].values():
            if ref["kind"] == "new":
                visit(ref["net"])
        ordered.append(by_net[net])

    for net in sorted(by_net):
        visit(net)
    mapped = {"frozen": plan["frozen"], "patched": plan["patched"], "changed": changed, "gates": ordered}

    # Both cones must give every changed sink the same value over random patterns
    generator = random.Random(1)
    bits = 4096
    patterns = {"mask": (1 << bits) - 1}
    for name in inputs:
        patterns[name] = generator.getrandbits(bits)
    old_values = evaluate(plan, functions_py, inputs, patterns)
    new_values = evaluate(mapped, functions_py, inputs, patterns)

    def sink_value(ref, values):
        if ref["kind"] == "new":
            return values[ref["net"]]
        if ref["kind"] == "const":
            return patterns["mask"] if ref["value"] else 0
        return patterns.get(reference_name(ref), None)

    for old, new in zip(plan["changed"], changed):
        if sink_value(old["ref"], old_values) != sink_value(new["ref"], new_values):
            raise CheckError(f"the mapped cone differs from the plan at {old.get('inst', old.get('port'))}/{old.get('pin', '')}")
    say(KEY, f"the mapped cone equals the plan's at every changed sink over {bits} random patterns")

    counts = {}
    for gate in ordered:
        counts[gate["master"]] = counts.get(gate["master"], 0) + 1
    out.write_text(json.dumps(mapped, indent=1) + "\n")
    write_tcl(mapped, out.with_suffix(".tcl"))
    say(KEY, f"{len(ordered)} spare gates: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))
    say(KEY, f"wrote {out} and {out.with_suffix('.tcl')}")
    return True


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Map a cone plan onto the spare cells' functions")
    parser.add_argument("--plan", required=True, help="cones.json from scripts/eco_cones.py")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the plan's and the spares' cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    main(KEY, lambda: check(arguments))
