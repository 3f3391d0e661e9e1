"""Fit wire resistance and capacitance per micron and per via to a routed DEF and its extracted SPEF.

usage: fit_wire_rc.py ROUTED.def EXTRACTED.spef
"""
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = 4


def routed_lengths(path):
    lengths, vias, net = {}, {}, None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net], vias[net] = np.zeros(len(LAYERS)), np.zeros(CUTS)
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*)", text)
            if not match or net is None:
                continue
            layer, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            if layer in LAYERS and len(points) >= 2:
                (x0, y0), (x1, y1) = points[0], points[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                lengths[net][LAYERS.index(layer)] += (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / 1000.0
            via = re.match(r"Via(\d)", rest.split(")")[-1].strip())
            if via and 1 <= int(via.group(1)) <= CUTS:
                vias[net][int(via.group(1)) - 1] += 1
    if not lengths:
        sys.exit(f"no routed nets in {path}")
    return lengths, vias


def extracted(path):
    unit, names, caps, res = None, {}, {}, {}
    section, net = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"\*\d", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                section = None
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                caps[net], res[net] = float(cap), 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res" and line[:1].isdigit():
                res[net] += float(line.split()[3])
    if unit is None or not caps:
        sys.exit(f"no C_UNIT or no nets in {path}")
    return {net: cap * unit for net, cap in caps.items()}, res


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lengths, vias = routed_lengths(sys.argv[1])
    caps, res = extracted(sys.argv[2])
    for kind in ("clock", "signal"):
        nets = [net for net in caps if net in lengths and lengths[net].sum() > 5
                and (net.startswith("clknet") or "clk" in net) == (kind == "clock")]
        if not nets:
            sys.exit(f"no {kind} nets in common")
        length = np.array([lengths[net] for net in nets])
        cut = np.array([vias[net] for net in nets])
        cap = np.array([caps[net] for net in nets])
        ohms = np.array([res[net] for net in nets])
        per_layer_cap = np.linalg.lstsq(length, cap, rcond=None)[0]
        per_layer_res = np.linalg.lstsq(np.hstack([length, cut]), ohms, rcond=None)[0]
        print(f"{kind}: {len(nets)} nets, {length.sum():.0f} um, {cut.sum():.0f} vias")
        print("  layer     um         fF/um   ohm/um")
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:8s} {length[:, index].sum():10.0f} {per_layer_cap[index] * 1000:8.4f} {per_layer_res[index]:8.3f}")
        print("  ohm/via  " + " ".join(f"{value:.2f}" for value in per_layer_res[len(LAYERS):]))
        print(f"  all wire: {cap.sum() / length.sum() * 1000:.4f} fF/um, {ohms.sum() / length.sum():.3f} ohm/um with vias")


if __name__ == "__main__":
    main()
