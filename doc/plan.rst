PNM echo locator design plan
============================

The PNM echo locator averages the channel response that the OFDM
demodulator measures, transforms it into an impulse response and reports
the strongest echoes of the cable plant. It is one flat level,
``pnm_echo``, in sky130_fd_sc_hd with nine 512x32 SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``), clocked at up to 90 MHz on ``core_clk``
with a 50 MHz packet port on ``host_clk``. The ports, packets, registers and
arithmetic are specified in the interface document. This plan gives the
units, memories, budgets, floorplan, power grid and clocking.

Units and data flow
-------------------

A job runs in three steps. The copy moves the snapshot into the working
banks in bit-reversed order. The transform runs 11 radix-2 passes in place.
Extraction then finds, measures, reports and removes one echo at a time.
Capture goes on throughout, except while the copy runs.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Rate
   * - capture
     - ``capture``, ``recip``, ``snap_wbuf``
     - keeps even subcarriers, forms the scaled response and the leaky
       average in the snapshot banks
     - one subcarrier a clock
   * - transform control
     - ``fft_ctrl``
     - copy, pass sequencing, twiddle fetch, drain between passes,
       extraction commands
     - 4 words a clock in the copy
   * - butterfly lanes
     - ``bfly_lane`` x LANES
     - radix-2 butterfly with block floating point, and the kernel
       subtraction
     - one butterfly a clock a lane
   * - bank crossbar
     - ``bank_xbar``
     - maps positions to banks and addresses, routes four reads and four
       writes a clock
     -
   * - peak search
     - ``peak_search``
     - two squared magnitudes a clock, pair compare, running maximum
     - two taps a clock
   * - extraction
     - ``extract``, ``cordic``, ``nr_divider``
     - loop control, offset, report figures
     - about 70 cycles an echo beyond the search
   * - host interface
     - ``host_if``
     - packet parser, registers, table loads, report packets
     - one word a clock
   * - clock-domain FIFOs
     - ``cdc_fifo`` x2
     - 8 words of 33 bits each way, Gray pointers
     -
   * - wrappers
     - ``sram_512x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - memories, clock gates and synchronizers
     -

Every multiplier is a radix-4 Booth multiplier with a carry-save tree
(Principles of Computer Organization: The Four Arithmetic Operations,
sections "Radix-4 Booth Algorithm" and "Wallace Tree Multiplier"), split
into two stages: partial products and the tree, a register, then the
carry-propagate adder. The reciprocal follows the Newton-Raphson step of
the same document (section "Newton-Raphson Division"), and the offset
divider the non-restoring method of From Paper and Pencil to Chip: The CPU
Divider Past and Present (section 3).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Role
     - Ports used
     - Word
   * - ``u_snap0`` to ``u_snap3``
     - snapshot, bin b in bank b[1:0] at address b[10:2]
     - port 0 only
     - ``{S_q, S_i}``
   * - ``u_work0`` to ``u_work3``
     - working banks of the transform and extraction
     - port 1 reads, port 0 writes
     - ``{h_q, h_i}``
   * - ``u_coef``
     - twiddles (words 0 to 255) and kernel (256 to 511)
     - port 0 table writes and lane 0 reads, port 1 lane 1 reads
     - ``{q, i}`` or ``{sin, cos}``

Each SRAM sits behind the ``sram_512x32`` wrapper, which holds a read
register right at the macro's output. The macro gives read data after the
falling edge, so that register gets half a cycle and has no logic in front
of it. A read is usable two cycles after its request register.

Working-bank mapping
~~~~~~~~~~~~~~~~~~~~

Position i (11 bits) lies in bank

* ``bank[0] = i[0] ^ i[2] ^ i[3] ^ i[4] ^ i[5] ^ i[6] ^ i[7] ^ i[8] ^ i[9]``
* ``bank[1] = i[1] ^ i[10]``

at address ``i[10:2]``. The mapping is linear over GF(2): bank(i) is the sum
of the columns c_k of the bits set in i, with c_0 = c_2 = ... = c_9 = 01
and c_1 = c_10 = 10. Two positions share a bank exactly when the columns of
the bits in which they differ sum to zero. Every access pattern is
conflict-free, as follows.

* **Address.** For fixed ``i[10:2]`` the bank is ``i[1:0]`` plus a
  constant, so each (bank, address) holds one position.
* **Copy.** The four bins 4a to 4a+3 go to positions that differ in bits 10
  and 9 (the bit reversal of bits 0 and 1). c_10 = 10 and c_9 = 01, so the
  four banks are distinct.
* **Transform pass p.** Lane 0 takes the pair (i, i ^ 2^p) and lane 1 the
  pair that differs from it in bit q, with q = 1 for p = 0 and 2 to 9, and
  q = 0 for p = 1 and 10. c_p and c_q are nonzero and distinct, so the four
  reads and the four writes of a cycle fall in four banks.
* **Search.** Taps n and n + 1 with n even differ in bit 0, and c_0 is
  nonzero.
* **Subtraction.** Taps n and n + 1 for any n, 2047 and 0 included, differ
  in bits 0 to t, where t is the number of trailing ones of n. The partial
  sums of the columns are 01, 11, 10, 11, 10, ... , 11 and, for t = 10,
  01. None is zero.

Reads use port 1 and writes port 0, so a read and a write never compete for
a port. A read and a write of one address never fall in one cycle, because
each pass, search and subtraction drains before the next begins and no step
reads a position after writing it.

Cycle budget
------------

The figure counts from the first copy read to the job-end word written into
the outbound FIFO, with ``pkt_out_ready`` high and 16 echoes found.

.. list-table::
   :header-rows: 1

   * - Step
     - LANES = 2
     - LANES = 1
   * - copy
     - 520
     - 520
   * - transform, 11 x (1024 / LANES + 8)
     - 5,720
     - 11,352
   * - extraction, 16 x (1,024 search + about 70)
     - 17,500
     - 17,800
   * - total
     - 23,740
     - 29,670
   * - limit
     - 45,000
     - 50,600

Cell budget
-----------

The plan's estimate rested on about 1,100 cells for a 16x16 Booth
carry-save multiplier with its final adder. The synthesized counts below
come from a run at ss_100C_1v60 on the approved cell list with each unit
kept as its own module, so that its cells can be counted. The flat
synthesis of the flow gives 33,152 cells in all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
   * - capture with reciprocal and write buffer
     - 7,700
     - 9,631
   * - transform control and crossbar
     - 3,000
     - 3,337
   * - butterfly lanes
     - 12,600
     - 9,901
   * - peak search
     - 5,800
     - 3,899
   * - extraction with its divider
     - 2,000
     - 2,583
   * - CORDIC
     - 1,500
     - 765
   * - host interface and packet ports
     - 1,500
     - 644
   * - clock-domain FIFOs
     - 1,200
     - 1,663
   * - wrappers, clock gates and reset control
     - 400
     - 509
   * - total at LANES = 2
     - 36,300
     - 32,932

LANES is 2. With one lane the same flow synthesizes 27,484 cells, so two
lanes (32,932) lie nearer the 38,000 of the requirements. Capture is larger
than planned because the three-stage scaling multipliers and the delay line
that carries the product to the reciprocal need about 500 more registers.

