Integrating pnm_echo
====================

``pnm_echo`` is the PNM echo locator of the cable field meter: it takes the
OFDM demodulator's subcarrier stream on ``core_clk`` (90 MHz) and reports up
to 16 echoes per job on a 32-bit packet port on ``host_clk`` (50 MHz). This
guide tells you how to place it in a chip top: its views, pins, clocks,
port budgets, resets, scan, supplies and routing rules, and what it leaves
open. The ports and packets themselves are specified in
``doc/interface.rst``.

Views
-----

Build the views from a checkout with ``make views``. It runs the flow to the
routed database if that is not built yet and writes into
``build/pnm_echo/views``:

==================================  =================================================
File                                Contents
==================================  =================================================
``pnm_echo.gds``                    the merged layout that sign-off reads, pin shapes
                                    on datatypes 16 and 20
``pnm_echo.v``, ``pnm_echo.pg.v``   the routed netlist without and with supply pins
``pnm_echo.lef``                    the abstract: outline, signal pins as placed,
                                    the met5 straps of ``vccd1`` and ``vssd1`` as
                                    supply pins, li1 to met4 blocked over the block
``pnm_echo_max.spef``,              parasitics at maximum and minimum RC
``pnm_echo_min.spef``
``pnm_echo_MODE_CORNER.lib``        timing models for ``func`` and ``shift`` at
                                    ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                                    with the clock latency as clock-tree-path arcs
``pnm_echo_MODE_CORNER.sdc``        plain SDC for each mode and corner, which sources
                                    nothing
==================================  =================================================

Each file names the script that wrote it in its first lines. ``make
views`` writes them from the routed block in ``build/pnm_echo/views``.
The views of release 3.2 come from the run of record itself, ``make
signoff`` on a clean clone of ``65e9702`` (``runs/signoff_release32.rst``),
which writes them and runs ``make abstract_check``: that places and routes
a small test top with the abstract, with constraints and a hold repair of
its own, and compares its port timing with the block's own
(``runs/abstract_check.rst``).

Release 3.2 for the chip top
----------------------------

Release 3.2 is a new full mask set of release 3.1 for the same 90 MHz
grade, with the same function at the ports, outline, floorplan, pins
(edges, order, places and layers), supply straps, routing rules and level
name. What changes for the top:

* The abstract check passes again: the test top places and times the
  abstract without a miss in six runs, and every port slack lies within
  0.007 ns of the block's own. In scan mode the reset ports now reach
  asynchronous set and reset pins alone, so the models carry
  ``core_rst_n`` and ``host_rst_n`` as recovery arcs only; release 3.1's
  models carried ``host_rst_n`` into ``u_reset.host_port_open`` as a setup
  arc, 0.116 ns apart from the block at ss_100C_1v60 in ``shift``.
* Nothing changes in functional mode (proved against release 3.1's RTL).
  Host software needs no change.
* Timing: +0.713 ns of setup and +0.063 ns of hold in hand at 11.111 ns.
  The worst setup path is inside capture's reciprocal (its energy register
  into the seed register); the worst hold is the stream input ``dmd_data``
  into capture's input register, +0.063 ns at ff_n40C_1v95. The port
  budgets are unchanged.
* Power: 79.0 mW on the workload at 90 MHz, 11.8 mW of it in the clock
  network; the static drop inside the block reads 0.376%.
* Clock latency: the mean arrival of ``core_clk`` at the registers is
  2.542 ns at ss_100C_1v60 in the timing models (release 3.1: 2.585 ns;
  table below), and ``host_clk`` arrives at 1.050 ns (release 3.1:
  1.617 ns). Rebalance the demodulator's ``core_clk`` leaves to it.
* Pins are unchanged. Take the abstract, models, netlists and SPEF anew:
  the cells and routes inside differ throughout.

Release 3.1 for the chip top
----------------------------

Release 3.1 is a new full mask set of release 3.0 for the same 90 MHz
grade, with the same outline, floorplan, pins (edges, order, places and
layers), supply straps, routing rules and level name. It mends three
faults at the packet port. What changes for the top:

