#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# liberty_supplies.py   supply pins and voltage map of a timing model
# ----------------------------------------------------------------------------
"""Usage: liberty_supplies.py KIT_LIBERTY MODEL OUTPUT

KIT_LIBERTY is a cell Liberty of the model's corner (plain or gzip), whose
voltage_map gives the supply voltages. MODEL is the output of
write_timing_model. OUTPUT gets the model with VDD and VSS as pg_pin groups.
"""

import gzip
import re
import sys

SCRIPT = "scripts/liberty_supplies.py"
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(message):
    sys.exit(f"liberty_supplies: {message}")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def kit_voltages(path):
    text = read_text(path)
    voltages = {}
    for name in SUPPLIES:
        match = re.search(r"^\s*voltage_map\s*\(\s*" + name + r"\s*,\s*([-0-9.eE+]+)\s*\)\s*;", text, re.M)
        if not match:
            fail(f"{path} has no voltage_map for {name}")
        voltages[name] = match.group(1)
    return voltages


# A group's text from its opening line to the brace that closes it
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces in the model")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    kit_path, model_path, output_path = sys.argv[1:]
    voltages = kit_voltages(kit_path)
    text = read_text(model_path)

    # Library header
    if len(re.findall(r"^library\s*\(", text, re.M)) != 1:
        fail(f"{model_path} does not hold exactly one library")
    if re.search(r"^\s*(voltage_map\s*\(|pg_pin\s*\()", text, re.M):
        fail(f"{model_path} already has supply groups")
    nominal = re.search(r"^([ \t]*)nom_voltage\s*:\s*([-0-9.eE+]+)\s*;[^\n]*\n", text, re.M)
    if not nominal:
        fail(f"{model_path} has no nom_voltage")
    if abs(float(nominal.group(2)) - float(voltages["VDD"])) > 1e-6:
        fail(f"{model_path} is at {nominal.group(2)} V, but {kit_path} maps VDD to {voltages['VDD']} V")
    indent = nominal.group(1)
    voltage_map = "".join(f"{indent}voltage_map ({name}, {voltages[name]});\n" for name in SUPPLIES)
    text = text[:nominal.end()] + voltage_map + text[nominal.end():]

    # Supply pins
    # The writer gives each supply port as a plain input pin without timing.
    # Each is replaced in place by its pg_pin group.
    for name, pg_type in SUPPLIES.items():
        pins = list(re.finditer(r'^([ \t]*)pin\s*\(\s*"?' + name + r'"?\s*\)\s*\{', text, re.M))
        if len(pins) != 1:
            fail(f"{model_path} has {len(pins)} pin groups named {name}, not one")
        start, end = pins[0].start(), group_end(text, pins[0].start())
        if "timing" in text[start:end]:
            fail(f"{model_path} has timing on supply pin {name}")
        pad = pins[0].group(1)
        group = (f'{pad}pg_pin("{name}") {{\n'
                 f"{pad}  voltage_name : {name};\n"
                 f"{pad}  pg_type : {pg_type};\n"
                 f"{pad}}}")
        text = text[:start] + group + text[end:]

    # Signal pins
    text, signals = re.subn(r"^([ \t]*)(direction\s*:\s*(?:input|output|inout)\s*;)",
                          r"\1\2\n\1related_power_pin : VDD;\n\1related_ground_pin : VSS;", text, flags=re.M)
    if not signals:
        fail(f"{model_path} has no signal pin")

    # Origin
    origin = f'comment                        : "write_timing_model, supply pins by {SCRIPT}";'
    text, named = re.subn(r'^([ \t]*)comment\s*:\s*"[^"]*"\s*;', lambda match: match.group(1) + origin,
                          text, count=1, flags=re.M)
    if not named:
        text = re.sub(r"^(library\s*\([^)]*\)\s*\{\n)", lambda match: match.group(1) + "  " + origin + "\n",
                      text, count=1, flags=re.M)

    with open(output_path, "w") as output:
        output.write(text)
    print(f"{output_path}: VDD {voltages['VDD']} V and VSS {voltages['VSS']} V from {kit_path}, "
          f"{signals} signal pins and buses related to them")


if __name__ == "__main__":
    main()