Floorplan
---------

The outline is a rectangle of 1.4:1. Its size follows from a starting
utilization of 45%: the standard-cell area after the scan swap, before the
clock tree and repair, over the placeable area, which is the core less the
macros and their 10 um halos. The macros stand in a 3 x 3 grid, 30 um from
the core edge. Columns count from the west and rows from the south.

The floorplan stage derives the outline from the synthesized netlist. In
the run recorded in ``runs/placement.rst`` (placement-5), 386,821 um2 of
cells after the swap of 6,758 flip-flops need 859,600 um2 of placeable area
at 45%. The nine macros with their halos take 9 x 703.1 x 436.54 um, or
2,762,360 um2, so the core needs about 3,622,000 um2, which at 1.4:1 is
2,252 um by 1,610 um. The result is:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,271.94 x 1,632 um
   * - core
     - 2,251.70 x 1,610.24 um (1.398:1)
   * - starting utilization after the swap
     - 45.09% (closure-10)
   * - channels between columns
     - 71 um
   * - channels between rows 1 and 2, and 2 and 3
     - 101.0 and 190.7 um (release 2.1; 114.8 and 176.9 um before)
   * - region densities at the first placement
     - 41.2% to 53.5% (closure-10), every region under 55%

The synthesized area is about 0.34 mm2 against the 0.55 mm2 of the first
estimate, so the core is some 150 um narrower than the plan's first figure
of 2,400 x 1,715 um, and the column channels are left with 71 um instead of
145 um. The outline is frozen at these figures, and later netlists are held
to it.

The row channels share their height by the logic that they hold. Capture
and its reciprocal, about 28% of the cells, sit between rows 1 and 2, where
the snapshot banks' port 0 faces, and are bounded there (below). Both
lanes, the crossbar, transform control, peak search and extraction sit
between rows 2 and 3, where the working banks' read ports face, and spread
into the column channels and the north strip. From release 2.1 the split
is 101.0 to 190.7 um, after the snapping of the macro rows; release 2.0
had 114.8 to 176.9 um. The plan's first split of 250 to 155, made when the
lanes were to sit in the lower channel, left the upper channel and the
column channel beside row 2 far over capacity (``runs/closure.rst``).

.. list-table::
   :header-rows: 1

   * - Row, column
     - Macro
     - Orientation
     - Pins that face the logic
   * - 1, 1
     - ``u_snap0``
     - R180
     - port 0 data up into the channel between rows 1 and 2, port 0
       control east into the channel between columns 1 and 2
   * - 1, 2 and 1, 3
     - ``u_snap1``, ``u_snap2``
     - MX
     - port 0 data up into the channel between rows 1 and 2, port 0
       control west into the column channel beside it
   * - 2, 3
     - ``u_snap3``
     - R0
     - port 0 data down into the channel between rows 1 and 2, control
       west into the channel between columns 2 and 3
   * - 2, 1 and 3, 1
     - ``u_work0``, ``u_work1``
     - R0, MX
     - ``dout1``, ``clk1``, ``addr1`` and ``csb1`` face the cross of the
       channel between rows 2 and 3 and the channel between columns 1 and 2
   * - 2, 2 and 3, 2
     - ``u_work2``, ``u_work3``
     - MY, R180
     - as for ``u_work0`` and ``u_work1``
   * - 3, 3
     - ``u_coef``
     - R180
     - read port 1 down into the channel between rows 2 and 3, port 0 up
       into the north strip for table writes

MX mirrors a macro top to bottom and MY east to west. In the first
floorplan ``u_work1`` stood in MY and ``u_work2`` in MX, which turned
their read ports to the north-west corner and to the channel between rows
1 and 2, away from the lanes, and ``u_snap1`` and ``u_snap2`` stood in MY,
which put their port 0 into the 30 um south strip. Every SRAM input is
driven from a buffer placed at its pin, clock pins aside.

Capture bound. From release 2.1 the first placements keep capture, its
reciprocal and the snapshot banks' read registers south of row 2 (the
channel between rows 1 and 2, the south strip and the channels and strips
beside row 1), and no other logic there; the spare stage takes the bound
off once its placements are done. Unbounded, the placer put lane 1 south
of row 2 in every draw of releases 1.3 and 2.0. The floorplan of release
2.1, the capacity budget that rated it and the candidates that were run
are in the section Floorplan of release 2.1.

The working banks' write ports stay on the far side from the lanes:
``u_work0`` and ``u_work2`` take their write data on their south edges, in
the channel between rows 1 and 2, and ``u_work1`` and ``u_work3`` on their
north edges, in the north strip. With the channel between rows 2 and 3
full, the placer puts lane 1's multipliers south of row 2 in every draw,
and the global route overflows where their wiring and the write data cross
row 2 (``runs/overflow_release20.rst``). Release 1.3's flow crowds the
same areas, and over ten draws each the two releases' figures differ by
about one standard error of their means, with a spread of about 1,500
between draws. Each bank has its read and write
ports on opposite edges, so no orientation turns both towards the lanes. A
wider channel between rows 2 and 3, with room for both lanes, needs a new
outline; it is untried.

The stream enters on the west edge at the height of the channel between
rows 1 and 2 and is registered at the edge. The packet pins and
``host_clk`` lie along the north edge on both sides of the channel between
columns 2 and 3, 13.8 um apart, inbound to the west and outbound to the
east, above the host interface and the FIFOs' host halves. Packed into the
71 um over that channel, their port buffers left 3,080 router violations.
Test pins are on the south edge.

Power grid
----------

The standard cells use met1 rails. met4 straps run north-south in the
channels and in the edge strips beside the macros, never over a macro.
met5 straps run east-west over the whole core and reach the macros' met4
supply pins by via4. The block's supply pins are its met5 straps, fed at
both ends on the west and east edges, where the chip top's straps continue.

The budget is 3% of 1.8 V, 54 mV, on each rail. With every SRAM at 4 mW
and the logic estimated at 30 mW at 80 MHz, the block draws about 66 mW,
or 37 mA on each rail. A met5 strap of width w fed at both ends of a length
L, with its share I of the current spread evenly along it, drops
``I R L / 8`` at its centre, with R = 0.0285 / w ohm per um. Over a core of
about 2,400 um by 1,715 um, straps of 3.2 um on a 100 um pitch (17 pairs)
carry about 2.2 mA each and drop 6 mV. The met4 straps take the current
from the rows to met5 over at most half a pitch, and the rails between two
met4 straps drop under 1 mV. The SRAMs draw from met5 through their own
pins. The rest of the budget covers the vias and the SRAMs' local share,
which the sign-off's drop analysis measures.

Clocks
------

``core_clk`` enters on the west edge beside the stream pins, and a
``clkbuf_16`` at the pin starts the tree. Every register sits behind at
most one clock gate: the lane, peak-search and capture-input gates take the
root clock, since their enables imply their unit's.

