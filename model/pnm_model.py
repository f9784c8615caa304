# PNM echo locator reference model

from collections import deque

BINS = 2048
SUBCARRIERS = 4096
MAX_ECHOES = 16

SEED = [((1 << 23) + (65 + 2 * j)) // (2 * (65 + 2 * j)) for j in range(32)]
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_SCALE = 39797
TWIDDLE_45 = 23170

THRESHOLD_RESET = 0x0001_0000
LEAK_RESET = 3

TYPE_WRITE = 0x10
TYPE_LOAD = 0x20
TYPE_START = 0x30
TYPE_STATUS = 0x40
TYPE_REPORT = 0xE1
TYPE_JOB_END = 0xE2
TYPE_STATUS_REPLY = 0xA5
TYPE_ERROR = 0xEE
TYPE_ABORT = 0xEA

# Abort word that closes an outbound packet cut by a core reset
# A report's second word has bits [15:14] clear and its third word bits
# [15:0] clear, so neither can equal it.
ABORT_WORD = 0xEAFF_FFFF

ERROR_NOT_LOADED = 0x01
ERROR_TYPE = 0x02
ERROR_LENGTH = 0x03
ERROR_ADDRESS = 0x04

FLAG_BUSY = 0x01
FLAG_VALID = 0x02
FLAG_TWIDDLE = 0x04
FLAG_KERNEL = 0x08
FLAG_WAITING = 0x10
FLAG_LOST = 0x20


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev11(value):
    return int(format(value, "011b")[::-1], 2)


# Capture arithmetic

def reciprocal(power):
    shift = 0
    while (power << shift) < 8192:
        shift += 1
    normal = power << shift
    x0 = SEED[(normal >> 8) & 31]
    t = (normal * x0) >> 14
    error = 65536 - t
    x1 = min(65535, (x0 * error) >> 15)
    return shift, x1


def response(xi, xq, ri, rq):
    """Return (E, Hi, Hq) of one kept subcarrier, H is None when E is 0."""
    power = ri * ri + rq * rq
    if power == 0:
        return power, None
    pi = xi * ri + xq * rq
    pq = xq * ri - xi * rq
    shift, x1 = reciprocal(power)
    s = 23 - shift
    half = 1 << (s - 1)
    return power, (sat16((pi * x1 + half) >> s), sat16((pq * x1 + half) >> s))


# Transform

def bfp_shift(words):
    g1 = g2 = False
    for re, im in words:
        for part in (re, im):
            if part < -(1 << 14) or part > (1 << 14) - 1:
                g1 = True
            elif part < -(1 << 13) or part > (1 << 13) - 1:
                g2 = True
    if g1:
        return 2
    return 1 if g2 else 0


def coef_pair(word):
    return signed(word, 16), signed(word >> 16, 16)


def twiddle(coef, m):
    octant = (m >> 8) & 3
    r = m & 255
    if octant == 0:
        return coef_pair(coef[r])
    if octant == 2:
        c, s = coef_pair(coef[r])
        return -s, c
    if r == 0:
        return (TWIDDLE_45, TWIDDLE_45) if octant == 1 else (-TWIDDLE_45, TWIDDLE_45)
    c, s = coef_pair(coef[256 - r])
    return (s, c) if octant == 1 else (-c, s)


def butterfly(u, v, w, shift):
    wc, ws = w
    tre = wc * v[0] - ws * v[1]
    tim = wc * v[1] + ws * v[0]
    rnd = 1 << (14 + shift)
    top = 15 + shift
    upper = (sat16((u[0] * 32768 + tre + rnd) >> top), sat16((u[1] * 32768 + tim + rnd) >> top))
    lower = (sat16((u[0] * 32768 - tre + rnd) >> top), sat16((u[1] * 32768 - tim + rnd) >> top))
    return upper, lower


def copy_snapshot(snapshot):
    work = [None] * BINS
    for b in range(BINS):
        work[bitrev11(b)] = snapshot[b]
    return work


def transform(work, coef):
    """Run the 11 passes in place and return the block exponent X."""
    shift = bfp_shift(work)
    exponent = 0
    for p in range(11):
        exponent += shift
        span = 1 << p
        for i in range(BINS):
            if i & span:
                continue
            m = (i & (span - 1)) << (10 - p)
            work[i], work[i + span] = butterfly(work[i], work[i + span], twiddle(coef, m), shift)
        shift = bfp_shift(work)
    return exponent


# Extraction arithmetic

def cordic(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        z &= 0xFFFF
    return x, z


def divide(num, den):
    """Five-step non-restoring division giving min(31, floor(32 num / den))."""
    if den == 0:
        return 0
    rem = num
    quotient = 0
    for _ in range(5):
        rem = 2 * rem - den if rem >= 0 else 2 * rem + den
        quotient = (quotient << 1) | (1 if rem >= 0 else 0)
    return quotient


def subtract(taps, centre, kernel):
    hre, him = taps[centre]
    for j in range(32):
        n = (centre - 16 + j) % BINS
        if j == 16:
            taps[n] = (0, 0)
            continue
        kre, kim = kernel[j]
        tre = hre * kre - him * kim
        tim = hre * kim + him * kre
        taps[n] = (sat16((taps[n][0] * 16384 - tre + 8192) >> 14),
                   sat16((taps[n][1] * 16384 - tim + 8192) >> 14))


def extract(taps, coef, threshold):
    """Return (echoes, reason); each echo is a dict of the report figures."""
    echoes = []
    while len(echoes) < MAX_ECHOES:
        mags = [re * re + im * im for re, im in taps]
        peak = max(mags)
        k = mags.index(peak)
        if peak < threshold:
            return echoes, 1

        # magnitudes of the peak and its neighbours
        below, above = (k - 1) % BINS, (k + 1) % BINS
        rotated = {n: cordic(*taps[n]) for n in (below, k, above)}

        # fractional offset in eighths
        if rotated[above][0] > rotated[below][0]:
            side, num = 1, rotated[above][0]
        else:
            side, num = -1, rotated[below][0]
        quotient = divide(num, rotated[k][0] + num)
        offset = side * min(4, (quotient + 2) >> 2)
        if offset == 4:
            centre, phase = above, -4
        else:
            centre, phase = k, offset

        # report figures with the phase correction
        word = coef[256 + 32 * (phase % 8) + 16]
        gain, angle_fix = word & 0xFFFF, word >> 16
        magnitude, angle = rotated[centre]
        scaled = (magnitude * CORDIC_SCALE + 32768) >> 16
        echoes.append({
            "peak": k,
            "mag": peak,
            "quotient": quotient,
            "centre": centre,
            "phase": phase,
            "delay": (8 * centre + phase) % 16384,
            "amplitude": min(65535, (scaled * gain + 8192) >> 14),
            "angle": (angle + angle_fix) % 65536,
            "cordic": magnitude,
        })

        kernel = [coef_pair(coef[256 + 32 * (phase % 8) + j]) for j in range(32)]
        subtract(taps, centre, kernel)
    return echoes, 0


def run_job(snapshot, coef, threshold):
    taps = copy_snapshot(snapshot)
    exponent = transform(taps, coef)
    echoes, reason = extract(taps, coef, threshold)
    return exponent, echoes, reason


# Packet-level block

def report_words(job, exponent, index, echo):
    """Three words of the echo report of one echo."""
    return [(TYPE_REPORT << 24) | (job << 16) | (exponent << 8) | index,
            (echo["amplitude"] << 16) | echo["delay"],
            echo["angle"] << 16]


class OrderError(Exception):
    pass


class Block:
    """Both domains after a reset; call the dmd and host methods in causal order.

    lost is status bit 5 at the start. Both resets set it, as at power-up,
    because the host reset's flush reaches the core side after it has left
    reset; a core reset that ends after that flush leaves it clear.
    """

    def __init__(self, lost=True):
        self.out = []
        self.stamps = []
        self.jobs = []
        self.now = 0.0
        self.snapshot = [(0, 0)] * BINS
        self.threshold = THRESHOLD_RESET
        self.leak = LEAK_RESET
        self.symbol_leak = LEAK_RESET
        self.coef = [0] * 512
        self.loaded = [False, False]
        self.valid = False
        self.in_symbol = False
        self.first_pending = True
        self.symbol_first = False
        self.index = 0
        self.job_number = 0
        self.lost = lost
        self.busy = False
        self.waiting = False
        self.running = False
        self.job_threshold = 0
        self.job_min_end = None
        self.last_boundary = None
        self.last_beat = None
        self.inbound = deque()
        self.state = "header"
        self.packet = None

    # outbound words

    def packets(self):
        return sum(1 for _, last in self.out if last)

    def _send(self, words, stamp=None):
        for i, word in enumerate(words):
            self.out.append((word & 0xFFFFFFFF, i == len(words) - 1))
        self.stamps.append(self.now if stamp is None else stamp)

    def _reply(self, words):
        if self.running:
            raise OrderError("a reply during a running job has no fixed place among the reports")
        self._send(words)

    def _error(self, code, kind):
        self._reply([(TYPE_ERROR << 24) | (code << 16) | kind])
        self.lost = True

    def _status(self):
        self._reply([(TYPE_STATUS_REPLY << 24) | (self.flags() << 16) | (self.job_number << 8)])
        self.lost = False

    def flags(self):
        return ((FLAG_BUSY if self.busy else 0) | (FLAG_VALID if self.valid else 0)
                | (FLAG_TWIDDLE if self.loaded[0] else 0) | (FLAG_KERNEL if self.loaded[1] else 0)
                | (FLAG_WAITING if self.waiting else 0) | (FLAG_LOST if self.lost else 0))

    # demodulator stream

    def dmd(self, data):
        """Take one subcarrier word; return True when it started a copy."""
        xi, xq = signed(data, 16), signed(data >> 16, 16)
        ri, rq = signed(data >> 32, 7), signed(data >> 39, 7)
        exclude = (data >> 46) & 1
        first = (data >> 47) & 1
        copied = False
        self.last_beat = self.now

        if first:
            if self.running and self.inbound and self.now > self.job_min_end - 2000:
                raise OrderError("symbol boundary near the end of a job while a packet is held")
            if self.in_symbol:
                self.valid = True
            if self.waiting and self.valid:
                self._copy()
                copied = True
            self.in_symbol = True
            self.symbol_first = self.first_pending
            self.symbol_leak = self.leak
            self.first_pending = False
            self.index = 0
            if self.valid:
                self.last_boundary = self.now
        elif not self.in_symbol:
            return False

        n = self.index
        self.index += 1
        if n >= SUBCARRIERS or n & 1:
            return copied
        b = n >> 1
        power, h = response(xi, xq, ri, rq)
        if exclude or h is None:
            if self.symbol_first:
                self.snapshot[b] = (0, 0)
            return copied
        if self.symbol_first:
            self.snapshot[b] = h
        else:
            si, sq = self.snapshot[b]
            self.snapshot[b] = (si + ((h[0] - si) >> self.symbol_leak),
                                 sq + ((h[1] - sq) >> self.symbol_leak))
        return copied

    def _copy(self):
        if self.job_min_end is not None:
            raise OrderError("copy while the previous job runs")
        exponent, echoes, reason = run_job(list(self.snapshot), self.coef, self.job_threshold)
        self.waiting = False
        self.running = True
        searches = len(echoes) + reason
        self.job_min_end = self.now + 512 + 11 * 512 + 1024 * searches
        stamp = self.now + 520 + 5720
        job = self.job_number
        for i, echo in enumerate(echoes):
            stamp += 1094
            self._send(report_words(job, exponent, i, echo), stamp)
        stamp += 1024 * reason + 100
        self._send([(TYPE_JOB_END << 24) | (job << 16) | (len(echoes) << 8) | reason], stamp)
        self.jobs.append({"job": job, "exponent": exponent, "echoes": echoes, "reason": reason,
                          "threshold": self.job_threshold, "copy": self.now, "end": stamp})

    def end_job(self):
        """Declare that the running job has written its job-end word."""
        if not self.running:
            raise OrderError("no running job to end")
        if self.last_boundary is not None and self.last_boundary > self.job_min_end - 2000:
            raise OrderError("symbol boundary too close to the earliest end of the job")
        self.now = max(self.now, self.jobs[-1]["end"])
        self.running = False
        self.busy = False
        self.job_min_end = None
        self.job_number = (self.job_number + 1) % 256
        self._drain()

    # packet port

    def host(self, data, last):
        self.inbound.append((data & 0xFFFFFFFF, bool(last)))
        self._drain()

    def host_reset(self):
        """Flush the packet link as a host reset alone does.

        The flush may drop replies and report words that are on their way out,
        which the model cannot tell, so the caller lets every packet out first.
        """
        if self.running:
            raise OrderError("a host reset during a running job cuts reports that the model keeps")
        self.inbound.clear()
        self.state = "header"
        self.packet = None
        self.lost = True

    def _drain(self):
        while self.inbound:
            data, last = self.inbound[0]
            if self.state == "header" and self.busy and (data >> 24) in (TYPE_LOAD, TYPE_START):
                return
            self.inbound.popleft()
            self._word(data, last)

    def _word(self, data, last):
        if self.state == "drop":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            self._header(data, last)
            return

        kind, select, count = self.packet
        count += 1
        self.packet = (kind, select, count)
        if kind == TYPE_WRITE:
            if not last:
                self._error(ERROR_LENGTH, kind)
                self.state = "drop"
                return
            if select == 0:
                self.threshold = data
            else:
                if self.last_beat is not None and self.last_beat > self.now - 1000:
                    raise OrderError("LEAK write may land inside a symbol")
                self.leak = data & 7
                self.first_pending = True
            self.state = "header"
            return

        index = count - 2
        if index == 0:
            self.loaded[select] = False
        self.coef[256 * select + index] = data
        if index == 255:
            if last:
                self.loaded[select] = True
                self.state = "header"
            else:
                self._error(ERROR_LENGTH, kind)
                self.state = "drop"
        elif last:
            self._error(ERROR_LENGTH, kind)
            self.state = "header"

    def _header(self, data, last):
        kind = data >> 24
        select = (data >> 16) & 0xFF
        if kind in (TYPE_WRITE, TYPE_LOAD):
            if select > 1:
                self._error(ERROR_ADDRESS, kind)
            elif last:
                self._error(ERROR_LENGTH, kind)
            else:
                self.packet = (kind, select, 1)
                self.state = "collect"
                return
        elif kind in (TYPE_START, TYPE_STATUS):
            if not last:
                self._error(ERROR_LENGTH, kind)
            elif kind == TYPE_STATUS:
                self._status()
            elif not all(self.loaded):
                self._error(ERROR_NOT_LOADED, kind)
            else:
                self._accept()
        else:
            self._error(ERROR_TYPE, kind)
        self.state = "header" if last else "drop"

    def _accept(self):
        if self.last_boundary is not None and self.last_boundary > 0.9 * self.now:
            raise OrderError("start accepted before a symbol boundary that the stimulus placed ahead of it")
        self.busy = True
        self.waiting = True
        self.job_threshold = self.threshold
