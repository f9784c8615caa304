#!/usr/bin/env python3
"""Clock-gating setup and hold at the SRAM port gates and the outbound FIFO
storage gate, quoted from a sign-off run's timing tables.

Usage: port_gate_slacks.py SIGNOFF_OUT

Reads timing/<mode>/<corner>/sta.tsv of the run for the functional and
shift modes, whose 'slack' rows give the worst slack at each timing check
endpoint (kind max or min, the endpoint and the path's start) and whose
'sdc' rows give the mode's constraints, and prints, as reStructuredText:

- one row for each of the 18 port gates (nine banks, two ports): the setup
  slack at ss_100C_1v60 and the hold slack at ff_n40C_1v95 at the latch
  enable pin GATE in the functional mode, with the register that starts the
  worst setup path;
- the worst setup and hold over the storage gate and its copies in each
  mode, and the port gates that the shift mode times.

Each table must hold scan_mode and scan_en by case analysis, at 0 in the
functional mode and at 1 in shift, so that no slack comes from a free test
control. A port gate whose enable is tied low (port 1 of each snapshot bank)
has no timed path to GATE; it is printed as such, and it must be one of
those four. Any other port gate without both slacks, a missing table, a
table without slack rows or without the case analysis makes the script
print PORT GATE SLACKS FAIL and exit 1.
"""
import os
import re
import sys

BANKS = ["u_snap0", "u_snap1", "u_snap2", "u_snap3",
         "u_work0", "u_work1", "u_work2", "u_work3", "u_coef"]
TIED_LOW = {(b, 1) for b in ["u_snap0", "u_snap1", "u_snap2", "u_snap3"]}
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"
TEST_VALUES = {"func": "0", "shift": "1"}


def fail(message):
    print(f"port_gate_slacks: FAIL: {message}", file=sys.stderr)
    print("PORT GATE SLACKS FAIL")
    sys.exit(1)


def read_slacks(out, mode, corner):
    """(kind, endpoint) -> (slack, start) for every slack row of a mode's table."""
    path = os.path.join(out, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        fail(f"no table {path}")
    rows = {}
    held = {}
    with open(path) as f:
        for line in f:
            cols = line.rstrip("\n").split("\t")
            if cols[0] == "sdc" and len(cols) >= 4 and cols[1] == "set_case_analysis":
                held[cols[3]] = cols[2]
            if cols[0] != "slack":
                continue
            if len(cols) < 7:
                fail(f"unparsed slack row in {path}: {line.strip()}")
            kind, value, end, start = cols[1], float(cols[4]), cols[5], cols[6]
            old = rows.get((kind, end))
            if old is None or value < old[0]:
                rows[(kind, end)] = (value, start)
    if not rows:
        fail(f"no slack rows in {path}")

    # hold the test controls as the mode requires
    for port in ("scan_mode", "scan_en"):
        value = held.get(f"ports:{port}")
        if value != TEST_VALUES[mode]:
            fail(f"{path} holds {port} at {value or 'no value'}, not {TEST_VALUES[mode]}")
    return rows


def store_slacks(setup, hold):
    """Worst setup and hold over the storage gate and its copies, or None."""
    store = [setup[k][0] for k in setup if k[0] == "max" and "u_cg_store" in k[1] and k[1].endswith("/GATE")]
    store_h = [hold[k][0] for k in hold if k[0] == "min" and "u_cg_store" in k[1] and k[1].endswith("/GATE")]
    if not store or not store_h:
        return None
    return len(store), min(store), min(store_h)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    setup = read_slacks(out, "func", SETUP_CORNER)
    hold = read_slacks(out, "func", HOLD_CORNER)
    shift_setup = read_slacks(out, "shift", SETUP_CORNER)
    shift_hold = read_slacks(out, "shift", HOLD_CORNER)
    failed = False
    lines = []
    for bank in BANKS:
        for port in (0, 1):
            end = f"{bank}.u_cg_p{port}.u_icg/GATE"
            s = setup.get(("max", end))
            h = hold.get(("min", end))
            if s is None and h is None and (bank, port) in TIED_LOW:
                lines.append((f"{bank} port {port}", "untimed", "untimed", "enable tied low"))
                continue
            if s is None or h is None:
                print(f"port_gate_slacks: FAIL: {end} lacks a "
                      f"{'setup' if s is None else 'hold'} slack", file=sys.stderr)
                failed = True
                continue
            start = re.sub(r"\$_[A-Z0-9_]+_/Q$", "", s[1])
            lines.append((f"{bank} port {port}", f"{s[0]:+.3f}", f"{h[0]:+.3f}", start))
    store = store_slacks(setup, hold)
    shift_store = store_slacks(shift_setup, shift_hold)
    if store is None or shift_store is None:
        print(f"port_gate_slacks: FAIL: no storage gate slack in the {'func' if store is None else 'shift'} mode",
              file=sys.stderr)
        failed = True
    if failed:
        print("PORT GATE SLACKS FAIL")
        sys.exit(1)
    w = [max(len(r[i]) for r in lines + [("gate", f"setup {SETUP_CORNER}", f"hold {HOLD_CORNER}",
                                            "setup path starts at")]) for i in range(4)]
    rule = "  ".join("=" * n for n in w)
    head = ("gate", f"setup {SETUP_CORNER}", f"hold {HOLD_CORNER}", "setup path starts at")
    print(rule)
    print("  ".join(h.ljust(n) for h, n in zip(head, w)).rstrip())
    print(rule)
    for r in lines:
        print("  ".join(c.ljust(n) for c, n in zip(r, w)).rstrip())
    print(rule)
    timed = [r for r in lines if r[1] != "untimed"]
    print()
    print(f"Port gates timed: {len(timed)} of 18; worst setup {min(float(r[1]) for r in timed):+.3f} ns, "
          f"worst hold {min(float(r[2]) for r in timed):+.3f} ns.")
    print(f"Outbound FIFO storage gate and its {store[0] - 1} copies: worst setup {store[1]:+.3f} ns, "
          f"worst hold {store[2]:+.3f} ns.")

    # Shift mode holds every port select low, so only the storage gate is timed there
    shift_ports = sorted({k[1] for k in list(shift_setup) + list(shift_hold)
                          if re.search(r"\.u_cg_p[01]\.u_icg/GATE$", k[1])})
    listed = ": " + ", ".join(shift_ports) if shift_ports else ""
    print(f"Shift mode: port gates timed: {len(shift_ports)} of 18{listed}; storage gate and its copies: "
          f"worst setup {shift_store[1]:+.3f} ns, worst hold {shift_store[2]:+.3f} ns.")
    print("PORT GATE SLACKS PASS")


if __name__ == "__main__":
    main()
