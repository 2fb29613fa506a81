#!/usr/bin/env python3
# Supply sources for the drop analyses

import argparse
import ast
import difflib
import math
import operator
import re
import sys
import tomllib
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import ROOT, CheckError, need_file

KEY = "supply_sources"
TOP = "skagway_pe"
BANK = "pe_dir_bank"
NETS = ["VDD", "VSS"]
OTHER_NET = {"VDD": "VSS", "VSS": "VDD"}

# Bump array over the top, in um
BUMP_PITCH = Fraction("43.2")
BUMP_X = Fraction("7.56")
BUMP_Y = Fraction("18.36")
BUMP_COLUMNS = 6
BUMP_ROWS = 4
SOUTH_WEST_NET = "VDD"
PAD = Fraction(20)
POINT_STEP = Fraction(4)

# Bank row of the top floorplan
BANK_COUNT = 4
BANK_X_GRID = Fraction("0.432")
BANK_Y_GRID = Fraction("0.27")

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}
OPTION = re.compile(r"-[a-z_]+")

stream = sys.stdout


def say(text):
    print(f"{KEY}: {text}", file=stream, flush=True)


# Tcl reading

def tcl_words(line):
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        start = index
        if line[index] in "{[":
            opening = line[index]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while index < len(line):
                depth += {opening: 1, closing: -1}.get(line[index], 0)
                index += 1
                if depth == 0:
                    break
            if depth:
                raise CheckError(f"unbalanced {opening} in: {line}")
        else:
            while index < len(line) and not line[index].isspace():
                index += 1
        words.append(line[start:index])
    return words


def tcl_commands(path):
    text = need_file(path, "grid script").read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield tcl_words(line)


def tcl_options(words):
    options = {}
    index = 0
    while index < len(words):
        name = words[index]
        if index + 1 < len(words) and not OPTION.fullmatch(words[index + 1]):
            options[name] = words[index + 1]
            index += 2
        else:
            options[name] = None
            index += 1
    return options


def arithmetic(node, source):
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return Fraction(str(node.value))
    if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
        return OPERATORS[type(node.op)](arithmetic(node.left, source), arithmetic(node.right, source))
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
        return -arithmetic(node.operand, source)
    raise CheckError(f"cannot evaluate {source}")


def tcl_value(word, variables):
    """A number, a variable or an [expr {...}] of them, as an exact fraction."""
    def lookup(match):
        if match.group(1) not in variables:
            raise CheckError(f"{word} uses ${match.group(1)}, which the script does not set to a number")
        return f"({variables[match.group(1)]})"

    expression = re.fullmatch(r"\[expr\s+\{(.*)\}\]", word)
    text = re.sub(r"\$(\w+)", lookup, expression.group(1) if expression else word)
    try:
        return arithmetic(ast.parse(text, mode="eval").body, word)
    except SyntaxError:
        raise CheckError(f"cannot evaluate {word}")


def grid_stripes(path):
    """Straps of a pdngen script, by grid and layer, with followpins rails left out."""
    variables = {}
    first_nets = {}
    stripes = {}
    for words in tcl_commands(path):
        options = tcl_options(words[1:])
        if words[0] == "set" and len(words) == 3:
            try:
                variables[words[1]] = tcl_value(words[2], variables)
            except CheckError:
                pass
        elif words[0] == "define_pdn_grid":
            first_nets[options["-name"]] = options.get("-starts_with") or "GROUND"
        elif words[0] == "add_pdn_stripe" and "-followpins" not in options:
            grid = options["-grid"]
            missing = [name for name in ("-layer", "-width", "-spacing", "-pitch", "-offset") if name not in options]
            if missing:
                raise CheckError(f"{path}: a stripe of grid {grid} lacks {' '.join(missing)}")
            stripe = {name[1:]: tcl_value(options[name], variables)
                      for name in ("-width", "-spacing", "-pitch", "-offset")}
            starts_with = (options.get("-starts_with") or first_nets.get(grid, "GROUND")).upper()
            stripe["first"] = "VSS" if starts_with == "GROUND" else "VDD"
            stripes[grid, options["-layer"]] = stripe
    return stripes


def stripe_of(path, grid, layer):
    stripes = grid_stripes(path)
    if (grid, layer) not in stripes:
        raise CheckError(f"{path} has no {layer} stripe in grid {grid}")
    return stripes[grid, layer]


