#!/usr/bin/env python3
# Wiring of two DEFs compared net by net

import re
import sys


def fail(message):
    print("compare_wiring: " + message)
    print("WIRING FAIL")
    sys.exit(1)


def sections(path):
    """Statements of COMPONENTS, PINS, SPECIALNETS and NETS, each by name."""
    found = {}
    current = None
    statement = []
    try:
        channel = open(path)
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    with channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                    current = words[0]
                    found[current] = {}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == current:
                if statement:
                    fail("%s: %s ends inside a statement" % (path, current))
                current = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] != "-" or len(statement) < 2:
                    fail("%s: unparsed statement in %s: %s" % (path, current, " ".join(statement[:8])))
                name = statement[1]
                if name in found[current]:
                    fail("%s: %s %s appears twice" % (path, current, name))
                found[current][name] = statement[2:]
                statement = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if section not in found:
            fail("%s has no %s section" % (path, section))
    return found


def wiring(words):
    """Pins and wire pieces of a net, each piece as text, in sorted order."""
    pins = set()
    pieces = []
    piece = []
    index = 0
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.add(" ".join(words[index + 1:end]))
        index = end + 1
    rest = words[index:]
    index = 0
    while index < len(rest):
        word = rest[index]
        if word in ("NEW", ";", "+"):
            if piece:
                pieces.append(" ".join(piece))
            piece = []
            # Keep the wire status apart, so that each piece stands alone
            if word == "+" and index + 1 < len(rest) and rest[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                pieces.append("+ " + rest[index + 1])
                index += 1
            elif word == "+":
                piece = ["+"]
        else:
            piece.append(word)
        index += 1
    if piece:
        pieces.append(" ".join(piece))
    return pins, sorted(pieces)


def main():
    if len(sys.argv) != 4:
        fail("usage: compare_wiring.py BASE.def CHANGED.def TOUCHED_NETS")
    base_file, changed_file, touched_file = sys.argv[1:]
    try:
        with open(touched_file) as channel:
            touched = {line.strip() for line in channel if line.strip()}
    except OSError as error:
        fail("cannot read %s: %s" % (touched_file, error))
    print("compare_wiring: reading %s" % base_file)
    base = sections(base_file)
    print("compare_wiring: reading %s" % changed_file)
    changed = sections(changed_file)

    # Place and pins of every instance and port
    for section in ("COMPONENTS", "PINS"):
        if base[section] != changed[section]:
            differing = sorted(name for name in set(base[section]) | set(changed[section])
                               if base[section].get(name) != changed[section].get(name))
            fail("%d entries of %s differ, first %s" % (len(differing), section, ", ".join(differing[:5])))
        print("compare_wiring: %s: %d entries equal" % (section, len(base[section])))

    # Supply nets whole, signal nets but the touched ones
    if base["SPECIALNETS"] != changed["SPECIALNETS"]:
        fail("SPECIALNETS differ")
    print("compare_wiring: SPECIALNETS: %d nets equal" % len(base["SPECIALNETS"]))
    missing = sorted(touched - set(changed["NETS"]))
    if missing:
        fail("touched nets not in %s: %s" % (changed_file, ", ".join(missing[:5])))
    rerouted = []
    moved = []
    for name in sorted(set(base["NETS"]) | set(changed["NETS"])):
        before = wiring(base["NETS"][name]) if name in base["NETS"] else None
        after = wiring(changed["NETS"][name]) if name in changed["NETS"] else None
        if before == after:
            continue
        if name in touched:
            rerouted.append(name)
        else:
            moved.append(name)
    print("compare_wiring: NETS: %d in the base, %d after, %d touched nets differ"
          % (len(base["NETS"]), len(changed["NETS"]), len(rerouted)))
    for name in moved[:20]:
        print("compare_wiring: untouched net changed: %s" % name)
    print("compare_wiring: %d nets rerouted, %d untouched nets changed" % (len(rerouted), len(moved)))
    if moved:
        print("WIRING FAIL")
        sys.exit(1)
    print("WIRING PASS")


main()
