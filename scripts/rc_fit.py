#!/usr/bin/env python3
"""Per-layer wire RC of routed signal nets, fitted to an extracted SPEF.

Usage: rc_fit.py DEF SPEF [OUT.tcl]

Reads the routed nets of a DEF (length on each routing layer and the vias on each cut layer)
and each net's total capacitance and the sum of its resistors from a SPEF of the same layout,
fits capacitance per um and resistance per um for each layer and resistance per via by least
squares, and prints the fit with its error. With OUT.tcl it writes set_layer_rc commands for
the flow (flow/layer_rc.tcl), with the capacitance scale of each corner.
The fit is of total wire capacitance (coupling counted as grounded, as static timing reads
it), so the written values are what the flow's parasitics estimate must reach, not a
process figure. Exit status 2 when an input can't be read or the fit has too few nets.
"""

import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
# The capacitance scale of each corner relative to the nominal extraction, as the
# sign-off SPEF of each corner states it in its *C_UNIT line.
CORNER_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    """Net name -> (length per layer in um, vias per cut layer) for routed signal nets."""
    nets = {}
    units = None
    via_pattern = re.compile(r"^via(\d)", re.IGNORECASE)
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"{path}: no UNITS line")
    units = float(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        name = statement[2:].split(None, 1)[0].replace("\\", "")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ USE CLOCK" in statement:
            continue
        routed = statement.find("+ ROUTED")
        if routed < 0:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        for segment in re.split(r"\+ ROUTED|NEW", statement[routed:])[1:]:
            tokens = segment.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            rest = []
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    points.append(tokens[index + 1:close])
                    index = close + 1
                else:
                    rest.append(tokens[index])
                    index += 1
            if "RECT" in rest:
                continue
            coordinates = []
            for point in points:
                if len(point) < 2:
                    continue
                x = coordinates[-1][0] if point[0] == "*" else float(point[0])
                y = coordinates[-1][1] if point[1] == "*" else float(point[1])
                coordinates.append((x, y))
            if layer in lengths:
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    lengths[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
            for token in rest:
                via = via_pattern.match(token)
                if via and f"Via{via.group(1)}" in vias:
                    vias[f"Via{via.group(1)}"] += 1
        nets[name] = (lengths, vias)
    return nets


def read_spef(path):
    """Net name -> (total capacitance in pF, sum of resistors in ohm), and the cap unit."""
    names = {}
    nets = {}
    scale = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, index, total = line.split()[:3]
                current = names.get(index, index.lstrip("*")).replace("\\", "")
                nets[current] = [float(total), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "map" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            elif section == "res" and current is not None:
                parts = line.split()
                if len(parts) >= 4:
                    nets[current][1] += float(parts[3])
    if scale is None:
        fail(f"{path}: no *C_UNIT line")
    return {name: (cap * scale, res) for name, (cap, res) in nets.items()}, scale


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    routes = read_def(sys.argv[1])
    parasitics, scale = read_spef(sys.argv[2])
    rows, caps, ress = [], [], []
    for name, (lengths, vias) in routes.items():
        if name not in parasitics:
            continue
        total = sum(lengths.values())
        if total < 20.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS])
        caps.append(parasitics[name][0])
        ress.append(parasitics[name][1])
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = np.array(rows)
    caps = np.array(caps)
    ress = np.array(ress)
    length_columns = matrix[:, :len(LAYERS)]
    # Capacitance: per um of each layer (vias are left to the layers).
    cap_fit, *_ = np.linalg.lstsq(length_columns, caps, rcond=None)
    # Resistance: per um of each layer and per cut, plus a term for the pin stacks.
    pins = np.ones((len(rows), 1))
    res_fit, *_ = np.linalg.lstsq(np.hstack([matrix, pins]), ress, rcond=None)
    cap_model = length_columns @ cap_fit
    res_model = np.hstack([matrix, pins]) @ res_fit
    print(f"nets fitted: {len(rows)}; SPEF capacitance unit scale {scale}")
    print(f"{'layer':8} {'um total':>12} {'C fF/um':>9} {'R ohm/um':>9}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {length_columns[:, index].sum():12.0f} {cap_fit[index] * 1e3:9.4f} {res_fit[index]:9.4f}")
    for index, cut in enumerate(CUTS):
        print(f"{cut:8} {matrix[:, len(LAYERS) + index].sum():12.0f} {'':9} {res_fit[len(LAYERS) + index]:9.3f} ohm/cut")
    print(f"pin term {res_fit[-1]:.2f} ohm a net")
    cap_error = np.abs(cap_model - caps) / np.maximum(caps, 1e-6)
    res_error = np.abs(res_model - ress) / np.maximum(ress, 1e-3)
    big = caps > 0.05
    print(f"capacitance error: median {np.median(cap_error):.3f}, 90th {np.percentile(cap_error, 90):.3f}; "
          f"nets over 50 fF median {np.median(cap_error[big]):.3f} ({big.sum()} nets)")
    print(f"resistance error: median {np.median(res_error):.3f}, 90th {np.percentile(res_error, 90):.3f}")
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as out:
            out.write("# Generated by scripts/rc_fit.py; do not edit. Regenerate with:\n")
            out.write("#   scripts/rc_fit.py ROUTED.def TYPICAL.spef flow/layer_rc.tcl\n")
            out.write(f"# Fitted on {len(rows)} routed signal nets of at least 20 um. Capacitance\n")
            out.write(f"# error on nets over 50 fF: median {np.median(cap_error[big]):.3f}.\n")
            out.write("# Nominal wire capacitance (pF/um, coupling counted as grounded) and resistance\n")
            out.write("# (kohm/um) of each routing layer, resistance (kohm) of each cut layer, and the\n")
            out.write("# capacitance scale of each corner.\n")
            out.write("set layer_rc_wires {\n")
            for index, layer in enumerate(LAYERS):
                source = index if length_columns[:, index].sum() > 0 else LAYERS.index("Metal2")
                cap = max(cap_fit[source], 1e-10) / scale
                res = max(res_fit[source], 1e-3) / 1e3
                out.write(f"    {layer} {{{res:.6g} {cap:.6g}}}\n")
            out.write("}\nset layer_rc_cuts {\n")
            for index, cut in enumerate(CUTS):
                res = max(res_fit[len(LAYERS) + index], 1.0) / 1e3
                out.write(f"    {cut} {res:.6g}\n")
            used = length_columns.sum(axis=0)
            average_cap = float(used @ cap_fit / used.sum()) / scale
            average_res = float(used @ res_fit[:len(LAYERS)] / used.sum()) / 1e3
            out.write("}\n# Average wire of placement estimates: the layers weighted by their routed length.\n")
            out.write(f"set layer_rc_average {{{average_res:.6g} {average_cap:.6g}}}\n")
            out.write("set layer_rc_corner_scale {")
            out.write(" ".join(f"{corner} {factor}" for corner, factor in CORNER_SCALE.items()))
            out.write("}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