The tree is built in three parts. After detailed placement each clock gate
is copied once for each cluster of its registers, at most 24 pins within a
half-perimeter of 200 um, with its own enable and test enable, and each
SRAM clock pin gets a copy of its own; the ungated registers are grouped
the same way behind a stand-in buffer. From release 2.0 every copy and
stand-in drives its cluster's clock pins itself where the slew there stays
within the leaf slew aim of 0.22 ns at the slow corner on global routes
(section Clock power of release 2.0 gives the aim's reason); a copy over it
gets the smallest leaf buffer that holds it, and a stand-in takes the
smallest ``clkbuf`` (1 to 16) that holds it. Up to release 1.4 every root
drove a leaf buffer (``clkbuf_16``, or ``clkbuf_8`` for eight pins or
fewer) against a slew aim of 0.18 ns. An H-tree of inverters then carries
the clock from the pin to every local root: a root node on the pin's line
at the middle of the core drives the core's two halves, each node below
drives its box's four quarters, and a driver in each tile of 281 x 402 um
drives up to 24 roots. Nodes and tile drivers are sized from their loads
on global routes (``clkinv_4`` to ``clkinv_16``, or buffers of the same
sizes where the parity of the levels asks for one); a driver at the
largest size that would pass more than 0.35 ns shares its loads with a
second cell of its kind.

Roots that the clock reaches early first take a smaller size of their own
(``sdlclkp_4`` down to ``sdlclkp_1``, stand-ins down to ``clkbuf_1``) while
their slew stays under 40% of the aim, then get ``clkbuf_1`` pads, counted on
global routes of the tree and counted again on the routed wires. A root
gets pads only while its earliest sink lies more than the skew aim of
0.45 ns before the latest root without pads, and no padded root may end
later than 0.02 ns before that root. The aim leaves 0.15 ns of the 0.6 ns
limit for the change from global routes to extracted wires and for the
routed repair, and hold to the hold repair in the data paths. Up to
release 1.4 each root's latest sink was brought within 0.30 ns with
``clkbuf_8`` pads.

The stage budget at the slow corner:

===========================  ============
Stage                        Budget (ns)
===========================  ============
pin and trunk buffer         0.55
distribution to the tiles    1.6
clock gate                   0.45
leaf                         0.35
in all                       2.95
===========================  ============

The budget includes the routed wire of each stage. The plan aims at 3.0 ns
of insertion and 0.4 ns of skew against limits of 3.5 and 0.6 ns. The
routed tree of release 1.2's run of record reached 2.853 ns with 0.287 ns
of skew (``runs/signoff_release12.rst``), its distribution 1.55 ns from the
trunk's output to the tiles' (``runs/clock_leaves.rst``); release 2.0's
reaches 2.698 ns with 0.439 ns of skew and a derated spread of 0.635 ns
(``runs/signoff_release20.rst``), with the leaf stage shorter where a root
drives its registers itself.

``host_clk`` enters on the north edge and has a small tree over the host
halves of the FIFOs.

Clock gating is used throughout: one ``clock_gate`` (``sdlclkp``) for each
unit, SRAM group and enabled register group, with its test enable on
``scan_en``. Synthesis infers no further gates.

Resets and crossings
--------------------

The two clocks meet only in the packet FIFOs and the reset control. Each
FIFO passes Gray pointers through two-stage synchronizers, and the reset
control passes its flush requests and acknowledges as single levels in the
same way. Each reset port is caught by a synchronizer that asserts at once
and releases after two edges of its own clock.

Three reset domains share the host side: the port outputs, reset by a host
reset alone; the FIFO ends and the reset sequencer, reset only by both
resets together; and the core logic, which a core reset reaches through
registers. A register of one reset domain must not feed, through logic, a
register of another whose reset is asynchronous and asserted at another
time, or the second can take a changing value. The block keeps this rule
in two ways:

* The core resets (``core_unit_rst_n``, ``core_link_rst_n``) are driven from
  registers without a reset of their own, so a core reset enters the core
  logic on a ``core_clk`` edge, after the packet port has closed.
* A host reset clears the packet port's outputs at once, as the
  specification asks. Nothing that steers a FIFO pointer or a stored word
  reads those outputs. The port keeps its own copies of ready and of the
  offered word's valid and last, and these, the packet tracking and the
  reset control's open flag take the host reset from ``host_port_open``, a
  register that samples the port reset's synchronizer on each ``host_clk``
  edge. The write enable, write stop and read enable therefore change only
  on ``host_clk`` edges.

``host_port_open`` is the only register that samples an asynchronous
assertion, and it does so with one stage. Its output has the rest of a
``host_clk`` period, less the enable paths, to settle before the FIFO
pointers take it. A second stage would add one more edge at which the
FIFO takes the inbound word on offer, and a host that saw ``pkt_in_ready``
fall still offers the same word, so the FIFO would hold it twice. With one
stage the FIFO can take at most the word on offer as the reset falls, and
only if ``host_rst_n`` falls inside the register's setup window can it
take that word at the next edge too. The unit check ``edge_checks.sv``
binds to both FIFOs and fails on any change of a write or read step
between edges of the side's clock.

Port timing bounds
------------------

The interface specification gives six bounds that a user sizes buffers or
timeouts by. Each follows from the RTL as below, with ``core_clk`` at 80
MHz or more and ``host_clk`` at 50 MHz. A synchronizer's output follows a
change of its input at the second edge of its own clock after the change,
or at the third if the change falls inside the first stage's setup window.

=================================================  ======  ==========================================
Bound                                              Value   Derivation
=================================================  ======  ==========================================
``dmd_ready`` low after a symbol of under five     16      The last beat taken before the held
subcarriers                                                ``first`` leaves the 14-stage pipeline in
                                                           14 cycles and writes at once, since no read
                                                           follows it, then the port register empties
                                                           and the release is registered
``dmd_ready`` low through a copy                   533     518 cycles with the pipeline empty (copy
                                                           and registers), plus up to 15 to drain it
start accepted, nothing ahead                      4       2 or 3 ``core_clk`` edges for the write
                                                           pointer, then the word is taken and busy
                                                           set at the next edge
a start's copy begins, nothing ahead               4 to 6  after more than 4 cycles: the start is
                                                           taken at edge 3 at the earliest,
                                                           ``copy_req`` rises at the next edge, and
                                                           capture holds the first ``first`` accepted
                                                           at a later edge, the 5th at the earliest;
                                                           at the latest at the first ``first`` that
                                                           moves 6 cycles or more after, since the
                                                           start is taken by edge 4 and ``copy_req``
                                                           rises by edge 5
host reset to the flush at the core side           6       3 or 4 ``host_clk`` edges to the flush
                                                           request (catch, synchronizer, register),
                                                           then 2 or 3 ``core_clk`` edges
packet port open after the later reset             16      worst after a host reset shorter than a
                                                           cycle: the flush request rises by edge 4,
                                                           its acknowledge returns by edge 9 (3
                                                           ``core_clk`` edges, a register, 3
                                                           ``host_clk`` edges), the request falls at
                                                           edge 10, the acknowledge's fall returns by
                                                           edge 15, and ready rises at edge 16
=================================================  ======  ==========================================

``make port_bounds`` measures the other five figures on the RTL over every
bench run (``runs/port_bounds.rst``); the bounds of a copy's beginning rest
on the derivation alone.

SRAM timing
-----------

The kit gives the SRAM a typical Liberty view only (25 C, 1.8 V), so every
SRAM arc at the slow and fast corners is an estimate: the constraints give
the macro's own delays and checks 10% of derate, against the 5% of the
cells, and every SRAM path is timed with the typical tables at all three
corners. The view also limits the address and mask pins to 0.04 ns of
slew, where its tables stop, which no cell can drive. The flow reads a copy
without that limit and drives every SRAM input from a buffer at its pin,
which keeps the slew there near 0.15 ns at the slow corner; the constraints
hold the whole design to 1.5 ns, since a limit in SDC binds the design and
not single pins.

Scan
----

Every flip-flop becomes a scan flip-flop of drive 2 or more after the
floorplan, and the chains are stitched by location after the first global
placement. Chains 0 to 13 run on ``core_clk`` and 14 and 15 on
``host_clk``, balanced by flop count within each domain. A chain never
mixes domains, because the approved list has no lockup latch, and never
ends on a synchronizer's first stage. ``scan_mode`` lets the raw reset
ports drive the reset pins through the reset synchronizers' bypass, and
holds every SRAM chip select inactive. A register that samples a reset as
data (``host_port_open``, and the first stages of ``u_core_seen`` and
``u_host_seen``) takes it from the synchronizer's own second stage, never
from the bypass, so that in scan mode the reset ports reach asynchronous
set and reset pins alone. A reset port that reached a data input would be
a setup arc in the timing models, which the chip top reads differently
from the block; ``make check_reset_ends`` fails any such endpoint on the
routed block.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a functional
change can be made later in metal alone on the released base layers. Such
a change alters only the signal wiring on met1 to met4 and its vias. No
instance is added, removed, moved, resized or turned, fill and taps
included, and met5, via4 and the power grid stay as they are.

Each spare group holds the cells below, every one from the approved list
at drive 2 where the list offers it. The mix follows the changes that this
design is most likely to need. A register's reset value is changed by
moving the register's connections to the spare flop of the other kind, or
by an inverter on each side of it. A new status or control bit takes a
spare flop, the mux as its load enable and a NAND, NOR or AND-OR term for
its address decode. An extra term in an enable takes a NAND or NOR, or the
AND-OR or OR-AND form where the enable already has two terms. A comparator
bit takes the XNOR and a NAND or NOR for the reduction. The strong buffer
serves a repair made in metal, such as a long net that a change extends,
and the diode an antenna on a new wire. The group's tie cell ties every
spare input, and a change can take a constant from it.

===========  ======================  =====  =================================
Cell         Master                  Count  Inputs tied to
===========  ======================  =====  =================================
``rflop``    ``sdfrtp_2``            1      ``D`` low, ``RESET_B`` high
``sflop``    ``sdfstp_2``            1      ``D`` low, ``SET_B`` high
``inv``      ``inv_2``               2      low
``nand``     ``nand2_2``             2      low
``nor``      ``nor2_2``              2      low
``ao``       ``a21o_2``              1      low
``oa``       ``o21a_2``              1      low
``xnor``     ``xnor2_2``             1      low
``mux``      ``mux2_2``              1      low
``buf``      ``buf_8``               1      low
``diode``    ``diode_2``             1      low
``tie``      ``conb_1``              1      (drives the group's ties)
===========  ======================  =====  =================================

A group takes 166.4 um2. The kit's spare-cell macro
(``macro_sparecell``) is not used: its inverters, NOR and NAND gates are
wired to each other inside the cell, which brings out only a low tie, so
they cannot be rewired without changing the cell's own layout.

Every instance of group N is named ``spare_N_`` and its cell name, and
its ties are the nets ``spare_N_lo`` and ``spare_N_hi``. The inputs of the
combinational spares, the diode's pin and the flops' data inputs are on
``spare_N_lo`` and the flops' set and reset on ``spare_N_hi``; the outputs
of the combinational spares are left open. Standard-cell pins are on li1,
and every tie is made by the router through mcon and met1, so that a
change can cut it in metal.

The spare flops belong to a clock domain, and each group has two of one
domain. They sit in their domain's scan chains, stitched by location with
the other registers, with ``SCE`` on ``scan_en``. Their clock pins are on
the domain's ungated clock from the start: the ``core_clk`` ones share the
stand-in leaves of the ungated registers, and so are counted in the tree's
balance and insertion, and the ``host_clk`` ones are sinks of the
``host_clk`` tree. Their ``Q`` drives only the next element of the chain or
a ``scan_out`` port. A spare flop with a tied clock would stop its chain in
shift and leave its inputs unconstrained, so none is built that way.

Groups are placed by the spare stage after the first global placement,
from the places that it gave. Reach is measured by clock domain: every
standard cell must have a whole group within 150 um of its centre, every
``core_clk`` register a ``core_clk`` group and every ``host_clk`` register a
``host_clk`` group. The stage plans from the cells' places in bins of
10 um, at 148 um for every cell and the ``core_clk`` registers and at
140 um for the ``host_clk`` registers, to leave room for legalization and
for the cells that the tree and the repairs add later. A ``host_clk``
register often rests on a single ``host_clk`` group, so it has the larger
allowance. It first puts one ``core_clk`` group at the
middle of each edge strip beside a macro row, because those strips are
416 um tall and 20 um wide and a group at one end leaves the other end out
of reach. It then covers the ``host_clk`` registers with ``host_clk``
groups, and the rest with ``core_clk`` groups, each time taking the place
that reaches most of what is still open. Places in the two global-route
hot spots, the channel between columns 1 and 2 beside rows 2 and 3 and
the north strip, are taken only for cells that no other place reaches.
Groups that others make redundant are dropped. Every group then takes
fixed sites, and the logic is placed again around the groups, with the
same settings as the first placement, so that the region densities count
the spares. That placement moves registers along the north strip, where
the packet FIFO (``host_clk``) and the host interface's ``core_clk``
registers sit side by side, so the stage measures the reach again on the
new placement and adds groups for what no group of the right domain
reaches. An incremental placement follows each of the first two such
rounds; the groups of a third round are added without one, so that only
legalization moves the logic after them. From release 3.1 the stage then
drops, last made first, each group whose every bin of the core outside the
macros has another group within 140 um, of its own domain where the bin
holds its registers. The later rounds cover only the bins that moved, so
earlier groups can become redundant; release 3.1's layout keeps 73 groups
(2.64% of the cell area) where it would keep 78 (2.81%).

The combinational spares, the diodes, the tie cells and the tie nets are
``dont_touch``, so that no repair uses, resizes or removes them. The spare
flops are fixed but not ``dont_touch``, because the chains and the tree
builder must connect them, and the spare check catches a move or a
change of master. The cell-list audit, LVS, equivalence with the RTL (the
spares are unobservable in ``func``), the scan shift simulation and the
four-state reset simulation all run with the spares in.

In release 1.3 (the spare check on the routed block of the run of record,
``runs/spare_check.rst``) the layout holds 83 groups, 73 of ``core_clk`` and
10 of ``host_clk``, 1,245 cells of 13,812 um2: 2.88% of the 479,546 um2
of standard cells, taps, fill, decap and macros aside. 19 groups lie in
the hot spots, 3 in the channel between columns 1 and 2 and 16 in the
north strip, where the two domains alternate along the packet pins. The
farthest standard cell is 141.2 um from a group, the farthest ``core_clk``
register 140.6 um from a ``core_clk`` group and the farthest ``host_clk``
register 138.0 um from a ``host_clk`` group, against 150 um. The starting
utilization is 45.09% without the spares and 46.69% with them, and the
densest region at the start holds 54.7% (limit 55%), the west strip beside
row 2, with its one group.

Base layers
-----------

A metal-only change must fit the base layers that were released, not only a
rebuild of them. Release 1.3 therefore commits a digest of its base layers,
with the tools' versions, and the change stage stops unless a rebuilt base
matches it.

The digest lists every instance with its master, placement and
orientation, fill, taps, decap, diodes and macros included, and every
shape on met5, every via4 cut, every shape of the supply nets and the met5
pins, each section with a count and a SHA-256, and with hashes for tiles of
200 x 200 um so that a mismatch can be found. ``make base_digest`` writes it
to ``eco/base_layers.digest`` from the run of record, and the tools'
versions to ``tools/base_versions.txt``; ``make check_base`` compares a
rebuilt base with it, and ``make signoff`` runs that comparison. The
document Base layers of a metal-only change gives the format and what the
digest leaves out.

The change stage (``flow/metal_change.tcl``, ``make metal_change``) works
on the base's routed database. It reads a list of connections to make and
break on named spares, routes only the nets that it touches on met1 to
met4 with every other wire held, repairs antennas with metal jumpers or the
spare diodes, and moves no instance. Its result is judged by the whole
sign-off run of its own configuration, with a ``[frozen]`` table that keeps
the base layers of the release.

First metal-only change
-----------------------

Release 1.4 makes one functional change, ECO1, in metal alone on release
1.3's base layers, and signs it off as a level of its own, ``pnm_echo_eco1``.
Its configuration ``signoff/pnm_echo_eco1.toml`` includes the locked limits
of that name, which are those of ``pnm_echo``. The level ``pnm_echo``, its
RTL, scripts, flow and digest stay as released, so ``make`` still rebuilds
the base that the digest records.

The change (Interface specification, sections Outbound and Registers):

* ECO1-A. ``LEAK`` resets to 3. Only the host interface's register
  changes. The capture unit's copy of the leak resets to 2 as before, but
  it is never read, because the first symbol after a core reset writes H
  directly and every later symbol loads its leak from ``LEAK``.
* ECO1-B. Status flag bit 5, an error or lost reply since the last status.
  It is set when an error reply waits in the reply slot and when the
  packet link flushes after a host reset, read into bit 5 of a status
  reply, and cleared when that reply is written to the outbound FIFO or by
  a core reset.

The RTL, model and testbench changes are one patch, ``eco/eco1.patch``,
which ``make eco1_sources`` applies to a copy of the sources with its own
design description. The patched RTL is written in the form that the layout
takes, so that equivalence pairs registers by name. ``LEAK`` bit 0 keeps
its register, name, reset and hold path and stores the bit inverted. The
flag is one new register on the free core clock, since its spare flop sits
on an ungated leaf, and bit 21 of the outbound word comes from the flag
while a status reply is in the slot. The base's reply register keeps its
bit 21, which synthesis kept because every register of the text is kept,
as a register that holds 0. The patched RTL is synthesized with the base's
script. That netlist is the equivalence reference, and none of its cells
enters the layout.

The change list ``eco/eco1_change.tsv`` maps the cones by hand onto two
``core_clk`` groups beside the host interface:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells taken
     - Function
   * - ``spare_56``
     - ``inv_0``, ``inv_1``
     - the inverted value that a ``LEAK`` write loads into bit 0, and the
       true bit 0 for the capture unit
   * - ``spare_56``
     - ``buf``
     - the link flush, driven 264 um to ``spare_47``
   * - ``spare_47``
     - ``rflop``, ``nor_0``, ``nor_1``, ``nand_0``, ``nand_1``, ``inv_0``,
       ``inv_1``, ``ao``, ``mux``
     - the flag register with its set and clear terms, and bit 21 of a
       status reply

The flag's spare flop keeps its chain place (``SCD``, ``SCE`` and ``Q`` to
the next element) and its ungated leaf, and its reset pin moves from the
tie to the host interface's reset. No cell is added, removed, moved or
resized. The change stage reads the list after the base check against the
committed digest, routes the touched nets on met1 to met4 with every other
net held, and writes the DEF, GDS and netlist. Its ``[frozen]`` table
starts at release 1.3's routed DEF, keeps ports, pins, pin order, outline,
clock tree and base layers, and holds li1, via4 and met5. Each new
connection to a cell pin adds an mcon contact whose li1 square the frozen
check counts as a li1 change, so the table excepts by name the nets whose
only li1 differences are such contacts, each found inside its pin's li1 by
``scripts/check_li1_landings.tcl``. The mask record of the base
(``eco/base_masks.record``, document Base layers of a metal-only change)
compares every GDS layer below mcon of the changed block with release
1.3's, which the digest alone cannot, since it knows a cell only by its
master's name.

RTL freeze
----------

The RTL is frozen at commit ``3f7f40f``, the RTL of the first whole
sign-off run of the routed design. From here on, an RTL change needs a
reason from a report, a review or a failing test, recorded in ``runs/``.
The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 2,271.94 x 1,632.00 um, 3,707,806 um2 (the limit is 3,707,904 um2)
   * - core
     - 2,251.70 x 1,610.24 um, 3,625,777 um2 (1.398:1)
   * - starting utilization after the scan swap
     - 44.76% of 864,137 um2 of placeable area

One change followed the freeze. Commit ``28f549b`` clocks the lane,
peak-search and capture-input gates from the root clock, because the
sign-off run on route-5 missed the insertion limit behind two gates in
series (``runs/clock_gates.rst``). Every gated clock is the same as before,
cycle by cycle.

The RTL of ``pnm_echo`` is not changed for release 1.4. Its change ECO1
stands in ``eco/eco1.patch``, for the level ``pnm_echo_eco1`` alone, and
its reason is the specification change of that release.

Clock power of release 2.0
--------------------------

Release 2.0 keeps the outline, floorplan, pins, power grid and the clock
distribution (trunk, H-tree nodes, tile drivers), and recovers clock power
in the local trees and the balance. The targets are the configuration's
goals: at most 14.0 mW in the clock network and 90.5 mW in the block on the
workload of the locked bench, as the sign-off's power check reads it.

Baseline. The RTL of release 2.0 through release 1.3's flow unchanged
reads 92.19 mW, 15.82 mW of it in the clock network (``runs/clock_power.rst``
gives the breakdown by part and how it was made). The largest parts are
the leaf buffers (635 cells, 5.61 mW, of which 507 under clock gates take
4.10 mW and 128 on ungated clusters 1.52 mW), the balance pads (340
``clkbuf_8``, 2.74 mW), the clock gates and their copies (493, 2.20 mW),
the tile drivers and H-tree nodes (66, 3.53 mW, nearly all of it the
switching of their long wires) and the ungated clusters' stand-ins (128,
1.05 mW). The spare flip-flops account for 102 of the ungated leaves and
their stand-ins, about 1.75 mW for 136 flops whose data never changes in
the workload. Of the 449 registers on ungated leaves, 264 are the outbound
FIFO's storage, whose data changes about once in 12,000 cycles.