def strap_centres(stripe, low, high):
    """Centres of each net's straps across the core from low to high."""
    # Measure the offset to the first strap's centre and keep a strap centred on the far edge, as pdngen does.
    first = stripe["first"]
    second = OTHER_NET[first]
    centres = {first: [], second: []}
    position = low + stripe["offset"]
    while position <= high:
        centres[first].append(position)
        if position + stripe["width"] + stripe["spacing"] <= high:
            centres[second].append(position + stripe["width"] + stripe["spacing"])
        position += stripe["pitch"]
    return centres


# Floorplans

def top_core():
    path = need_file(ROOT / "flow" / TOP / "floorplan.tcl", "top floorplan script")
    found = dict(re.findall(r"^set (margin|core_width|core_height) ([0-9.]+)\s*$", path.read_text(), re.M))
    if len(found) != 3:
        raise CheckError(f"{path} does not set margin, core_width and core_height to numbers")
    margin = Fraction(found["margin"])
    return margin, margin, margin + Fraction(found["core_width"]), margin + Fraction(found["core_height"])


def bank_floorplan():
    path = need_file(ROOT / "flow" / BANK / "floorplan.tcl", "bank floorplan script")
    text = path.read_text()
    die = re.search(r"-die_area \{0 0 ([0-9.]+) ([0-9.]+)\}", text)
    core = re.search(r"-core_area \{([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)\}", text)
    if die is None or core is None:
        raise CheckError(f"{path} gives no -die_area or -core_area in numbers")
    return tuple(Fraction(value) for value in die.groups()), tuple(Fraction(value) for value in core.groups())


def snap(value, grid, up):
    steps = value / grid
    return (math.ceil(steps) if up else math.floor(steps)) * grid


def bank_origin(core, bank_size):
    """Lower-left corner of u_bank0, placed as the top's floorplan.tcl places the bank row."""
    path = need_file(ROOT / "flow" / f"{TOP}.mk", "top make file")
    halo = re.search(r"MACRO_HALO=([0-9.]+)", path.read_text())
    if halo is None:
        raise CheckError(f"{path} sets no MACRO_HALO")
    width, height = bank_size

    # Centre the row on the core, west bank first, with each origin on the x grid
    pitch = snap(width + 2 * Fraction(halo.group(1)), BANK_X_GRID, up=True)
    middle = (core[0] + core[2]) / 2
    x = snap(middle - ((BANK_COUNT - 1) * pitch + width) / 2, BANK_X_GRID, up=False)
    y = snap(core[3] - height, BANK_Y_GRID, up=False)
    return x, y


# Tables

def top_sources():
    core = top_core()
    stripe = stripe_of(ROOT / "flow" / TOP / "grid.tcl", "top", "M9")
    straps = strap_centres(stripe, core[0], core[2])
    reach = PAD / 2
    count = math.floor(reach / POINT_STEP)
    tables = {net: [] for net in NETS}
    for i in range(BUMP_COLUMNS):
        for j in range(BUMP_ROWS):
            x = BUMP_X + BUMP_PITCH * i
            y = BUMP_Y + BUMP_PITCH * j
            net = SOUTH_WEST_NET if (i + j) % 2 == 0 else OTHER_NET[SOUTH_WEST_NET]

            # Feed every strap of the bump's net that lies wholly under its pad
            covered = [centre for centre in straps[net] if abs(centre - x) + stripe["width"] / 2 <= reach]
            if not covered:
                say(f"{TOP}: the {net} bump at ({float(x):g}, {float(y):g}) covers no {net} strap")
            for centre in covered:
                points = [y + POINT_STEP * k for k in range(-count, count + 1)]
                tables[net].append([("M9", centre, point) for point in points if core[1] <= point <= core[3]])
    say(f"{TOP}: {BUMP_COLUMNS * BUMP_ROWS} bumps at {float(BUMP_PITCH):g} um on M9 straps "
        f"{float(stripe['width']):g} um wide, " + ", ".join(
            f"{net} {len(straps[net])} straps, {len(tables[net])} fed, {sum(map(len, tables[net]))} points"
            for net in NETS))
    return tables


