# Usage: handoff_layout.py HANDOFF_DIR
# Reads the partition's LEF and GDS and the assembled GDS in KLayout. Ends
# with LAYOUT PASS or LAYOUT FAIL.

import os
import sys

import klayout.db as db

PARTITION = "output_channel"
TOP = "splitter_core"
SRAM = "fakeram_256x128"
PLACEMENTS = 8
SRAMS_PER_PARTITION = 4

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(path, options=None):
    if not os.path.isfile(path):
        fail(f"{path} not found")
        return None
    layout = db.Layout()
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except RuntimeError as error:
        fail(f"reading {path}: {error}")
        return None
    return layout


def layer_named(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return None


def labels(layout, cell, index):
    """Text strings and positions on one layer of one cell, in um."""
    found = []
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.dtext
        found.append((text.string, db.DPoint(text.x, text.y)))
    return found


def occurrences(layout, top):
    """How often each cell is placed under top, arrays counted whole."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        for instance in layout.cell(index).each_inst() if count else ():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def same_box(first, second):
    return all(abs(a - b) < 1e-6 for a, b in zip(
        (first.left, first.bottom, first.right, first.top),
        (second.left, second.bottom, second.right, second.top)))


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        children[instance.cell.name] = children.get(instance.cell.name, 0) + instance.size()
    return shapes, children


def empty_cells(layout, path):
    """Cells without shapes or instances. Only the SRAM may be one, because
    the kit has no layout for it."""
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if name != SRAM:
            fail(f"{path}: cell {name} is empty")
    return empty


def main():
    handoff = sys.argv[1]
    partition_dir = os.path.join(handoff, PARTITION)

    # LEF
    lef_path = os.path.join(partition_dir, f"{PARTITION}.lef")
    lef = read(lef_path)
    size = None
    lef_pins = {}
    if lef is not None:
        macros = [cell.name for cell in lef.each_cell()]
        outline = layer_named(lef, "OUTLINE")
        if macros != [PARTITION] or outline is None:
            fail(f"{lef_path}: macros {macros}, expected only {PARTITION} with its SIZE")
        else:
            macro = lef.cell(PARTITION)
            size = macro.dbbox_per_layer(outline)
            # Each signal pin's shape is the pin box that holds its label.
            for layer_name in ("M5", "M6"):
                pin_layer = layer_named(lef, f"{layer_name}.PIN")
                label_layer = layer_named(lef, f"{layer_name}.LABEL")
                if pin_layer is None or label_layer is None:
                    continue
                boxes = [shape.dbbox() for shape in macro.shapes(pin_layer).each()]
                for name, point in labels(lef, macro, label_layer):
                    holding = [box for box in boxes if box.contains(point)]
                    lef_pins[name] = (layer_name, holding[0] if holding else None)
            print(f"READ {lef_path}: macro {PARTITION}, SIZE {size.width():.3f} x {size.height():.3f} um "
                  f"at {size.left:.3f} {size.bottom:.3f}, {len(lef_pins)} pins")
            if size.left != 0 or size.bottom != 0:
                fail(f"{lef_path}: outline starts at {size.left} {size.bottom}, not at the origin")

    # PARTITION GDS
    gds_path = os.path.join(partition_dir, f"{PARTITION}.gds")
    gds = read(gds_path)
    partition_content = None
    if gds is not None:
        tops = [cell.name for cell in gds.top_cells()]
        if tops != [PARTITION]:
            fail(f"{gds_path}: top cells {tops}, expected {PARTITION}")
        else:
            cell = gds.cell(PARTITION)
            box = cell.dbbox()
            print(f"READ {gds_path}: top cell {PARTITION}, {box.width():.3f} x {box.height():.3f} um "
                  f"at {box.left:.3f} {box.bottom:.3f}, {len(list(gds.each_cell()))} cells")
            if size is not None and not same_box(box, size):
                fail(f"{gds_path}: top cell spans {box}, LEF SIZE gives {size}")
            srams = occurrences(gds, cell).get(SRAM, 0)
            if srams != SRAMS_PER_PARTITION:
                fail(f"{gds_path}: {srams} placements of {SRAM}, {SRAMS_PER_PARTITION} planned")
            empty_cells(gds, gds_path)
            partition_content = content(gds, cell)

            # Every LEF pin has its label in the GDS, inside the LEF's pin shape.
            gds_pins = {}
            for index in gds.layer_indexes():
                for name, point in labels(gds, cell, index):
                    gds_pins.setdefault(name, []).append(point)
            if lef_pins:
                missing = sorted(set(lef_pins) - set(gds_pins))
                extra = sorted(set(gds_pins) - set(lef_pins))
                if missing or extra:
                    fail(f"{gds_path}: pin labels differ from the LEF, missing {missing[:5]}, extra {extra[:5]}")
                moved = [name for name, (layer_name, pin_box) in lef_pins.items()
                         if name in gds_pins and layer_name == "M5"
                         and (pin_box is None or not any(pin_box.contains(point) for point in gds_pins[name]))]
                if moved:
                    fail(f"{gds_path}: {len(moved)} pin labels lie outside their LEF pin, first {sorted(moved)[:5]}")
                print(f"READ {gds_path}: {len(gds_pins)} pin labels, {len(lef_pins) - len(missing)} of the "
                      f"LEF's pins, signal labels inside their LEF pin shapes")

    # ASSEMBLED GDS
    top_path = os.path.join(handoff, TOP, f"{TOP}.gds")
    top_layout = read(top_path)
    if top_layout is not None:
        tops = [cell.name for cell in top_layout.top_cells()]
        if tops != [TOP]:
            fail(f"{top_path}: top cells {tops}, expected {TOP}")
        else:
            top = top_layout.cell(TOP)
            box = top.dbbox()
            counts = occurrences(top_layout, top)
            placed = counts.get(PARTITION, 0)
            srams = counts.get(SRAM, 0)
            print(f"READ {top_path}: top cell {TOP}, {box.width():.3f} x {box.height():.3f} um, "
                  f"{placed} placements of {PARTITION}, {srams} of {SRAM}")
            if placed != PLACEMENTS:
                fail(f"{top_path}: {placed} placements of {PARTITION}, {PLACEMENTS} planned")
            if srams != PLACEMENTS * SRAMS_PER_PARTITION:
                fail(f"{top_path}: {srams} placements of {SRAM}, {PLACEMENTS * SRAMS_PER_PARTITION} planned")
            if top_layout.has_cell(PARTITION):
                inside = occurrences(top_layout, top_layout.cell(PARTITION)).get(SRAM, 0)
                if inside != SRAMS_PER_PARTITION:
                    fail(f"{top_path}: {PARTITION} holds {inside} placements of {SRAM}, {SRAMS_PER_PARTITION} planned")
                if partition_content is not None and content(top_layout, top_layout.cell(PARTITION)) != partition_content:
                    fail(f"{top_path}: {PARTITION} differs from {gds_path} (an abstract, or another run)")
            empty_cells(top_layout, top_path)

            # Footprints inside the die and apart from each other
            footprints = []
            for instance in top.each_inst():
                if instance.cell.name != PARTITION:
                    continue
                for trans in instance.cell_inst.each_cplx_trans():
                    footprints.append((instance.cell.bbox().transformed(trans).to_dtype(top_layout.dbu),
                                       trans.to_itrans(top_layout.dbu)))
            footprints.sort(key=lambda placed: (-placed[0].bottom, placed[0].left))
            for footprint, trans in footprints:
                print(f"  {PARTITION} placed {trans}, spanning {footprint}")
            footprints = [footprint for footprint, trans in footprints]
            for number, footprint in enumerate(footprints):
                if not box.contains(footprint.p1) or not box.contains(footprint.p2):
                    fail(f"{top_path}: {PARTITION} at {footprint} lies outside {box}")
                for other in footprints[number + 1:]:
                    if footprint.overlaps(other):
                        fail(f"{top_path}: {PARTITION} placements at {footprint} and {other} overlap")
                if size is not None and (abs(footprint.width() - size.width()) > 1e-6
                                         or abs(footprint.height() - size.height()) > 1e-6):
                    fail(f"{top_path}: {PARTITION} footprint {footprint} unlike the LEF SIZE")

    if gds is not None and top_layout is not None:
        print(f"NOTE {SRAM} is an empty cell in both GDS files, because the kit has no layout for it")

    print("LAYOUT FAIL" if failures else "LAYOUT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