* The abort word is ``{0xEA, 24'hFF_FFFF}`` (release 3.0: ``{0xEA,
  24'h0}``). Host software that looks for the abort word must take the new
  value; a packet that ends in it is always a cut one.
* A status reply written after a job's job-end word reads idle and the
  next job's number. Host software that worked round the old reply (busy
  with the old number right after the job end) can drop that work-round.
* A host reset still closes ``pkt_in_ready`` and ``pkt_out_valid`` at once,
  but an inbound word on offer as ``host_rst_n`` falls, with
  ``pkt_in_ready`` high before the fall, is now written whole at the next
  ``host_clk`` edge, and a packet that it ends may be acted on. Keep
  ``pkt_in_valid``, ``pkt_in_last``, ``pkt_in_data`` and ``pkt_out_ready``
  to their input timing while ``host_rst_n`` falls: a host whose port
  registers take ``host_rst_n`` asynchronously must register it first. Read
  the status after a host reset.
* Timing: +0.428 ns of setup and +0.059 ns of hold in hand at 11.111 ns.
  The worst setup path is now inside the block (the coefficient SRAM's
  read data into its read register); the stream input ``dmd_valid`` into
  capture's gate copies reads +0.468 ns, and the worst hold is the stream
  input ``dmd_data`` into capture's input register, +0.059 ns at
  ff_n40C_1v95. The port budgets are unchanged.
* Power: 78.6 mW on the workload at 90 MHz, 11.7 mW of it in the clock
  network; the static drop inside the block reads 0.363%.
* Clock latency: the mean arrival of ``core_clk`` at the registers is
  2.585 ns at ss_100C_1v60 in the timing models (release 3.0: 2.615 ns;
  table below), and ``host_clk`` arrives at 1.617 ns (release 3.0:
  1.272 ns). Rebalance the demodulator's ``core_clk`` leaves to it.
* Pins are unchanged. Take the abstract, models, netlists and SPEF anew:
  the cells and routes inside differ throughout. The abstract check of
  release 3.1 places and times its test top without a miss in six runs,
  and every port slack but one lies within 0.028 ns of the block's own.
  The exception is ``host_rst_n`` in ``shift`` at ss_100C_1v60: the test
  top reads 8.420 ns where the block reads 8.536 ns, 0.116 ns apart
  against the check's 0.050 ns. In scan mode the reset bypass makes
  ``host_rst_n`` the data input of ``u_reset.host_port_open`` under its
  ``set_max_delay``, and the model's arc for that path is the pessimistic
  one, so the check fails on it (``runs/abstract_check.rst``).

Release 3.0 for the chip top
----------------------------

Release 3.0 is a new full mask set of release 2.2 for a ``core_clk`` of
90 MHz (11.111 ns), with the same function, outline, floorplan, pins
(edges, order, places and layers), supply straps, routing rules and level
name. Inside, the butterfly lanes are retimed within their latency and
synthesis builds faster adders. It still serves an 80 MHz chip, since the
limits bound the period from above. What changes for the top:

* The grade: sign-off at 11.111 ns in ``func`` and ``shift`` at all three
  corners, +0.815 ns of setup and +0.076 ns of hold in hand. The timing
  models and plain SDC are written at 11.111 ns; a top at 80 MHz reads
  them with its own period. ``host_clk`` stays at 50 MHz and shift at
  40 ns.
* The port budgets are unchanged in absolute ns (5.0 ns in and 5.5 ns out
  on the stream, 9.0 ns on the packet port), so at 90 MHz they are a
  larger share of the period. The worst path of the block is the stream
  input ``dmd_valid`` into capture's clock gates (+0.815 ns): a
  demodulator that uses its whole 5.0 ns leaves the block that margin and
  no more.
* The crossing and reset bounds follow the period: ``set_max_delay
  11.111`` on both resets and between the clocks (release 2.2: 12.5). Take
  the plain SDC anew.
* Power: the block draws 78.5 mW on the workload at 90 MHz, 11.3 mW of it
  in its clock network (release 2.2: 74.8 and 11.0 mW at 80 MHz). Size
  the chip's power budget and grid share to it; the static drop inside
  the block reads 0.366%.