def bank_sources():
    bank_die, bank_core = bank_floorplan()
    pins = strap_centres(stripe_of(ROOT / "flow" / BANK / "grid.tcl", "bank", "M6"), bank_core[1], bank_core[3])
    core = top_core()
    stripe = stripe_of(ROOT / "flow" / TOP / "grid.tcl", "top", "M7")
    straps = strap_centres(stripe, core[0], core[2])
    origin = bank_origin(core, bank_die)

    # Take each M7 strap that crosses the pins over its whole width, in the bank's own coordinates
    tables = {}
    for net in NETS:
        crossings = [centre - origin[0] for centre in straps[net]
                     if bank_core[0] <= centre - origin[0] - stripe["width"] / 2
                     and centre - origin[0] + stripe["width"] / 2 <= bank_core[2]]
        if not crossings or not pins[net]:
            raise CheckError(f"no {net} M7 strap crosses a {net} M6 pin of u_bank0")
        tables[net] = [[("M6", x, y) for x in crossings] for y in pins[net]]
    say(f"{BANK}: u_bank0 at ({float(origin[0]):g}, {float(origin[1]):g}), " + ", ".join(
        f"{net} {len(pins[net])} M6 pins, {len(tables[net][0])} M7 crossings each, "
        f"{sum(map(len, tables[net]))} points" for net in NETS))
    return tables


def nanometres(value):
    scaled = Fraction(value) * 1000
    if scaled.denominator != 1:
        raise CheckError(f"{float(value)} um is off the 1 nm grid")
    return int(scaled)


def number(value):
    whole, part = divmod(abs(value), 1000)
    text = f"{whole}.{part:03d}".rstrip("0").rstrip(".")
    return "-" + text if value < 0 else text


def render(point):
    layer, x, y = point
    return f'["{layer}", {number(x)}, {number(y)}]'


def tables_in_nanometres(tables):
    return {net: [[(layer, nanometres(x), nanometres(y)) for layer, x, y in row] for row in rows]
            for net, rows in tables.items()}


def table_text(net, rows):
    lines = [f"sources.{net} = ["]
    lines += ["    " + ", ".join(render(point) for point in row) + "," for row in rows]
    lines.append("]")
    return "\n".join(lines)


# Check against a configuration

def point_lines(text, net):
    """Line of each point of one table, in order, or None where the text cannot be followed."""
    lines = []
    inside = False
    for line_number, line in enumerate(text.splitlines(), 1):
        if re.match(rf"sources\.{net}\s*=\s*\[\s*$", line):
            inside = True
        elif inside and re.match(r"\s*\]", line):
            return lines
        elif inside:
            lines += [line_number] * len(re.findall(r"\[[^\[\]]*\]", line))
    return None


def found_point(item, path, net, index):
    if (not isinstance(item, list) or len(item) != 3 or not isinstance(item[0], str)
            or not all(isinstance(value, (int, float)) for value in item[1:])):
        raise CheckError(f"{path}: sources.{net}[{index}] is not [layer, x, y]: {item!r}")
    return item[0], round(item[1] * 1000), round(item[2] * 1000)


def location(path, lines, index):
    if not lines:
        return str(path)
    return f"{path}:{lines[min(index, len(lines) - 1)]}"


def compare(design, path, tables):
    text = need_file(path, f"{design} configuration").read_text()
    try:
        sources = tomllib.loads(text).get("power", {}).get("sources", {})
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} is not TOML: {error}")
    same = True
    for net in NETS:
        if net not in sources:
            raise CheckError(f"{path} has no sources.{net} under [power]")
        found = [found_point(item, path, net, index) for index, item in enumerate(sources[net])]
        wanted = [point for row in tables[net] for point in row]
        if found == wanted:
            say(f"{design}: sources.{net} in {path}: {len(found)} points, as generated")
            continue
        same = False
        lines = point_lines(text, net)
        if lines is not None and len(lines) != len(found):
            lines = None
        say(f"{design}: sources.{net} in {path}: {len(found)} points, generated {len(wanted)}, differ at:")

        # Show each run of differing points with its line
        matcher = difflib.SequenceMatcher(None, found, wanted, autojunk=False)
        for tag, found_start, found_end, wanted_start, wanted_end in matcher.get_opcodes():
            if tag == "equal":
                continue
            for offset in range(max(found_end - found_start, wanted_end - wanted_start)):
                index = found_start + offset
                has = render(found[index]) if index < found_end else None
                wants = render(wanted[wanted_start + offset]) if wanted_start + offset < wanted_end else None
                if has and wants:
                    say(f"  {location(path, lines, index)}: sources.{net}[{index}] is {has}, generated {wants}")
                elif has:
                    say(f"  {location(path, lines, index)}: sources.{net}[{index}] {has} is not generated")
                else:
                    say(f"  {location(path, lines, found_end)}: sources.{net} lacks {wants} before item {found_end}")
    return same


# Cross-check with a build

