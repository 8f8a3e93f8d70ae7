# ------------------------------------------------------------------
# view_lef_gds.py
# Abstract pins and die against the top's GDS
# ------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

LIMIT = 20
BUCKET = 4000


def read_listing(path):
    listing = {"pins": {}, "boxes": {}, "obstructions": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "size":
                listing["size"] = (float(words[1]), float(words[2]))
            elif words[0] == "origin":
                listing["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "pin":
                listing["pins"][words[1]] = words[2]
                listing["boxes"].setdefault(words[1], [])
            elif words[0] == "box":
                listing["boxes"][words[1]].append((words[2], tuple(float(value) for value in words[3:7])))
            elif words[0] == "obs":
                listing["obstructions"].append(words[1])
            else:
                sys.exit(f"FAIL  view lef: unread line of {path}: {line.strip()}")
    if "size" not in listing or not listing["pins"]:
        sys.exit(f"FAIL  view lef: no size or no pins in {path}")
    return listing


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(number), int(datatype))
    if not layers:
        sys.exit(f"FAIL  view lef: no layer map in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--listing", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--obstruction-top", required=True)
    args = parser.parse_args()

    listing = read_listing(args.listing)
    layers = read_layer_map(args.layer_map)
    failures = []
    fail = failures.append

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL  view lef: no cell {args.top} in {args.gds}")
    dbu = layout.dbu

    def index(name):
        if name not in layers:
            sys.exit(f"FAIL  view lef: layer {name} is not in the layer map")
        return layout.layer(*layers[name])

    def to_box(rect):
        return db.DBox(*rect).to_itype(dbu)

    # ==================================================================
    # Die
    # ==================================================================

    die = db.Region(top.begin_shapes_rec(index("DIEAREA"))).bbox()
    width, height = listing["size"]
    origin = listing.get("origin", (0.0, 0.0))
    expected_die = db.DBox(-origin[0], -origin[1], width - origin[0], height - origin[1]).to_itype(dbu)
    if die.empty() or die != expected_die:
        fail(f"die: {width} x {height} um in the LEF, {die.to_dtype(dbu)} in the GDS")

    # ==================================================================
    # Obstructions
    # ==================================================================

    top_level = int(re.sub(r"\D", "", args.obstruction_top))
    for layer in sorted(set(listing["obstructions"])):
        if re.fullmatch(r"M\d+", layer) and int(layer[1:]) > top_level:
            fail(f"obstruction on {layer}, above {args.obstruction_top}")

    # ==================================================================
    # Signal pins
    # ==================================================================

    # Each label stands in the pin shape of its port, on the same metal.
    supply = {name for name, use in listing["pins"].items() if use in ("POWER", "GROUND")}
    metals = sorted({name[:-len(".PIN")] for name in layers if name.endswith(".PIN")})
    gds_pins = {}
    unnamed = 0
    for metal in metals:
        if metal + ".LABEL" not in layers:
            continue
        shapes = db.Region(top.shapes(index(metal + ".PIN")))
        labels = [shape.text for shape in top.shapes(index(metal + ".LABEL")).each() if shape.is_text()]
        buckets = {}
        for polygon in shapes.each():
            box = polygon.bbox()
            for x in range(box.left // BUCKET, box.right // BUCKET + 1):
                for y in range(box.bottom // BUCKET, box.top // BUCKET + 1):
                    buckets.setdefault((x, y), []).append(polygon)
        named = db.Region()
        for label in labels:
            if label.string in supply:
                continue
            point = label.trans.disp
            holders = [polygon for polygon in buckets.get((point.x // BUCKET, point.y // BUCKET), [])
                       if polygon.bbox().contains(point)]
            if len(holders) != 1:
                fail(f"pin {label.string}: its label on {metal} stands in {len(holders)} pin shapes")
                continue
            gds_pins.setdefault(label.string, []).append((metal, holders[0].bbox()))
            named.insert(holders[0])
        if metal in ("M" + str(level) for level in range(1, top_level + 1)):
            unnamed += (shapes - named).count()
    if unnamed:
        fail(f"{unnamed} pin shapes on the routing layers carry no label")

    lef_pins = {name: [(layer, to_box(rect)) for layer, rect in listing["boxes"][name]]
                for name in listing["pins"] if name not in supply}
    for name in sorted(set(lef_pins) - set(gds_pins)):
        fail(f"pin {name}: in the LEF, not in the GDS")
    for name in sorted(set(gds_pins) - set(lef_pins)):
        fail(f"pin {name}: in the GDS, not in the LEF")

    def shapes_text(shapes):
        return ", ".join(f"{layer} {box.to_dtype(dbu)}" for layer, box in sorted(shapes, key=str))

    for name in sorted(set(lef_pins) & set(gds_pins)):
        if sorted((layer, str(box)) for layer, box in lef_pins[name]) != \
                sorted((layer, str(box)) for layer, box in gds_pins[name]):
            fail(f"pin {name}: {shapes_text(lef_pins[name])} in the LEF, {shapes_text(gds_pins[name])} in the GDS")

    # ==================================================================
    # Supply pins
    # ==================================================================

    # Supply straps are joined through their vias and named by the
    # labels of the supply pins.
    supply_metals = sorted({layer for name in supply for layer, _ in listing["boxes"][name]},
                           key=lambda name: int(name[1:]))
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    wires = {}
    drawn = {}
    for metal in supply_metals:
        wires[metal] = extraction.make_layer(index(metal), metal)
        pins = extraction.make_layer(index(metal + ".PIN"), metal + "_pin")
        labels = extraction.make_text_layer(index(metal + ".LABEL"), metal + "_label")
        extraction.connect(wires[metal])
        extraction.connect(wires[metal], pins)
        extraction.connect(wires[metal], labels)
        drawn[metal] = (db.Region(top.begin_shapes_rec(index(metal)))
                        + db.Region(top.begin_shapes_rec(index(metal + ".PIN")))).merged()
    for lower, upper in zip(supply_metals, supply_metals[1:]):
        cut = "V" + lower[1:]
        if int(upper[1:]) != int(lower[1:]) + 1 or cut not in layers:
            sys.exit(f"FAIL  view lef: no via layer between the supply layers {lower} and {upper}")
        via = extraction.make_layer(index(cut), cut)
        extraction.connect(via)
        extraction.connect(wires[lower], via)
        extraction.connect(via, wires[upper])
    extraction.extract_netlist()

    def net_at(metal, box):
        net = extraction.probe_net(wires[metal], box.center().to_dtype(dbu))
        return net.expanded_name() if net is not None else None

    ports = 0
    for name in sorted(supply):
        for layer, rect in listing["boxes"][name]:
            box = to_box(rect)
            ports += 1
            if not (db.Region(box) - drawn[layer]).is_empty():
                fail(f"pin {name}: {layer} {box.to_dtype(dbu)} is not covered by {layer} in the GDS")
                continue
            found = net_at(layer, box)
            if found != name:
                fail(f"pin {name}: {layer} {box.to_dtype(dbu)} lies on net {found} in the GDS")

    # Every strap of the GDS is a port of its rail.
    for metal in supply_metals:
        covered = db.Region()
        for name in supply:
            for layer, rect in listing["boxes"][name]:
                if layer == metal:
                    covered.insert(to_box(rect))
        straps = db.Region(top.shapes(index(metal))) + db.Region(top.shapes(index(metal + ".PIN")))
        left = (straps.merged() - covered).merged()
        if not left.is_empty():
            fail(f"{metal}: {left.count()} pieces of the GDS's straps are in no supply pin of the LEF, "
                 f"within {left.bbox().to_dtype(dbu)}")

    # ==================================================================
    # Verdict
    # ==================================================================

    for text in failures[:LIMIT]:
        print(f"FAIL  view lef/{text}")
    if len(failures) > LIMIT:
        print(f"FAIL  view lef: {len(failures) - LIMIT} more")
    if failures:
        sys.exit(1)
    print(f"pass  view lef: {len(lef_pins)} signal pins and {ports} supply ports on {' '.join(supply_metals)} "
          f"match {args.top} in the GDS, die {width} x {height} um")


if __name__ == "__main__":
    main()