Levers, each with the saving expected before its run, on the baseline's
figures at the typical corner:

1. Balance pads of ``clkbuf_2`` in place of ``clkbuf_8``, and a balance
   that aims at the skew of 0.45 ns on the earliest sink of each root
   rather than a window of 0.30 ns on its latest. A ``clkbuf_2`` takes
   about 0.026 pJ a cycle inside it at a pad's light load against 0.083 pJ
   for a ``clkbuf_8``, and its input takes 2.2 fF, so each pad costs about
   a third; its longer delay and the wider aim need fewer of them.
   Expected: the pads' 2.74 mW falls to about 0.9 mW, a saving of about
   1.8 mW.
2. Gate copies drive their registers directly where the slew at the
   registers stays within the leaf slew aim, and get the smallest leaf
   (``clkbuf_4``, ``clkbuf_8`` or ``clkbuf_16``) that holds it elsewhere.
   A copy's internal energy hardly changes with its load in the library's
   tables, so the leaf's own internal power and its input pin go.
   Expected: about 90% of the gated leaves go, a saving of about 1.8 mW of
   their 4.10 mW.
3. Stand-ins of ungated clusters drive their registers directly and take
   the smallest buffer (``clkbuf_2`` to ``clkbuf_16``) that holds the slew
   aim; most spare-flop clusters hold one or two flops and take a
   ``clkbuf_2``. The spare flops stay on ungated leaves as the change flow
   expects, so the change flow is unchanged. Expected: stand-ins and
   ungated leaves fall from 2.57 mW to about 0.9 mW, a saving of about
   1.6 mW.
