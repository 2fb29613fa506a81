#!/usr/bin/env python3
# Scan chain flush of a final netlist

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, figure, main, need_file, run, say, work_dir
from netlist import read_netlist, read_ports

KEY = "scan_flush"
BANK = "pe_dir_bank"
CHAIN_FIELDS = ["clock", "length", "inversions", "scan_in", "scan_out"]
SHIFT_PERIOD_NS = 10.0
EXTRA_BITS = 64


# Chain list

def read_chains(path):
    chains = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        fields = text.replace(",", " ").split()
        lowered = [field.lower() for field in fields]
        if header is None and not chains and "clock" in lowered and "length" in lowered:
            header = lowered
            continue
        if all("=" in field for field in fields):
            row = dict(field.split("=", 1) for field in fields)
        elif header is not None and len(fields) == len(header):
            row = dict(zip(header, fields))
        elif header is None and len(fields) in (5, 6):
            names = CHAIN_FIELDS if len(fields) == 5 else ["chain"] + CHAIN_FIELDS
            row = dict(zip(names, fields))
        else:
            raise CheckError(f"{path}:{number}: cannot read the chain line {line!r}")
        missing = [name for name in CHAIN_FIELDS if name not in row]
        if missing:
            raise CheckError(f"{path}:{number}: no {', '.join(missing)} in {line!r}")
        try:
            chain = {
                "name": row.get("chain", str(len(chains))),
                "clock": row["clock"],
                "length": int(row["length"]),
                "inversions": int(row["inversions"]),
                "scan_in": row["scan_in"],
                "scan_out": row["scan_out"],
            }
        except ValueError:
            raise CheckError(f"{path}:{number}: length or inversions is not a number in {line!r}")
        chains.append(chain)
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# Cell models from Liberty

def cell_models(folder):
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    commands = []
    for family in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
        for flavor in ("LVT", "RVT", "SLVT"):
            found = sorted(library.glob(f"asap7sc7p5t_{family}_{flavor}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {family} {flavor} Liberty in {library}")
            commands.append(f"read_liberty -ignore_miss_func {found[0]}")
    models = folder / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], folder / "cells.log", timeout=300)
    return models


def clock_gate_models(names, folder):
    """Write a latch-based model for each ICG cell, which read_liberty leaves out."""
    path = folder / "clock_gates.v"
    lines = ["// Integrated clock gate models", ""]
    for name in sorted(names):
        lines += [
            f"module {name} (input CLK, input ENA, input SE, output GCLK);",
            "    reg enable_latch;",
            "",
            "    // Hold the enable while the clock is high",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK) enable_latch = ENA | SE;",
            "",
            "    assign GCLK = CLK & enable_latch;",
            "endmodule",
            "",
        ]
    path.write_text("\n".join(lines))
    return path


# Chain tracing through buffers and inverters

