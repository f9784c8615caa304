PNM echo locator interface
==========================

The block takes the subcarrier stream of the OFDM demodulator on ``core_clk``,
averages a 2048-bin channel response, transforms it to a 2048-tap impulse
response and reports up to 16 echoes on a 32-bit packet port on ``host_clk``.
This document gives everything that can be seen at the ports: the port
timing, the packets, the registers and the arithmetic of every reported
figure. A model that follows it bit for bit lives in ``model/``.

It describes release 3.2, which is rated for ``core_clk`` up to 90 MHz.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Edge
     - Notes
   * - ``core_clk``
     - 1
     - in
     -
     - west
     - up to 90 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - west
     - active low
   * - ``dmd_valid``
     - 1
     - in
     - ``core_clk``
     - west
     - input delay 5.0 ns
   * - ``dmd_ready``
     - 1
     - out
     - ``core_clk``
     - west
     - driven by a register, output delay 5.5 ns
   * - ``dmd_data``
     - 48
     - in
     - ``core_clk``
     - west
     - fields below
   * - ``host_clk``
     - 1
     - in
     -
     - north
     - 50 MHz, asynchronous to ``core_clk``
   * - ``host_rst_n``
     - 1
     - in
     - async
     - north
     - active low
   * - ``pkt_in_valid``, ``pkt_in_last``
     - 1, 1
     - in
     - ``host_clk``
     - north
     - 9 ns input delay at the ``host_clk`` pin
   * - ``pkt_in_data``
     - 32
     - in
     - ``host_clk``
     - north
     -
   * - ``pkt_in_ready``
     - 1
     - out
     - ``host_clk``
     - north
     - driven by a register, 9 ns output delay
   * - ``pkt_out_valid``, ``pkt_out_last``
     - 1, 1
     - out
     - ``host_clk``
     - north
     - driven by registers
   * - ``pkt_out_data``
     - 32
     - out
     - ``host_clk``
     - north
     -
   * - ``pkt_out_ready``
     - 1
     - in
     - ``host_clk``
     - north
     -
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     -
     - south
     - both low in normal operation
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - per chain
     - south
     - chains 0 to 13 on ``core_clk``, 14 and 15 on ``host_clk``

Both streams follow the usual valid/ready rule: a word moves on a rising
clock edge at which both valid and ready are high. A sender must hold its
word until it moves. ``pkt_out_last`` is low whenever ``pkt_out_valid`` is
low, in reset too.

Demodulator stream
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - received I
     - signed
   * - [31:16]
     - received Q
     - signed
   * - [38:32]
     - reference I
     - signed, 7 bits
   * - [45:39]
     - reference Q
     - signed, 7 bits
   * - [46]
     - exclude
     - 1 marks a subcarrier that must not be used
   * - [47]
     - first
     - 1 on the first subcarrier of a symbol

The demodulator's nominal scaling puts a reference point of value r at about
256 r, so an ideal channel gives a response near 2^14.

Capture
-------

Subcarriers are counted from the one that carries ``first`` (index n = 0).
Subcarriers that arrive after a core reset and before the first ``first``
are ignored, as are those with n of 4096 or more. Only even subcarriers are
kept, so subcarrier n gives bin b = n / 2 (0 to 2047). A symbol ends where
the next ``first`` arrives, and may hold fewer than 4096 subcarriers. Bins
beyond its end are left as they are.

For each kept subcarrier, with received value (xi, xq) and reference (ri, rq):

* reference power ``E = ri*ri + rq*rq`` (0 to 8192);
* product with the reference conjugate ``Pi = xi*ri + xq*rq`` and
  ``Pq = xq*ri - xi*rq`` (24-bit signed);
* reciprocal, for E > 0. Let z be the shift that sets bit 13 of
  ``En = E << z`` (z = 0 to 13). The seed is ``x0 = SEED[En[12:8]]`` with
  ``SEED[j] = floor(2^22 / (65 + 2j) + 1/2)``. One Newton-Raphson step
  gives ``t = (En * x0) >> 14``, ``e = 65536 - t`` and
  ``x1 = min(65535, (x0 * e) >> 15)``;
* scaled response, with ``s = 23 - z``:
  ``Hc = sat16((Pc * x1 + 2^(s-1)) >> s)`` for each of I and Q.

Here ``>>`` is an arithmetic shift (floor) and ``sat16`` clamps to -32768 to
32767. The 32-entry seed table is:

.. code-block:: text

   64528 62602 60787 59075 57456 55924 54471 53092
   51782 50534 49345 48210 47127 46091 45100 44151
   43240 42367 41528 40721 39946 39199 38480 37787
   37118 36472 35849 35246 34664 34100 33554 33026

