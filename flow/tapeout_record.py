#!/usr/bin/env python3
"""Record of a taped-out layout (instances from the DEF, layer digests of the GDS) and its comparisons."""

import argparse
import csv
import gzip
import io
import glob
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

SCRIPT = "flow/tapeout_record.py"
INSTANCE_FIELDS = ["name", "master", "x", "y", "orientation", "status"]
LAYER_FIELDS = ["layer", "datatype", "name", "shapes", "sha256"]
PLACEMENTS = ("PLACED", "FIXED", "COVER", "UNPLACED")


class RecordError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    return digest.hexdigest()


# DEF components

def read_components(def_path):
    """Return the DEF's distance units and {name: (master, x, y, orientation, status)}."""
    units = None
    declared = None
    tokens = []
    try:
        with open(def_path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                tokens.extend(words)
            else:
                raise RecordError(f"{def_path}: no complete COMPONENTS section")
    except OSError as error:
        raise RecordError(f"cannot read {def_path}: {error.strerror}")
    except (ValueError, IndexError):
        raise RecordError(f"{def_path}: unreadable UNITS or COMPONENTS line")
    if units is None:
        raise RecordError(f"{def_path}: no UNITS DISTANCE MICRONS line before COMPONENTS")

    components = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, entry = parse_component(statement, def_path)
        if name in components:
            raise RecordError(f"{def_path}: component {name} appears twice")
        components[name] = entry
        statement = []
    if statement:
        raise RecordError(f"{def_path}: unterminated component statement: {' '.join(statement[:6])}")
    if len(components) != declared:
        raise RecordError(f"{def_path}: COMPONENTS {declared} declared, {len(components)} read")
    return units, components


def parse_component(statement, def_path):
    if len(statement) < 3 or statement[0] != "-":
        raise RecordError(f"{def_path}: unparsed component statement: {' '.join(statement[:6])}")
    name, master = statement[1], statement[2]
    x = y = orientation = ""
    status = None
    index = 3
    while index < len(statement):
        if statement[index] == "+" and index + 1 < len(statement) and statement[index + 1] in PLACEMENTS:
            status = statement[index + 1]
            if status != "UNPLACED":
                place = statement[index + 2:index + 7]
                if len(place) != 5 or place[0] != "(" or place[3] != ")":
                    raise RecordError(f"{def_path}: unparsed placement of {name}")
                x, y, orientation = place[1], place[2], place[4]
                try:
                    int(x), int(y)
                except ValueError:
                    raise RecordError(f"{def_path}: unparsed origin of {name}")
                index += 7
                continue
        index += 1
    if status is None:
        status = "UNPLACED"
    return name, (master, x, y, orientation, status)


# Layer names from the kit

def find_layer_map():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    found = []
    for pattern in ("*.lyp", "*.map", "*.layermap"):
        found.extend(sorted(glob.glob(os.path.join(platform, "**", pattern), recursive=True)))
    return found[0] if found else None


def read_layer_map(path):
    """Return {(layer, datatype): name} from a KLayout .lyp or a four-column layer map."""
    names = {}
    if path is None:
        return names
    if path.endswith(".lyp"):
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            raise RecordError(f"cannot read layer map {path}: {error}")
        for properties in root.iter("properties"):
            source = (properties.findtext("source") or "").strip()
            match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
            if not match:
                continue
            name = (properties.findtext("name") or "").strip()
            # Names in this kit repeat the numbers in front ("80 / 0 M8 drawing")
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name)
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
        return names
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 4 and words[2].isdigit() and words[3].isdigit():
                names.setdefault((int(words[2]), int(words[3])), f"{words[0]} {words[1]}")
    return names


def map_label(path):
    if path is None:
        return "none"
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    relative = os.path.relpath(path, flow_home)
    return path if relative.startswith("..") else "$FLOW_HOME/" + relative


# GDS layer digests

def shape_text(shape):
    if shape.is_box():
        box = shape.box
        return f"B {box.left} {box.bottom} {box.right} {box.top}"
    if shape.is_polygon() or shape.is_simple_polygon():
        polygon = shape.polygon
        if polygon.is_box():
            box = polygon.bbox()
            return f"B {box.left} {box.bottom} {box.right} {box.top}"
        return f"P {polygon}"
    if shape.is_path():
        path = shape.path
        points = ";".join(f"{point.x},{point.y}" for point in path.each_point())
        return f"W {path.width} {path.bgn_ext} {path.end_ext} {int(path.round)} {points}"
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    return f"X {shape}"