class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.bank_chain = None

    def direction(self, master, pin):
        # Liberty's clock gates come through read_liberty without their statetable, and so without GCLK
        if master.startswith("ICG") and pin in ("GCLK", "CLK", "ENA", "SE"):
            return "output" if pin == "GCLK" else "input"
        if master in self.cells:
            return self.cells[master].directions.get(pin)
        if master in self.modules:
            return self.modules[master].directions.get(pin)
        return None

    def trace(self, module_name, scan_in, scan_out):
        module = self.modules[module_name]
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if root(left) != root(right):
                alias[root(left)] = root(right)
        loads = {}
        drivers = {}
        masters = {}
        for master, name, pins in module.instances:
            masters[name] = master
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                direction = self.direction(master, pin)
                net = root(bits[0])
                if direction == "input":
                    loads.setdefault(net, []).append((name, pin))
                elif direction == "output":
                    drivers[net] = (name, pin)
        pins_of = {name: pins for master, name, pins in module.instances}
        ports = {root(bit): bit for port in module.ports for bit in module.bits(port)}
        target_port = root(scan_out)

        def follow(start):
            found = []
            queue = [(root(start), 0)]
            seen = set()
            while queue:
                net, inversions = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net == target_port:
                    found.append(("port", scan_out, inversions))
                for name, pin in loads.get(net, []):
                    master = masters[name]
                    if master.startswith("SDF") and pin == "SI":
                        found.append(("flop", name, inversions))
                    elif master == BANK and pin == "scan_in":
                        found.append(("bank", name, inversions))
                    elif re.match(r"(BUF|HB\d|CKBUF)", master):
                        queue.append((root(self.output_net(master, pins_of[name])), inversions))
                    elif re.match(r"(INV|CKINV)", master):
                        queue.append((root(self.output_net(master, pins_of[name])), inversions + 1))
            return found

        def clock_root(net):
            net = root(net)
            for _ in range(200):
                if net in ports:
                    return ports[net]
                driver = drivers.get(net)
                if driver is None:
                    return f"undriven net {net}"
                name, pin = driver
                master = masters[name]
                if re.match(r"(BUF|HB\d|CKBUF|INV|CKINV)", master):
                    net = root(pins_of[name]["A"][0])
                elif master.startswith("ICG"):
                    net = root(pins_of[name]["CLK"][0])
                else:
                    return f"{master} {name}"
            return f"a loop at {net}"

        length = 0
        inversions = 0
        clocks = set()
        visited = set()
        net = scan_in
        while True:
            found = follow(net)
            if len(found) != 1:
                places = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise CheckError(f"{module_name}: the chain from {scan_in} splits or stops after {length} "
                                 f"flops at net {net}: reaches {places}")
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                return {"length": length, "inversions": inversions, "clocks": clocks}
            if name in visited:
                raise CheckError(f"{module_name}: the chain from {scan_in} loops at {name}")
            visited.add(name)
            pins = pins_of[name]
            if kind == "flop":
                length += 1
                clocks.add(clock_root(pins["CLK"][0]))
                output = "QN" if "QN" in pins else "Q"
                inversions += output == "QN"
                net = pins[output][0]
            else:
                bank = self.bank_chain
                length += bank["length"]
                inversions += bank["inversions"]
                clocks.add(clock_root(pins["clk"][0]))
                net = pins["scan_out"][0]

    def output_net(self, master, pins):
        outputs = [pin for pin in pins if self.direction(master, pin) == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{master} has {len(outputs)} outputs where a buffer has one")
        return pins[outputs[0]][0]


# Flush bench

def write_bench(path, top, module, chains):
    ports = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        ports.append((port, direction, declared))
    clock_ports = sorted({chain["clock"] for chain in chains} | {p for p, d, _ in ports
                                                                 if d == "input" and p in ("clk", "fw_clk", "pclk")})
    lines = [f"// Scan flush bench of {top}", "", "`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    lines.append("    logic shift_clock = 1'b0;")
    for port, direction, declared in ports:
        if direction == "input" and port not in clock_ports:
            value = "'1" if port in ("scan_en", "test_mode", "rst_n", "fw_rst_n", "presetn") else "'0"
            lines.append(f"    logic {declared}{port} = {value};")
        elif direction == "input":
            lines.append(f"    wire {declared}{port};")
        else:
            lines.append(f"    wire {declared}{port};")
    lines.append("")
    connections = ",\n".join(f"        .{port}({port})" for port, _, _ in ports)
    lines += [f"    {top} dut (", connections, "    );", ""]
    lines.append("    // Every clock shifts at the same period and phase")
    for port in clock_ports:
        lines.append(f"    assign {port} = shift_clock;")
    lines += [f"    always #({SHIFT_PERIOD_NS / 2}) shift_clock = !shift_clock;", ""]
    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_BITS
    count = len(chains)
    lines += [
        f"    localparam int CHAINS = {count};",
        f"    localparam int CYCLES = {cycles};",
        "    int length [CHAINS];",
        "    bit invert [CHAINS];",
        "    string name [CHAINS];",
        "    bit sent [CHAINS][CYCLES];",
        "    bit seen [CHAINS][CYCLES];",
        "    int mismatches [CHAINS];",
        "    int compared [CHAINS];",
        "    int first_mismatch [CHAINS];",
        "    int failed = 0;",
        "",
        "    function automatic bit observe(int chain);",
        "        case (chain)",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"            {index}: return {chain['scan_out']};")
    lines += ["            default: return 1'b0;", "        endcase", "    endfunction", "",
              "    task automatic drive(int chain, bit value);", "        case (chain)"]
    for index, chain in enumerate(chains):
        lines.append(f"            {index}: {chain['scan_in']} = value;")
    lines += ["            default: ;", "        endcase", "    endtask", "", "    initial begin"]
    for index, chain in enumerate(chains):
        lines.append(f"        length[{index}] = {chain['length']};")
        lines.append(f"        invert[{index}] = 1'b{chain['inversions'] % 2};")
        lines.append(f"        name[{index}] = \"{chain['name']}\";")
    lines += [
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            mismatches[chain] = 0;",
        "            compared[chain] = 0;",
        "            first_mismatch[chain] = -1;",
        "        end",
        "        $display(\"FLUSH start: %0d chains, %0d shift cycles\", CHAINS, CYCLES);",
        "",
        "        // Shift random bits in and compare each chain's far end",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            @(negedge shift_clock);",
        "            for (int chain = 0; chain < CHAINS; chain++) begin",
        "                bit value;",
        "                seen[chain][cycle] = observe(chain);",
        "                if (cycle >= length[chain]) begin",
        "                    compared[chain]++;",
        "                    if (seen[chain][cycle] != (sent[chain][cycle - length[chain]] ^ invert[chain])) begin",
        "                        mismatches[chain]++;",
        "                        if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;",
        "                    end",
        "                end",
        "                value = 1'($urandom);",
        "                sent[chain][cycle] = value;",
        "                drive(chain, value);",
        "            end",
        "        end",
        "",
        "        // Report each chain, with the delay and polarity that fit best on a miss",
        "        for (int chain = 0; chain < CHAINS; chain++) begin",
        "            $display(\"FLUSH chain %s length %0d invert %0d compared %0d mismatches %0d first %0d\",",
        "                     name[chain], length[chain], invert[chain], compared[chain], mismatches[chain],",
        "                     first_mismatch[chain]);",
        "            if (mismatches[chain] != 0 || compared[chain] == 0) begin",
        "                int best_delay;",
        "                int best_errors;",
        "                bit best_invert;",
        "                failed++;",
        "                best_delay = -1;",
        "                best_errors = CYCLES + 1;",
        "                best_invert = 1'b0;",
        "                for (int delay = 1; delay < CYCLES - 16; delay++) begin",
        "                    for (int polarity = 0; polarity < 2; polarity++) begin",
        "                        int errors;",
        "                        errors = 0;",
        "                        for (int cycle = delay; cycle < CYCLES; cycle++)",
        "                            errors += int'(seen[chain][cycle] != (sent[chain][cycle - delay] ^ 1'(polarity)));",
        "                        if (errors < best_errors) begin",
        "                            best_errors = errors;",
        "                            best_delay = delay;",
        "                            best_invert = 1'(polarity);",
        "                        end",
        "                    end",
        "                end",
        "                $display(\"FLUSH chain %s fits best at delay %0d invert %0d with %0d errors\",",
        "                         name[chain], best_delay, best_invert, best_errors);",
        "            end",
        "        end",
        "        $display(\"FLUSH %s\", failed == 0 ? \"PASS\" : \"FAIL\");",
        "        $finish;",
        "    end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def check(arguments):
    level = arguments.level
    folder = work_dir(f"scan_flush/{level}")
    netlists = [need_file(arguments.netlist or ROOT / "build" / level / "final" / "6_final.v", f"{level} final netlist")]
    if level != BANK:
        netlists.append(need_file(arguments.bank_netlist, "bank final netlist"))
    for path in netlists:
        say(KEY, f"netlist: {path}")

    # Read the netlists and the cells
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if level not in modules:
        raise CheckError(f"no module {level} in {netlists[0]}")
    models = cell_models(folder)
    cells = read_ports(models)
    say(KEY, f"cell models: {len(cells)} cells from Liberty by yosys read_liberty")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    gates = {master for master in used if master.startswith("ICG")}
    sram_models = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    known = set(cells) | set(modules) | gates | {path.stem for path in sram_models}
    unknown = sorted(used - known)
    if unknown:
        raise CheckError(f"no model for {', '.join(unknown)}")

    # Trace the chains in the netlist
    tracer = Tracer(modules, cells)
    if BANK in modules:
        tracer.bank_chain = tracer.trace(BANK, "scan_in", "scan_out")
        bank = tracer.bank_chain
        say(KEY, f"traced {BANK}: scan_in to scan_out, {bank['length']} flops, {bank['inversions']} inversions, "
                 f"clock {', '.join(sorted(bank['clocks']))}")
    chain_file = Path(arguments.chains or ROOT / "build" / level / "scan" / "chains.txt")
    if chain_file.is_file():
        chains = read_chains(chain_file)
        say(KEY, f"chains: {len(chains)} from {chain_file}")
    elif level == BANK:
        bank = tracer.bank_chain
        chains = [{"name": "0", "clock": "clk", "length": bank["length"], "inversions": bank["inversions"],
                   "scan_in": "scan_in", "scan_out": "scan_out"}]
        derived = folder / "chains.txt"
        derived.write_text("chain clock length inversions scan_in scan_out\n"
                           f"0 clk {bank['length']} {bank['inversions']} scan_in scan_out\n")
        say(KEY, f"chains: {chain_file} is missing, so the chain was derived from the netlist into {derived}")
    else:
        raise CheckError(f"chain list is missing: {chain_file}")

    # Hold the list to the netlist
    mismatched = 0
    for chain in chains:
        traced = tracer.trace(level, chain["scan_in"], chain["scan_out"])
        clocks = sorted(traced["clocks"])
        agrees = (traced["length"] == chain["length"] and traced["inversions"] % 2 == chain["inversions"] % 2
                  and clocks == [chain["clock"]])
        say(KEY, f"chain {chain['name']}: {chain['scan_in']} to {chain['scan_out']}, listed {chain['length']} flops, "
                 f"{chain['inversions']} inversions, clock {chain['clock']}; traced {traced['length']} flops, "
                 f"{traced['inversions']} inversions, clock {', '.join(clocks)}"
                 + ("" if agrees else "; DIFFERS"))
        mismatched += not agrees

    # Build and run the flush bench in Verilator
    bench = folder / "scan_flush_tb.sv"
    write_bench(bench, level, modules[level], chains)
    gate_models = clock_gate_models(gates, folder)
    build = folder / "obj"
    threads = os.environ.get("THREADS", "4")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--top-module", "scan_flush_tb", "-j", threads, "--Mdir", build, "-o", "flush",
               models, gate_models, *sram_models, *netlists, bench]
    say(KEY, f"building the bench in Verilator ({len(used)} cell types)")
    run(command, folder / "build.log", timeout=arguments.timeout)
    output = run([build / "flush"], folder / "run.log", timeout=arguments.timeout)
    lines = [line for line in output.splitlines() if line.startswith("FLUSH")]
    for line in lines:
        say(KEY, line)
    results = [re.match(r"FLUSH chain (\S+) length (\d+) invert (\d) compared (\d+) mismatches (\d+)", line)
               for line in lines]
    results = [match for match in results if match]
    if len(results) != len(chains) or lines[-1:] not in (["FLUSH PASS"], ["FLUSH FAIL"]):
        raise CheckError(f"the bench did not report every chain, see {folder / 'run.log'}")
    failing = sum(1 for match in results if int(match.group(5)) != 0 or int(match.group(4)) == 0)
    figure(KEY, failing + mismatched)
    return failing == 0 and mismatched == 0 and lines[-1] == "FLUSH PASS"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist")
    parser.add_argument("level", choices=[BANK, "skagway_pe"])
    parser.add_argument("--netlist", help="final netlist of the level (default: build/LEVEL/final/6_final.v)")
    parser.add_argument("--bank-netlist", default=str(ROOT / "build" / BANK / "final" / "6_final.v"))
    parser.add_argument("--chains", help="chain list (default: build/LEVEL/scan/chains.txt)")
    parser.add_argument("--timeout", type=int, default=1800)
    main(KEY, lambda: check(parser.parse_args()))
