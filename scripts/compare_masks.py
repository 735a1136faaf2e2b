# Mask-by-mask comparison of a revision GDS against its base, in KLayout

import hashlib
import os
import re
import signal
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import pya

THREADS = 4
TILE_UM = 250.0
LISTED = 50

start = time.time()
lines = []


class CheckError(Exception):
    pass


def say(text=""):
    lines.append(text)


def write_report(verdict):
    lines.append(verdict)
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if report_path:
        partial = report_path + ".partial"
        with open(partial, "w") as stream:
            stream.write(text)
        os.replace(partial, report_path)


def um(value):
    return f"{value:.3f}"


def layer_text(pair):
    return f"{pair[0]}/{pair[1]}"


def read_inputs():
    for name in ("base", "revision", "allowed", "report"):
        if name not in globals() or not globals()[name].strip():
            raise CheckError(f"no -rd {name}= given")
    # -rd cells=change: a revision made with new cells (ECO method "cells")
    global cells_may_change
    mode = globals().get("cells", "keep")
    if mode not in ("keep", "change"):
        raise CheckError(f"-rd cells= takes keep or change, not {mode}")
    cells_may_change = mode == "change"
    lyt = globals().get("lyt")
    if not lyt:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise CheckError("FLOW_HOME is not set and no -rd lyt= given")
        lyt = os.path.join(flow_home, "platforms", "sky130hd", "sky130hd.lyt")
    for path in (base, revision, lyt):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    return lyt


def read_layer_map(lyt):
    # The LEF/DEF reader's map names each GDS pair as mask.purpose, the same
    # names the GDS was streamed with, so the mask is the part before the dot.
    try:
        technology = ElementTree.parse(lyt).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{lyt} does not parse, {error}")
    map_text = technology.findtext("reader-options/lefdef/layer-map") or ""
    purposes = defaultdict(list)
    for purpose, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", map_text):
        purposes[(int(number), int(datatype))].append(purpose)
    if not purposes:
        raise CheckError(f"no LEF/DEF layer map in {lyt}")
    masks = {}
    for pair, names in purposes.items():
        owners = {name.split(".")[0] for name in names}
        if len(owners) != 1:
            raise CheckError(f"{lyt} maps {layer_text(pair)} to more than one mask: {', '.join(sorted(names))}")
        masks[pair] = owners.pop()

    via_prefix = technology.findtext("reader-options/lefdef/via-cellname-prefix")
    if not via_prefix:
        raise CheckError(f"no via cell prefix in {lyt}")

    # "#1" names GDS property attribute 1, any other text a named property
    name_property = technology.findtext("reader-options/lefdef/inst-property-name") or ""
    if re.fullmatch(r"#\d+", name_property):
        name_property = int(name_property[1:])
    return masks, purposes, via_prefix, name_property or None