The snapshot S holds one complex 16-bit value per bin. With L the ``LEAK``
register:

.. list-table::
   :header-rows: 1

   * - Case
     - First symbol
     - Later symbols
   * - exclude = 1, or E = 0
     - S = 0
     - S unchanged
   * - otherwise
     - S = H
     - ``Sc = Sc + ((Hc - Sc) >> L)`` for I and Q

The first symbol is the first whole symbol that starts after a core reset
or after a write to ``LEAK``. L and the first-symbol state are taken at each
symbol's ``first`` subcarrier and hold for the whole symbol. A ``first``
subcarrier that a copy or the stall below holds counts as arriving when
capture resumes with it, so a ``LEAK`` write or a start made meanwhile
applies to its symbol. The difference is 17 bits wide and the result always
lies between S and H, so no clamp is needed.

After a core reset the block clears the whole snapshot to zero in 512
cycles, with ``dmd_ready`` low. ``dmd_ready`` also falls, for at most 16
cycles, at the ``first`` subcarrier that ends a symbol of fewer than five
subcarriers, and holds that subcarrier until capture has written the short
symbol. The snapshot becomes valid at the ``first``
subcarrier that ends the first whole symbol after the reset, and a copy may
run at that same boundary. A ``LEAK`` write leaves it valid.

Working memory and transform
----------------------------

A job begins with the copy: at the symbol boundary that follows an accepted
start (and a valid snapshot), ``dmd_ready`` falls, the subcarrier that
carries ``first`` is held, the capture pipeline empties, and the snapshot is
copied to the working memory, bin b to position ``bitrev11(b)``. Capture
resumes with the held subcarrier when the copy ends, and goes on while the
transform and the extraction run. A copy holds ``dmd_ready`` low for at
most 533 cycles.

The transform is a 2048-point radix-2 decimation-in-time inverse FFT in
place, in 11 passes p = 0 to 10. Pass p pairs positions i and
``i + 2^p`` for every i whose bit p is 0, with twiddle index
``m = (i mod 2^p) * 2^(10-p)`` and twiddle ``W = exp(+j 2 pi m / 2048)``.
The output is in natural order: position n holds tap n.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Over a set of words, flag g2 is set if some I or Q part lies outside
-2^13 to 2^13 - 1, and g1 if some part lies outside -2^14 to 2^14 - 1. The
shift of the next pass is 2 if g1, 1 if only g2, and 0 otherwise. The flags
of the copied snapshot give the shift of pass 0, those of pass p's outputs
the shift of pass p + 1. The block exponent X is the sum of the 11 shifts
(0 to 22), so the true inverse transform is the stored value times 2^X.

Butterfly
~~~~~~~~~

For the pair (u, v) with twiddle (Wc, Ws) and shift s, with
``t = W * v`` as exact integers
(``tre = Wc*vre - Ws*vim``, ``tim = Wc*vim + Ws*vre``) and
``r = 2^(14+s)``:

* ``u' = sat16((u * 2^15 + t + r) >> (15 + s))``
* ``v' = sat16((u * 2^15 - t + r) >> (15 + s))``

for I and Q alike. The shift rule keeps every result in range, so the clamp
never acts on a valid transform.

Twiddles
~~~~~~~~

Coefficient word r (0 to 255) of the twiddle table holds
``C[r] = min(32767, floor(32768 cos(2 pi r / 2048) + 1/2))`` in bits [15:0]
and ``S[r] = floor(32768 sin(2 pi r / 2048) + 1/2)`` in bits [31:16]. The
45-degree value 23170 is a constant in the block. With octant
``o = m[9:8]`` and ``r = m[7:0]``:

.. list-table::
   :header-rows: 1

   * - o
     - (Wc, Ws), r > 0
     - r = 0
   * - 0
     - (C[r], S[r])
     - (C[0], S[0])
   * - 1
     - (S[256-r], C[256-r])
     - (23170, 23170)
   * - 2
     - (-S[r], C[r])
     - (-S[0], C[0])
   * - 3
     - (-C[256-r], S[256-r])
     - (-23170, 23170)

Extraction
----------

Extraction repeats the steps below until 16 echoes are reported or the
residual falls below the threshold. All tap indices are taken modulo 2048.

1. **Search.** ``mag(n) = hre^2 + him^2`` (unsigned) for every tap. The peak
   k is the lowest index with the largest ``mag``.
