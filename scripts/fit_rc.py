#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted to extraction."""

import argparse
import os
import re
import sys

import numpy as np

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUTING_LAYERS = ["M1"] + FIT_LAYERS
CUT_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]
MINIMUM_LENGTH_UM = 1.0


def progress(message):
    print(f"fit_rc: {message}", flush=True)


def read_platform_rc(path):
    layers = {}
    vias = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2))
    return layers, vias


def via_cut_layers(def_path):
    """Cut layer of each via that the DEF declares, by its layer list or its cut shape."""
    cuts = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("VIAS "):
                inside = True
                continue
            if inside:
                if line.startswith("END VIAS"):
                    break
                match = re.match(r"\s*-\s+(\S+)", line)
                cut = re.search(r"\b(V[1-9])\b", line)
                if match and cut:
                    cuts[match.group(1)] = cut.group(1)
    return cuts


def cut_of(via, cuts):
    if via in cuts:
        return cuts[via]
    match = re.match(r"VIA([1-9])([1-9])", via, re.IGNORECASE)
    if match:
        return "V" + min(match.group(1), match.group(2))
    return None


def read_def_wires(def_path):
    """Routed length per layer and via count per cut layer of every net, in um."""
    cuts = via_cut_layers(def_path)
    dbu = 1000.0
    nets = {}
    uses = {}
    with open(def_path) as handle:
        text_iter = iter(handle)
        for line in text_iter:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                break
        statement = []
        for line in text_iter:
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, use, lengths, vias = parse_net("".join(statement), cuts, dbu)
                statement = []
                if name is not None:
                    nets[name] = (lengths, vias)
                    uses[name] = use
    return nets, uses


def parse_net(text, cuts, dbu):
    header = re.match(r"\s*-\s+(\S+)", text)
    if not header:
        return None, None, None, None
    name = header.group(1).replace("\\", "")
    use_match = re.search(r"\+\s+USE\s+(\S+)", text)
    use = use_match.group(1) if use_match else "SIGNAL"
    lengths = {}
    vias = {}
    for part in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
        layer_match = re.match(r"\s*(M[0-9]+)", part)
        if not layer_match:
            continue
        layer = layer_match.group(1)
        body = re.sub(r"RECT\s*\([^)]*\)", "", part[layer_match.end():])
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / dbu
            previous = (x, y)
        tail = body.split(")")[-1].split()
        if tail and tail[0] not in (";", "+"):
            cut = cut_of(tail[0], cuts)
            if cut:
                vias[cut] = vias.get(cut, 0) + 1
    return name, use, lengths, vias