4. Tile drivers and H-tree nodes sized from their loads: a driver whose
   slew on global routes stays under half of the node slew aim of 0.35 ns
   takes the next smaller size of its kind, one whose slew passes the aim
   takes the next larger or shares its loads. Their power is nearly all
   wire switching, so the expected saving is small, about 0.1 mW.

After the first run of levers 1 to 4 (``runs/clock_power.rst``), two more
were written before their run:

5. Early roots take a smaller size of their own before any pad: a gate copy
   steps from ``sdlclkp_4`` down to ``sdlclkp_1`` and a stand-in down to
   ``clkbuf_1`` while its slew stays under half the leaf slew aim and its
   earliest sink lies before the skew aim. A smaller root is later and
   draws less. Expected: about a third of the 356 pads go, 0.3 mW, and
   the smaller copies' outputs 0.1 mW.
6. Pads and the smallest stand-ins are ``clkbuf_1``, about 0.019 pJ a
   cycle inside at a pad's load against 0.026 pJ for a ``clkbuf_2``, with a
   longer delay. Expected: 0.2 mW.

Expected in all: about 5 mW off the clock network, to about 10.5 mW, and
the block to about 87 mW. Gating the outbound FIFO's storage in the RTL
would save about 0.8 mW more in its registers' clock pins (sequential
power) and 0.5 mW of its leaves; it is held back unless levers 1 to 4 leave
a target unmet, since it changes the frozen RTL.

