#!/usr/bin/env python3
"""Compare two SPEF files of one routed block net by net, and fit wire R and C per um of each layer
from the block's routed DEF."""

import argparse
import re
import statistics
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIA = re.compile(r"^V\d|via", re.IGNORECASE)


def read_spef(path):
    """{net: (total C in fF, sum of R in ohm)}; the unit lines must be pF and ohm."""
    names = {}
    nets = {}
    net = None
    section = None
    cap_scale = res_scale = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line.startswith("*") and not line.startswith("*D_NET") \
                    and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    nets[net][1] += float(fields[3]) * res_scale
    if cap_scale is None or res_scale is None:
        raise ValueError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        raise ValueError(f"{path}: no *D_NET")
    return nets


def read_def_lengths(path):
    """{net: {layer: um}} and {net: via count} of the regular nets' routed wires."""
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    net = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    lengths[net] = {}
                    vias[net] = 0
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)$", stripped)
                if not match or net is None:
                    continue
                layer, rest = match.groups()
                if "RECT" in rest:
                    continue
                points = point.findall(rest)
                tail = point.sub(" ", rest).split()
                if any(VIA.search(word) for word in tail):
                    vias[net] += 1
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    if x is not None:
                        lengths[net][layer] = lengths[net].get(layer, 0.0) + (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
    if units is None or not lengths:
        raise ValueError(f"{path}: no UNITS line or no NETS")
    return lengths, vias


def quantiles(values):
    values = sorted(values)
    return [values[int(q * (len(values) - 1))] for q in (0.1, 0.25, 0.5, 0.75, 0.9)]


def fit(nets, lengths, vias, column):
    """Least-squares value per um of each layer with wire, and per via, of one column (0 C, 1 R)."""
    layers = [layer for layer in LAYERS if any(layer in lengths.get(net, {}) for net in nets)]
    rows = []
    target = []
    for net, values in nets.items():
        if net not in lengths or not lengths[net]:
            continue
        rows.append([lengths[net].get(layer, 0.0) for layer in layers] + [vias[net]])
        target.append(values[column])
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(target), rcond=None)
    return dict(zip(layers + ["via"], solution)), len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="SPEF taken as the reference (the sign-off's)")
    parser.add_argument("other", help="SPEF compared with it")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the block, for the fit by layer")
    parser.add_argument("--min-cap", type=float, default=0.5, help="nets below this C in fF are left out of ratios")
    args = parser.parse_args()

    reference = read_spef(args.reference)
    other = read_spef(args.other)
    common = [net for net in reference if net in other]
    if not common:
        raise ValueError("no net is in both files")
    print(f"nets\treference {len(reference)}\tother {len(other)}\tcommon {len(common)}")
    for column, name, unit in ((0, "C", "fF"), (1, "R", "ohm")):
        total_reference = sum(reference[net][column] for net in common)
        total_other = sum(other[net][column] for net in common)
        ratios = [other[net][column] / reference[net][column] for net in common
                  if reference[net][0] >= args.min_cap and reference[net][column] > 0]
        print(f"{name}\ttotal reference {total_reference:.1f} {unit}\tother {total_other:.1f} {unit}"
              f"\tratio {total_other / total_reference:.3f}")
        print(f"{name}\tper-net other/reference over {len(ratios)} nets of {args.min_cap} fF or more: "
              + " ".join(f"p{q} {v:.3f}" for q, v in zip((10, 25, 50, 75, 90), quantiles(ratios))))

    if args.def_file:
        lengths, vias = read_def_lengths(args.def_file)
        for label, nets in (("reference", reference), ("other", other)):
            for column, name, unit in ((0, "C", "fF/um"), (1, "R", "ohm/um")):
                values, count = fit(nets, lengths, vias, column)
                print(f"fit {label} {name} over {count} nets ({unit}, via per via): "
                      + " ".join(f"{layer} {value:.4f}" for layer, value in values.items()))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"compare_spef: {error}", file=sys.stderr)
        sys.exit(2)
