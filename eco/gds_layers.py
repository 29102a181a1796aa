#!/usr/bin/env python3
# Layer-by-layer comparison of two GDS streams of the top cell, for a metal-only ECO

import argparse
import collections
import sys
import time
import traceback

import klayout.db as db

# Layer names
BASE_NAMES = {
    (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop",
    (33, 42): "cp1m.maskDrop", (33, 43): "cp1m.maskAdd",
    (64, 5): "nwell.label", (64, 16): "nwell.pin", (64, 18): "dnwell.drawing", (64, 20): "nwell.drawing",
    (64, 44): "pwell.drawing", (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 5): "tap.label", (65, 16): "diff.pin", (65, 20): "diff.drawing", (65, 44): "tap.drawing",
    (65, 48): "tap.pin",
    (66, 5): "poly.label", (66, 15): "poly.short", (66, 16): "poly.pin", (66, 20): "poly.drawing",
    (66, 44): "licon1.drawing", (66, 83): "poly.model",
    (67, 5): "li1.label", (67, 16): "li1.pin", (67, 20): "li1.drawing",
    (78, 44): "hvtp.drawing", (125, 44): "lvtn.drawing",
    (93, 44): "nsdm.drawing", (94, 20): "psdm.drawing", (95, 20): "npc.drawing",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode",
    (83, 44): "text.drawing",
    (235, 0): "prBoundary.drawing", (235, 4): "prBoundary.boundary", (236, 0): "boundary",
}

METAL_DATATYPES = {20: "drawing", 16: "pin", 5: "label", 4: "boundary", 10: "blockage", 28: "fill"}
ROUTING_NAMES = {(67, 44): "mcon.drawing", (67, 48): "mcon.pin"}
for number, metal, via, via_pin in ((68, "met1", "via", 58), (69, "met2", "via2", 58), (70, "met3", "via3", 48),
                                    (71, "met4", "via4", 48), (72, "met5", None, None)):
    for datatype, purpose in METAL_DATATYPES.items():
        ROUTING_NAMES[(number, datatype)] = f"{metal}.{purpose}"
    if via:
        ROUTING_NAMES[(number, 44)] = f"{via}.drawing"
        ROUTING_NAMES[(number, via_pin)] = f"{via}.pin"

# Layers 68 to 72 hold only metal and via datatypes; layer 67 also holds li1.
WHOLE_ROUTING_LAYERS = (68, 69, 70, 71, 72)


class CheckError(Exception):
    pass


def layer_text(key):
    name = ROUTING_NAMES.get(key) or BASE_NAMES.get(key) or "unknown"
    return f"{key[0]}/{key[1]} {name}"


def text_key(text):
    return (text.string, text.trans.rot, text.x, text.y)


def parse_allow(patterns):
    allowed = set()
    for pattern in patterns:
        layer, _, datatype = pattern.partition("/")
        if not layer.isdigit() or not (datatype == "*" or datatype.isdigit()):
            raise CheckError(f"--allow {pattern}: expected LAYER/DATATYPE or LAYER/*")
        if datatype == "*":
            if int(layer) not in WHOLE_ROUTING_LAYERS:
                raise CheckError(f"--allow {pattern}: a wildcard is accepted on layers 68 to 72 only")
            allowed |= {key for key in ROUTING_NAMES if key[0] == int(layer)}
            continue
        key = (int(layer), int(datatype))
        if key not in ROUTING_NAMES:
            raise CheckError(f"--allow {pattern}: {layer_text(key)} is not a contact, via or metal layer")
        allowed.add(key)
    return allowed


# Reading
def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != [top_name]:
        raise CheckError(f"{path} must have the single top cell {top_name}, found {' '.join(tops)}")
    if top.bbox().empty():
        raise CheckError(f"{path}: cell {top_name} is empty")
    return layout, top


class Side:
    def __init__(self, path, top_name):
        self.path = path
        self.layout, self.top = read_layout(path, top_name)
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def cell(self, name):
        return self.layout.cell(name)

    def own_region(self, cell, key):
        if key not in self.layers:
            return db.Region()
        return db.Region(cell.shapes(self.layers[key]))

    def own_texts(self, cell, key):
        texts = collections.Counter()
        if key in self.layers:
            for shape in cell.shapes(self.layers[key]).each(db.Shapes.STexts):
                texts[text_key(shape.text)] += 1
        return texts

    def flat_layers(self, cell, keys):
        return {key for key in keys if key in self.layers and not cell.bbox(self.layers[key]).empty()}

    def instance_key(self, instance):
        array = instance.cell_inst
        trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
        if array.is_regular_array():
            return (self.names[array.cell_index], trans, str(array.a), str(array.b), array.na, array.nb)
        return (self.names[array.cell_index], trans)

    def instance_keys(self, cell):
        return collections.Counter(self.instance_key(instance) for instance in cell.each_inst())

    def flat_in(self, key, window):
        # Shapes are taken where they touch the window and clipped to it, so a shape cut differently
        # in the two streams outside the window can't show up as a difference.
        if key not in self.layers:
            return db.Region(), collections.Counter()
        index = self.layers[key]
        region = db.Region(db.RecursiveShapeIterator(self.layout, self.top, index, window, False)) & window
        texts = collections.Counter()
        iterator = db.RecursiveShapeIterator(self.layout, self.top, index, window, False)
        iterator.shape_flags = db.Shapes.STexts
        for item in iterator.each():
            texts[text_key(item.shape().text.transformed(item.trans()))] += 1
        return region, texts


class Comparison:
    def __init__(self, start, eco):
        self.start = start
        self.eco = eco
        self.keys = sorted(set(start.layers) | set(eco.layers))
        self.cell_changes = {}
        self.windows = collections.defaultdict(list)
        self.notes = []

    # Library cells by name
    def changed_layers(self, name):
        if name in self.cell_changes:
            return self.cell_changes[name]
        start_cell, eco_cell = self.start.cell(name), self.eco.cell(name)
        layers = set()
        for key in self.keys:
            if not (self.start.own_region(start_cell, key) ^ self.eco.own_region(eco_cell, key)).is_empty():
                layers.add(key)
            elif self.start.own_texts(start_cell, key) != self.eco.own_texts(eco_cell, key):
                layers.add(key)
        if self.start.instance_keys(start_cell) != self.eco.instance_keys(eco_cell):
            layers |= self.start.flat_layers(start_cell, self.keys) | self.eco.flat_layers(eco_cell, self.keys)
        start_children = {child.name for child in map(self.start.layout.cell, start_cell.each_child_cell())}
        eco_children = {child.name for child in map(self.eco.layout.cell, eco_cell.each_child_cell())}
        for child in start_children & eco_children:
            layers |= self.changed_layers(child)
        self.cell_changes[name] = layers
        return layers

    # Top cell shapes
    def compare_top_shapes(self):
        for key in self.keys:
            difference = self.start.own_region(self.start.top, key) ^ self.eco.own_region(self.eco.top, key)
            if not difference.is_empty():
                self.windows[key].extend(polygon.bbox() for polygon in difference.each())
            texts = self.start.own_texts(self.start.top, key) - self.eco.own_texts(self.eco.top, key)
            texts += self.eco.own_texts(self.eco.top, key) - self.start.own_texts(self.start.top, key)
            for (_, _, x, y) in texts:
                self.windows[key].append(db.Box(x - 1, y - 1, x + 1, y + 1))

    # Top cell instances
    def compare_top_instances(self):
        start_keys = self.start.instance_keys(self.start.top)
        eco_keys = self.eco.instance_keys(self.eco.top)
        only = {"start": start_keys - eco_keys, "eco": eco_keys - start_keys}
        shared_names = {key[0] for key in start_keys & eco_keys}
        changed = {name: layers for name in sorted(shared_names) if (layers := self.changed_layers(name))}
        self.notes.append(f"Top-level instances only in the start stream: {sum(only['start'].values())}, "
                          f"only in the ECO stream: {sum(only['eco'].values())}")
        if changed:
            self.notes.append(f"cells changed under the same name: {' '.join(sorted(changed))}")
        for label, side in (("start", self.start), ("eco", self.eco)):
            if not only[label] and not changed:
                continue
            flat_layers = {}
            for instance in side.top.each_inst():
                key = side.instance_key(instance)
                name = key[0]
                layers = set()
                if key in only[label]:
                    if name not in flat_layers:
                        flat_layers[name] = side.flat_layers(side.cell(name), self.keys)
                    layers = flat_layers[name]
                elif name in changed:
                    layers = changed[name]
                box = instance.bbox()
                for layer in layers:
                    self.windows[layer].append(box)

    # Flattened geometry where the streams may differ
    def compare_flat(self):
        results = {}
        for key in sorted(self.windows):
            window = db.Region()
            for box in self.windows[key]:
                window.insert(box)
            window.merge()
            start_region, start_texts = self.start.flat_in(key, window)
            eco_region, eco_texts = self.eco.flat_in(key, window)
            difference = start_region ^ eco_region
            labels = sum(((start_texts - eco_texts) + (eco_texts - start_texts)).values())
            if not difference.is_empty() or labels:
                results[key] = (difference.count(), difference.area(), labels)
        return results


def describe(key, result, allowed, dbu):
    polygons, area, labels = result
    amounts = []
    if polygons:
        amounts.append(f"{polygons} polygons, {area * dbu * dbu:.4f} um2")
    if labels:
        amounts.append(f"{labels} labels")
    verdict = "allowed" if key in allowed else "NOT ALLOWED"
    return f"{layer_text(key):25s} {verdict:12s} {', '.join(amounts)}"


def run(arguments):
    started = time.time()
    allowed = parse_allow(arguments.allow)
    start = Side(arguments.start, arguments.top)
    eco = Side(arguments.eco, arguments.top)
    if start.layout.dbu != eco.layout.dbu:
        raise CheckError(f"database units differ: {start.layout.dbu} and {eco.layout.dbu}")

    comparison = Comparison(start, eco)
    comparison.compare_top_shapes()
    comparison.compare_top_instances()
    results = comparison.compare_flat()

    # Summary and report
    summary = comparison.notes + ["Layers that differ in the flattened top cell:"]
    summary += [f"  {describe(key, results[key], allowed, start.layout.dbu)}" for key in sorted(results)]
    if not results:
        summary.append("  none")
    report = [f"Start stream: {arguments.start}", f"ECO stream: {arguments.eco}", f"Top cell: {arguments.top}",
              "Allowed layers: " + (" ".join(f"{layer}/{datatype}" for layer, datatype in sorted(allowed)) or "none"),
              "", f"Layers compared ({len(comparison.keys)}):"]
    report += [f"  {layer_text(key):25s} {'differs' if key in results else 'same'}" for key in comparison.keys]
    report += [""] + summary + ["", f"Run time: {time.time() - started:.1f} s"]

    refused = [key for key in sorted(results) if key not in allowed]
    if refused:
        verdict = "FAIL layers outside the allowed set differ: " + ", ".join(layer_text(key) for key in refused)
    else:
        verdict = "PASS"
    return summary, report, verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("top")
    parser.add_argument("--allow", action="append", default=[], metavar="LAYER/DATATYPE")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        summary, report, verdict = run(arguments)
    except CheckError as error:
        summary, report, verdict = [], [], f"FAIL {error}"
    except Exception as error:
        traceback.print_exc()
        summary, report, verdict = [], [], f"FAIL internal error: {error}"

    with open(arguments.report, "w") as file:
        file.write("\n".join(report + ([""] if report else []) + [verdict]) + "\n")
    print("\n".join(summary + [verdict]))
    return 0 if verdict == "PASS" else 1

if __name__ == "__main__":
    sys.exit(main())