Leaf slew aim: 0.22 ns at the slow corner, on global routes. The
sign-off's clock check holds the slew at every register clock pin to 150 ps
at the typical corner. The first two lever runs aimed at 0.40 ns, an aim
drawn from the registers' tables alone, and failed that check on lever-2:
239 ps at the typical corner, where the tree stage had read 0.399 ns at the
slow corner on global routes, and 4,224 of 6,917 register clock pins over
150 ps. By that ratio (1.67) 150 ps at the typical corner is about 0.25 ns
at the slow corner, and the aim keeps 10% of it for the change from global
routes to extracted wires. The registers' tables ask no lower aim: at the
slow corner their clock-to-Q rises about 0.42 ns per ns of clock slew
(``sdfxtp_2``: 0.620 ns at 0.079 ns, 0.686 ns at 0.224 ns), the setup
requirement falls about 0.28 ns per ns of the capture register's clock
slew and the hold requirement rises about 0.23 ns per ns (the tables hold
clock slews of 0.01, 2.5 and 5 ns), so between release 1.3's 0.18 ns and
0.22 ns a launch is 0.02 ns later and a capture needs 0.01 ns more hold.
A copy of ``sdlclkp_4`` holds 0.22 ns up to about 40 fF, about ten
registers of a cluster, so about half of the copies keep a leaf.

After the balance, a local root or leaf that passes the aim on the last
global routes takes the next larger size: the first run at 0.22 ns
(lever-3) left drivers at up to 0.241 ns there and six register clock
pins at up to 155.8 ps at the typical corner, the worst behind a
``clkbuf_4`` leaf of six pins. Its sizing's last round had changed two
sizes without measuring them again, and roots stepped down in the balance
from under half the aim; the last round now measures only, and roots step
down only from under 40% of it.

With the aim corrected, levers 2 and 3 are expected to save less than the
lever runs show: about 300 copies keep a leaf, mostly ``clkbuf_8`` where
release 1.3 had ``clkbuf_16``, about 1.5 mW in place of 0.69 mW on
lever-2, so the clock network is expected at about 10.5 mW and the block at
about 87 mW.

Release 2.0 changes the RTL of the host interface alone, with release 1.4's
specification as its reason: ``LEAK`` resets to 3 and holds the value as
written, and the status bit 5 flag is a register of the host interface
(``doc/release_notes.rst``). The outline stays frozen.


Floorplan of release 2.1
------------------------

Release 2.1 keeps release 2.0's function, outline, pins and macro grid,
and was to close the global route: zero overflow on the flow's draw and
each of five further draws of the placer under 783. Its floorplan was
chosen by a capacity budget and by runs to global routing
(``runs/floorplan_release21.rst``).

Capacity budget. ``make capacity_budget`` counts the wires that each
corridor (a channel or strip in its routing direction) must carry where it
runs beside a macro row or column, from the synthesized netlist, the SRAM
pin sides of each orientation and a detailed placement, and sets them
against the tracks that global routing keeps across the corridor on the
layers of that direction: 2.78 horizontal and 2.32 vertical tracks a micron
after the flow's layer adjustments, the rails and the met4 straps (the
router's own resource table of release 2.0). Release 2.0's corridors:

==============================  ==================  =============  ============
Corridor                        Width (um)          Tracks across  Most wires
                                                                   at a cut
==============================  ==================  =============  ============
south strip (with pin ring)     47.3                132            150
channel between rows 1 and 2    114.8               320            380
channel between rows 2 and 3    176.9               492            479
north strip (with pin ring)     43.5                121            139
west strip (with pin ring)      40.5                94             109
channel between columns 1, 2    70.8                164            237
channel between columns 2, 3    70.8                164            243
east strip (with pin ring)      40.5                94             133
==============================  ==================  =============  ============