def lef_pins(path, net):
    text = need_file(path, "bank LEF").read_text()
    pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
    if pin is None:
        raise CheckError(f"{path} has no pin {net}")
    rectangles = set()
    layer = None
    for line in pin.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rectangles.add((layer, *(nanometres(Fraction(value)) for value in words[1:5])))
    return rectangles


def compare_build(build):
    same = True
    bank_die, bank_core = bank_floorplan()
    stripe = stripe_of(ROOT / "flow" / BANK / "grid.tcl", "bank", "M6")
    pins = strap_centres(stripe, bank_core[1], bank_core[3])
    lef = build / BANK / "views" / f"{BANK}.lef"
    for net in NETS:
        derived = {("M6", nanometres(bank_core[0]), nanometres(y - stripe["width"] / 2),
                    nanometres(bank_core[2]), nanometres(y + stripe["width"] / 2)) for y in pins[net]}
        built = lef_pins(lef, net)
        same = same and derived == built
        say(f"{BANK}: {net} pins derived {len(derived)}, in {lef} {len(built)}, "
            + ("alike" if derived == built else f"differ: derived only {sorted(derived - built)[:4]}, "
                                                f"LEF only {sorted(built - derived)[:4]}"))

    # Compare the top's core and u_bank0 with the floorplan's log
    log = need_file(build / TOP / "floorplan" / "floorplan.log", "top floorplan log")
    text = log.read_text()
    core_line = re.search(r"Core BBox: \(\s*([0-9.]+)\s+([0-9.]+)\s*\) \(\s*([0-9.]+)\s+([0-9.]+)\s*\)", text)
    bank_line = re.search(r"^floorplan: u_bank0 (\S+) at \(([0-9.]+) ([0-9.]+)\)", text, re.M)
    if core_line is None or bank_line is None:
        raise CheckError(f"{log} gives no core box or no place for u_bank0")
    core = top_core()
    origin = bank_origin(core, bank_die)
    logged_core = tuple(Fraction(value) for value in core_line.groups())
    logged_origin = (Fraction(bank_line.group(2)), Fraction(bank_line.group(3)))
    for what, derived, logged in (("core", core, logged_core), ("u_bank0", origin, logged_origin)):
        same = same and derived == logged
        say(f"{TOP}: {what} derived {tuple(float(value) for value in derived)}, in {log} "
            f"{tuple(float(value) for value in logged)}, " + ("alike" if derived == logged else "differ"))
    if bank_line.group(1) != "R0":
        same = False
        say(f"{TOP}: u_bank0 is placed {bank_line.group(1)}, and the bank's sources assume R0")
    return same


def run(options):
    global stream
    if options.toml and (not options.check or len(options.designs) != 1):
        raise CheckError("--toml needs --check and exactly one design")
    if not options.check and not options.build:
        stream = sys.stderr
    builders = {TOP: top_sources, BANK: bank_sources}
    same = True
    for design in options.designs:
        tables = tables_in_nanometres(builders[design]())
        if options.check:
            path = Path(options.toml) if options.toml else ROOT / "signoff" / f"{design}.toml"
            same = compare(design, path, tables) and same
        elif not options.build:
            if len(options.designs) > 1:
                print(f"# signoff/{design}.toml")
            print("\n".join(table_text(net, tables[net]) for net in NETS), flush=True)
    if options.build:
        same = compare_build(Path(options.build)) and same
    return same


def main():
    parser = argparse.ArgumentParser(description="Print or check the [power] sources tables of the sign-off "
                                                 "configurations, from the grid and floorplan scripts")
    parser.add_argument("designs", nargs="*", metavar="DESIGN", help=f"{TOP} or {BANK} (both if none)")
    parser.add_argument("--check", action="store_true",
                        help="compare the tables in signoff/DESIGN.toml with the generated ones")
    parser.add_argument("--toml", help="configuration to compare in place of signoff/DESIGN.toml")
    parser.add_argument("--build", nargs="?", const=str(ROOT / "build"),
                        help="also compare the derived bank pins, core and u_bank0 with a build's bank LEF "
                             "and floorplan log (default build/)")
    options = parser.parse_args()
    options.designs = options.designs or [TOP, BANK]
    unknown = [design for design in options.designs if design not in (TOP, BANK)]
    if unknown:
        parser.error(f"no sources are generated for {', '.join(unknown)}")
    try:
        same = run(options)
    except CheckError as error:
        say(f"FAIL (cannot run) {error}")
        sys.exit(2)
    if options.check or options.build:
        say("PASS" if same else "FAIL")
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    main()