* Clock latency: the mean arrival of ``core_clk`` at the registers is
  2.615 ns at ss_100C_1v60 in the timing models (release 2.2: 2.623 ns;
  table below), and ``host_clk`` arrives at 1.272 ns (release 2.2:
  1.027 ns). Rebalance the demodulator's ``core_clk`` leaves to it; the
  packet port stays timed at the ``host_clk`` pin.
* Pins are unchanged, so the demodulator's and host's wires stay where
  they are. Take the abstract, models, netlists and SPEF anew: the cells
  and routes inside differ throughout. The abstract check of release 3.0,
  with the test top's bounds at 11.111 ns, passed, every port slack of the
  test top within 0.008 ns of the block's own in six runs (``make
  abstract_check`` on the build named above).

Release 2.2 for the chip top
----------------------------

Release 2.2 is a new full mask set with release 2.1's function, outline,
floorplan, pins (edges, order, places and layers), supply straps, routing
rules and level name. Inside, each SRAM port's clock is gated by the
port's own select, and the outbound FIFO's storage by its write. What
changes for the top:

* Power: the block draws 74.8 mW on the workload, 11.0 mW of it in its
  clock network (release 2.1: 87.6 and 11.1 mW); the SRAMs' part falls
  from 55.4 to 43.5 mW, 36.0 mW of which is the fixed 4.0 mW a bank that
  the budget adds (``runs/power_release22.rst``). Size the chip's power
  budget and grid share to it; the static drop inside the block reads
  0.341% (section Supplies).
* Clock latency: the mean arrival of ``core_clk`` at the registers is
  2.623 ns at ss_100C_1v60 in the timing models (release 2.1: 2.519 ns;
  table below). Rebalance the demodulator's ``core_clk`` leaves to it;
  ``host_clk`` arrives at 1.027 ns (release 2.1: 1.077 ns).
* SRAM clocking is internal to the block: each SRAM clock pin is driven by
  a clock gate of its own on the root ``core_clk`` tree, enabled by the
  port's select and, in shift, by ``scan_en``. Nothing at the ports
  changes: ``scan_en`` and ``scan_mode`` keep their roles (section Scan),
  and the timing models carry the same arcs.
* Pins are unchanged, so the demodulator's and host's wires stay where
  they are. Take the abstract, models, netlists and SPEF anew: the cells
  and routes inside differ throughout. The abstract check of release 2.2
  passed, every port slack of the test top within 0.014 ns of the block's
  own in six runs (``make abstract_check`` on the build named above).

Release 2.1 for the chip top
----------------------------

Release 2.1 is a new full mask set with release 2.0's function, outline,
pin edges, pin order, supply straps and routing rules, and a new floorplan
inside. What changes for the top:

* The west pins keep their order and layer, but move: they now lie from
  474.3 to 543.7 um above the south edge (release 2.0: 468 to 568 um), two
  met3 tracks (1.36 um) apart, centred on the channel between rows 1 and
  2, which is narrower; the order from the south is release 2.0's, from
  ``dmd_data[32]`` to ``core_rst_n``. Move the demodulator's wires to the new
  places; the north and south pins have not moved.
* The clock latency in the timing models changes: the mean arrival of
  ``core_clk`` at the registers is 2.519 ns at ss_100C_1v60 (release
  2.0: 2.456 ns; table below). Rebalance the demodulator's ``core_clk``
  leaves to it.
* The block draws 87.6 mW on the workload, 11.1 mW of it in its clock
  network (release 2.0: 86.9 and 10.5 mW).
* Take the abstract, models, netlists and SPEF anew: the cells, pins and
  routes inside differ throughout. The abstract check of release 2.1
  passed, every port slack of the test top within 0.007 ns of the block's
  own in six runs (``make abstract_check`` on the build named above).

Release 2.0 for the chip top
----------------------------

Release 2.0 is a new full mask set on release 1.3's outline, pins, power
straps and routing rules, so a top built on release 1.3 or 1.4 keeps its
floorplan, pin connections and power connections. What changes for the
top:

* The function of release 1.4 is now in the base: ``LEAK`` resets to 3,
  and status flag bit 5 reports an error or a lost reply since the last
  status (``doc/interface.rst``). Host software written for release 1.4
  needs no change.
