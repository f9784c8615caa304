#!/usr/bin/env python3
"""Bad copies of a routed netlist or of the clock gate copy map.

usage: edit.py KIND IN OUT [ARGS...]

  pin INST PIN NET       connect pin PIN of instance INST to net NET
  pin_like INST PIN OTHER OTHER_PIN
                         connect pin PIN of INST to the net on OTHER_PIN of OTHER
  rename INST NEW        rename instance INST
  rebuild INST NEW PIN NET
                         rename instance INST to NEW and the net on its pin PIN
                         to NET, on every pin and in its declaration
  twin INST PIN OTHER OTHER_PIN NEW
                         put NEW, a copy of OTHER, in place of INST, with
                         OTHER_PIN on the net that INST drives on PIN
  half                   keep the first half of the lines
  map_field INST TEXT    in the map, put TEXT in the sink count of INST's row
  map_drop INST          in the map, leave out INST's row

Instances may be named as the map and the check print them
(u_fft_ctrl.g_lane\\[0\\].g_on.u_cg.u_icg) or as the netlist writes them.
Stops with a message, and writes nothing, when the instance, pin, net or row
is not found or is found more than once, or when a new name is taken.
"""

import re
import sys


def fail(message):
    sys.exit(f"edit: {message}")


def verilog_name(name):
    """A name as the netlist writes it, escaped unless a plain identifier."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def header(inst):
    """Pattern of the start of inst's statement: cell, name and open bracket."""
    return re.compile(r"^(\s*\S+\s+)" + re.escape(verilog_name(inst).rstrip()) + r"\s+\(", re.M)


def instance_span(text, inst):
    """Start and end of an instance statement."""
    found = list(header(inst).finditer(text))
    if len(found) != 1:
        fail(f"instance {inst} found {len(found)} times")
    start = found[0].start()
    end = text.index(");", start) + 2
    return start, end


def renamed(statement, inst, new):
    return header(inst).sub(lambda m: m.group(1) + verilog_name(new).rstrip() + " (", statement, count=1)


def check_new(text, new):
    if header(new).search(text):
        fail(f"instance {new} already in the netlist")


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


def rename_net(text, old, new):
    """Every connection and the declaration of net old, under the name new."""
    name = re.escape(old.strip())
    if re.search(r"^\s*wire\s+" + re.escape(verilog_name(new).rstrip()) + r"\s*;", text, re.M):
        fail(f"net {new} already in the netlist")
    text, pins = re.subn(r"(\.\w+\(\s*)" + name + r"\s*\)", lambda m: m.group(1) + verilog_name(new) + ")", text)
    text, wires = re.subn(r"^(\s*wire\s+)" + name + r"\s*;", lambda m: m.group(1) + verilog_name(new) + ";", text, flags=re.M)
    if pins < 2 or wires != 1:
        fail(f"net {old.strip()} found on {pins} pins and in {wires} declarations")
    if re.search(r"(?<![\w$.\\])" + name + r"(?![\w$])", text):
        fail(f"net {old.strip()} found outside pins and its declaration")
    return text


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
        check_new(text, new)
        start, end = instance_span(text, inst)
        text = text[:start] + renamed(text[start:end], inst, new) + text[end:]
    elif kind == "rebuild" and len(args) == 4:
        inst, new, pin, net = args
        check_new(text, new)
        text = rename_net(text, pin_net(text, inst, pin), net)
        start, end = instance_span(text, inst)
        text = text[:start] + renamed(text[start:end], inst, new) + text[end:]
    elif kind == "twin" and len(args) == 5:
        inst, pin, other, other_pin, new = args
        check_new(text, new)
        net = pin_net(text, inst, pin)
        start, end = instance_span(text, other)
        statement = renamed(text[start:end], other, new)
        twin = set_pin(statement, new, other_pin, net)
        start, end = instance_span(text, inst)
        text = text[:start] + twin + text[end:]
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