2. **Threshold.** If ``mag(k)`` is below the job's threshold, extraction
   ends with reason 1. A threshold of 0 always gives 16 echoes.
3. **Magnitudes.** A vectoring CORDIC runs on taps k - 1, k and k + 1
   (below) and gives each a raw magnitude A and an angle.
4. **Offset.** The side tap is k + 1 if ``A(k+1) > A(k-1)``, else k - 1
   (ties go to k - 1).
   With ``num = A(side)`` and ``den = A(k) + A(side)``, the quotient is
   ``q = min(31, floor(32 num / den))`` (0 if den is 0), computed by a
   five-step non-restoring division. The offset in eighths is
   ``a = min(4, (q + 2) >> 2)``, positive toward k + 1 and negative toward
   k - 1.
5. **Centre and phase.** An offset of +4/8 uses tap k + 1 as the centre
   with phase -4: its CORDIC figures, the correction of phase -4 and the
   kernel of phase -4 centred on k + 1. Otherwise the centre is c = k and the phase p is the
   offset. Phases run from -4 to +3, coded in three bits as ``p mod 8``.
6. **Report.** Delay, amplitude and phase of the echo go out in an echo
   report (below).
7. **Subtraction.** For j = 0 to 31, with ``n = c - 16 + j`` and kernel
   word ``K = K_p[j]``:
   ``h'(n) = sat16((h(n) * 2^14 - T + 2^13) >> 14)`` with ``T = h(c) * K``
   as an exact complex product, for j other than 16, and ``h'(c) = 0``.
   h(c) is the value read before any write of the window.

CORDIC
~~~~~~

The input (x, y) is the tap's (I, Q). If x < 0, the start is
(-x, -y, z = 32768), else (x, y, z = 0). Then for i = 0 to 15: if y >= 0,
``(x, y, z) = (x + (y >> i), y - (x >> i), z + ATAN[i])``, else
``(x - (y >> i), y + (x >> i), z - ATAN[i])``, all from the old values,
with z taken modulo 2^16. A is the final x and the angle is the final z,
in units of 2 pi / 65536.

.. code-block:: text

   ATAN = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Report figures
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Width
     - Definition
   * - delay
     - 14
     - ``(8c + p) mod 16384``, in eighths of a tap
   * - amplitude
     - 16
     - ``min(65535, (B * G + 2^13) >> 14)`` with
       ``B = (A(c) * 39797 + 2^15) >> 16``
   * - phase
     - 16
     - ``(angle(c) + PHI) mod 2^16``, units of 2 pi / 65536
   * - block exponent
     - 5
     - X of the transform; the echo's true amplitude is amplitude times 2^X

39797 is 2^16 divided by the CORDIC gain of 1.64676, rounded. G and PHI are
the correction of phase p, from the kernel's centre-tap word.

Coefficient memory
------------------

.. list-table::
   :header-rows: 1

   * - Words
     - Table
     - Bits [31:16]
     - Bits [15:0]
   * - 0 to 255
     - twiddles
     - S[r], signed Q1.15
     - C[r], signed Q1.15
   * - 256 + 32p + j, j other than 16
     - kernel of phase p, tap j
     - imaginary part, signed Q2.14
     - real part, signed Q2.14
   * - 256 + 32p + 16
     - correction of phase p
     - PHI, angle in units of 2 pi / 65536
     - G, unsigned Q2.14

Kernel phase p (p mod 8 in the address) describes an echo at p/8 of a tap
from the centre tap c. Tap j lies at c - 16 + j, and its value is the
echo's response there divided by its response at the centre. The centre
word holds the inverse of the unnormalized centre response instead: G is
its gain and PHI its angle, so that a report gives the echo's own
amplitude and phase.

Packets
-------

Every packet is a run of words that ends with ``last``. Bits [31:24] of the
first word give its type.