* The clock latency in the timing models is lower: the mean arrival of
  ``core_clk`` at the registers is 2.456 ns at ss_100C_1v60, where release
  1.3 and 1.4 stated 2.627 ns (table below). Rebalance the demodulator's
  ``core_clk`` leaves to the new latency, which your tree builder reads
  from the models' clock-tree-path arcs.
* The block draws 86.9 mW on the workload, 10.5 mW of it in its clock
  network, where release 1.3 drew 94.3 mW; size the chip's power budget
  and grid share to it.
* Take the abstract, models, netlists and SPEF anew: the cells and routes
  inside differ throughout. The abstract check of release 2.0 passed, every
  port slack of the test top within 0.007 ns of the block's own in six
  runs (``runs/abstract_check.rst``).

Outline and pins
----------------

The block is 2,271.94 x 1,632 um, with its core inset by 10.12 um on the west and east
and 10.88 um on the south and north. All signal pins are on met2 on the
north and south edges and on met3 on the west edge, at the die edge.

=========  ==========  ======================================================
Edge       Layer       Pins
=========  ==========  ======================================================
west       met3        ``core_clk``, ``core_rst_n``, ``dmd_valid``,
                       ``dmd_ready``, ``dmd_data[47:0]``, from 474.3 to 543.7 um above the south edge, at the channel between rows 1 and 2
north      met2        ``pkt_in_valid``, ``pkt_in_last``, ``pkt_in_data[31:0]``,
                       ``pkt_in_ready``, ``host_rst_n``, ``host_clk``,
                       ``pkt_out_ready``, ``pkt_out_valid``, ``pkt_out_last``,
                       ``pkt_out_data[31:0]`` in this order from the west,
                       13.8 um apart, from 1,023 to 2,003 um from the west edge
south      met2        ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,
                       ``scan_out[7:0]`` under the channel between columns 1
                       and 2 (x from 724 to 794 um), ``scan_in[15:8]``, ``scan_out[15:8]``
                       under the channel between columns 2 and 3 (x from 1,478 to 1,548 um)
=========  ==========  ======================================================

The exact position of every pin is in the LEF abstract.

Clocks
------

``core_clk`` drives one tree from a ``clkbuf_16`` at its pin: an H-tree of
``clkinv_16`` over the block reaches 600 local roots (release 2.0: 646), each a copy of one of
the RTL's 11 clock gates or a buffer for ungated registers (the spare flops
among them), and each root drives its registers through one leaf buffer. Every register sits behind at
most one gate. ``host_clk`` has a small tree over the host halves of the
FIFOs. The two clocks are asynchronous; every crossing is synchronized
inside the block.

The timing models carry the insertion of each tree as clock-tree-path arcs
on the clock pins, and the plain SDC writes the mean arrival at the
registers as numbers. The mean arrival at the registers, in ns, from the
routed tree, midway between early and late arrival at zero slew on the
clock pin:

==========  ================  ================  ================
Clock       ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
==========  ================  ================  ================
core_clk    2.542             1.438             0.966
host_clk    1.050             0.609             0.422
==========  ================  ================  ================

(release 3.1: 2.585, 1.464 and 0.984 ns for ``core_clk``; 1.617, 0.914
and 0.613 ns for ``host_clk``. Release 3.0: 2.615, 1.481 and 0.992 ns for ``core_clk``; 1.272, 0.719
and 0.489 ns for ``host_clk``. Release 2.2: 2.623, 1.481 and 0.992 ns for
``core_clk``; 1.027, 0.600 and 0.417 ns for ``host_clk``. Release 2.1: 2.519, 1.427 and 0.957 ns for ``core_clk``; 1.077, 0.620
and 0.426 ns for ``host_clk``. Release 2.0: 2.456, 1.397 and 0.940 ns;
1.136, 0.658 and 0.451 ns.)

Balance the demodulator's registers that drive ``dmd_*`` to the same
arrival as the block's registers, that is, build the chip's ``core_clk``
tree so that the demodulator's leaves come that much after the block's
``core_clk`` pin. Your tree builder reads the latency from the models'
clock-tree-path arcs. The stream budget below counts from this mean
arrival, so a demodulator that is early or late by some amount takes that
amount off its own budget. The packet port is timed at the ``host_clk``
pin and needs no balance.

