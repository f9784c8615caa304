#!/usr/bin/env python3
"""SRAM clock power estimate from port and gate counts"""

import re
import sys

PERIOD_NS = 12.5
BANKS = {
    "snapshot": ["u_snap0", "u_snap1", "u_snap2", "u_snap3"],
    "working": ["u_work0", "u_work1", "u_work2", "u_work3"],
    "coefficient": ["u_coef"],
}
GROUP_GATES = {"snapshot": "u_cg_snap", "working": "u_cg_work", "coefficient": "u_cg_coef"}


def fail(message):
    print(f"sram_power_estimate: FAIL: {message}")
    sys.exit(1)


def edge_energy_pj(lib_path):
    # Take the rise and fall energy of each clock pin from the SRAM view
    text = open(lib_path).read()
    energies = {}
    for pin in ("clk0", "clk1"):
        match = re.search(r"pin\(%s\)(.*?)\n    \}" % pin, text, re.S)
        if not match:
            fail(f"no pin {pin} in {lib_path}")
        values = {float(v) for v in re.findall(r'(?:rise|fall)_power\(scalar\)\{\s*values\("([0-9.eE+-]+)"\)', match.group(1))}
        if len(values) != 1:
            fail(f"pin {pin} has {len(values)} distinct edge energies, one expected")
        energies[pin] = values.pop()
    return energies


def read_counts(log_path):
    ports, gates, cycles = {}, {}, None
    for line in open(log_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PORT_COUNT":
            bank = fields[1].split(".")[-2]
            ports[bank] = (int(fields[2]), int(fields[3]))
        elif fields[0] == "GATE_COUNT":
            gates[".".join(fields[1].split(".")[2:-1])] = int(fields[2])
        elif fields[0] == "RUN_COUNT":
            cycles = int(fields[2])
            writes = int(fields[4])
    if cycles is None:
        fail(f"no RUN_COUNT line in {log_path}")
    for group, banks in BANKS.items():
        for bank in banks:
            if bank not in ports:
                fail(f"no PORT_COUNT line for {bank}")
        if GROUP_GATES[group] not in gates:
            fail(f"no GATE_COUNT line for {GROUP_GATES[group]}")
    return ports, gates, cycles, writes


def read_measured(path):
    # Internal power of each SRAM from the power check's instance table, in mW
    measured = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1].startswith("sky130_sram_"):
            measured[fields[0].split(".")[0]] = (float(fields[2]) * 1e3, float(fields[4]) * 1e3)
    return measured


def storage_mw(path):
    # Outbound FIFO storage registers and their gate with its copies, in mW
    total = 0.0
    found = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and (fields[0].startswith("u_fifo_out.mem") or
                                 fields[0].startswith("u_fifo_out.g_store_gate")):
            total += float(fields[5]) * 1e3
            found += 1
    if not found:
        fail(f"no outbound FIFO storage in {path}")
    return total, found


def compare(before_path, after_path, estimate):
    # Measured saving of each group against the estimate
    before = read_measured(before_path)
    after = read_measured(after_path)
    print()
    print("Measured against the estimate, internal power of the SRAMs in mW:")
    print()
    header = ("group", "before", "after", "saving", "estimated", "gap")
    rows = []
    for group, banks in BANKS.items():
        for name, table in (("before", before), ("after", after)):
            for bank in banks:
                if bank not in table:
                    fail(f"no {bank} in the {name} table")
        was = sum(before[bank][0] for bank in banks)
        now = sum(after[bank][0] for bank in banks)
        saved = was - now
        expected = estimate[group]
        gap = 100.0 * (saved - expected) / expected if expected else 0.0
        rows.append((group, f"{was:.3f}", f"{now:.3f}", f"{saved:.3f}", f"{expected:.3f}", f"{gap:+.1f}%"))
    was, count_before = storage_mw(before_path)
    now, count_after = storage_mw(after_path)
    rows.append(("FIFO storage", f"{was:.3f}", f"{now:.3f}", f"{was - now:.3f}", "about 1.1", "-"))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    print()
    print(f"The FIFO storage row is the total power of the {count_before} and {count_after} cells "
          f"named u_fifo_out.mem or u_fifo_out.g_store_gate in the two tables, the leaves that "
          f"clock them aside.")


def main():
    if len(sys.argv) not in (3, 4, 5):
        fail("usage: sram_power_estimate.py COUNT_LOG SRAM_LIB [INSTANCE_POWER_TSV [PORT_GATED_POWER_TSV]]")
    energy = edge_energy_pj(sys.argv[2])
    ports, gates, cycles, writes = read_counts(sys.argv[1])
    measured = read_measured(sys.argv[3]) if len(sys.argv) >= 4 else {}
    estimate = {group: 0.0 for group in BANKS}
    seconds = cycles * PERIOD_NS * 1e-9
    port_cycle = {pin: 2 * e for pin, e in energy.items()}

    def mw(pj):
        return pj * 1e-12 / seconds * 1e3

    print(f"Run of {cycles} core_clk cycles ({seconds * 1e6:.1f} us); an edge at clk0 costs "
          f"{energy['clk0']:.4f} pJ and at clk1 {energy['clk1']:.4f} pJ, so a clocked port-cycle "
          f"{port_cycle['clk0']:.2f} pJ; outbound FIFO writes {writes}.")
    print()
    header = ("bank", "group gate on", "port 0 selected", "port 1 selected",
              "group-gated mW", "port-gated mW", "saving mW", "measured mW")
    rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    for group, banks in BANKS.items():
        on = gates[GROUP_GATES[group]]
        for bank in banks:
            p0, p1 = ports[bank]
            before = mw(on * (port_cycle["clk0"] + port_cycle["clk1"]))
            after = mw(p0 * port_cycle["clk0"] + p1 * port_cycle["clk1"])
            found = measured.get(bank)
            totals[0] += before
            totals[1] += after
            totals[2] += before - after
            estimate[group] += before - after
            totals[3] += found[0] if found else 0.0
            rows.append((bank, f"{on} ({100.0 * on / cycles:.1f}%)", f"{p0} ({100.0 * p0 / cycles:.1f}%)",
                         f"{p1} ({100.0 * p1 / cycles:.1f}%)", f"{before:.3f}", f"{after:.3f}",
                         f"{before - after:.3f}", f"{found[0]:.3f}" if found else "-"))
    rows.append(("all nine", "", "", "", f"{totals[0]:.2f}", f"{totals[1]:.2f}", f"{totals[2]:.2f}",
                 f"{totals[3]:.2f}" if measured else "-"))
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)
    if measured:
        gap = totals[3] - totals[0]
        print()
        print(f"The counts reproduce the measured internal power of the nine SRAMs "
              f"({totals[3]:.2f} mW, leakage and the fixed 4.0 mW a bank left out) within "
              f"{gap:+.3f} mW ({100.0 * gap / totals[3]:+.2f}%).")
    if len(sys.argv) == 5:
        compare(sys.argv[3], sys.argv[4], estimate)


main()
