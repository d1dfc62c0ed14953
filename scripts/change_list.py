#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# change_list.py   differences between two folders of hand-off views
# ----------------------------------------------------------------------------
"""Usage: change_list.py [--threshold PS] [--largest N] OLD NEW [REPORT]

OLD and NEW are hand-off folders (iotlb.lef, iotlb_pins.txt, iotlb.v and the
Liberty models). The report goes to REPORT, or to the standard output.
"""

import argparse
import difflib
import os
import re
import sys


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Abstract and pin order
# ----------------------------------------------------------------------------

def read_lef(path):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+iotlb\s*$(.*?)^END\s+iotlb\s*$", text, re.M | re.S)
    if not macro:
        raise InputError(f"{path} holds no macro iotlb")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise InputError(f"{path} gives no SIZE for iotlb")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {
            "direction": direction.group(1) if direction else "?",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": sorted(shapes),
        }
    if not pins:
        raise InputError(f"{path} gives iotlb no pin")
    return (size.group(1), size.group(2)), pins


def read_pin_order(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#") or words[0] == "port":
            continue
        if len(words) != 6:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        try:
            rows.append((words[0], words[1], words[2], words[3], float(words[4]), float(words[5])))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not rows:
        raise InputError(f"{path} lists no pin")
    return rows


def shapes_text(shapes):
    return ", ".join(f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in shapes[:2]) + \
        (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_pins(old, new, largest, out):
    old_size, old_pins = read_lef(os.path.join(old, "iotlb.lef"))
    new_size, new_pins = read_lef(os.path.join(new, "iotlb.lef"))
    old_rows = read_pin_order(os.path.join(old, "iotlb_pins.txt"))
    new_rows = read_pin_order(os.path.join(new, "iotlb_pins.txt"))

    out.append("1 Ports and pins")
    if old_size == new_size:
        out.append(f"  Outline: {old_size[0]} x {old_size[1]} um in both.")
    else:
        out.append(f"  Outline: {old_size[0]} x {old_size[1]} um changed to {new_size[0]} x {new_size[1]} um.")
    added = sorted(set(new_pins) - set(old_pins))
    removed = sorted(set(old_pins) - set(new_pins))
    kind = [name for name in sorted(set(old_pins) & set(new_pins))
            if (old_pins[name]["direction"], old_pins[name]["use"]) != (new_pins[name]["direction"], new_pins[name]["use"])]
    moved = [name for name in sorted(set(old_pins) & set(new_pins))
             if old_pins[name]["shapes"] != new_pins[name]["shapes"]]
    if not (added or removed or kind or moved):
        out.append(f"  Abstract pins: {len(new_pins)} pins, unchanged in name, direction, use and shapes.")
    else:
        out.append(f"  Abstract pins: {len(old_pins)} in the old views, {len(new_pins)} in the new.")
        for label, names in (("added", added), ("removed", removed)):
            if names:
                out.append(f"    {len(names)} {label}: {', '.join(names[:largest])}"
                           + (" and more" if len(names) > largest else ""))
        for name in kind[:largest]:
            out.append(f"    {name} changed from {old_pins[name]['direction']} {old_pins[name]['use']} "
                       f"to {new_pins[name]['direction']} {new_pins[name]['use']}")
        if moved:
            out.append(f"    {len(moved)} with other shapes:")
            for name in moved[:largest]:
                out.append(f"      {name}: {shapes_text(old_pins[name]['shapes'])} became "
                           f"{shapes_text(new_pins[name]['shapes'])}")

    if old_rows == new_rows:
        out.append(f"  Pin order: {len(new_rows)} rows, unchanged.")
    else:
        old_places = {}
        new_places = {}
        for row in old_rows:
            old_places.setdefault(row[0], []).append(row[1:])
        for row in new_rows:
            new_places.setdefault(row[0], []).append(row[1:])
        changed = [name for name in sorted(set(old_places) & set(new_places)) if old_places[name] != new_places[name]]
        added = sorted(set(new_places) - set(old_places))
        removed = sorted(set(old_places) - set(new_places))
        old_order = [row[0] for row in old_rows if row[0] in new_places]
        new_order = [row[0] for row in new_rows if row[0] in old_places]
        out.append(f"  Pin order: {len(old_rows)} rows in the old views, {len(new_rows)} in the new, "
                   f"{len(added)} ports added, {len(removed)} removed, {len(changed)} placed otherwise"
                   + ("." if old_order == new_order else ", and the order of the common ports differs."))
        for name in changed[:largest]:
            first, second = old_places[name][0], new_places[name][0]
            out.append(f"    {name}: {first[1]} {first[2]} at {first[3]:.3f} {first[4]:.3f} became "
                       f"{second[1]} {second[2]} at {second[3]:.3f} {second[4]:.3f}")
    out.append("")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise InputError(f"{path}: cannot read the Liberty text at offset {position}")
            return tokens
        position = match.end()
        if match.group(3) or match.group(4) or match.group(5):
            tokens.append(match.group(3) or match.group(4) or match.group(5))


# A group is (name, arguments, attributes, subgroups)
def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: the Liberty text ends inside a group")
        index += 1
        return tokens[index - 1]

    def statement():
        name = take()
        following = take()
        if following == ":":
            values = []
            while (token := take()) != ";":
                values.append(token)
            return "attribute", name, " ".join(values)
        if following != "(":
            raise InputError(f"{path}: '{name}' is followed by '{following}'")
        arguments = []
        while (token := take()) != ")":
            if token != ",":
                arguments.append(token.strip('"'))
        if index < len(tokens) and tokens[index] == ";":
            take()
            return "complex", name, arguments
        if index < len(tokens) and tokens[index] == "{":
            take()
            attributes = {}
            complex_attributes = {}
            groups = []
            while index < len(tokens) and tokens[index] != "}":
                kind, *content = statement()
                if kind == "attribute":
                    attributes[content[0]] = content[1].strip('"')
                elif kind == "complex":
                    complex_attributes.setdefault(content[0], []).append(content[1])
                else:
                    groups.append(content[0])
            take()
            return "group", (name, arguments, attributes, groups, complex_attributes)
        return "complex", name, arguments

    kind, *content = statement()
    if kind != "group" or content[0][0] != "library":
        raise InputError(f"{path} holds no Liberty library")
    return content[0]


TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_model(path):
    library = parse_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise InputError(f"{path} holds {len(cells)} cells, not one")
    pins = {}
    supplies = set()
    arcs = {}

    def visit(group, name):
        for child in group[3]:
            if child[0] in ("pin", "bus"):
                pin = child[1][0]
                if "capacitance" in child[2]:
                    pins[pin] = float(child[2]["capacitance"])
                else:
                    pins.setdefault(pin, None)
                visit(child, pin)
            elif child[0] == "pg_pin":
                supplies.add(child[1][0])
            elif child[0] == "timing":
                attributes = child[2]
                key = (name, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), attributes.get("when", ""))
                tables = {}
                for table in child[3]:
                    if table[0] in TABLES:
                        values = []
                        for row in table[4].get("values", []):
                            for text in row:
                                try:
                                    values += [float(value) for value in text.split(",") if value.strip()]
                                except ValueError:
                                    raise InputError(f"{path}: cannot read the values of {name} ({table[0]})")
                        indices = tuple(tuple(table[4].get(axis, [])) for axis in ("index_1", "index_2"))
                        tables[table[0]] = (indices, values)
                if key in arcs:
                    raise InputError(f"{path}: two timing groups on {name} from {key[1]} of type {key[2]}")
                arcs[key] = tables

    visit(cells[0], None)
    unit = library[2].get("time_unit", "1ns")
    if unit not in TIME_UNITS:
        raise InputError(f"{path} has time unit {unit}, not 1ps or 1ns")
    for tables in arcs.values():
        for table, (indices, values) in tables.items():
            tables[table] = (indices, [value * TIME_UNITS[unit] for value in values])
    return {"pins": pins, "supplies": supplies, "arcs": arcs}


def arc_name(key):
    pin, related, timing_type, sense, when = key
    text = f"{related} -> {pin} {timing_type}" if related else f"{pin} {timing_type}"
    return text + (f" when {when}" if when else "")


# The largest move of one value, as (delta, table, old, new); tables that
# cannot be compared value by value give (0, table, None, None)
def arc_change(old_tables, new_tables):
    worst = (0.0, None, None, None)
    for table in sorted(set(old_tables) | set(new_tables)):
        if table not in old_tables or table not in new_tables:
            return (0.0, table, None, None)
        (old_indices, old_values), (new_indices, new_values) = old_tables[table], new_tables[table]
        if old_indices != new_indices or len(old_values) != len(new_values):
            return (0.0, table, None, None)
        for old_value, new_value in zip(old_values, new_values):
            if abs(new_value - old_value) > abs(worst[0]):
                worst = (new_value - old_value, table, old_value, new_value)
    return worst


def compare_models(old, new, threshold, largest, out):
    names = sorted(name for name in set(os.listdir(old)) | set(os.listdir(new)) if name.endswith(".lib"))
    if not names:
        raise InputError(f"neither {old} nor {new} holds a Liberty model")
    out.append("2 Timing arcs")
    out.append(f"  An arc is listed as moved when a value of one of its tables moved by more than {threshold:g} ps.")
    for name in names:
        paths = [os.path.join(folder, name) for folder in (old, new)]
        if not os.path.exists(paths[0]):
            model = read_model(paths[1])
            out.append(f"  {name}: new, {len(model['arcs'])} arcs, supply pins (pg_pin) "
                       f"{', '.join(sorted(model['supplies'])) or 'none'}.")
            continue
        if not os.path.exists(paths[1]):
            read_model(paths[0])
            out.append(f"  {name}: no longer in the new views.")
            continue
        first, second = read_model(paths[0]), read_model(paths[1])
        added = sorted(set(second["arcs"]) - set(first["arcs"]))
        removed = sorted(set(first["arcs"]) - set(second["arcs"]))
        moves = []
        reshaped = []
        for key in set(first["arcs"]) & set(second["arcs"]):
            change = arc_change(first["arcs"][key], second["arcs"][key])
            if change[2] is None and change[1] is not None:
                reshaped.append((key, change[1]))
            elif abs(change[0]) > threshold:
                moves.append((key, change))
        moves.sort(key=lambda move: (-abs(move[1][0]), move[0]))
        reshaped.sort()
        out.append(f"  {name}: {len(first['arcs'])} arcs in the old views, {len(second['arcs'])} in the new, "
                   f"{len(added)} added, {len(removed)} removed, {len(moves)} moved"
                   + (f", {len(reshaped)} with other table axes." if reshaped else "."))

        signal_added = sorted(set(second["pins"]) - set(first["pins"]))
        signal_removed = sorted(set(first["pins"]) - set(second["pins"]))
        if signal_added:
            out.append(f"    Signal pins added: {', '.join(signal_added[:largest])}")
        if signal_removed:
            out.append(f"    Signal pins removed: {', '.join(signal_removed[:largest])}")
        if first["supplies"] != second["supplies"]:
            out.append(f"    Supply pins (pg_pin) {', '.join(sorted(first['supplies'])) or 'none'} became "
                       f"{', '.join(sorted(second['supplies'])) or 'none'}.")
        for label, keys in (("Added", added), ("Removed", removed)):
            for key in keys[:largest]:
                out.append(f"    {label}: {arc_name(key)}")
            if len(keys) > largest:
                out.append(f"    ... and {len(keys) - largest} more {label.lower()}")
        for key, (delta, table, old_value, new_value) in moves[:largest]:
            out.append(f"    Moved: {arc_name(key)}, {table} {old_value:.1f} to {new_value:.1f} ps ({delta:+.1f})")
        if len(moves) > largest:
            out.append(f"    ... and {len(moves) - largest} more moved")
        for key, table in reshaped[:largest]:
            out.append(f"    Other axes: {arc_name(key)}, {table}")
        if len(reshaped) > largest:
            out.append(f"    ... and {len(reshaped) - largest} more with other axes")
    out.append("")


# ----------------------------------------------------------------------------
# Netlist and scan chains
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=#])",
                           re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


def read_netlist(path):
    text = read_text(path)
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        if match.lastindex:
            tokens.append((match.lastindex, match.group(match.lastindex)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise InputError(f"{path}:{line}: cannot read the netlist text")
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise InputError(f"{path}: the netlist ends early")
        token = tokens[index]
        index += 1
        if expected is not None and token[1] != expected:
            raise InputError(f"{path}: '{expected}' expected, '{token[1]}' found")
        return token

    def net():
        kind, value = take()
        name = value[1:] if kind == 1 else value
        if kind == 3:
            return None
        if kind == 4 and value == "{":
            while tokens[index][1] != "}":
                net()
                if tokens[index][1] == ",":
                    take()
            take("}")
            return None
        if index < len(tokens) and tokens[index][1] == "[":
            take()
            bit = take()[1]
            take("]")
            name = f"{name}[{bit}]"
        return name

    while take()[1] != "module":
        pass
    take()
    while take()[1] != ";":
        pass
    ports = {}
    aliases = {}
    instances = {}
    while True:
        kind, word = take()
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            low = high = None
            if tokens[index][1] == "[":
                take()
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
            while True:
                name = take()[1].lstrip("\\")
                if word != "wire":
                    if low is None:
                        ports[name] = word
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[f"{name}[{bit}]"] = word
                if take()[1] == ";":
                    break
            continue
        if word == "assign":
            left = net()
            take("=")
            right = net()
            take(";")
            if left and right:
                aliases[left] = right
            continue
        master = word.lstrip("\\")
        instance = take()[1].lstrip("\\")
        take("(")
        pins = {}
        while tokens[index][1] != ")":
            take(".")
            pin = take()[1]
            take("(")
            pins[pin] = net() if tokens[index][1] != ")" else None
            take(")")
            if tokens[index][1] == ",":
                take()
        take(")")
        take(";")
        instances[instance] = (master, pins)
    if not instances:
        raise InputError(f"{path} holds no instance")
    return ports, aliases, instances


BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def scan_chains(path):
    ports, aliases, instances = read_netlist(path)

    def canonical(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    drivers = {}
    for instance, (master, pins) in instances.items():
        output = "QN" if SCAN_FLOP.match(master) else "Y" if BUFFER.match(master) else None
        if output and pins.get(output):
            drivers[canonical(pins[output])] = instance
    scan_inputs = {canonical(name): name for name, direction in ports.items()
                   if direction == "input" and name.startswith("scan_in[")}

    # The scan flop or scan input behind a net, through buffers only
    def source(name):
        name = canonical(name) if name else None
        for _ in range(64):
            if name is None:
                return None
            if name in scan_inputs:
                return scan_inputs[name]
            instance = drivers.get(name)
            if instance is None:
                return None
            master, pins = instances[instance]
            if SCAN_FLOP.match(master):
                return instance
            name = canonical(pins.get("A")) if pins.get("A") else None
        return None

    flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    previous = {flop: source(instances[flop][1].get("SI")) for flop in flops}
    chains = {}
    faults = []
    outputs = sorted((name for name, direction in ports.items() if direction == "output" and name.startswith("scan_out[")),
                     key=lambda name: int(name[9:-1]))
    if not outputs:
        raise InputError(f"{path} has no scan_out port")
    for output in outputs:
        chain = int(output[9:-1])
        last = source(output)
        if last is None or last not in previous:
            faults.append(f"{output} is driven by no scan flop")
            continue
        order = []
        flop = last
        while flop in previous and flop not in order:
            order.append(flop)
            flop = previous[flop]
        if flop != f"scan_in[{chain}]":
            faults.append(f"chain {chain} from {output} reaches {flop or 'a driver that is no scan flop'}, not scan_in[{chain}]")
        chains[chain] = list(reversed(order))
    chained = {flop for order in chains.values() for flop in order}
    return chains, len(flops), len(flops) - len(chained), faults, instances


def compare_chains(old, new, largest, out):
    first = scan_chains(os.path.join(old, "iotlb.v"))
    second = scan_chains(os.path.join(new, "iotlb.v"))
    out.append("3 Scan chains")
    out.append("  Each chain is traced in iotlb.v from its scan_out port back to its scan_in port, from each "
               "scan flop's SI pin to the scan flop or scan input that drives it through buffers.")
    for label, (chains, count, unchained, faults, _) in (("old", first), ("new", second)):
        out.append(f"  The {label} netlist has {count} scan flops in {len(chains)} chains"
                   + (f", {unchained} of them on none." if unchained else "."))
        for fault in faults:
            out.append(f"    {fault}")
    unchanged = []
    for chain in sorted(set(first[0]) | set(second[0])):
        before, after = first[0].get(chain, []), second[0].get(chain, [])
        if before == after:
            unchanged.append(f"{chain} ({len(after)})")
            continue
        out.append(f"  Chain {chain}: {len(before)} flops in the old netlist, {len(after)} in the new.")
        edits = [edit for edit in difflib.SequenceMatcher(None, before, after, autojunk=False).get_opcodes()
                 if edit[0] != "equal"]
        for operation, start, end, new_start, new_end in edits[:largest]:
            ahead = after[new_start - 1] if new_start > 0 else f"scan_in[{chain}]"
            behind = after[new_end] if new_end < len(after) else f"scan_out[{chain}]"
            if operation == "insert":
                out.append(f"    Inserted at position {new_start + 1}: {', '.join(after[new_start:new_end][:largest])}, "
                           f"between {ahead} and {behind}")
            elif operation == "delete":
                out.append(f"    Removed from position {start + 1}: {', '.join(before[start:end][:largest])}")
            else:
                out.append(f"    Positions {start + 1} to {end}: {end - start} flops replaced by {new_end - new_start} "
                           f"from {after[new_start]} to {after[new_end - 1]}")
        if len(edits) > largest:
            out.append(f"    ... and {len(edits) - largest} more edits")
    if unchanged:
        out.append(f"  Unchanged in length and order, chain (flops): {', '.join(unchanged)}.")
    out.append("")
    return first[4], second[4]


def compare_instances(first, second, largest, out):
    out.append("4 Netlist")
    added = sorted(set(second) - set(first))
    removed = sorted(set(first) - set(second))
    resized = sorted(name for name in set(first) & set(second) if first[name][0] != second[name][0])
    out.append(f"  {len(first)} instances in the old netlist and {len(second)} in the new: "
               f"{len(added)} added, {len(removed)} removed, {len(resized)} with another cell.")
    for label, names in (("Added", added), ("Removed", removed)):
        if names:
            out.append(f"    {label}: {', '.join(names[:largest])}" + (" and more" if len(names) > largest else ""))
    for name in resized[:largest]:
        out.append(f"    {name}: {first[name][0]} became {second[name][0]}")
    if len(resized) > largest:
        out.append(f"    ... and {len(resized) - largest} more with another cell")
    out.append("")


def main():
    parser = argparse.ArgumentParser(usage=__doc__.splitlines()[0].replace("Usage: ", ""))
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("report", nargs="?")
    parser.add_argument("--threshold", type=float, default=5.0)
    parser.add_argument("--largest", type=int, default=10)
    arguments = parser.parse_args()

    out = ["Change list of the iotlb hand-off views", "",
           f"  old views   {os.path.abspath(arguments.old)}",
           f"  new views   {os.path.abspath(arguments.new)}", ""]
    try:
        for folder in (arguments.old, arguments.new):
            if not os.path.isdir(folder):
                raise InputError(f"{folder} is no folder")
        compare_pins(arguments.old, arguments.new, arguments.largest, out)
        compare_models(arguments.old, arguments.new, arguments.threshold, arguments.largest, out)
        instances = compare_chains(arguments.old, arguments.new, arguments.largest, out)
        compare_instances(*instances, arguments.largest, out)
    except InputError as error:
        sys.exit(f"CHANGE LIST FAILED: {error}")

    text = "\n".join(out)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(text)
    print(text)


if __name__ == "__main__":
    main()