def read_spef_totals(spef_path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    names = {}
    totals = {}
    cap_scale = {"PF": 1e3, "FF": 1.0}
    res_scale = {"OHM": 1e-3, "KOHM": 1.0}
    c_scale = 1e3
    r_scale = 1e-3
    net = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * cap_scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * res_scale[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                totals[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                net = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * r_scale
    return totals


def read_route_basis(folder, names):
    """Global-route capacitance and resistance of every net with a unit value on one layer or cut.

    With 1 fF/um and 1 kohm/um on a layer and nothing elsewhere, the totals are the lengths of the net's
    global route on that layer that the estimate prices for capacitance and for resistance. The first
    reads 5 to 20% longer, so each fit takes its own. With 1 kohm on a cut alone, the resistance is the
    net's via count there."""
    basis = {}
    for name in names:
        path = os.path.join(folder, f"{name}.spef")
        if not os.path.exists(path):
            progress(f"no global-route estimate for {name} in {folder}")
            continue
        for net, values in read_spef_totals(path).items():
            basis.setdefault(net, {})[name] = values
    return basis


def fold_vias(layer_fit, via_fit, layers, cuts, layer_lengths, via_counts):
    """Spread each cut's capacitance over the two layers that it joins, by their lengths."""
    folded = dict(zip(layers, layer_fit))
    for cut, capacitance, count in zip(cuts, via_fit, via_counts):
        joined = [f"M{cut[1:]}", f"M{int(cut[1:]) + 1}"]
        joined = [layer for layer in joined if layer in folded and layer_lengths[layer] > 0.0]
        length = sum(layer_lengths[layer] for layer in joined)
        for layer in joined:
            folded[layer] += capacitance * count / length
    return [folded[layer] for layer in layers]


def nonnegative_fit(matrix, target, columns):
    """Least squares, dropping any column whose coefficient comes out negative and fitting again."""
    active = list(range(len(columns)))
    while True:
        solution, *_ = np.linalg.lstsq(matrix[:, active], target, rcond=None)
        negative = [index for index, value in zip(active, solution) if value < 0]
        if not negative:
            break
        active = [index for index in active if index not in negative]
    coefficients = np.zeros(len(columns))
    coefficients[active] = solution
    return coefficients


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF of the routed design")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF written from the same database")
    parser.add_argument("--route-basis", required=True,
                        help="folder of global-route estimates with unit values, one SPEF per layer and cut")
    parser.add_argument("--platform-rc", required=True, help="the kit's setRC.tcl, for M1, vias and unfitted layers")
    parser.add_argument("--run", required=True, help="name of the run that the table comes from")
    parser.add_argument("--out", help="wire_rc.tcl to write")
    parser.add_argument("--layers", nargs="+", choices=FIT_LAYERS,
                        help="write only these layers' values and keep the rest of the table in --out")
    args = parser.parse_args()

    platform, platform_vias = read_platform_rc(args.platform_rc)
    progress(f"reading {args.def_path}")
    wires, uses = read_def_wires(args.def_path)
    progress(f"{len(wires)} routed nets")
    progress(f"reading {args.spef}")
    totals = read_spef_totals(args.spef)
    progress(f"{len(totals)} extracted nets")

    # Nets with both a route and an extraction
    layers = [layer for layer in ROUTING_LAYERS
              if sum(lengths.get(layer, 0.0) for lengths, _ in wires.values()) > 0.0]
    cuts = [cut for cut in CUT_LAYERS if sum(vias.get(cut, 0) for _, vias in wires.values()) > 0]
    columns = layers + cuts
    rows = []
    caps = []
    resistances = []
    for name, (lengths, vias) in wires.items():
        if name not in totals or uses[name] not in ("SIGNAL", "CLOCK"):
            continue
        if sum(lengths.values()) < MINIMUM_LENGTH_UM:
            continue
        rows.append([lengths.get(layer, 0.0) for layer in layers] + [vias.get(cut, 0) for cut in cuts])
        caps.append(totals[name][0])
        resistances.append(totals[name][1])
    matrix = np.array(rows)
    caps = np.array(caps)
    resistances = np.array(resistances)
    progress(f"fitting {len(rows)} nets on {', '.join(columns)}")

    # Fit each net's totals against its detailed routes, for the placement values
    cap_fit = nonnegative_fit(matrix, caps, columns)
    res_fit = nonnegative_fit(matrix, resistances, columns)
    for name, fit, target in (("capacitance", cap_fit, caps), ("resistance", res_fit, resistances)):
        residual = target - matrix @ fit
        explained = 1.0 - residual.var() / target.var()
        spread = np.percentile(np.abs(residual) / np.maximum(target, 1e-12), 90)
        progress(f"{name}: r2 {explained:.4f}, sum {(matrix @ fit).sum() / target.sum():.3f} of extracted, "
                 f"90th percentile of net error {100 * spread:.1f}%")

    # Detailed-route fit beside the kit values
    print(f"{'layer':6} {'length um':>11} {'R ohm/um':>9} {'kit':>7} {'C fF/um':>8} {'kit':>7}")
    for index, column in enumerate(layers):
        kit_r, kit_c = platform.get(column, (0.0, 0.0))
        print(f"{column:6} {matrix[:, index].sum():11.0f} {1e3 * res_fit[index]:9.2f} {1e3 * kit_r:7.2f} "
              f"{cap_fit[index]:8.4f} {kit_c:7.4f}")
    print(f"{'via':6} {'count':>11} {'R ohm':>9} {'kit':>7} {'C fF':>8}")
    for index, column in enumerate(cuts, start=len(layers)):
        print(f"{column:6} {int(matrix[:, index].sum()):11d} {1e3 * res_fit[index]:9.2f} "
              f"{1e3 * platform_vias.get(column, 0.0):7.2f} {cap_fit[index]:8.4f}")

    # Global-route lengths of the same nets
    progress(f"reading global-route estimates in {args.route_basis}")
    basis = read_route_basis(args.route_basis, layers + cuts)
    names = [name for name, (lengths, _) in wires.items()
             if name in totals and name in basis and uses[name] in ("SIGNAL", "CLOCK")
             and sum(lengths.values()) >= MINIMUM_LENGTH_UM]
    route_caps = np.array([[basis[name].get(layer, (0.0, 0.0))[0] for layer in layers] for name in names])
    route_lengths = np.array([[basis[name].get(layer, (0.0, 0.0))[1] for layer in layers] for name in names])
    route_vias = np.array([[basis[name].get(cut, (0.0, 0.0))[1] for cut in cuts] for name in names])
    net_caps = np.array([totals[name][0] for name in names])
    net_resistances = np.array([totals[name][1] for name in names])
    clock = np.array([uses[name] == "CLOCK" for name in names])
    progress(f"fitting {len(names)} nets on their global routes")

    # Fit the capacitance to the global routes, which the routed estimate prices
    # The estimate carries no via capacitance, so each cut's fitted share is spread over the two
    # layers that it joins.
    route_matrix = np.hstack([route_caps, route_vias])
    route_cap_fit = nonnegative_fit(route_matrix, net_caps, columns)
    layer_lengths = dict(zip(layers, route_caps.sum(axis=0)))
    layer_caps = fold_vias(route_cap_fit[:len(layers)], route_cap_fit[len(layers):], layers, cuts,
                           layer_lengths, route_vias.sum(axis=0))

    # Fit the resistance with the kit's via values, which the estimate carries
    via_resistances = np.array([platform_vias.get(cut, 0.0) for cut in cuts])
    layer_resistances = nonnegative_fit(route_lengths, net_resistances - route_vias @ via_resistances, layers)

    # Judge the routed estimate of every net with the fitted layers
    estimate_caps = route_caps @ np.array(layer_caps)
    estimate_resistances = route_lengths @ layer_resistances + route_vias @ via_resistances
    for name, estimate, target in (("capacitance", estimate_caps, net_caps),
                                   ("resistance", estimate_resistances, net_resistances)):
        spread = np.percentile(np.abs(estimate - target) / np.maximum(target, 1e-12), 90)
        progress(f"routed estimate of {name}: {estimate[~clock].sum() / target[~clock].sum():.3f} of extracted "
                 f"on signal nets, {estimate[clock].sum() / target[clock].sum():.3f} on clock nets, "
                 f"90th percentile of net error {100 * spread:.1f}%")

    # Global-route fit beside the kit values
    fitted = {}
    print(f"{'layer':6} {'global um':>11} {'R ohm/um':>9} {'kit':>7} {'C fF/um':>8} {'kit':>7}")
    for index, column in enumerate(layers):
        kit_r, kit_c = platform.get(column, (0.0, 0.0))
        print(f"{column:6} {layer_lengths[column]:11.0f} {1e3 * layer_resistances[index]:9.2f} {1e3 * kit_r:7.2f} "
              f"{layer_caps[index]:8.4f} {kit_c:7.4f}")
        if column in FIT_LAYERS:
            fitted[column] = (layer_resistances[index], layer_caps[index])
    print(f"{'via':6} {'global':>11} {'C fF':>8}")
    for index, column in enumerate(cuts):
        print(f"{column:6} {int(route_vias[:, index].sum()):11d} {route_cap_fit[len(layers) + index]:8.4f}")

    # Layers without wires keep the kit's values
    unfitted = [layer for layer in FIT_LAYERS if layer not in fitted]
    for layer in unfitted:
        fitted[layer] = platform[layer]
        progress(f"{layer} has no wires here and keeps the kit values")

    # Placement and clock values per um of each kind's routed wire
    # Placement estimates have no vias, so the fitted vias of each kind are spread over its wire length.
    wire_values = {}
    for use in ("SIGNAL", "CLOCK"):
        amounts = np.zeros(len(columns))
        for name, (lengths, vias) in wires.items():
            if uses[name] == use:
                amounts += [lengths.get(layer, 0.0) for layer in layers] + [vias.get(cut, 0) for cut in cuts]
        length = amounts[:len(layers)].sum()
        resistance = amounts @ res_fit / length
        capacitance = amounts @ cap_fit / length
        wire_values[use] = (resistance, capacitance)
        shares = ", ".join(f"{layer} {100 * amounts[index] / length:.0f}%" for index, layer in enumerate(layers))
        progress(f"{use.lower()} wires: {shares}, {amounts[len(layers):].sum() / length:.2f} vias/um; "
                 f"{1e3 * resistance:.2f} ohm/um, {capacitance:.4f} fF/um")

    if args.out and args.layers:
        missing = [layer for layer in args.layers if layer in unfitted]
        if missing:
            progress(f"FAIL: {', '.join(missing)} had no wires to fit")
            return 1
        update_table(args, fitted)
        progress(f"wrote {', '.join(args.layers)} into {args.out}")
    elif args.out:
        write_table(args, fitted, unfitted, wire_values)
        progress(f"wrote {args.out}")
    return 0


def update_table(args, fitted):
    """Replace the named layers' lines of an existing table and say where they come from."""
    with open(args.out) as handle:
        lines = handle.read().splitlines()
    replaced = set()
    for index, line in enumerate(lines):
        match = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s", line)
        if match and match.group(1) in args.layers:
            resistance, capacitance = fitted[match.group(1)]
            lines[index] = (f"set_layer_rc -layer {match.group(1)} -resistance {resistance:.5E} "
                            f"-capacitance {capacitance:.5E}")
            replaced.add(match.group(1))
    if replaced != set(args.layers):
        raise SystemExit(f"fit_rc: {args.out} has no line for {', '.join(sorted(set(args.layers) - replaced))}")
    named = ", ".join(args.layers)
    note = f"# {named} fitted the same way to {args.run}, with the other layers' lines kept."
    lines = [line for line in lines if not re.match(r"# .* had no wires in that run", line)
             and not (line.startswith("# ") and line.endswith("with the other layers' lines kept."))]
    anchor = lines.index("# Units are kohm and fF per um.")
    lines.insert(anchor, note)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(args, fitted, unfitted, wire_values):
    lines = [
        "# Wire parasitics per layer",
        "",
        "# Take the kit values for M1, the vias and the layers above M7",
        "source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl",
        "",
        "# Layers fitted to extraction",
        f"# Written by scripts/fit_rc.py from {args.run}.",
        "# Each net's extracted total resistance and capacitance is fitted by least squares to its global-route",
        "# length on each layer and its vias on each cut layer, as the routed estimate prices them. The estimate",
        "# carries no via capacitance, so each cut's share is spread over the two layers that it joins. The via",
        "# resistances keep the kit values.",
        "# Units are kohm and fF per um.",
    ]
    if unfitted:
        lines.append(f"# {', '.join(unfitted)} had no wires in that run, so the kit values stay.")
    for layer in FIT_LAYERS:
        resistance, capacitance = fitted[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += [
        "",
        "# Placement estimates",
        "# Signal and clock wires take the detailed-route fit of layers and vias, per um of each kind's",
        "# routed length.",
    ]
    for use in ("signal", "clock"):
        resistance, capacitance = wire_values[use.upper()]
        lines.append(f"set_wire_rc -{use} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