Inbound
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Words
     - First word
     - Then
   * - 0x10
     - configuration write
     - 2
     - ``{0x10, address[7:0], 16'h0}``
     - the 32-bit value
   * - 0x20
     - table load
     - 257
     - ``{0x20, table[7:0], 16'h0}``, table 0 twiddles, 1 kernel
     - 256 data words, in address order
   * - 0x30
     - start
     - 1
     - ``{0x30, 24'h0}``
     -
   * - 0x40
     - status request
     - 1
     - ``{0x40, 24'h0}``
     -

Bits of a first word that the table leaves at zero are ignored. A refused
packet gets one error reply, judged in this order:

#. an unknown type (0x02), or an unknown register address or table number
   (0x04), on the first word, after which the packet is dropped through its
   ``last``;
#. a wrong length (0x03), on the word with an early ``last``, or on the
   word where a missing ``last`` was due, after which words are dropped
   through the next ``last``;
#. a refused start (0x01), only for a start of the right length.

A refused packet has no other effect, except that a table load leaves that
table's loaded flag clear once it reached its first data word. Data words
before the fault are written to the coefficient memory but cannot be used
while the flag is clear, and the extra words of a long load are dropped.

Outbound
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Packet
     - Words
   * - 0xE1
     - echo report
     - 3: ``{0xE1, job[7:0], 3'b0, X[4:0], 4'h0, index[3:0]}``,
       ``{amplitude[15:0], 2'b0, delay[13:0]}``,
       ``{phase[15:0], 16'h0}``
   * - 0xE2
     - job end
     - 1: ``{0xE2, job[7:0], count[7:0], 7'b0, reason}``, reason 0 for 16
       echoes and 1 for a residual below the threshold
   * - 0xA5
     - status
     - 1: ``{0xA5, flags[7:0], job[7:0], 8'h0}``
   * - 0xEE
     - error
     - 1: ``{0xEE, code[7:0], 8'h0, type[7:0]}``, type of the packet
       refused
   * - 0xEA
     - abort
     - 1: ``{0xEA, 24'hFF_FFFF}``, closes a packet cut by a core reset

No second or third word of an echo report can equal the abort word, since
its bits [15:14] and [15:0] are set, so a packet that ends in it is always a
cut one.

The job number is 0 after a core reset and steps, modulo 256, when a job's
job-end word is written. While busy, a status reply shows the running or
waiting job's number, and when idle the next job's. A status reply that
comes after a job's job-end word therefore reads idle (unless a later start
was accepted) and the stepped number, and one that comes before it reads
busy and the job's own number. In an echo report the
index is the echo's order in the job (0 to 15) and X is the job's block
exponent. The job-end count is the number of echo reports. Packets never
interleave.

.. list-table::
   :header-rows: 1

   * - Status flag
     - Meaning
   * - bit 0
     - busy, from an accepted start to its job-end word
   * - bit 1
     - snapshot valid
   * - bit 2
     - twiddle table loaded
   * - bit 3
     - kernel table loaded
   * - bit 4
     - start waiting for the copy, from the accepted start until the copy
       begins
   * - bit 5
     - error or lost reply since the last status
   * - bits 6 and 7
     - 0

Bit 5 is set when the block forms an error reply, of any code, and when
a host reset flushes the packet link, because the flush can drop a reply
that was formed or already written to the outbound FIFO. A status reply
reads it as bit 5, and the flag clears when that status reply is written
to the outbound FIFO, not when the host takes it. A second status request
right after the first therefore reads 0, even while ``pkt_out_ready`` is
held low and both replies wait in the FIFO. No packet is taken while a
reply waits to be written, so nothing can set the flag between the forming
of a status reply and its write. An accepted packet never sets it. A core
reset clears it.

.. list-table::
   :header-rows: 1

   * - Error code
     - Cause
   * - 0x01
     - start refused: a table is not loaded in full since the last core reset
   * - 0x02
     - unknown packet type
   * - 0x03
     - wrong packet length
   * - 0x04
     - unknown register address or table number

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``THRESHOLD``
     - [31:0]
     - 0x0001_0000
     - smallest ``mag(k)`` that is reported
   * - 0x01
     - ``LEAK``
     - [2:0]
     - 3
     - leak shift L of the snapshot average, taken at the next ``first``;
       a write makes the next whole symbol a first symbol

Only the bits shown are kept. The threshold is copied into the job when a
start is accepted, so a later write applies to the next job.

The first symbol after a core reset writes H directly whatever ``LEAK``
holds, so the reset value first acts on the second symbol. With no
``LEAK`` write, symbols A and B give the snapshot H_A, then
H_A + ((H_B - H_A) >> 3).

Operation and ordering
----------------------

The host loads both tables, sets the registers and sends start. A start is
refused with error 0x01 unless both tables were loaded in full since the
last core reset. An accepted start makes the block busy and is answered by
the job's echo reports and its job-end packet. The copy runs at the first
symbol boundary at which the snapshot is valid, so a start right after a
reset waits for one whole symbol. The block stays busy until the job-end
word is written.

A start whose word moves while the inbound FIFO is empty, no reply waits and
no job runs is accepted within 4 ``core_clk`` cycles. Its copy then begins,
once the snapshot is valid, at a ``first`` subcarrier that moves on the
demodulator port more than 4 ``core_clk`` cycles after the start's word
moved, at the latest at the first one that moves 6 cycles or more after.

Where requests meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - start or table load while busy
     - held, by its type alone, at its first word in the inbound FIFO
       until the job ends, so
       every later packet waits too and ``pkt_in_ready`` falls when the
       FIFO fills; a job never sees part of a load
   * - configuration write or status request while busy
     - acted on at once; a threshold write applies to the next job
   * - table write against coefficient reads
     - cannot meet, because loads are held while busy
   * - snapshot read and capture write on one bank
     - the read goes first; the write waits in a two-entry buffer, which
       also answers a read of the same bin
   * - read and write of one working-bank address
     - never in one cycle; the drain between passes and steps ensures it
   * - inbound FIFO full
     - ``pkt_in_ready`` low; no word is lost
   * - outbound FIFO full, or ``pkt_out_ready`` held low
     - the job stalls at its next report word and resumes when there is
       room; capture goes on
   * - status or error reply during a job
     - sent between two report packets
   * - a table's loaded flag
     - cleared by the first data word of a load into that table, set by
       its last

Resets
------

Both resets must be low together once at power-up, and both clocks must
run while a reset is low. No port accepts a transfer while any logic behind
it is in reset. A core reset closes every port on an edge of its own clock,
so the block and the sender always agree on which words moved.

A host reset closes the packet port at once: ``pkt_in_ready`` and
``pkt_out_valid`` fall as ``host_rst_n`` falls. The logic behind the port
takes the host reset at the next ``host_clk`` edge. An inbound word on offer
as ``host_rst_n`` falls is therefore written whole at that edge if
``pkt_in_ready`` was high before the fall, and otherwise not at all, and an
outbound word on offer is withdrawn. The host must keep ``pkt_in_valid``, ``pkt_in_last``,
``pkt_in_data`` and ``pkt_out_ready`` to their input timing while
``host_rst_n`` falls, as at any other time.

A core reset is caught even when it is shorter than a clock period. The
block closes ``dmd_ready`` on a ``core_clk`` edge within 4 cycles, then
closes ``pkt_in_ready`` and ``pkt_out_valid`` on a ``host_clk`` edge, and
only then resets the core logic behind them. The packet port closes at
most 4 ``core_clk`` and 4 ``host_clk`` cycles after ``core_rst_n`` falls
(130 ns at the nominal clocks), or at once if ``host_rst_n`` is low.
``dmd_ready`` stays low through the snapshot clear that follows a core
reset, and the packet port opens again once both sides of both FIFOs have
flushed, within 16 ``host_clk`` cycles after the later reset ends. Words
taken before the port closed are flushed with the rest, so after a core
reset the host should send its next packet only once ``pkt_in_ready`` has
fallen.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core alone
     - configuration back to its defaults, both table-loaded flags, the
       snapshot-valid flag and status bit 5 cleared, any job aborted, the
       snapshot cleared;
       both FIFOs flushed; the host side drops the rest of a cut inbound
       packet up to and including its ``last``, and closes a cut outbound
       packet with one abort word. A packet is cut when some of its words,
       but not its last, moved before the port closed; a packet whose first
       word had not moved is taken whole once the port opens
   * - host alone
     - both FIFOs are flushed, so the partial inbound packet, any whole
       packet waiting in the inbound FIFO and the rest of a report packet
       in flight are dropped, and status bit 5 is set; capture,
       configuration, tables and a running job are kept, and later reports
       go out in full. The flush reaches the core side at most 6
       ``host_clk`` cycles after ``host_rst_n`` falls, and until then the
       block goes on taking packets. A packet whose last word moved less
       than 6 ``host_clk`` cycles before ``host_rst_n`` fell, or was on
       offer as it fell, may still be acted on, and so may a start or load
       that a job end releases in that time, or a packet that the block can
       take because the outbound FIFO frees a place at the first
       ``host_clk`` edge after the fall, when ``pkt_out_ready`` is high
       there. Read the status after a host reset
   * - both
     - everything returns to its reset state

After both resets, as at power-up, the host reset's flush reaches the
core side once it has left reset, so the first status reply reads bit 5 as
1. This holds when both resets end together or the core
reset ends up to about 40 ns after the host reset. A core reset
that ends 60 ``host_clk`` cycles or more after the host reset ends after the
flush, and bit 5 then reads 0. Between the two, either value can be read,
so read the status once after power-up before you rely on bit 5.

A flush always happens on an edge of the domain that keeps running. Each
reset is held as a flush request until the other domain acknowledges its
flush, and both ends of both FIFOs stay closed, with pointers at zero, until
then.
