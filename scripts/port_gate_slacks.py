#!/usr/bin/env python3
"""Clock-gating setup and hold at the SRAM port gates and the outbound FIFO
storage gate, quoted from a sign-off run's timing tables.

Usage: port_gate_slacks.py SIGNOFF_OUT

Reads timing/func/<corner>/sta.tsv of the run, whose 'slack' rows give the
worst slack at each timing check endpoint (kind max or min, the endpoint and
the path's start), and prints, as reStructuredText:

- one row for each of the 18 port gates (nine banks, two ports): the setup
  slack at ss_100C_1v60 and the hold slack at ff_n40C_1v95 at the latch
  enable pin GATE, with the register that starts the worst setup path;
- the worst setup and hold over the storage gate and its copies.

A port gate whose enable is tied low (port 1 of each snapshot bank) has no
timed path to GATE; it is printed as such, and it must be one of those four.
Any other port gate without both slacks, a missing table or a table without
slack rows makes the script exit 1.
"""
import os
import re
import sys

BANKS = ["u_snap0", "u_snap1", "u_snap2", "u_snap3",
         "u_work0", "u_work1", "u_work2", "u_work3", "u_coef"]
TIED_LOW = {(b, 1) for b in ["u_snap0", "u_snap1", "u_snap2", "u_snap3"]}
SETUP_CORNER = "ss_100C_1v60"
HOLD_CORNER = "ff_n40C_1v95"


def read_slacks(path):
    """(kind, endpoint) -> (slack, start) for every slack row of a table."""
    if not os.path.isfile(path):
        sys.exit(f"port_gate_slacks: FAIL: no table {path}")
    rows = {}
    with open(path) as f:
        for line in f:
            cols = line.rstrip("\n").split("\t")
            if cols[0] != "slack":
                continue
            if len(cols) < 7:
                sys.exit(f"port_gate_slacks: FAIL: unparsed slack row in {path}: {line.strip()}")
            kind, value, end, start = cols[1], float(cols[4]), cols[5], cols[6]
            old = rows.get((kind, end))
            if old is None or value < old[0]:
                rows[(kind, end)] = (value, start)
    if not rows:
        sys.exit(f"port_gate_slacks: FAIL: no slack rows in {path}")
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    setup = read_slacks(os.path.join(out, "timing", "func", SETUP_CORNER, "sta.tsv"))
    hold = read_slacks(os.path.join(out, "timing", "func", HOLD_CORNER, "sta.tsv"))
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
    store = [k for k in setup if k[0] == "max" and "u_cg_store" in k[1] and k[1].endswith("/GATE")]
    store_h = [k for k in hold if k[0] == "min" and "u_cg_store" in k[1] and k[1].endswith("/GATE")]
    if not store or not store_h:
        print("port_gate_slacks: FAIL: no storage gate slack", file=sys.stderr)
        failed = True
    if failed:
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
    ws = min(setup[k][0] for k in store)
    wh = min(hold[k][0] for k in store_h)
    timed = [r for r in lines if r[1] != "untimed"]
    print()
    print(f"Port gates timed: {len(timed)} of 18; worst setup {min(float(r[1]) for r in timed):+.3f} ns, "
          f"worst hold {min(float(r[2]) for r in timed):+.3f} ns.")
    print(f"Outbound FIFO storage gate and its {len(store) - 1} copies: worst setup {ws:+.3f} ns, "
          f"worst hold {wh:+.3f} ns.")


if __name__ == "__main__":
    main()
