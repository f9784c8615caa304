#!/usr/bin/env python3
"""Bad copies of a routed netlist or of the clock gate copy map.

usage: edit.py KIND IN OUT [ARGS...]

  pin INST PIN NET       connect pin PIN of instance INST to net NET
  pin_like INST PIN OTHER OTHER_PIN
                         connect pin PIN of INST to the net on OTHER_PIN of OTHER
  rename INST NEW        rename instance INST
  half                   keep the first half of the lines
  map_field INST TEXT    in the map, put TEXT in the sink count of INST's row
  map_drop INST          in the map, leave out INST's row

Stops with a message, and writes nothing, when the instance, pin or row
is not found or is found more than once.
"""

import re
import sys


def fail(message):
    sys.exit(f"edit: {message}")


def instance_span(text, inst):
    """Start and end of an instance statement, named as the netlist escapes it."""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape("\\" + inst if "." in inst or "[" in inst else inst) + r"\s+\(", re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"instance {inst} found {len(found)} times")
    start = found[0].start()
    end = text.index(");", start) + 2
    return start, end


def pin_net(text, inst, pin):
    start, end = instance_span(text, inst)
    found = re.findall(r"\." + re.escape(pin) + r"\(([^)]*)\)", text[start:end])
    if len(found) != 1:
        fail(f"pin {inst}/{pin} found {len(found)} times")
    return found[0]


def set_pin(text, inst, pin, net):
    start, end = instance_span(text, inst)
    statement = text[start:end]
    new, count = re.subn(r"(\." + re.escape(pin) + r"\()[^)]*(\))", lambda m: m.group(1) + net + m.group(2), statement)
    if count != 1:
        fail(f"pin {inst}/{pin} found {count} times")
    return text[:start] + new + text[end:]


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    kind, source, target, *args = sys.argv[1:]
    text = open(source).read()
    if kind == "pin" and len(args) == 3:
        inst, pin, net = args
        pin_net(text, inst, pin)
        text = set_pin(text, inst, pin, net)
    elif kind == "pin_like" and len(args) == 4:
        inst, pin, other, other_pin = args
        net = pin_net(text, other, other_pin)
        if net == pin_net(text, inst, pin):
            fail(f"{inst}/{pin} is already on {net}")
        text = set_pin(text, inst, pin, net)
    elif kind == "rename" and len(args) == 2:
        inst, new = args
        start, end = instance_span(text, inst)
        statement = text[start:end]
        text = text[:start] + statement.replace("\\" + inst + " ", "\\" + new + " ", 1) + text[end:]
    elif kind == "half" and not args:
        lines = text.splitlines(keepends=True)
        text = "".join(lines[:len(lines) // 2])
    elif kind in ("map_field", "map_drop"):
        inst = args[0]
        lines = text.splitlines(keepends=True)
        rows = [i for i, line in enumerate(lines) if line.split("\t")[1:2] == [inst]]
        if len(rows) != 1:
            fail(f"map row of {inst} found {len(rows)} times")
        if kind == "map_drop" and len(args) == 1:
            del lines[rows[0]]
        elif kind == "map_field" and len(args) == 2:
            fields = lines[rows[0]].split("\t")
            fields[2] = args[1]
            lines[rows[0]] = "\t".join(fields)
        else:
            sys.exit(__doc__)
        text = "".join(lines)
    else:
        sys.exit(__doc__)
    open(target, "w").write(text)
    print(f"edit: {kind} {' '.join(args)}: {target}")


main()
