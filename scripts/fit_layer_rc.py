# Least-squares fit of each net's extracted wire capacitance and resistor sum to its routed length per layer
# and its cuts per cut layer, printed in the flow's units (kOhm and pF per um, kOhm per cut). Nets under 20 um
# are left out, since their pins' own shapes weigh more than their wire.
# Usage: python3 fit_layer_rc.py ROUTED.spef ROUTED.def (SPEF at the rules' nominal C, in pF and ohm)
import collections
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def read_spef(path):
    names, nets = {}, {}
    current, section = None, None
    c_unit = r_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                c_unit = line.split()[1:]
            elif line.startswith("*R_UNIT"):
                r_unit = line.split()[1:]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, value = line.split()[:2]
                names[key] = value
            elif line.startswith("*D_NET"):
                _, name, cap = line.split()[:3]
                current = [float(cap), 0.0]
                nets[names.get(name, name).replace("\\", "")] = current
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and current is not None:
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3])
    if c_unit != ["1", "PF"] or r_unit != ["1", "OHM"]:
        sys.exit(f"{path}: expected *C_UNIT 1 PF and *R_UNIT 1 OHM, read {c_unit} and {r_unit}")
    return nets


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):]
    section = section[: section.index("END NETS")]
    nets = {}
    for block in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        counts = collections.Counter()
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+([^\n]*)", block):
            layer, rest = segment.groups()
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                counts[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
                previous = point
            for via in re.findall(r"\)\s+(\S+)", rest):
                cut = re.search(r"(TopVia\d|Via\d)", via, re.I)
                if cut:
                    counts["cut:" + cut.group(1)] += 1
        nets[match.group(1).replace("\\", "")] = counts
    return nets


extracted = read_spef(sys.argv[1])
routed = read_def(sys.argv[2])
names = [n for n, c in routed.items() if n in extracted and sum(c[k] for k in LAYERS) >= 20]
cuts = sorted({k for n in names for k in routed[n] if k.startswith("cut:")})
lengths = np.array([[routed[n][k] for k in LAYERS] for n in names])
cap = np.array([extracted[n][0] for n in names])
fit_c, *_ = np.linalg.lstsq(lengths, cap, rcond=None)
with_cuts = np.array([[routed[n][k] for k in LAYERS + cuts] for n in names])
res = np.array([extracted[n][1] for n in names])
fit_r, *_ = np.linalg.lstsq(with_cuts, res, rcond=None)
residual = cap - lengths @ fit_c
print(f"# fitted on {len(names)} nets of {sum(lengths.sum(axis=0)):.0f} um; capacitance residual "
      f"{np.sqrt(np.mean(residual ** 2)) * 1e3:.2f} fF rms")
for index, layer in enumerate(LAYERS):
    print(f"{layer} {fit_r[index] / 1000:.4e} {fit_c[index]:.4e}  ;# {lengths[:, index].sum():.0f} um routed")
for index, cut in enumerate(cuts):
    print(f"{cut[4:]} {fit_r[len(LAYERS) + index] / 1000:.4e}")