def read_gds(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path} does not read, {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = " ".join(sorted(cell.name for cell in tops)) or "none"
        raise CheckError(f"{path} has {len(tops)} top cells ({names}), not one")
    return layout, tops[0]


# shapes and instances as text
def shape_key(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        return f"text {shape.text} size {shape.text_size}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    return f"other {shape}"


def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na}x{instance.nb}"
    return text


def shown_placement(instance):
    text = str(instance.dcplx_trans)
    if instance.is_regular_array():
        text += f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
    return text


def cell_digest(layout, cell):
    entries = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        prefix = f"{info.layer}/{info.datatype} "
        entries.extend(prefix + shape_key(shape) for shape in cell.shapes(index).each())
    entries.extend(f"inst {instance.cell.name} {placement(instance)}" for instance in cell.each_inst())
    entries.sort()
    digest = hashlib.sha1()
    for entry in entries:
        digest.update(entry.encode())
        digest.update(b"\n")
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    return digest.hexdigest(), shapes, cell.child_instances()


def is_via_cell(cell, via_prefix):
    return cell.name.startswith(via_prefix) and cell.child_cells() == 0


def top_instances(layout, top, via_prefix, name_property):
    via_cells = {cell.cell_index() for cell in layout.each_cell() if is_via_cell(cell, via_prefix)}
    placed = Counter()
    shown = {}
    vias = 0
    for instance in top.each_inst():
        if instance.cell_index in via_cells:
            vias += 1
            continue
        name = instance.property(name_property) if name_property is not None else None
        key = (str(name) if name is not None else "", instance.cell.name, placement(instance))
        placed[key] += 1
        shown.setdefault(key, shown_placement(instance))
    return placed, shown, vias, via_cells


def main():
    lyt = read_inputs()
    # A pair that the layer map leaves unnamed is allowed as LAYER/DATATYPE.
    allowed_masks = {f"unnamed {word}" if re.fullmatch(r"\d+/\d+", word) else word for word in allowed.split()}
    masks, purposes, via_prefix, name_property = read_layer_map(lyt)
    known = set(masks.values())
    unknown = sorted(mask for mask in allowed_masks - known if not mask.startswith("unnamed "))
    if unknown:
        raise CheckError(f"allowed masks missing from the layer map: {' '.join(unknown)}")

    say("compare_masks")
    say(f"base       {base}")
    say(f"revision   {revision}")
    say(f"allowed    {' '.join(sorted(allowed_masks))}")
    say(f"cells      {'may be added, removed, moved or replaced' if cells_may_change else 'must stay as in the base'}")
    say(f"layer map  {lyt}")

    base_layout, base_top = read_gds(base)
    rev_layout, rev_top = read_gds(revision)
    if base_top.name != rev_top.name:
        raise CheckError(f"top cells differ: {base_top.name} in {base}, {rev_top.name} in {revision}")
    if abs(base_layout.dbu - rev_layout.dbu) > 1e-12:
        raise CheckError(f"database units differ: {base_layout.dbu} um in {base}, {rev_layout.dbu} um in {revision}")
    dbu = base_layout.dbu
    say(f"top cell   {base_top.name}, database unit {dbu} um")
    say()

    # sub-cells
    base_cells = {cell.name: cell for cell in base_layout.each_cell() if cell.cell_index() != base_top.cell_index()}
    rev_cells = {cell.name: cell for cell in rev_layout.each_cell() if cell.cell_index() != rev_top.cell_index()}
    common = sorted(set(base_cells) & set(rev_cells))
    differing = []
    for name in common:
        base_digest = cell_digest(base_layout, base_cells[name])
        rev_digest = cell_digest(rev_layout, rev_cells[name])
        if base_digest[0] != rev_digest[0]:
            differing.append((name, base_digest, rev_digest))
    only_base = sorted(set(base_cells) - set(rev_cells))
    only_rev = sorted(set(rev_cells) - set(base_cells))

    # top-cell instances
    # Via cells are routing, not placement. Their instances join the top's
    # own shapes below, so a rerouted via shows up on its cut and metal masks.
    base_placed, base_shown, base_vias, base_via_cells = top_instances(base_layout, base_top, via_prefix, name_property)
    rev_placed, rev_shown, rev_vias, rev_via_cells = top_instances(rev_layout, rev_top, via_prefix, name_property)
    removed = base_placed - rev_placed
    added = rev_placed - base_placed
    unchanged = sum((base_placed & rev_placed).values())

    removed_by_name = defaultdict(list)
    for key, count in removed.items():
        if key[0]:
            removed_by_name[key[0]].extend([key] * count)
    moved = []
    replaced = []
    for key, count in list(added.items()):
        if not key[0] or not removed_by_name.get(key[0]):
            continue
        old = removed_by_name[key[0]].pop()
        (moved if old[1] == key[1] else replaced).append((old, key))
        removed[old] -= 1
        added[key] -= 1
    removed = +removed
    added = +added

    # changed instances
    # Each file gets a scratch cell holding its side of every instance that
    # differs, so the masks those instances carry are compared too.
    base_changed = base_layout.create_cell(base_top.name + "$changed")
    rev_changed = rev_layout.create_cell(rev_top.name + "$changed")
    base_keys = set(removed) | {old for old, new in moved + replaced}
    rev_keys = set(added) | {new for old, new in moved + replaced}
    for layout, top, keys, holder, via_cells in (
            (base_layout, base_top, base_keys, base_changed, base_via_cells),
            (rev_layout, rev_top, rev_keys, rev_changed, rev_via_cells)):
        if not keys:
            continue
        for instance in top.each_inst():
            if instance.cell_index in via_cells:
                continue
            name = instance.property(name_property) if name_property is not None else None
            key = (str(name) if name is not None else "", instance.cell.name, placement(instance))
            if key in keys:
                holder.insert(instance.cell_inst)

    # layer/datatype pairs
    pairs = set()
    for layout in (base_layout, rev_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)

    # tiled XOR
    # Common instances stay out of the XOR, so a shape that a placed cell
    # would cover still counts as a change. That can only fail a revision.
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.frame = base_top.dbbox() + rev_top.dbbox()
    solid = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths
    results = {}
    for number, pair in enumerate(pairs):
        sides = []
        for side, layout, top, holder, via_cells in (
                ("a", base_layout, base_top, base_changed, base_via_cells),
                ("b", rev_layout, rev_top, rev_changed, rev_via_cells)):
            index = layout.layer(*pair)
            own = pya.RecursiveShapeIterator(layout, top, index)
            own.unselect_cells([cell.cell_index() for cell in layout.each_cell()
                                if cell.cell_index() not in via_cells and cell.cell_index() != top.cell_index()])
            own.shape_flags = solid
            extra = pya.RecursiveShapeIterator(layout, holder, index)
            extra.shape_flags = solid
            processor.input(f"{side}{number}", own)
            processor.input(f"{side}x{number}", extra)
            sides.append(f"({side}{number} + {side}x{number})")
        results[pair] = pya.Region()
        processor.output(f"o{number}", results[pair])
        processor.queue(f"_output(o{number}, {sides[0]} ^ {sides[1]})")
    xor_start = time.time()
    processor.execute("compare_masks XOR")
    xor_seconds = time.time() - xor_start

    # texts
    base_texts = Counter()
    rev_texts = Counter()
    for layout, top, texts in ((base_layout, base_top, base_texts), (rev_layout, rev_top, rev_texts)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            for shape in top.shapes(index).each(pya.Shapes.STexts):
                texts[(info.layer, info.datatype, shape.text_string, str(shape.text_dpos))] += 1
    texts_gone = base_texts - rev_texts
    texts_new = rev_texts - base_texts

    # masks
    rows = defaultdict(list)
    for pair in pairs:
        rows[masks.get(pair, f"unnamed {layer_text(pair)}")].append(pair)
    changed_masks = []
    unnamed = [pair for pair in pairs if pair not in masks]
    listed_pairs = {mask: " ".join(layer_text(pair) for pair in members) for mask, members in rows.items()}
    width = max(len(text) for text in listed_pairs.values())
    say("Masks")
    say(f"{'mask':<16} {'pairs':<{width}} {'XOR um2':>14}  {'changed':<8}allowed")
    for mask, members in sorted(rows.items(), key=lambda item: item[1][0]):
        area = sum(results[pair].area() for pair in members) * dbu * dbu
        changed = any(not results[pair].is_empty() for pair in members)
        if changed:
            changed_masks.append(mask)
        say(f"{mask:<16} {listed_pairs[mask]:<{width}} {area:>14.6f}  {'yes' if changed else 'no':<8}"
            f"{'yes' if mask in allowed_masks else 'no'}")
    if unnamed:
        say(f"No name in the layer map, compared all the same: {' '.join(layer_text(pair) for pair in unnamed)}")
    say()

    if changed_masks:
        say("Changed layer/datatype pairs")
        for pair in pairs:
            region = results[pair]
            if region.is_empty():
                continue
            merged = region.merged()
            first = merged.bbox().to_dtype(dbu)
            label = ", ".join(purposes.get(pair, ["no name"]))
            say(f"  {layer_text(pair):<8} {label:<28} {merged.area() * dbu * dbu:.6f} um2 in {merged.count()} polygons "
                f"within ({um(first.left)}, {um(first.bottom)}) to ({um(first.right)}, {um(first.top)}) um")
        say()

    counts = {"added": sum(added.values()), "removed": sum(removed.values()),
              "moved": len(moved), "replaced": len(replaced)}
    say("Top-cell instances")
    say(f"  base instances       {sum(base_placed.values())} (and {base_vias} via instances, compared as shapes)")
    say(f"  revision instances   {sum(rev_placed.values())} (and {rev_vias} via instances, compared as shapes)")
    say(f"  unchanged            {unchanged}")
    for kind, count in counts.items():
        say(f"  {kind:<20} {count}")
    moved_lines = [f"  moved     {old[0]} {old[1]} from {base_shown[old]} to {rev_shown[new]}"
                   for old, new in sorted(moved)]
    replaced_lines = [f"  replaced  {old[0]} {old[1]} {base_shown[old]} by {new[1]} {rev_shown[new]}"
                      for old, new in sorted(replaced)]
    removed_lines = [f"  removed   {key[0] or '(no name)'} {key[1]} {base_shown[key]}" + (f" x{count}" if count > 1 else "")
                     for key, count in sorted(removed.items())]
    added_lines = [f"  added     {key[0] or '(no name)'} {key[1]} {rev_shown[key]}" + (f" x{count}" if count > 1 else "")
                   for key, count in sorted(added.items())]
    for kind, listing in (("moved", moved_lines), ("replaced", replaced_lines),
                          ("removed", removed_lines), ("added", added_lines)):
        lines.extend(listing[:LISTED])
        if len(listing) > LISTED:
            say(f"  and {len(listing) - LISTED} more {kind}")
    say()

    say("Sub-cells")
    say(f"  in both files        {len(common)}")
    say(f"  identical            {len(common) - len(differing)}")
    say(f"  differing            {len(differing)}")
    say(f"  only in base         {len(only_base)}{': ' + ' '.join(only_base[:20]) if only_base else ''}")
    say(f"  only in revision     {len(only_rev)}{': ' + ' '.join(only_rev[:20]) if only_rev else ''}")
    for name, base_digest, rev_digest in differing[:LISTED]:
        say(f"  differs   {name}: {base_digest[1]} shapes and {base_digest[2]} instances in base, "
            f"{rev_digest[1]} and {rev_digest[2]} in revision")
    say()

    say("Top-cell texts (not mask shapes)")
    say(f"  base {sum(base_texts.values())}, revision {sum(rev_texts.values())}, "
        f"only in base {sum(texts_gone.values())}, only in revision {sum(texts_new.values())}")
    text_listing = [f"  only in base      {number}/{datatype} '{string}' at {position}"
                    for number, datatype, string, position in sorted(texts_gone)]
    text_listing += [f"  only in revision  {number}/{datatype} '{string}' at {position}"
                     for number, datatype, string, position in sorted(texts_new)]
    lines.extend(text_listing[:LISTED])
    if len(text_listing) > LISTED:
        say(f"  and {len(text_listing) - LISTED} more texts")
    say()

    say(f"XOR of {len(pairs)} layer/datatype pairs on {TILE_UM:.0f} um tiles with {THREADS} threads: "
        f"{xor_seconds:.1f} s, whole run {time.time() - start:.1f} s")

    # verdict
    reasons = []
    refused = [mask for mask in changed_masks if mask not in allowed_masks]
    if refused:
        reasons.append(f"changed masks not allowed: {' '.join(refused)}")
    instance_changes = [f"{count} {kind}" for kind, count in counts.items() if count]
    if instance_changes and not cells_may_change:
        reasons.append("instances " + ", ".join(instance_changes))
    if differing:
        reasons.append(f"{len(differing)} sub-cells differ")
    say(f"Changed masks: {' '.join(changed_masks) if changed_masks else 'none'}")
    if reasons:
        return "compare_masks: FAIL (" + "; ".join(reasons) + ")"
    return "compare_masks: PASS"


# run
# KLayout holds back SIGTERM until the script ends, so a run past its time
# limit would still write a verdict. The default action stops it at once.
signal.signal(signal.SIGTERM, signal.SIG_DFL)

# A stale report must not survive a run that dies half way.
report_path = globals().get("report")
if report_path and os.path.exists(report_path):
    os.remove(report_path)

try:
    verdict = main()
except CheckError as error:
    verdict = f"compare_masks: FAIL ({error})"
except Exception as error:
    traceback.print_exc()
    verdict = f"compare_masks: FAIL (error {type(error).__name__}: {error})"

# KLayout exits with status 0 on sys.exit(message), so only a number will do.
try:
    write_report(verdict)
except OSError as error:
    print(f"compare_masks: FAIL (report not written, {error})", flush=True)
    sys.exit(1)
sys.exit(0 if verdict == "compare_masks: PASS" else 1)