A connection counts 0.85 of a wire at each cut that it passes, a factor
fitted once on release 2.0's flow of record. On that run the budget
estimates 1,723 and 2,037 of overflow in the two largest hot spots, the
channel between rows 1 and 2 along column 2 and the channel between
columns 2 and 3 beside row 2, where the router reported 2,244 and 1,678;
377 against 376 in the east strip beside row 3; 610 against 338 beside row
2 between columns 1 and 2. The stated margin is 25% on those three areas
and 80% on four of the six; the north strip's two areas (1,039 together)
are not reproduced, because their overflow sits in the gcell row at the die
edge beside the packet pins, which a corridor cut does not resolve. The
largest crossings of row 2 were lane 1's own wiring (84 nets beside it
between columns 2 and 3), then the working banks' write data, about 41 nets
a bank, and u_coef's port 0 beside row 3.

The budget holds the logic where release 2.0's placer put it, so it rates
pin sides and channel widths, not bounds or macros that change place; the
runs contradicted it where the placer's answer changed (u_coef in R0, the
row split).

Candidates and result. Turning the working banks' write ports, u_coef's
port 0, bounding the crossbar's write registers at the pins (R25), bounding
lane 1 beside lane 0 after moving the reciprocal, outbound FIFO and host
interface out (R27), and a capture bound with three row splits were run to
global routing over six draws each, or fewer where the first draws were
already worse. The capture bound with row channels of 101.0 and 190.7 um
gave the lowest draws that held the 55% density rule (5,580 to 7,558, one
draw stopped at the spare cover) and is the floorplan of release 2.1; the
three kinds of floorplan all missed the targets, so the overflow stays in
``signoff/pending`` with its figure and cause.

Leaf slew aim of release 2.1: 0.20 ns at the slow corner on global routes,
for a register clock pin slew of at most 142.5 ps at the typical corner, 5%
under the sign-off's limit. With 0.21 ns the worst pin read 147.3 ps, behind
a ``clkbuf_4`` leaf held to 0.21 ns on global routes that read 0.24 ns at
the slow corner on the extracted wires; its typical slew is 0.61 of that.
With 0.20 ns a leaf routed round a crowd still read 151.9 ps, so the clock
balance stage, on the extracted wires, also gives the next size to any
clock buffer or clock gate whose register or SRAM clock pins pass 0.22 ns
at the slow corner (about 138 ps at the typical corner). On release 2.1's
flow one leaf took ``clkbuf_4``, and the worst clock pin reads 135.0 ps
at the typical corner; the clock network draws 11.15 mW on the workload,
against 10.53 mW in release 2.0 and the goal of 14.0 mW.

Power grid of release 2.1. The met4 straps are cut only over the macros,
so they run through the new row channels at their 50 um pitch with no
change of rule. The drop estimate above is taken again with the block's
figure on the workload instead of the first estimate: 87.6 mW is 48.7 mA
on each rail, 2.9 mA on each of the 17 met5 pairs, for about 7.9 mV at a
strap's centre by ``I R L / 8``, under the 54 mV budget; width and pitch
stay. The sign-off's drop analysis, with 4 mW at each bank, reads
0.366% (6.6 mV) at most.

SRAM clocks gated by port
-------------------------

Release 2.2 keeps release 2.1's function, outline, floorplan, pins and
level name, and gates each SRAM port's clock by the port's own select. In
release 2.1 the nine SRAMs draw 55.44 mW on the workload. Of that, 36.0 mW
is the 4.0 mW a bank that the limits add for the supply's budget and
0.16 mW is leakage. The rest is edges at the clock pins: the SRAM's view
charges 13.81 pJ for each rising and each falling edge at ``clk0`` and
``clk1`` under every state of ``csb`` and ``web``, 27.62 pJ a clocked
port-cycle, selected or not. Each bank group's gate clocks both ports of
all its banks whenever any port of the group is selected or a read is in
flight.

Estimate. ``make port_count`` runs the workload on the RTL and counts, at
each ``core_clk`` edge, the cycles in which each port is selected and in
which each clock gate's enable is high; ``scripts/sram_power_estimate.py``
turns the counts into clock-pin power at 80 MHz. On release 2.1's RTL
(the run spans 63,583 cycles, 794.8 us) the group-gated figures equal the
internal power of each SRAM in the run of record's power check to the
third decimal, 19.21 mW for the nine, so the view's 27.62 pJ accounts for
all of it once the fixed 36.0 mW and the leakage are set aside. The table
is the script's output, with ``PORT_COUNT_POWER`` pointed at that run's
instance table:

========  =============  ===============  ===============  ==============  =============  =========  ===========
bank      group gate on  port 0 selected  port 1 selected  group-gated mW  port-gated mW  saving mW  measured mW
========  =============  ===============  ===============  ==============  =============  =========  ===========
u_snap0   19841 (31.2%)  6056 (9.5%)      0 (0.0%)         1.379           0.210          1.168      1.379
u_snap1   19841 (31.2%)  6084 (9.6%)      0 (0.0%)         1.379           0.211          1.167      1.379
u_snap2   19841 (31.2%)  6098 (9.6%)      0 (0.0%)         1.379           0.212          1.167      1.379
u_snap3   19841 (31.2%)  6066 (9.5%)      0 (0.0%)         1.379           0.211          1.168      1.379
u_work0   46176 (72.6%)  12522 (19.7%)    27910 (43.9%)    3.209           1.405          1.804      3.209
u_work1   46176 (72.6%)  12532 (19.7%)    27922 (43.9%)    3.209           1.406          1.803      3.209
u_work2   46176 (72.6%)  12528 (19.7%)    27910 (43.9%)    3.209           1.405          1.804      3.209
u_work3   46176 (72.6%)  12530 (19.7%)    27906 (43.9%)    3.209           1.405          1.804      3.209
u_coef    12372 (19.5%)  12288 (19.3%)    11744 (18.5%)    0.860           0.835          0.025      0.860
all nine                                                   19.21           7.30           11.91      19.21
========  =============  ===============  ===============  ==============  =============  =========  ===========

Expected savings, by group:

==================================  =========  ================================================
change                              saving     reason
==================================  =========  ================================================
snapshot banks gated by port        4.67 mW    a bank is selected in 9.6% of cycles, its
                                               group in 31.2%; port 1 is never selected
working banks gated by port         7.21 mW    writes in 19.7% and reads in 43.9% of
                                               cycles, against 72.6% for the group
coefficient bank gated by port      0.03 mW    its two ports run together, as its group did
outbound FIFO storage gated         about      101 writes in 63,583 cycles; 0.84 mW at the
                                    1.1 mW     264 clock pins and 0.3 mW in their leaves
                                               (``runs/clock_power.rst``)
==================================  =========  ================================================

The block figure is expected near 87.60 - 11.91 - 1.1 = 74.6 mW against
the goal of 78.0 mW. The port gates replace the 18 copies of the group
gates that stand at the SRAM clock pins today, one gate for each pin on
the root, so the clock network's figure should not rise; the goal stays
14.0 mW. The measured saving of each group is set against this table in
the run record, and a gap of more than a fifth is explained from the power
report. Measured on release 2.2's run of record
(``runs/power_release22.rst``): the block 74.81 mW and the clock network
10.99 mW; the SRAMs saved 11.92 mW, each group equal to its estimate, and
the FIFO storage about 1.06 mW.

