# Layer RC fit against extraction

import collections
import csv
import os
import random
import sys

import numpy
import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

# Platform estimate, ohm/um and fF/um
PLATFORM = {
    "M2": (46.2311, 0.184542),
    "M3": (36.3251, 0.153955),
    "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593),
    "M6": (11.8619, 0.176146),
    "M7": (12.5311, 0.147030),
}

# A net counts as routed on one layer when that layer holds this share of its length
DOMINANT_SHARES = [0.85, 0.7, 0.5, 0.3, 0.0]
MINIMUM_LENGTH_UM = 8.0
SAMPLE_PER_LAYER = 400

# Layers too thinly used to fit their capacitance keep the platform's
PLATFORM_CAPACITANCE_BELOW_NETS = 100


def fail(message):
    print(f"layer_rc_fit: FAIL: {message}", flush=True)
    sys.exit(1)


def cut_name(via):
    return "V" + via.getBottomLayer().getName()[1:]


def routed_geometry(net, micron):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    codes = odb.dbWireDecoder
    previous = None
    while True:
        code = decoder.next()
        if code == codes.END_DECODE:
            break
        if code in (codes.PATH, codes.JUNCTION, codes.SHORT, codes.VWIRE):
            previous = None
        elif code in (codes.POINT, codes.POINT_EXT):
            point = decoder.getPoint() if code == codes.POINT else decoder.getPoint_ext()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / micron
            previous = point
        elif code == codes.TECH_VIA:
            name = cut_name(decoder.getTechVia())
            if name in vias:
                vias[name] += 1
        elif code == codes.VIA:
            name = cut_name(decoder.getVia())
            if name in vias:
                vias[name] += 1
    return lengths, vias


def guide_lengths(net, micron):
    lengths = dict.fromkeys(LAYERS, 0.0)
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        box = guide.getBox()
        if layer in lengths:
            lengths[layer] += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / micron
    return lengths