The block reports its clock in three ways, which count different things:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.2 (ns)
     - What it counts
   * - insertion and skew of ``scripts/check_clock_tree.tcl``
     - 2.851 and 0.442
     - the latest arrival and the spread over every register clock pin of
       ``core_clk``, midway between early and late, at ss_100C_1v60 on the
       flow's own extraction of the routed wires; the gates' own clock
       pins are left out, and the 18 SRAM clock pins are reported beside
       them (2.416 to 2.614 ns, spread 0.198 ns). This is the
       specification's figure, against 3.5 and 0.6 ns. The check also
       reports the derated spread, 0.607 ns: the late arrival of the latest sink less the
       early arrival of the earliest, with the 5% derate on the part of
       each path below their common point.
   * - ``clock_latency_ns`` and ``clock_skew_ns`` in the sign-off's
       ``report.json``
     - 2.777 and 0.483
     - the sign-off's own extraction, with its port drivers, at each mode
       and corner: the **mean** arrival over the registers (SRAM pins left
       out), and the spread over the same registers, each midway between
       early and late with its 5% derate; the report keeps the largest of
       the six sessions, at ss_100C_1v60.
   * - mean arrival in the table above
     - 2.542 at ss_100C_1v60
     - the mean over the registers, as the views are written, without a
       driver on the clock port

The sign-off's own extraction and timing give later arrivals than the
flow's. Release 1.3 read 2.864 and 0.287 ns by the project's check and
2.873 and 0.336 ns by the sign-off's, with a mean arrival of 2.627 ns in
its views; release 2.0 read 2.698 and 0.439 ns by the project's check and
2.709 and 0.475 ns by the sign-off's, with a mean arrival of 2.456 ns. Release 2.1
read 2.895 and 0.428 ns by the project's check and 2.756 and 0.486 ns by
the sign-off's, with a mean arrival of 2.519 ns, and release 2.2 2.991 and
0.424 ns by the project's check and 2.838 and 0.430 ns by the sign-off's,
with a mean arrival of 2.623 ns. Releases 2.0 to 3.0 spend more of the skew budget and fewer balance pads than
release 1.3, for less clock power.

Interface timing
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
     - Counted from
   * - ``dmd_valid``, ``dmd_data``
     - ``core_clk``
     - input delay up to 5.0 ns
     - the mean arrival at the block's registers
   * - ``dmd_ready``
     - ``core_clk``
     - output delay up to 5.5 ns
     - the mean arrival at the block's registers
   * - ``pkt_in_valid``, ``pkt_in_last``, ``pkt_in_data``, ``pkt_out_ready``
     - ``host_clk``
     - input delay up to 9.0 ns
     - the ``host_clk`` pin
   * - ``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_last``,
       ``pkt_out_data``
     - ``host_clk``
     - output delay up to 9.0 ns
     - the ``host_clk`` pin

Inputs are timed with a ``buf_4`` driving them and outputs with a 10 fF
load. Every switching port has a buffer inside the block. The limits hold
in ``func`` mode at every corner with the 0.375 ns setup and 0.05 ns hold
uncertainty of the specification. In ``shift`` mode both clocks run at
40 ns and the stream and packet ports have 5.0, 5.5 and 9.0 ns as above.

Resets
------

``core_rst_n`` and ``host_rst_n`` are asynchronous, active low. Both must be
low together once at power-up, with both clocks running. A core reset
closes ``dmd_ready`` within 4 ``core_clk`` cycles and the packet port within
4 ``core_clk`` and 4 ``host_clk`` cycles, before any logic behind them is
reset; a host reset closes the packet port at once, and the logic behind
it takes the reset at the next ``host_clk`` edge (the word on offer as
``host_rst_n`` falls is written whole or not at all). After a core reset
``dmd_ready`` stays low while the block clears its snapshot (512 cycles),
and the packet port opens again once both FIFOs have flushed. Send the
next packet only after ``pkt_in_ready`` has fallen and risen again. The
full sequencing is in ``doc/interface.rst`` (section Resets).

The reset inputs are timed as asynchronous inputs with a bound of one
functional ``core_clk`` period (11.111 ns) to their synchronizers, in
both modes.

