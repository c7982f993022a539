"""Fit per-layer wire resistance and capacitance to an extraction.

Two steps, because the database is read by OpenROAD's Python and the fit needs
NumPy:

    openroad -python -no_init -no_splash -exit scripts/fit_wire_rc.py lengths DB OUT.txt
    python3 scripts/fit_wire_rc.py fit OUT.txt SPEF

The first writes, for a random sample of 6,000 routed signal nets, the routed
length on each layer and the number of vias. The second reads each sampled
net's total capacitance and the sum of its resistors from the SPEF and solves,
by least squares, capacitance = sum(c_layer * length) + c_via * vias and
resistance = sum(r_layer * length) + r_via * vias. It prints the figures in
fF/um, ohm/um and per via, as extracted (no corner factor is taken out).
flow/wire_rc.tcl holds the figures of run r12 that this gave.
"""
import random
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def lengths(db_path, out_path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets = [n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is not None]
    if len(nets) < 6000:
        sys.exit(f"FIT FAIL: only {len(nets)} routed signal nets in {db_path}")
    random.seed(1)
    with open(out_path, "w") as out:
        for net in random.sample(nets, 6000):
            itr = odb.dbWirePathItr()
            path = odb.dbWirePath()
            pshape = odb.dbWirePathShape()
            itr.begin(net.getWire())
            per_layer = {}
            vias = 0
            while itr.getNextPath(path):
                while itr.getNextShape(pshape):
                    shape = pshape.shape
                    if shape.isVia():
                        vias += 1
                        continue
                    width = min(shape.getDX(), shape.getDY())
                    length = max(shape.getDX(), shape.getDY()) - width
                    name = pshape.layer.getName()
                    per_layer[name] = per_layer.get(name, 0.0) + length / dbu
            out.write(net.getName() + " " + str(vias) + " "
                      + " ".join(f"{k}={v:.2f}" for k, v in per_layer.items()) + "\n")


def read_spef(spef_path):
    names, caps, res = {}, {}, {}
    mode = section = net = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                mode = "map"
                continue
            if mode == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.startswith("*D_NET"):
                mode = "nets"
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[net] = float(fields[2])
                res[net] = 0.0
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*"):
                if not line[1:2].isdigit():
                    section = None
                continue
            if section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"FIT FAIL: unparsed resistor line: {line.strip()}")
                res[net] += float(fields[3])
    return caps, res


def fit(lengths_path, spef_path):
    import numpy as np
    caps, res = read_spef(spef_path)
    rows, cap_y, res_y = [], [], []
    for line in open(lengths_path):
        fields = line.split()
        name = fields[0] if fields[0] in caps else fields[0].replace("\\", "")
        if name not in caps:
            continue
        per_layer = dict((kv.split("=")[0], float(kv.split("=")[1])) for kv in fields[2:])
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS] + [int(fields[1])])
        cap_y.append(caps[name] * 1000.0)
        res_y.append(res[name])
    if len(rows) < 1000:
        sys.exit(f"FIT FAIL: only {len(rows)} sampled nets found in {spef_path}")
    a = np.array(rows)
    c = np.linalg.lstsq(a, np.array(cap_y), rcond=None)[0]
    r = np.linalg.lstsq(a, np.array(res_y), rcond=None)[0]
    print(f"nets {len(rows)}, vias per um {a[:, 4].sum() / a[:, :4].sum():.3f}")
    for k, layer in enumerate(LAYERS):
        print(f"{layer}: {c[k]:.4f} fF/um, {r[k]:.4f} ohm/um")
    print(f"via: {c[4]:.4f} fF, {r[4]:.2f} ohm")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "lengths":
        lengths(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "fit":
        fit(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)