def read_database(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        geometry = routed_geometry(net, micron)
        if geometry is None:
            continue
        lengths, vias = geometry
        if sum(lengths.values()) == 0.0:
            continue
        # Match names without escapes, since the SPEF escapes more characters than the database does
        nets[net.getName().replace("\\", "")] = {
            "clock": net.getSigType() == "CLOCK",
            "pins": len(net.getITerms()) + len(net.getBTerms()),
            "routed": lengths,
            "vias": vias,
            "guide": guide_lengths(net, micron),
        }
    return nets


# Each net's RC tree in fF and ohm, with coupling capacitance counted to ground on the net's own node
def read_spef(path):
    capacitance_unit, resistance_unit = 1.0, 1.0
    names = {}
    trees = {}
    section = None

    def plain(token):
        if ":" in token:
            instance, pin = token.rsplit(":", 1)
            return names.get(instance, instance).replace("\\", "") + ":" + pin
        return names.get(token, token).replace("\\", "")

    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                capacitance_unit = {"PF": 1000.0, "FF": 1.0}[line.split()[2]]
                continue
            if line.startswith("*R_UNIT"):
                resistance_unit = {"OHM": 1.0, "KOHM": 1000.0}[line.split()[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = None
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net_id = fields[1]
                total = float(fields[2]) * capacitance_unit
                pins, pin_names, resistors = [], set(), []
                capacitance, coupling = collections.defaultdict(float), collections.defaultdict(float)
                section = "connections"
                continue
            if section == "names":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                continue
            if section in ("connections", "capacitance", "resistance"):
                if line.startswith("*CAP"):
                    section = "capacitance"
                    continue
                if line.startswith("*RES"):
                    section = "resistance"
                    continue
                if line.startswith("*END"):
                    trees[plain(net_id)] = {
                        "capacitance": total,
                        "pins": [(plain(pin), direction) for pin, direction in pins],
                        "nodes": {plain(node): value for node, value in capacitance.items()},
                        "coupling": {plain(node): value for node, value in coupling.items()},
                        "resistors": [(plain(a), plain(b), value) for a, b, value in resistors],
                    }
                    section = None
                    continue
                fields = line.split()
                if section == "connections" and fields and fields[0] in ("*I", "*P"):
                    pins.append((fields[1], fields[2]))
                    pin_names.add(fields[1])
                elif section == "capacitance" and len(fields) == 3:
                    capacitance[fields[1]] += float(fields[2]) * capacitance_unit
                elif section == "capacitance" and len(fields) == 4:
                    first = fields[1]
                    node = first if first.rsplit(":", 1)[0] == net_id or first in pin_names else fields[2]
                    capacitance[node] += float(fields[3]) * capacitance_unit
                    coupling[node] += float(fields[3]) * capacitance_unit
                elif section == "resistance" and len(fields) >= 4:
                    resistors.append((fields[1], fields[2], float(fields[3]) * resistance_unit))
    return trees


# Elmore delay in ps from the driver to each sink
def elmore(tree):
    drivers = [pin for pin, direction in tree["pins"] if direction == "O"]
    if len(drivers) != 1:
        return {}
    neighbours = collections.defaultdict(list)
    for a, b, value in tree["resistors"]:
        neighbours[a].append((b, value))
        neighbours[b].append((a, value))
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: tree["nodes"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {drivers[0]: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node] / 1000.0
    return {pin: delay[pin] for pin, direction in tree["pins"] if direction == "I" and pin in delay}


# Coupling capacitance on the driver side and the far side of each long resistor
def coupling_sides(tree, minimum_ohm=200.0):
    drivers = [pin for pin, direction in tree["pins"] if direction == "O"]
    if len(drivers) != 1:
        return 0.0, 0.0
    neighbours = collections.defaultdict(list)
    for a, b, value in tree["resistors"]:
        neighbours[a].append((b, value))
        neighbours[b].append((a, value))
    near = far = 0.0
    seen = {drivers[0]}
    order = [drivers[0]]
    for node in order:
        for other, value in neighbours[node]:
            if other in seen:
                continue
            seen.add(other)
            order.append(other)
            if value >= minimum_ohm:
                near += tree["coupling"].get(node, 0.0)
                far += tree["coupling"].get(other, 0.0)
    return near, far


def robust_fit(matrix, target, weights):
    keep = numpy.ones(len(target), dtype=bool)
    for _ in range(4):
        solution, *_ = numpy.linalg.lstsq(matrix[keep] * weights[keep, None], target[keep] * weights[keep], rcond=None)
        relative = numpy.abs(matrix @ solution - target) / numpy.maximum(numpy.abs(target), 1e-9)
        keep = relative < max(3.0 * numpy.median(relative), 0.05)
    return solution, int(keep.sum())


def write_tcl(path, title, layers, vias, signal, clock):
    with open(path, "w") as tcl:
        tcl.write(f"# {title}\n\n")
        tcl.write("set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10\n")
        for layer in FIT_LAYERS:
            resistance, capacitance = layers[layer]
            tcl.write(f"set_layer_rc -layer {layer} -resistance {resistance / 1000.0:.4E} -capacitance {capacitance:.4f}\n")
        tcl.write("set_layer_rc -layer M8 -resistance 8.44656E-03\n")
        tcl.write("set_layer_rc -layer M9 -resistance 8.89465E-03\n")
        for cut in CUTS + ["V8"]:
            tcl.write(f"set_layer_rc -via {cut} -resistance {vias[cut] / 1000.0:.4E}\n")
        tcl.write(f"set_wire_rc -signal -resistance {signal[0] / 1000.0:.4E} -capacitance {signal[1]:.4f}\n")
        tcl.write(f"set_wire_rc -clock -resistance {clock[0] / 1000.0:.4E} -capacitance {clock[1]:.4f}\n")
    print(f"layer_rc_fit: wrote {path}", flush=True)


def main():
    if len(sys.argv) not in (4, 6):
        fail("usage: openroad -python -no_splash -exit scripts/layer_rc_fit.py ROUTED.odb EXTRACTED.spef OUT_DIR "
             "[NEAR_CRITICAL_NETS ESTIMATE.spef]")
    database_path, spef_path, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)

    # Read routed lengths and guides
    print(f"layer_rc_fit: reading {database_path}", flush=True)
    nets = read_database(database_path)
    print(f"layer_rc_fit: {len(nets)} routed signal and clock nets", flush=True)

    # Read extraction
    print(f"layer_rc_fit: reading {spef_path}", flush=True)
    extracted = read_spef(spef_path)
    matched = [name for name in nets if name in extracted]
    print(f"layer_rc_fit: {len(extracted)} extracted nets, {len(matched)} matched", flush=True)
    if len(matched) < 0.98 * len(nets):
        fail(f"only {len(matched)} of {len(nets)} routed nets are in the extraction")
    total_resistance = {name: sum(value for _, _, value in extracted[name]["resistors"]) for name in matched}

    # Write every net's figures
    with open(os.path.join(out_dir, "nets.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["net", "clock", "pins", "cap_ff", "res_ohm"]
                        + [f"routed_{layer}" for layer in LAYERS] + CUTS
                        + [f"guide_{layer}" for layer in LAYERS])
        for name in matched:
            net = nets[name]
            writer.writerow([name, int(net["clock"]), net["pins"],
                             f"{extracted[name]['capacitance']:.4f}", f"{total_resistance[name]:.2f}"]
                            + [f"{net['routed'][layer]:.3f}" for layer in LAYERS]
                            + [net["vias"][cut] for cut in CUTS]
                            + [f"{net['guide'][layer]:.3f}" for layer in LAYERS])

    signal = [name for name in matched if not nets[name]["clock"]]
    clock = [name for name in matched if nets[name]["clock"]]
    print(f"layer_rc_fit: {len(signal)} signal nets, {len(clock)} clock nets", flush=True)

    def columns(names, what, keys):
        return numpy.array([[nets[name][what][key] for key in keys] for name in names], dtype=float)

    # Fit every signal net at once
    routed = columns(signal, "routed", LAYERS)
    vias = columns(signal, "vias", CUTS)
    capacitance = numpy.array([extracted[name]["capacitance"] for name in signal])
    resistance = numpy.array([total_resistance[name] for name in signal])
    length = routed.sum(axis=1)
    weights = 1.0 / numpy.sqrt(numpy.maximum(length, 1.0))
    cap_matrix = numpy.column_stack([routed, vias.sum(axis=1), numpy.ones(len(signal))])
    cap_fit, cap_kept = robust_fit(cap_matrix, capacitance, weights)
    res_matrix = numpy.column_stack([routed, vias])
    res_fit, res_kept = robust_fit(res_matrix, resistance, weights)
    regression = {layer: (res_fit[i], cap_fit[i]) for i, layer in enumerate(LAYERS)}
    via_resistance = {cut: res_fit[len(LAYERS) + i] for i, cut in enumerate(CUTS)}
    print(f"layer_rc_fit: regression over {cap_kept} nets (C) and {res_kept} nets (R)", flush=True)
    print("layer_rc_fit: via resistance " + " ".join(f"{cut} {value:.2f}" for cut, value in via_resistance.items())
          + " ohm", flush=True)
    print(f"layer_rc_fit: capacitance per via {cap_fit[len(LAYERS)]:.4f} fF, per net {cap_fit[-1]:.4f} fF", flush=True)

    # Fit each layer on nets routed mostly on it, with the rest of the net taken off at the regression's values
    # The share is lowered step by step for a layer that few nets use.
    random.seed(7)
    dominant = {}
    for layer in FIT_LAYERS:
        column = LAYERS.index(layer)
        for share in DOMINANT_SHARES:
            candidates = [i for i in range(len(signal)) if routed[i, column] >= MINIMUM_LENGTH_UM
                          and routed[i, column] >= share * length[i]]
            if len(candidates) >= SAMPLE_PER_LAYER / 2:
                break
        if len(candidates) < 20:
            fail(f"{layer}: only {len(candidates)} nets carry {MINIMUM_LENGTH_UM} um on it")
        sample = sorted(random.sample(candidates, min(SAMPLE_PER_LAYER, len(candidates))))
        unit_r, unit_c = [], []
        for i in sample:
            unit_c.append((capacitance[i] - (cap_matrix[i] @ cap_fit - cap_fit[column] * routed[i, column]))
                          / routed[i, column])
            unit_r.append((resistance[i] - (res_matrix[i] @ res_fit - res_fit[column] * routed[i, column]))
                          / routed[i, column])
        dominant[layer] = {
            "nets": len(sample),
            "share": share,
            "r": float(numpy.median(unit_r)),
            "c": float(numpy.median(unit_c)),
            "c_spread": (float(numpy.percentile(unit_c, 10)), float(numpy.percentile(unit_c, 90))),
        }
        print(f"layer_rc_fit: {layer} {len(sample)} of {len(candidates)} nets with {share:.0%} or more on it, "
              f"R {dominant[layer]['r']:.2f} ohm/um, C {dominant[layer]['c']:.4f} fF/um "
              f"(10th to 90th percentile {dominant[layer]['c_spread'][0]:.4f} to {dominant[layer]['c_spread'][1]:.4f}); "
              f"regression R {regression[layer][0]:.2f}, C {regression[layer][1]:.4f}", flush=True)

    # Take the extraction's own values, or the platform's capacitance where too few nets show it
    physical = {}
    for layer in FIT_LAYERS:
        value = dominant[layer]["c"]
        if dominant[layer]["nets"] < PLATFORM_CAPACITANCE_BELOW_NETS:
            value = PLATFORM[layer][1]
            print(f"layer_rc_fit: {layer} capacitance kept at the platform's {value} fF/um", flush=True)
        physical[layer] = (dominant[layer]["r"], value)
    vias_used = dict(via_resistance)
    vias_used.update({"V7": 8.2, "V8": 6.3})

    # Fit clock nets on their own, since the tree's trunk nets are spaced wider
    clock_routed = columns(clock, "routed", LAYERS)
    clock_vias = columns(clock, "vias", CUTS)
    clock_cap = numpy.array([extracted[name]["capacitance"] for name in clock])
    clock_matrix = numpy.column_stack([clock_routed, clock_vias.sum(axis=1), numpy.ones(len(clock))])
    clock_unit = {}
    for layer in FIT_LAYERS:
        column = LAYERS.index(layer)
        rows = [i for i in range(len(clock)) if clock_routed[i, column] >= MINIMUM_LENGTH_UM
                and clock_routed[i, column] >= 0.5 * clock_routed[i].sum()]
        if len(rows) < 10:
            clock_unit[layer] = physical[layer][1]
            print(f"layer_rc_fit: clock {layer} {len(rows)} nets, signal value taken", flush=True)
            continue
        unit_c = [(clock_cap[i] - (clock_matrix[i] @ cap_fit - cap_fit[column] * clock_routed[i, column]))
                  / clock_routed[i, column] for i in rows]
        clock_unit[layer] = float(numpy.median(unit_c))
        print(f"layer_rc_fit: clock {layer} {len(rows)} nets, C {clock_unit[layer]:.4f} fF/um", flush=True)

    # Compare guides with the detailed route
    guide = columns(matched, "guide", LAYERS)
    all_routed = columns(matched, "routed", LAYERS)
    guide_total = guide.sum(axis=0)
    routed_total = all_routed.sum(axis=0)
    net_ratio = all_routed[:, 1:].sum(axis=1) / numpy.maximum(guide[:, 1:].sum(axis=1), 1e-3)
    long_nets = guide[:, 1:].sum(axis=1) >= 10.0
    print("layer_rc_fit: routed / guide length per layer: " + " ".join(
        f"{layer} {routed_total[i]:.0f}/{guide_total[i]:.0f}" for i, layer in enumerate(LAYERS)), flush=True)
    print(f"layer_rc_fit: per net (guide 10 um or more, {int(long_nets.sum())} nets), routed / guide median "
          f"{numpy.median(net_ratio[long_nets]):.3f}, 90th percentile {numpy.percentile(net_ratio[long_nets], 90):.3f}",
          flush=True)
    moved = numpy.clip(guide[long_nets, 1:] - all_routed[long_nets, 1:], 0.0, None).sum()
    print(f"layer_rc_fit: on those nets {moved:.0f} um of guide ({moved / guide[long_nets, 1:].sum():.1%}) "
          f"ends on another layer or is not routed", flush=True)

    # Total signal wire capacitance and resistance, at the platform's values and at the extraction's own
    signal_guide = columns(signal, "guide", LAYERS)[:, 1:]
    platform_r = numpy.array([PLATFORM[layer][0] for layer in FIT_LAYERS])
    platform_c = numpy.array([PLATFORM[layer][1] for layer in FIT_LAYERS])
    physical_r = numpy.array([physical[layer][0] for layer in FIT_LAYERS])
    physical_c = numpy.array([physical[layer][1] for layer in FIT_LAYERS])
    print(f"layer_rc_fit: signal wire C extracted {capacitance.sum() / 1000.0:.2f} pF; from guides at platform values "
          f"{(signal_guide @ platform_c).sum() / 1000.0:.2f} pF, at extraction values "
          f"{(signal_guide @ physical_c).sum() / 1000.0:.2f} pF; from routed lengths at extraction values "
          f"{(routed[:, 1:] @ physical_c).sum() / 1000.0:.2f} pF", flush=True)
    wire_r = (resistance - vias @ res_fit[len(LAYERS):]).sum() / 1000.0
    print(f"layer_rc_fit: signal wire R without vias extracted {wire_r:.0f} kohm; from guides at platform values "
          f"{(signal_guide @ platform_r).sum() / 1000.0:.0f} kohm, at extraction values "
          f"{(signal_guide @ physical_r).sum() / 1000.0:.0f} kohm", flush=True)

    # Weight single values by the routed length on each layer
    signal_share = routed[:, 1:].sum(axis=0) / routed[:, 1:].sum()
    clock_share = clock_routed[:, 1:].sum(axis=0) / clock_routed[:, 1:].sum()
    clock_value = (clock_share @ physical_r, sum(share * clock_unit[layer] for share, layer in zip(clock_share, FIT_LAYERS)))
    print("layer_rc_fit: signal length share " + " ".join(f"{layer} {share:.3f}" for layer, share in zip(FIT_LAYERS, signal_share)))
    print("layer_rc_fit: clock length share " + " ".join(f"{layer} {share:.3f}" for layer, share in zip(FIT_LAYERS, clock_share)))

    # Write the extraction's values
    write_tcl(os.path.join(out_dir, "extraction_rc.tcl"), "Layer RC as the extraction sees it", physical, vias_used,
              (signal_share @ physical_r, signal_share @ physical_c), clock_value)
    layer_rows = {layer: {"platform_r": PLATFORM[layer][0], "platform_c": PLATFORM[layer][1],
                          "regression_r": regression[layer][0], "regression_c": regression[layer][1],
                          "dominant_nets": dominant[layer]["nets"], "dominant_share": dominant[layer]["share"],
                          "extraction_r": physical[layer][0], "extraction_c": physical[layer][1],
                          "c_p10": dominant[layer]["c_spread"][0], "c_p90": dominant[layer]["c_spread"][1],
                          "clock_c": clock_unit[layer], "routed_um": routed_total[LAYERS.index(layer)],
                          "guide_um": guide_total[LAYERS.index(layer)]} for layer in FIT_LAYERS}

    # Show where the extraction puts coupling capacitance along long segments
    sides = numpy.array([coupling_sides(extracted[name]) for name in signal])
    print(f"layer_rc_fit: coupling at resistors of 200 ohm or more: {sides[:, 0].sum():.0f} fF on the driver side, "
          f"{sides[:, 1].sum():.0f} fF on the far side", flush=True)

    if len(sys.argv) == 6:
        near_path, estimate_path = sys.argv[4:6]

        # Read near-critical nets and the estimate made from the extraction's values
        near = {line.strip().replace("\\", "") for line in open(near_path) if line.strip()}
        near = [name for name in signal if name in near]
        if len(near) < 200:
            fail(f"only {len(near)} near-critical signal nets in {near_path}")
        print(f"layer_rc_fit: reading {estimate_path}", flush=True)
        estimate = read_spef(estimate_path)
        near = [name for name in near if name in estimate]
        print(f"layer_rc_fit: {len(near)} near-critical signal nets in both", flush=True)

        # Scale capacitance by the extraction's excess over the estimate on near-critical nets
        # These nets stand in the densest part of the block, and the router moves their M2 guides up to M4.
        extracted_c = numpy.array([extracted[name]["capacitance"] for name in near])
        estimated_c = numpy.array([estimate[name]["capacitance"] for name in near])
        long_near = numpy.array([nets[name]["routed"][layer] for name in near for layer in FIT_LAYERS]).reshape(
            len(near), -1).sum(axis=1) >= 10.0
        capacitance_scale = extracted_c[long_near].sum() / estimated_c[long_near].sum()
        print(f"layer_rc_fit: near-critical nets of 10 um or more ({int(long_near.sum())}): extracted C "
              f"{extracted_c[long_near].sum():.0f} fF, estimated {estimated_c[long_near].sum():.0f} fF, "
              f"scale {capacitance_scale:.3f}", flush=True)

        # Scale resistance so that the estimate's Elmore delays match, layer by layer
        # OpenRCX hangs a segment's coupling capacitance on its far node, so the extracted wire delay exceeds
        # what the same R and C give spread evenly.
        delays = collections.defaultdict(lambda: [0.0, 0.0, 0])
        for name in near:
            shares = numpy.array([nets[name]["routed"][layer] for layer in FIT_LAYERS])
            layer = FIT_LAYERS[int(shares.argmax())] if shares.max() >= 0.5 * shares.sum() else None
            extracted_delay = elmore(extracted[name])
            estimated_delay = elmore(estimate[name])
            for pin, delay in extracted_delay.items():
                if delay < 1.0 or pin not in estimated_delay:
                    continue
                for key in ("all", layer):
                    if key is None:
                        continue
                    delays[key][0] += delay
                    delays[key][1] += estimated_delay[pin]
                    delays[key][2] += 1
        if delays["all"][2] < 100:
            fail(f"only {delays['all'][2]} near-critical sinks with 1 ps of wire delay")
        overall = delays["all"][0] / delays["all"][1]
        print(f"layer_rc_fit: near-critical sinks {delays['all'][2]}, extracted / estimated Elmore {overall:.3f}",
              flush=True)
        estimate_values = {}
        for layer in FIT_LAYERS:
            extracted_sum, estimated_sum, sinks = delays[layer]
            ratio = extracted_sum / estimated_sum if sinks >= 20 else overall
            print(f"layer_rc_fit: {layer} {sinks} sinks, Elmore ratio {ratio:.3f}"
                  + ("" if sinks >= 20 else " (all sinks' ratio taken)"), flush=True)
            estimate_values[layer] = (physical[layer][0] * ratio / capacitance_scale,
                                      physical[layer][1] * capacitance_scale)
            layer_rows[layer]["elmore_ratio"] = ratio
            layer_rows[layer]["elmore_sinks"] = sinks
            layer_rows[layer]["estimate_r"] = estimate_values[layer][0]
            layer_rows[layer]["estimate_c"] = estimate_values[layer][1]

        # Write the estimate's values
        estimate_r = numpy.array([estimate_values[layer][0] for layer in FIT_LAYERS])
        estimate_c = numpy.array([estimate_values[layer][1] for layer in FIT_LAYERS])
        print(f"layer_rc_fit: signal {signal_share @ estimate_r:.2f} ohm/um {signal_share @ estimate_c:.4f} fF/um, "
              f"clock {clock_value[0]:.2f} ohm/um {clock_value[1]:.4f} fF/um", flush=True)
        write_tcl(os.path.join(out_dir, "layer_rc.tcl"), "Layer RC for the estimates", estimate_values, vias_used,
                  (signal_share @ estimate_r, signal_share @ estimate_c), clock_value)

    # Write the per-layer table
    with open(os.path.join(out_dir, "layers.csv"), "w", newline="") as table:
        keys = list(next(iter(layer_rows.values())).keys())
        writer = csv.writer(table)
        writer.writerow(["layer"] + keys)
        for layer in FIT_LAYERS:
            writer.writerow([layer] + [f"{layer_rows[layer][key]:.4f}" if isinstance(layer_rows[layer][key], float)
                                       else layer_rows[layer][key] for key in keys])
    print(f"layer_rc_fit: wrote {out_dir}/nets.csv and {out_dir}/layers.csv", flush=True)


main()