Scan and shift mode
-------------------

Every flip-flop is a scan flip-flop. The block has 16 chains, 0 to 13 on
``core_clk`` and 14 and 15 on ``host_clk``, each from ``scan_in[n]`` to
``scan_out[n]``; a chain never mixes clocks and has no lockup latch, so
shift each clock domain's chains with its own clock. Hold ``scan_mode``
high and ``scan_en`` high to shift, with both clocks at 40 ns or slower
(the ``shift`` mode of the views). ``scan_mode`` lets the raw reset ports
drive the reset pins, and no data input, and holds every SRAM chip select
inactive. Keep both
low in normal operation; the plain SDC of ``func`` holds them at 0.

Supplies
--------

The block's supply pins are its met5 straps, 3.2 um wide on a 100 um pitch,
east to west over the whole block, ``vccd1`` and ``vssd1`` alternating.
Continue them with the chip's met5 straps at the west and east edges, or
drop vias from a met5 grid of your own onto them; the block takes nothing
from met1 to met4 outside its outline. The sign-off drop analysis of
release 3.2 fed each strap at both ends and read at most 0.376% of
1.8 V (6.8 mV) at 79.0 mW on the workload at 90 MHz (release 3.1: 0.363%
at 78.6 mW). The block's own limit is 3% on each rail; in a chip the drop
of your grid adds to the block's, so share the chip's budget between your
grid and the block's 3%.

Spare cells
-----------

The block holds 71 groups of spare cells (2.58% of the cell area), each
within about 150 um of the logic that it may serve, so that a later functional
change can be made in the block's metal alone (``doc/plan.rst``, section
Spare cells). They are unused, tied off and fixed; their flops sit in the
scan chains. Such a change keeps the block's outline, pins, met5 straps
and every placed cell; the views are written again from the changed block,
and the abstract's pins and blockages stay where they are. Release 1.4 used
12 spares of the groups ``spare_47`` and ``spare_56`` beside the host
interface on release 1.3's base (``runs/eco1.rst``); releases 2.0 to 2.2
have the change in their RTL and all their spares unused, and release
3.2's base digest and mask record are the start of its own metal-only
changes.

Routing over the block
----------------------

The abstract blocks li1 to met4 over the whole outline. met5 between the
block's straps is free for your wires, with the spacing rules of met5 to
the straps. Keep other supply nets off the block's straps.

SRAM timing
-----------

The nine SRAMs have a typical-only timing view (25 C, 1.8 V). The block
times them at every corner with those tables and a 10% derate on their own
delays and checks, so every slack through an SRAM is an estimate, and so
are the models' arcs that pass through one. Each SRAM input is driven from
a buffer at its pin, and each SRAM clock pin directly from a clock gate
of its own: from release 2.2 a port gate on the root clock (before, a
copy of the bank group's gate; release 1.3 put a leaf buffer between). The
view's tables stop at 0.04 ns of input slew, and every driven input pin
sees more at every corner, so those arcs are extrapolated beyond the
tables, and every SRAM arc carries the 10% derate. The worst slew measured
at the SRAM inputs of release 2.2 (``make sram_slew`` on the build whose
layout the run of record repeated; ``runs/sram_slew.rst``), in ns:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.153     0.001       0.152   0.147     0.124
tt_025C_1v80    0.091     0.001       0.091   0.087     0.068
ff_n40C_1v95    0.066     0.001       0.065   0.062     0.046
==============  ========  ==========  ======  ========  ======

The write masks are tied, so their figure is that of a tie cell. Release
2.1 read 0.127, 0.069 and 0.048 ns at the clock pins and 0.159, 0.095 and
0.068 ns on the data pins; the other classes are within 0.003 ns of
release 2.1's.

Open items
----------

The sign-off command passes on release 3.2, but the block is not signed
off at every target. The items that you inherit:

* Global routing inside the block reports overflow (9,989), though the
  detailed route is clean and the sign-off run finds no routing, DRC or
  LVS fault.
* SRAM timing rests on the typical-only view (section SRAM timing).
* The mutant check leaves survivors argued to change nothing at the
  ports, or caught by an own check (``runs/mutant_survivors.rst``).