Port gates. The wrapper ``sram_512x32`` takes the root ``core_clk`` beside
its group clock and gates ``clk0`` and ``clk1`` each with a ``clock_gate``
of its own (``u_cg_p0``, ``u_cg_p1``), enabled by the port's select, the
signal that drives ``csb`` and is low in scan mode, with ``scan_en`` as
test enable. The group gate keeps the read-in-flight registers, which load
in the read cycle, and the read-data registers, which load in the cycle
after, so its enable stays the group's selects or a read in flight. Port 1
of a snapshot bank keeps its gate with the enable tied low, so the pin is
clocked only in shift and stays clocked in the timing views.

The SRAM samples ``csb`` at its rising clock edge, and the gate's latch
needs the same select before the rising edge at the gate's clock pin. Each
select comes from a register or a short decode of one, the same logic that
fed the OR at today's copies, so the clock-gating setup at the port gates
is read at placement at the slow and fast corners before routing.

Outbound FIFO storage. The 264 storage registers of ``u_fifo_out`` go
behind one gate (``u_cg_store``) enabled by the write. One gate for the
whole storage is kept rather than one a word: writes are so rare that the
eight extra gates on the root would cost more at their own clock pins than
the 231 clock pins of the words not written would save. The inbound FIFO
is unchanged.

Clock tree. Each port gate is a root with one sink, placed beside its pin
and never copied; the group gates lose their copies at the SRAM pins. Port
gates join no placement bound, as clock buffers do not, and the floorplan
check accepts a clock gate placed at its own macro's clock pin. The clock
tree check reports the SRAM clock pins' insertion and skew beside the
registers'.

Equivalence. The own equivalence job compares the routed netlist with the
RTL after reset with the SRAM clock pins as the macros' inputs and the
clock gates not proved as enables (the checker refuses that setting). It
proves that each pin gets the same gated clock function, not that the
gated clock is free of glitches. That rests on the clock-gating setup and
hold checks of the sign-off's timing at every gate.

Read data. The wrapper's read-data registers are the only readers of
``dout``, loaded under ``p0_read_q`` or ``p1_read_q``. A gated port gets
no edge after its read, so its ``dout`` keeps the word in simulation, and
the bench alone can no longer show that nothing reads it late. The unit
checks assert that a read-data register loads only in the cycle after its
port's read.

Speed grade of release 3.0
--------------------------

Release 3.0 runs core_clk at 11.111 ns (90 MHz) with release 2.2's
function, outline, pins and limits. The period is set once, in
``constraints/periods.sdc``, and the crossings' and resets' bounds follow
it. Every fix below comes from the speed trial (``runs/speed_trial.rst``):
release 2.2's RTL placed and globally routed at 11.111 ns on six draws.

Margin. Release 2.2's detailed placement reads +1.39 ns at 12.5 ns and its
run of record signs off at +0.41 ns, so placement must keep 0.97 ns in
hand. The six draws spread 0.96 ns at placement; at 11.111 ns they read
+0.52 to +1.48 ns, and five of six are under the margin.

Families. The endpoints under the margin fall into two kinds. Those bound
by logic (7.2 to 8.0 ns in cells) are carry-propagate adders of 19 to
33 bits: the lanes' product adders and butterfly sums, capture's
correlation sums, the peak search's squares, the rotator, the divider and
the extraction's product. Synthesis builds them as long carry chains, since
its own layout estimate counts them as met. Those bound by wire (2.4 to
6.6 ns of repeaters over 1.6 to 2.9 mm) are the reciprocal, whose cells
spread over the capture bound, its output into the scale products, the
inbound FIFO's read pointer into the host reply and the reset tree. At
global route each draw's worst endpoint is a different wire.

Candidates, in the order of the design review's R35 (the reciprocal's trade
is between its seed lookup and its Newton-Raphson step):

==============================  =====================  ========  ==============  ========  ================
Candidate                       Families               Flops     Area (um2)      Power     Judged
==============================  =====================  ========  ==============  ========  ================
lane retiming (below)           lane product adder,    -124      about -3,400,   -0.4 mW   bench, lane
                                butterfly sum                    lanes' region             check, six draws
reciprocal trade                reciprocal seed,       0         0               0         not built: wire,
                                reciprocal, inside                                         not logic
synthesis margin of 2.0 ns      every adder above      0         +2,355 (+670    +0.2 mW   six draws, taken
                                                                 cells), spread
cone bound on lane 0            lane butterfly sum     0         0               0         six draws,
                                                                                           refused
added stage                     none needed            --        --              --        --
==============================  =====================  ========  ==============  ========  ================

Lane retiming. The butterfly keeps its 8 cycles from bank read address to
bank write, and every stage keeps its place. The four products leave their
trees in carry-save form, as the tree's two registered rows, built 33 bits
wide so that the rows are exact modulo 2^33 (the true product fits in 32
bits, so its value modulo 2^33 is its sign extension). The stage that held
the products' carry-propagate adders forms D = rr - ii and D = ri + ir in
carry-save form (a 4:2 compression), and for each of the four outputs the
carry out of bits 13 to 0 of base + D, or of base - D, a value of 0 to 2.
It registers bits 32 to 14 of the two rows of each D and of the two bases,
and the four carries. The butterfly stage then adds 19 bits: base, the
rows (inverted for the v outputs) and the carry. A lane's registers change
by +8 in the trees (one bit more in each of eight rows) and by -70 in the
middle stage (122 in place of the products' 128 and the bases' 64 that are
read), so the two lanes lose 124 flops (6,759 to 6,635 in synthesis),
3,400 um2 of flops in the lanes' channel and, at 3.1 uW a flop with its
share of the tree, about 0.4 mW.
The two long carry chains of the lane become one of 19 bits and one of
14.

Synthesis margin. The synthesis constraints (``constraints/synthesis.sdc``)
give core_clk 2.0 ns more setup uncertainty for synthesis alone: the
measured margin and the placement spread. On the trial's netlist it
shortens the logic of the adders above from 7.3 to 8.0 ns to 6.2 to
6.9 ns, for 670 cells and 2,355 um2 (0.27 points of starting utilization,
45.53% on draw 1 against 45.26%, every region within 55%) spread over the
units. The cells add about 0.2 mW at 90 MHz. The six draws then read +0.94
to +1.79 ns at placement.

Placement. A bound on lane 0's critical cone (1,543 cells) was tried on
the six draws and refused: two draws overflowed more than release 2.2's
9,106 and one lost 1.49 ns. The wire-bound families keep the floorplan and
placement of release 2.2; with the synthesis margin they read +0.96 ns or
more at placement on every draw.

Budgets. The additions stay within the utilization and power reserves:
the margin's 0.27 points less the lanes' 0.4 points, against one point;
about 79.6 mW expected for the block (84.0 mW goal) and 12.3 mW for the
clock network (14.0 mW goal), from release 2.2's 79.64 and 12.37 mW scaled
to 90 MHz. The spare groups are planned at 148 um of reach so that the
spare area stays 0.2 points under its 3% ceiling.

Cycle budget. No unit gains a cycle. The bench runs at the design's
period, and on the workload it reads 24,692 cycles at 11.111 ns against
24,690 at 12.5 ns, two cycles of the crossing to the unchanged
``host_clk`` (release 2.2's lane gives the same count at 11.111 ns): 274.4
us at 90 MHz against 308.6 us at 80 MHz, within the 45,000-cycle goal.
