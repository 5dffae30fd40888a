# ============================================================================
# fit_rc.py   layer resistance and capacitance fitted to a SPEF
# ============================================================================

# python3 flow/rf_top/fit_rc.py LENGTHS SPEF [MIN_UM]
# LENGTHS is written by fit_rc.tcl from the routed database that SPEF was
# extracted from. Prints set_layer_rc lines for M2 to M7 and the vias above
# them, fitted by least squares over the nets longer than MIN_UM (40 um).

import sys
import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS   = {"M1": "V1", "M2": "V2", "M3": "V3", "M4": "V4", "M5": "V5", "M6": "V6"}


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].replace("\\", "")
                    continue
                if fields:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * 1000.0, 0.0]
                section = None
            elif net is None:
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"fit_rc: unread resistor line in {path}: {line.strip()}")
                nets[net][1] += float(fields[3])
    if not nets:
        sys.exit(f"fit_rc: no net in {path}")
    return nets


def read_lengths(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            name, lengths, vias = [part.split() for part in line.split("|")]
            length = dict(zip(lengths[::2], map(float, lengths[1::2])))
            cuts = dict(zip(vias[::2], map(float, vias[1::2])))
            rows[name[0].replace("\\", "")] = (length, cuts)
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: fit_rc.py LENGTHS SPEF [MIN_UM]")
    least = float(sys.argv[3]) if len(sys.argv) > 3 else 40.0
    spef = read_spef(sys.argv[2])
    lengths = read_lengths(sys.argv[1])

    wires, cuts, caps, resistances = [], [], [], []
    for name, (length, via) in lengths.items():
        if name not in spef or sum(length.values()) <= least:
            continue
        wires.append([length.get(layer, 0.0) for layer in LAYERS])
        cuts.append([via.get(layer, 0.0) for layer in CUTS])
        caps.append(spef[name][0])
        resistances.append(spef[name][1])
    if len(wires) < 100:
        sys.exit(f"fit_rc: only {len(wires)} nets longer than {least} um")
    wires = numpy.array(wires)
    cuts = numpy.array(cuts)

    per_um, _, _, _ = numpy.linalg.lstsq(wires, numpy.array(caps), rcond=None)
    fitted, _, _, _ = numpy.linalg.lstsq(numpy.hstack([wires, cuts]), numpy.array(resistances), rcond=None)
    spread = numpy.array(caps) / (wires @ per_um)

    print(f"# {len(wires)} nets longer than {least:g} um; extracted over fitted capacitance:"
          f" median {numpy.median(spread):.3f}, 90th percentile {numpy.percentile(spread, 90):.3f}")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {fitted[index] / 1000.0:.3E} -capacitance {per_um[index]:.3E}")
    for index, cut in enumerate(CUTS.values()):
        print(f"set_layer_rc -via {cut} -resistance {fitted[len(LAYERS) + index] / 1000.0:.2E}")


main()
