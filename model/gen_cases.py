#!/usr/bin/env python3
# Testbench case generator

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from pnm_model import (BINS, LEAK_RESET, SEED, TYPE_LOAD, TYPE_START, TYPE_STATUS, TYPE_WRITE,  # noqa: E402
                       Block, reciprocal, response, run_job, signed)
from tables import kernel_table, twiddle_table  # noqa: E402

CORE_PER_HOST = 20.0 / 12.5
CROSSING = 16
CLEAR = 512
COPY_STALL = 520
GAP = 8192

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def channel(paths, rotation=0.0):
    """Htarget(b) for paths of (amplitude, delay in taps, phase in radians), unit gain 2^14."""
    b = np.arange(BINS)
    h = np.zeros(BINS, dtype=complex)
    for amplitude, delay, phase in paths:
        h += amplitude * np.exp(1j * (phase + rotation)) * np.exp(-2j * np.pi * b * delay / BINS)
    return h * 16384


class Case:
    def __init__(self, name, figure, line, summary, seed):
        self.name = name
        self.figure = figure
        self.line = line
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.model = Block()
        self.dmd_lines = []
        self.host_lines = []
        self.dmd_time = float(CLEAR)
        self.host_time = 0.0
        self.marks = {}
        self.notes = []

    # demodulator side

    def symbol(self, h, length=4096, exclude_rate=0.01, zero_rate=0.005, noise=1.0):
        """Return the words of one symbol; even subcarriers follow h, odd ones are random."""
        rng = self.rng
        n = np.arange(length)
        ri = 2 * rng.integers(0, 64, length) - 63
        rq = 2 * rng.integers(0, 64, length) - 63
        zero = rng.random(length) < zero_rate
        ri[zero] = 0
        rq[zero] = 0
        exclude = (rng.random(length) < exclude_rate).astype(np.int64)
        rx = (ri + 1j * rq) * h[np.minimum(n // 2, BINS - 1)] / 64
        rx += noise * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
        xi = np.clip(np.rint(rx.real), -32768, 32767).astype(np.int64)
        xq = np.clip(np.rint(rx.imag), -32768, 32767).astype(np.int64)

        odd = (n & 1) == 1
        xi[odd] = rng.integers(-32768, 32768, odd.sum())
        xq[odd] = rng.integers(-32768, 32768, odd.sum())
        ri[odd] = rng.integers(-64, 64, odd.sum())
        rq[odd] = rng.integers(-64, 64, odd.sum())
        exclude[odd] = rng.integers(0, 2, odd.sum())

        words = ((xi & 0xFFFF) | ((xq & 0xFFFF) << 16) | ((ri & 0x7F) << 32)
                 | ((rq & 0x7F) << 39) | (exclude << 46))
        words = [int(w) for w in words]
        words[0] |= 1 << 47
        return words

    def beats(self, words):
        for word in words:
            self.model.now = self.dmd_time
            self.dmd_lines.append(f"1{word & ((1 << 48) - 1):015X}")
            copied = self.model.dmd(word)
            self.dmd_time += 1 + (COPY_STALL if copied else 0)

    def dmd_idle(self, cycles):
        self.dmd_lines.append(f"2{cycles:015X}")
        self.dmd_time += cycles

    def dmd_wait(self, mark):
        self.dmd_lines.append(f"3{mark:015X}")
        self.dmd_time = max(self.dmd_time, self.marks[mark] + 4)

    # packet side

    def packet(self, words, last_at=None):
        """Send words; last is set on the final word, or on word last_at when given."""
        final = len(words) - 1 if last_at is None else last_at
        for i, word in enumerate(words):
            last = i == final
            self.host_lines.append(f"1{int(last):07X}{word & 0xFFFFFFFF:08X}")
            self.host_time += CORE_PER_HOST
            self.model.now = self.host_time + CROSSING
            self.model.host(word, last)

    def write(self, address, value):
        self.packet([(TYPE_WRITE << 24) | (address << 16), value])

    def load(self, table, words):
        self.packet([(TYPE_LOAD << 24) | (table << 16)] + list(words))

    def start(self):
        self.packet([TYPE_START << 24])

    def status(self):
        self.packet([TYPE_STATUS << 24])

    def host_idle(self, cycles):
        self.host_lines.append(f"2{cycles:015X}")
        self.host_time += cycles * CORE_PER_HOST

    def wait_packets(self, count=None):
        """Wait for every packet that the model has produced so far."""
        count = self.model.packets() if count is None else count
        self.host_lines.append(f"3{count:015X}")
        if count:
            self.host_time = max(self.host_time, self.model.stamps[count - 1] + CROSSING)

    def mark(self, mark):
        self.host_lines.append(f"4{mark:015X}")
        self.marks[mark] = self.host_time

    def end_job(self):
        self.model.end_job()

    # common steps

    def load_tables(self, twiddles=None, kernel=None):
        self.load(0, twiddle_table() if twiddles is None else twiddles)
        self.load(1, kernel_table() if kernel is None else kernel)

    def handshake(self, mark):
        """Ask for status, wait for the reply, then release the demodulator."""
        self.status()
        self.wait_packets()
        self.mark(mark)

    # files

    def cycles(self):
        ends = [self.dmd_time, self.host_time] + [job["end"] for job in self.model.jobs]
        return int(max(ends))

    def save(self, root, sequence):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        end = "F" + "0" * 15
        with open(os.path.join(folder, "dmd.hex"), "w") as f:
            f.write("\n".join(self.dmd_lines + [end]) + "\n")
        with open(os.path.join(folder, "host.hex"), "w") as f:
            f.write("\n".join(self.host_lines + [end]) + "\n")
        with open(os.path.join(folder, "expect.hex"), "w") as f:
            lines = [f"1{int(last):07X}{data:08X}" for data, last in self.model.out]
            f.write("\n".join(lines + [end]) + "\n")
        with open(os.path.join(folder, "README"), "w") as f:
            f.write(self.readme(sequence))

    def readme(self, sequence):
        lines = [
            f"Case {self.name}",
            "",
            "The files in this folder are generated by model/gen_cases.py from the reference",
            "model (python3 model/gen_cases.py). Edit the generator, not the files.",
            "",
            self.summary,
            "",
            "Sequence:",
        ]
        lines += [f"  {step}" for step in sequence]
        lines += [
            "",
            f"Outbound: {len(self.model.out)} words in {self.model.packets()} packets.",
            f"Estimated length: {self.cycles()} core_clk cycles.",
            "",
        ]
        for job in self.model.jobs:
            lines.append(f"Job {job['job']}: threshold 0x{job['threshold']:08X}, exponent {job['exponent']}, "
                         f"{len(job['echoes'])} echoes, reason {job['reason']}")
            for i, echo in enumerate(job["echoes"]):
                true = echo["amplitude"] * 2 ** job["exponent"] / (BINS * 16384)
                lines.append(f"  {i:2d}  delay {echo['delay'] / 8:9.3f}  amplitude {echo['amplitude']:5d}"
                             f" ({true:.4f} of unit gain)  phase {echo['angle'] * 360 / 65536:7.2f} deg"
                             f"  phase code {echo['phase']:+d}")
        lines += [""] + self.notes
        return "\n".join(lines).rstrip() + "\n"


# Channels

def workload_paths():
    paths = [(0.40, 40, 0.3)]
    delays = [97.25, 181.5, 263.875, 352.125, 455.625, 540.0, 688.375, 791.75,
              905.5, 1013.125, 1150.0, 1288.625, 1403.25, 1577.875, 1702.5, 1860.375, 1990.0]
    for i, delay in enumerate(delays):
        paths.append((0.06 - 0.002 * i, delay, 0.7 * i))
    return paths


def phase_paths():
    paths = []
    for i, phase in enumerate(range(-4, 4)):
        paths.append((0.20 - 0.01 * i, 150 + 210 * i + phase / 8, 1.1 * i - 2.0))
    paths.append((0.11, 1900.47, 2.5))
    return paths


def threshold_paths():
    return [(0.30, 12, 0.0), (0.20, 300.375, 1.0), (0.12, 640.5, -2.0), (0.05, 900.125, 2.2),
            (0.035, 1222.75, -0.4), (0.025, 1500.0, 0.9), (0.018, 1710.625, -1.7)]


# Cases

def case_workload():
    case = Case("workload", "echo_cycles",
                "Two 16-echo jobs back to back under capture of one symbol in three",
                "Sustained capture at one symbol in three (4096 subcarriers, then 8192 idle cycles)\n"
                "and two jobs back to back, each reporting 16 echoes. The testbench measures the\n"
                "echo_cycles figure on each job.", 1)
    h = channel(workload_paths())
    sequence = []

    case.load_tables()
    case.write(0, 0x0000_8000)
    case.write(1, 2)
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x8000, LEAK = 2, status, mark 1")

    case.dmd_wait(1)
    case.beats(case.symbol(h))
    case.dmd_idle(GAP)
    sequence.append("dmd: symbol 0, idle 8192")

    case.start()
    case.handshake(2)
    sequence.append("host: start (job 0), status, mark 2")

    case.dmd_wait(2)
    case.beats(case.symbol(h))
    case.dmd_idle(GAP)
    case.beats(case.symbol(h))
    case.dmd_idle(GAP)
    sequence.append("dmd: symbol 1 (its first starts the copy of job 0), idle 8192, symbol 2, idle 8192")
    sequence.append("     symbol 2 starts about 12,800 cycles after the copy, well before job 0 can end")

    case.end_job()
    case.wait_packets()
    case.start()
    case.handshake(3)
    sequence.append("host: wait for the end of job 0, start (job 1), status, mark 3")

    case.dmd_wait(3)
    case.beats(case.symbol(h))
    case.dmd_idle(GAP)
    case.beats(case.symbol(h))
    sequence.append("dmd: symbol 3 (copy of job 1), idle 8192, symbol 4")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 1")
    for job in case.model.jobs:
        assert len(job["echoes"]) == 16, job
    return case, sequence


def case_phases():
    case = Case("phases", "-",
                "One echo at each of the eight phases, and one at k + 0.47 reported at k + 1 - 4/8",
                "One echo at each of the eight phases -4 to +3 of a tap, and one at 1900.47 taps that\n"
                "must be reported at 1900.5 (centre moved to k + 1, phase code -4). All nine are\n"
                "checked bit for bit; the table below gives the reported figures.", 2)
    paths = phase_paths()
    h = channel(paths)
    sequence = []

    case.load_tables()
    case.write(0, 0x0004_0000)
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x40000, status, mark 1")

    case.dmd_wait(1)
    case.beats(case.symbol(h))
    sequence.append("dmd: symbol 0")

    case.start()
    case.handshake(2)
    case.dmd_wait(2)
    case.beats(case.symbol(h))
    sequence.append("host: start (job 0), status, mark 2; dmd: symbol 1 (copy)")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 0")

    job = case.model.jobs[0]
    assert len(job["echoes"]) == 9 and job["reason"] == 1, job
    found = sorted(job["echoes"], key=lambda e: e["delay"])
    case.notes.append("Channel (amplitude of unit gain, delay in taps, phase in degrees):")
    for (amplitude, delay, phase), echo in zip(sorted(paths, key=lambda p: p[1]), found):
        case.notes.append(f"  {amplitude:.3f} {delay:9.3f} {math.degrees(phase) % 360:7.2f}"
                          f"   reported at {echo['delay'] / 8:9.3f}")
    return case, sequence


def case_threshold():
    case = Case("threshold", "-",
                "Threshold end with few echoes, THRESHOLD written while busy, LEAK write restarts the average",
                "Job 0 ends below its threshold with three echoes. A THRESHOLD write sent while job 0\n"
                "waits for its copy applies to the next jobs only. A LEAK write between jobs restarts\n"
                "the average (first-symbol rule) and keeps only its bits [2:0], so job 2 sees none of\n"
                "the channel of jobs 0 and 1.", 3)
    old = channel([(0.40, 700.25, 1.0), (0.25, 1300, 0.0), (0.15, 88.625, -1.0),
                   (0.03, 400.5, 0.3), (0.02, 1800.875, 2.0)])
    paths = threshold_paths()
    sequence = []

    case.load_tables()
    case.write(0, 0x0080_0000)
    case.start()
    case.write(0, 0x0004_0000)
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x800000, start (job 0), THRESHOLD = 0x40000, "
                    "status (flags 0x3D), mark 1")

    case.dmd_wait(1)
    case.beats(case.symbol(old))
    case.beats(case.symbol(old))
    case.beats(case.symbol(channel(paths)))
    sequence.append("dmd: symbols 0 and 1 of the first channel (the first of symbol 1 starts the copy of "
                    "job 0), then at once symbol 2 of the second channel")
    sequence.append("     symbol 2 ends about 8,700 cycles after the copy, before job 0 can end")

    case.end_job()
    case.wait_packets()
    case.write(1, 0xFFFF_FFF9)
    case.start()
    case.handshake(2)
    sequence.append("host: wait for the end of job 0, LEAK = 0xFFFFFFF9 (kept as 1), start (job 1), status, mark 2")

    case.dmd_wait(2)
    case.beats(case.symbol(channel(paths, 0.4)))
    case.beats(case.symbol(channel(paths, 0.8)))
    sequence.append("dmd: symbol 3 (copy of job 1; a first symbol after the LEAK write), then at once symbol 4")

    case.end_job()
    case.wait_packets()
    case.start()
    case.handshake(3)
    case.dmd_wait(3)
    case.beats(case.symbol(channel(paths, 1.2)))
    sequence.append("host: wait for the end of job 1, start (job 2), status, mark 3; dmd: symbol 5 (copy of job 2)")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 2")

    first, second, third = case.model.jobs
    assert first["reason"] == 1 and len(first["echoes"]) == 3, first
    assert second["reason"] == 1 and 3 < len(second["echoes"]) < 16, second
    assert third["reason"] == 1 and 3 < len(third["echoes"]) < 16, third
    return case, sequence


def case_backtoback():
    case = Case("backtoback", "-",
                "Back-to-back symbols of 4089 to 4095 subcarriers, copy with the pipeline full",
                "Back-to-back symbols of every length from 4089 to 4095 subcarriers, with no idle\n"
                "cycle between them, averaged into the snapshot. The copy of the job starts 16\n"
                "subcarriers after the demodulator is released, so the last bins of the symbol are\n"
                "still in the capture pipeline when first arrives. The channel turns from symbol to\n"
                "symbol so that a lost or misplaced snapshot write changes the reports.", 4)
    paths = threshold_paths()
    sequence = []

    case.load_tables()
    case.write(0, 0x0010_0000)
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x100000, status, mark 1")

    case.dmd_wait(1)
    turn = 0
    case.beats(case.symbol(channel(paths, turn)))
    for length in range(4089, 4095):
        turn += 0.35
        case.beats(case.symbol(channel(paths, turn), length))
    turn += 0.35
    last = case.symbol(channel(paths, turn), 4095)
    case.beats(last[:-16])
    sequence.append("dmd: symbol of 4096, then 4089, 4090, ..., 4094 and the first 4079 of 4095, no gaps")

    # outlast the stream by about 14 percent before the start
    stream = case.dmd_time - case.marks[1]
    idle = int(math.ceil(stream * 1.14 / CORE_PER_HOST))
    case.host_idle(idle)
    case.start()
    case.handshake(2)
    sequence.append(f"host: idle {idle} host_clk cycles (the stream takes about {int(stream)} core_clk "
                    "cycles), start (job 0), status, mark 2")

    case.dmd_wait(2)
    case.beats(last[-16:])
    turn += 0.35
    case.beats(case.symbol(channel(paths, turn)))
    sequence.append("dmd: last 16 subcarriers of the 4095 symbol, then at once a symbol of 4096 (copy)")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 0")
    case.notes.append("The host idle relies on core_clk at 80 MHz and host_clk at 50 MHz.")
    return case, sequence


def case_reload():
    case = Case("reload", "-",
                "Table reloads right after a start are held; job 0 uses the old tables, job 1 the new",
                "Both tables are reloaded with other contents right after a start. The loads are held\n"
                "until job 0 ends, so job 0 uses the old tables exactly and job 1 the new ones\n"
                "(twiddles scaled by 0.999, kernel computed for bins 0 to 1799).", 5)
    h = channel(threshold_paths())
    sequence = []

    case.load_tables()
    case.write(0, 0x0004_0000)
    case.handshake(1)
    case.dmd_wait(1)
    case.beats(case.symbol(h))
    sequence.append("host: both tables, THRESHOLD = 0x40000, status, mark 1; dmd: symbol 0")

    case.start()
    case.handshake(2)
    case.dmd_wait(2)
    case.beats(case.symbol(h))
    sequence.append("host: start (job 0), status, mark 2; dmd: symbol 1 (copy of job 0)")

    case.load_tables(twiddle_table(0.999), kernel_table(range(1800)))
    case.start()
    case.status()
    sequence.append("host: both table loads, start (job 1), status; all held until job 0 ends")

    case.end_job()
    case.wait_packets()
    case.mark(3)
    case.dmd_wait(3)
    case.beats(case.symbol(h))
    sequence.append("host: wait for the status reply after the end of job 0, mark 3; dmd: symbol 2 (copy)")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 1")
    return case, sequence


def case_errors():
    case = Case("errors", "-",
                "Error codes 0x01 to 0x04, loaded flags, status replies, then a job",
                "Every error code and the status flags after each step, then a job that shows that\n"
                "no refused packet had an effect.", 6)
    sequence = []
    twiddles = twiddle_table()
    kernel = kernel_table()

    def note(text):
        sequence.append(f"host: {text}")

    case.status()
    note("status (flags 0x20 from power-up, job 0)")
    case.start()
    note("start before any table: error 0x01")
    case.packet([0x5500_0000])
    note("type 0x55, one word: error 0x02")
    case.packet([0x7712_3456, 1, 2])
    note("type 0x77, three words: error 0x02, the rest dropped")
    case.packet([TYPE_WRITE << 24])
    note("configuration write of one word: error 0x03")
    case.packet([TYPE_WRITE << 24, 0, 0])
    note("THRESHOLD write of three words (value 0): error 0x03, no effect")
    case.write(2, 0)
    note("write to address 0x02: error 0x04")
    case.packet([TYPE_START << 24, 0])
    note("start of two words: error 0x03")
    case.packet([TYPE_STATUS << 24, 0])
    note("status request of two words: error 0x03")
    case.load(2, twiddles)
    note("load of table 2: error 0x04, the 256 data words dropped")
    case.packet([TYPE_LOAD << 24])
    note("table load of one word: error 0x03")

    case.load(0, twiddles)
    case.load(1, kernel)
    case.status()
    note("both tables, status (flags 0x2C)")
    case.packet([(TYPE_LOAD << 24) | (1 << 16)] + kernel[:100])
    case.status()
    note("kernel load ending after 100 data words: error 0x03, status (flags 0x24)")
    case.packet([TYPE_LOAD << 24] + twiddles + [0], last_at=257)
    case.status()
    note("twiddle load of 257 data words: error 0x03, status (flags 0x20)")
    case.start()
    note("start: error 0x01")

    case.load(0, twiddles)
    case.load(1, kernel)
    case.write(0, 0x0004_0000)
    case.start()
    case.handshake(1)
    note("both tables, THRESHOLD = 0x40000, start (job 0), status (flags 0x3D), mark 1")

    h = channel(threshold_paths())
    case.dmd_wait(1)
    case.beats(case.symbol(h))
    case.beats(case.symbol(h))
    sequence.append("dmd: symbol 0, symbol 1 (its first ends the first whole symbol and starts the copy)")

    case.end_job()
    case.wait_packets()
    case.status()
    case.wait_packets()
    note("wait for the end of job 0, status (flags 0x0E, job 1)")
    return case, sequence


def case_shortfirst():
    case = Case("shortfirst", "-",
                "Start at once after reset, stray subcarriers, short first symbol over the cleared snapshot",
                "A start right after reset waits for one whole symbol. Subcarriers before the first\n"
                "first are ignored, and the short first symbol (2600 subcarriers) leaves bins 1300\n"
                "to 2047 at zero from the clear after reset. The kernel is computed for bins 0 to\n"
                "1299.", 7)
    h = channel([(0.35, 30.25, 0.5), (0.2, 512.5, -1.0), (0.1, 1024.875, 2.0)])
    sequence = []

    case.load_tables(kernel=kernel_table(range(1300)))
    case.write(0, 0x0010_0000)
    case.start()
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x100000, start (job 0), status (flags 0x3D), mark 1")

    case.dmd_wait(1)
    stray = case.symbol(h, 37)
    stray[0] &= ~(1 << 47)
    case.beats(stray)
    case.beats(case.symbol(h, 2600))
    case.beats(case.symbol(h))
    sequence.append("dmd: 37 subcarriers without first, a symbol of 2600, a symbol of 4096 (copy)")

    case.end_job()
    case.wait_packets()
    case.status()
    case.wait_packets()
    sequence.append("host: wait for the end of job 0, status (flags 0x0E, job 1)")
    return case, sequence


def leak_case(reset_leak, written_leak):
    case = Case("leak", "-",
                "LEAK reset value 3 on the second symbol after reset, LEAK = 2 from the next first symbol",
                "With no LEAK write, symbols A and B after reset give the snapshot H_A (job 0), then\n"
                "H_A + ((H_B - H_A) >> 3) (job 1). A LEAK write of 2 makes symbol C a first symbol, so\n"
                "symbols C and D give H_C (job 2), then H_C + ((H_D - H_C) >> 2) (job 3). The channels\n"
                "of A and B, and of C and D, have their echoes at other delays, so every leak shift\n"
                "gives other reports.", 8)
    case.model.leak = case.model.symbol_leak = reset_leak
    symbol_a = channel([(0.30, 200.25, 0.4), (0.15, 777.5, -1.2), (0.08, 1333.125, 2.0)])
    symbol_b = channel([(0.60, 1020.75, 1.0), (0.25, 480.375, -0.5)])
    symbol_c = channel([(0.35, 60.625, -0.7), (0.12, 1500.5, 1.5)])
    symbol_d = channel([(0.50, 900.0, 0.9), (0.20, 1750.25, -2.1)])
    sequence = []

    case.load_tables()
    case.write(0, 0x0004_0000)
    case.start()
    case.handshake(1)
    sequence.append("host: both tables, THRESHOLD = 0x40000, start (job 0), status (flags 0x3D), mark 1")

    case.dmd_wait(1)
    case.beats(case.symbol(symbol_a))
    case.beats(case.symbol(symbol_b))
    sequence.append("dmd: symbol A, symbol B (its first starts the copy of job 0 on H_A)")

    case.end_job()
    case.wait_packets()
    case.write(1, written_leak)
    case.start()
    case.handshake(2)
    sequence.append(f"host: wait for the end of job 0, LEAK = {written_leak}, start (job 1), status, mark 2")

    case.dmd_wait(2)
    case.beats(case.symbol(symbol_c))
    sequence.append("dmd: symbol C (copy of job 1 on H_A + ((H_B - H_A) >> 3); the first symbol after "
                    "the LEAK write)")

    case.end_job()
    case.wait_packets()
    case.start()
    case.handshake(3)
    case.dmd_wait(3)
    case.beats(case.symbol(symbol_d))
    sequence.append("host: wait for the end of job 1, start (job 2), status, mark 3; "
                    "dmd: symbol D (copy of job 2 on H_C)")

    case.end_job()
    case.wait_packets()
    case.start()
    case.handshake(4)
    case.dmd_wait(4)
    case.beats(case.symbol(symbol_c))
    sequence.append("host: wait for the end of job 2, start (job 3), status, mark 4; "
                    "dmd: symbol E (copy of job 3 on H_C + ((H_D - H_C) >> 2))")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 3")
    return case, sequence


def job_figures(case):
    return [(job["exponent"], job["echoes"], job["reason"]) for job in case.model.jobs]


def case_leak():
    case, sequence = leak_case(LEAK_RESET, 2)
    figures = job_figures(case)
    for job in case.model.jobs:
        assert 0 < len(job["echoes"]) < 16 and job["reason"] == 1, job

    # any other leak shift must change the reports of jobs 1 and 3
    for other in range(8):
        if other != LEAK_RESET:
            assert job_figures(leak_case(other, 2)[0])[1] != figures[1], f"LEAK reset {other}"
        if other != 2:
            assert job_figures(leak_case(LEAK_RESET, other)[0])[3] != figures[3], f"LEAK = {other}"
    case.notes.append("The generator checks that a LEAK reset value other than 3 changes the reports of\n"
                      "job 1, and that a written LEAK value other than 2 changes those of job 3.")
    return case, sequence


def case_lostreply():
    case = Case("lostreply", "-",
                "Status bit 5 set by each error code and read by one status reply, never set by accepted packets",
                "Status bit 5 after power-up, after a refused packet of each error code and after two in\n"
                "a row: the next status reply reads it as 1 and the one after as 0. Configuration\n"
                "writes, table loads, starts, status requests and a job leave it at 0, and an error\n"
                "before a job's copy is still read as 1 after the job's reports.", 9)
    h = channel(threshold_paths())
    sequence = []

    def note(text):
        sequence.append(f"host: {text}")

    def two_status(flags):
        case.status()
        case.status()
        return f"status twice (flags 0x{flags | 0x20:02X}, then 0x{flags:02X})"

    note(two_status(0x00) + " after power-up")
    case.start()
    note("start before any table: error 0x01, " + two_status(0x00))
    case.packet([0x5500_0000])
    note("type 0x55: error 0x02, " + two_status(0x00))
    case.packet([TYPE_STATUS << 24, 0])
    note("status request of two words: error 0x03, " + two_status(0x00))
    case.write(2, 0)
    note("write to address 0x02: error 0x04, " + two_status(0x00))
    case.packet([0x6600_0000])
    case.packet([(TYPE_LOAD << 24) | (3 << 16), 0], last_at=1)
    note("type 0x66, then a load of table 3: errors 0x02 and 0x04 in a row, " + two_status(0x00))

    case.write(0, 0x0010_0000)
    case.write(1, 3)
    case.load_tables()
    case.status()
    case.status()
    note("THRESHOLD = 0x100000, LEAK = 3, both tables, status twice (flags 0x0C)")
    case.start()
    case.status()
    case.status()
    case.wait_packets()
    case.mark(1)
    note("start (job 0), status twice (flags 0x1D), mark 1")

    case.dmd_wait(1)
    case.beats(case.symbol(h))
    case.beats(case.symbol(h))
    sequence.append("dmd: symbol 0, symbol 1 (copy of job 0)")

    case.end_job()
    case.wait_packets()
    case.status()
    case.start()
    case.packet([0x7700_0000])
    case.wait_packets()
    case.mark(2)
    note("wait for the end of job 0, status (flags 0x0E, job 1), start (job 1), type 0x77: error 0x02, mark 2")

    case.dmd_wait(2)
    case.beats(case.symbol(channel(threshold_paths(), 0.5)))
    sequence.append("dmd: symbol 2 (copy of job 1)")

    case.end_job()
    case.wait_packets()
    note("wait for the end of job 1, " + two_status(0x0E) + ", job 2")
    case.wait_packets()

    replies = [data for data, _ in case.model.out if data >> 24 == 0xA5]
    assert [(data >> 21) & 1 for data in replies] == [1, 0] * 6 + [0] * 5 + [1, 0], [hex(data) for data in replies]
    return case, sequence


# Seed table cases

def seed_entry_words(count):
    """Subcarrier values that show a change of 1 in each seed table entry.

    For each entry j and change d of +1 and -1, the reference words (ri, rq)
    whose reciprocal x1 that change alters, and for those the received
    values (xi, xq) of -96 to 96 whose Hi the change raises by exactly 1
    while Hq stays. Returns a dict keyed by (j, d) of the count of these with
    the least |Hi| + |Hq| (then the lowest ri, rq, xi, xq). Every reference
    word is tried, so an (j, d) that is absent alters no reciprocal.
    """
    span = np.arange(-96, 97)
    xi, xq = [grid.ravel() for grid in np.meshgrid(span, span, indexing="ij")]
    found = {}
    for ri in range(-64, 64):
        for rq in range(-64, 64):
            power = ri * ri + rq * rq
            if power == 0:
                continue
            shift, x1 = reciprocal(power)
            entry = ((power << shift) >> 8) & 31
            s = 23 - shift
            for change in (1, -1):
                with seed_changed(entry, change):
                    changed = reciprocal(power)[1]
                if changed == x1:
                    continue
                values = found.setdefault((entry, change), [])
                pi = xi * ri + xq * rq
                pq = xq * ri - xi * rq
                hi, hi2, hq, hq2 = [np.clip((p * x + (1 << (s - 1))) >> s, -32768, 32767)
                                    for p, x in ((pi, x1), (pi, changed), (pq, x1), (pq, changed))]
                for k in np.flatnonzero((hi2 - hi == 1) & (hq2 == hq)):
                    values.append((abs(int(hi[k])) + abs(int(hq[k])), ri, rq, int(xi[k]), int(xq[k])))
    for key, values in found.items():
        assert len(values) >= count, f"SEED[{key[0]}] {key[1]:+d}: only {len(values)} subcarriers"
    return {key: [value[1:] for value in sorted(values)[:count]] for key, values in found.items()}


class seed_changed:
    """Change seed table entry j by d inside a with block."""

    def __init__(self, entry, change):
        self.entry = entry
        self.change = change

    def __enter__(self):
        SEED[self.entry] += self.change

    def __exit__(self, *_):
        SEED[self.entry] -= self.change


def case_reciprocal():
    groups = seed_entry_words(4)
    case = Case("reciprocal", "-",
                "A change of 1 in any seed table entry that a reference word can show changes the reports",
                f"The first symbol after reset carries, in bins 0 to {4 * len(groups) - 1}, four subcarriers for\n"
                "each seed table entry j and each change of +1 and -1 of SEED[j] that alters the\n"
                "reciprocal of some reference word: each subcarrier's Hi rises by exactly 1 under\n"
                "that change, and Hq stays. The other bins stay at zero from the clear after reset,\n"
                "and every |H| is small, so the transform makes no block floating point shift and a\n"
                "change of 1 in one bin moves every tap.", 10)
    words = []
    for key in sorted(groups):
        assert len(groups[key]) == 4, key
        for ri, rq, xi, xq in groups[key]:
            words += [(xi & 0xFFFF) | ((xq & 0xFFFF) << 16) | ((ri & 0x7F) << 32) | ((rq & 0x7F) << 39), 0]
    words[0] |= 1 << 47
    sequence = []

    case.load_tables()
    case.start()
    case.handshake(1)
    sequence.append("host: both tables, start (job 0), status (flags 0x1D), mark 1")

    case.dmd_wait(1)
    case.beats(words)
    copy = [0] * 4096
    copy[0] = 1 << 47
    case.beats(copy)
    sequence.append(f"dmd: a symbol of {len(words)} subcarriers (the bins above, odd subcarriers zero),")
    sequence.append("     a symbol of 4096 zero subcarriers (copy)")

    case.end_job()
    case.wait_packets()
    sequence.append("host: wait for the end of job 0")

    # the job's reports change under each change of one entry that has
    # subcarriers here; seed_entry_words tried every reference word, so the
    # other changes alter no reciprocal
    def snapshot():
        bins = [response(signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 7), signed(word >> 39, 7))[1]
                for word in words[::2]]
        return bins + [(0, 0)] * (BINS - len(bins))

    job = case.model.jobs[0]
    figures = (job["exponent"], job["echoes"], job["reason"])
    assert job["exponent"] == 0 and len(job["echoes"]) == 16, job
    assert run_job(snapshot(), case.model.coef, job["threshold"]) == figures
    for change in sorted(groups):
        with seed_changed(*change):
            assert run_job(snapshot(), case.model.coef, job["threshold"]) != figures, change
    hidden = [(j, d) for j in range(32) for d in (1, -1) if (j, d) not in groups]
    case.notes.append("The generator checks that the reports of job 0 change under each of the "
                      f"{len(groups)} changes\n"
                      "of one seed table entry by +1 or -1 that have subcarriers here. The other changes,\n"
                      + ", ".join(f"SEED[{j}] {d:+d}" for j, d in hidden) + ", alter the reciprocal of no reference\n"
                      "word (ri and rq of -64 to 63), so no input shows them.")
    return case, sequence


CASES = {
    "workload": case_workload,
    "phases": case_phases,
    "threshold": case_threshold,
    "backtoback": case_backtoback,
    "reload": case_reload,
    "errors": case_errors,
    "shortfirst": case_shortfirst,
    "leak": case_leak,
    "lostreply": case_lostreply,
    "reciprocal": case_reciprocal,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=ROOT, help="folder of the cases (default tests/cases)")
    args = parser.parse_args()
    names = args.cases or list(CASES)

    index = ["# case  figure  description (written by model/gen_cases.py)"]
    for name in names:
        print(f"case {name}: generating", flush=True)
        case, sequence = CASES[name]()
        case.save(args.out, sequence)
        jobs = ", ".join(f"job {j['job']} {len(j['echoes'])} echoes" for j in case.model.jobs)
        print(f"case {name}: {case.model.packets()} packets, {jobs}, about {case.cycles()} cycles", flush=True)
        index.append(f"{name}  {case.figure}  {case.line}")
    if not args.cases:
        with open(os.path.join(args.out, "cases.txt"), "w") as f:
            f.write("\n".join(index) + "\n")


if __name__ == "__main__":
    main()