def instance_text(instance):
    trans = instance.cplx_trans if instance.is_complex() else instance.trans
    text = str(trans)
    if instance.is_regular_array():
        a, b = instance.a, instance.b
        text += f" array {a.x},{a.y} {b.x},{b.y} {instance.na} {instance.nb}"
    return text


def layer_digests(gds_path):
    """Return ({(layer, datatype): (flat shape count, sha256)}, top cell name, database unit)."""
    try:
        import klayout.db as kdb
    except ImportError:
        raise RecordError("KLayout's Python module (klayout.db) is not available to this interpreter")
    if not os.path.isfile(gds_path):
        raise RecordError(f"cannot read {gds_path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        raise RecordError(f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RecordError(f"{gds_path}: expected one top cell, found {len(tops)}")
    top = tops[0]
    wanted = set(top.called_cells()) | {top.cell_index()}
    layers = {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes()}
    if len(set(layers.values())) != len(layers):
        raise RecordError(f"{gds_path}: one layer/datatype appears under two layer indexes")

    # Per cell and layer: (digest, flat shape count), children first. A
    # child's name never enters a digest, so a renamed cell with the same
    # geometry gives the same digest.
    summary = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in wanted:
            continue
        cell = layout.cell(cell_index)

        own = {}
        for index, key in layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(shape_text(shape) for shape in shapes.each())
            own[key] = (len(lines), "\n".join(lines).encode())

        placements = {}
        for instance in cell.each_inst():
            child = instance.cell_index
            repeat = instance.na * instance.nb if instance.is_regular_array() else 1
            texts, count = placements.get(child, ([], 0))
            texts.append(instance_text(instance))
            placements[child] = (texts, count + repeat)

        blocks = {}
        for child, (texts, count) in placements.items():
            texts.sort()
            blocks[child] = (texts, count, "\n".join(texts).encode())

        keys = set(own)
        for child in placements:
            keys.update(summary[child])

        result = {}
        for key in keys:
            digest = hashlib.sha256()
            own_count, own_blob = own.get(key, (0, b""))
            digest.update(b"shapes %d\n" % own_count)
            digest.update(own_blob)
            flat = own_count
            groups = {}
            for child, (texts, count, blob) in blocks.items():
                if key in summary[child]:
                    child_digest, child_flat = summary[child][key]
                    groups.setdefault(child_digest, []).append((texts, blob))
                    flat += child_flat * count
            for child_digest in sorted(groups):
                members = groups[child_digest]
                if len(members) == 1:
                    texts, blob = members[0]
                else:
                    # Cells with equal content on this layer are one group,
                    # so their placements are merged before hashing
                    texts = sorted(text for member_texts, _ in members for text in member_texts)
                    blob = "\n".join(texts).encode()
                digest.update(b"\ninstances %s %d\n" % (child_digest.encode(), len(texts)))
                digest.update(blob)
            result[key] = (digest.hexdigest(), flat)
        summary[cell_index] = result

    digests = {key: (flat, value) for key, (value, flat) in summary[top.cell_index()].items() if flat > 0}
    return digests, top.name, layout.dbu


# Record files

def header_line(args):
    return (f"# Generated by {SCRIPT}; regenerate with: python3 {SCRIPT} write "
            f"--def {args.def_file} --gds {args.gds} --out {args.out}")


def write_record(args):
    units, components = read_components(args.def_file)
    digests, top_name, dbu = layer_digests(args.gds)
    map_path = find_layer_map()
    names = read_layer_map(map_path)
    os.makedirs(args.out, exist_ok=True)
    source_path = os.path.join(args.out, "source.txt")
    if os.path.exists(source_path):
        os.remove(source_path)
    header = header_line(args)

    # The instance list is kept compressed, with no time or name in the
    # gzip header, so that the same layout gives the same bytes
    with open(os.path.join(args.out, "instances.csv.gz"), "wb") as raw, \
            gzip.GzipFile(fileobj=raw, mode="wb", mtime=0, filename="", compresslevel=9) as packed, \
            io.TextIOWrapper(packed, newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(INSTANCE_FIELDS)
        for name in sorted(components):
            writer.writerow([name, *components[name]])

    with open(os.path.join(args.out, "layers.csv"), "w", newline="") as handle:
        handle.write(header + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(LAYER_FIELDS)
        for key in sorted(digests):
            count, value = digests[key]
            writer.writerow([key[0], key[1], names.get(key, ""), count, value])

    # The source file goes last, so that make sees a whole record
    with open(source_path, "w") as handle:
        handle.write(header + "\n")
        handle.write(f"def {args.def_file} sha256 {file_sha256(args.def_file)}\n")
        handle.write(f"gds {args.gds} sha256 {file_sha256(args.gds)}\n")
        handle.write(f"def_units {units}\n")
        handle.write(f"gds_top {top_name}\n")
        handle.write(f"gds_dbu {dbu:g}\n")
        handle.write(f"layer_map {map_label(map_path)}\n")

    print(f"{args.out}: {len(components)} instances, {len(digests)} layers")
    return 0


def read_table(path, fields):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", newline="") as handle:
                lines = handle.read().splitlines()
        else:
            with open(path, newline="") as handle:
                lines = handle.read().splitlines()
    except (OSError, EOFError) as error:
        raise RecordError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    if not lines or not lines[0].startswith(f"# Generated by {SCRIPT}"):
        raise RecordError(f"{path}: not a record written by {SCRIPT}")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != fields:
        raise RecordError(f"{path}: header is not {','.join(fields)}")
    for number, row in enumerate(rows[1:], start=3):
        if len(row) != len(fields):
            raise RecordError(f"{path}:{number}: {len(row)} fields, expected {len(fields)}")
    return rows[1:]


def read_source(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise RecordError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith(f"# Generated by {SCRIPT}"):
        raise RecordError(f"{path}: not a record written by {SCRIPT}")
    source = {}
    for line in lines[1:]:
        words = line.split(None, 1)
        if len(words) != 2:
            raise RecordError(f"{path}: unparsed line: {line}")
        source[words[0]] = words[1]
    for key in ("def", "gds", "def_units", "gds_dbu"):
        if key not in source:
            raise RecordError(f"{path}: no {key} line")
    return source


def read_record_layers(directory):
    digests, names = {}, {}
    path = os.path.join(directory, "layers.csv")
    for layer, datatype, name, count, value in read_table(path, LAYER_FIELDS):
        try:
            key = (int(layer), int(datatype))
            digests[key] = (int(count), value)
        except ValueError:
            raise RecordError(f"{path}: unparsed row for layer {layer}/{datatype}")
        names[key] = name
    return digests, names


def layer_label(key, names):
    name = names.get(key, "")
    return f"{key[0]}/{key[1]}" + (f" ({name})" if name else "")


def place_text(entry):
    master, x, y, orientation, status = entry
    where = f"({x} {y}) {orientation}" if status != "UNPLACED" else ""
    return f"{master} {status} {where}".rstrip()


def compare_record(args):
    source = read_source(os.path.join(args.record, "source.txt"))
    recorded = {}
    path = os.path.join(args.record, "instances.csv.gz")
    for row in read_table(path, INSTANCE_FIELDS):
        if row[0] in recorded:
            raise RecordError(f"{path}: instance {row[0]} appears twice")
        recorded[row[0]] = tuple(row[1:])
    record_layers, names = read_record_layers(args.record)
    units, components = read_components(args.def_file)
    layers, _, dbu = layer_digests(args.gds)
    names.update({key: name for key, name in read_layer_map(find_layer_map()).items() if key not in names})

    differences = 0
    print(f"record {args.record}")
    for label, recorded_file, path in (("DEF", source["def"], args.def_file), ("GDS", source["gds"], args.gds)):
        same = recorded_file.endswith(" sha256 " + file_sha256(path))
        print(f"  {label} {path}: {'same bytes as' if same else 'not the same bytes as'} {recorded_file.split()[0]}")
    for label, old, new in (("DEF units", source["def_units"], str(units)), ("GDS database unit", source["gds_dbu"], f"{dbu:g}")):
        if old != new:
            print(f"differs  {label}: record {old}, rebuild {new}")
            differences += 1

    # Instances
    instance_differences = 0
    for name in sorted(set(recorded) | set(components)):
        old, new = recorded.get(name), components.get(name)
        if old == new:
            continue
        instance_differences += 1
        if new is None:
            print(f"missing     {name}: record {place_text(old)}")
            continue
        if old is None:
            print(f"extra       {name}: rebuild {place_text(new)}")
            continue
        kinds = []
        if old[0] != new[0]:
            kinds.append("master")
        if old[1:3] != new[1:3]:
            kinds.append("origin")
        if old[3] != new[3]:
            kinds.append("orientation")
        if old[4] != new[4]:
            kinds.append("status")
        print(f"{'+'.join(kinds):11} {name}: record {place_text(old)}, rebuild {place_text(new)}")
    print(f"instances: {len(recorded)} in the record, {len(components)} in the rebuild, {instance_differences} differ")

    # Layers
    layer_differences = 0
    for key in sorted(set(record_layers) | set(layers)):
        old, new = record_layers.get(key), layers.get(key)
        if old == new:
            continue
        layer_differences += 1
        if new is None:
            print(f"missing  layer {layer_label(key, names)}: {old[0]} shapes in the record, none in the rebuild")
        elif old is None:
            print(f"extra    layer {layer_label(key, names)}: none in the record, {new[0]} shapes in the rebuild")
        else:
            print(f"changed  layer {layer_label(key, names)}: shapes {old[0]} -> {new[0]}, sha256 {old[1][:16]} -> {new[1][:16]}")
    print(f"layers: {len(record_layers)} in the record, {len(layers)} in the rebuild, {layer_differences} differ")

    differences += instance_differences + layer_differences
    if differences:
        print(f"FAIL  the rebuild differs from the record in {differences} {'item' if differences == 1 else 'items'}")
        return 1
    print("PASS  the rebuild equals the record")
    return 0


def resolve_layers(tokens, names):
    keys = set()
    for token in tokens:
        match = re.fullmatch(r"(\d+)/(\d+)", token)
        if match:
            keys.add((int(match.group(1)), int(match.group(2))))
            continue
        # A bare name (M8) takes every purpose of that layer: drawing, pin, label
        wanted = token.lower()
        found = [key for key, name in names.items()
                 if name.lower() == wanted or (name.split() or [""])[0].lower() == wanted]
        if not found:
            raise RecordError(f"layer {token} is neither layer/datatype nor a name in the kit's layer map")
        keys.update(found)
    return keys


def compare_layers(args):
    names = read_layer_map(find_layer_map())
    if os.path.isdir(args.base):
        base, recorded_names = read_record_layers(args.base)
        for key, name in recorded_names.items():
            if name:
                names.setdefault(key, name)
    else:
        base, _, _ = layer_digests(args.base)
    patched, _, _ = layer_digests(args.patched)
    tokens = [token.strip() for token in (args.keep or "").split(",") if token.strip()]
    keep = resolve_layers(tokens, names)

    failures = 0
    print(f"{'layer':24} {'base':>9} {'patched':>9}  state")
    for key in sorted(set(base) | set(patched)):
        old, new = base.get(key), patched.get(key)
        kept = key in keep
        if old is None or new is None:
            state = "only in base" if new is None else "only in patched"
            failures += 1
        elif old == new:
            state = "same"
        else:
            state = "changed"
            if kept:
                failures += 1
        if kept and state != "same":
            state += "  (kept layer)"
        print(f"{layer_label(key, names):24} {old[0] if old else '-':>9} {new[0] if new else '-':>9}  {state}")
    for key in sorted(keep - set(base) - set(patched)):
        print(f"{layer_label(key, names):24} {'-':>9} {'-':>9}  no shapes in either file")
    if failures:
        print(f"FAIL  {failures} {'layer' if failures == 1 else 'layers'} kept but changed, or in one file only")
        return 1
    print("PASS  every kept layer is unchanged" if keep else "PASS  no layer is in one file only")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Tape-out record of a layout and its comparisons.")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write the record of a DEF and GDS")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--gds", required=True)
    write.add_argument("--out", required=True)

    compare = commands.add_parser("compare", help="compare a rebuilt DEF and GDS with a record")
    compare.add_argument("--record", required=True)
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--gds", required=True)

    layers = commands.add_parser("layers", help="compare the layers of two GDS files, or of a record and a GDS")
    layers.add_argument("--base", required=True, help="record folder or GDS")
    layers.add_argument("--patched", required=True)
    layers.add_argument("--keep", help="layers that must not change: M8,M9 or 80/0,...")

    args = parser.parse_args()
    run = {"write": write_record, "compare": compare_record, "layers": compare_layers}[args.command]

    # Exit 1 means "differs", so every fault that stops a check exits 2
    try:
        return run(args)
    except RecordError as error:
        print(f"ERROR  {error}", file=sys.stderr)
        return 2
    except Exception as error:
        print(f"ERROR  {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
