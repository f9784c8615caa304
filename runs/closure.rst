Closure of the routed block
===========================

These runs took the routed block of route-5 (``signoff_route5.rst``)
towards sign-off. Every run below used the RTL of commit ``28f549b``
(``clock_gates.rst``), 4 to 8 threads, and the flow of the commit that
records it, with the settings that the text names. Overflow is the total of
global routing; "short" counts the gcell edges that the router judged short
of free tracks. Insertion and skew are those of ``core_clk`` from
``scripts/check_clock_tree.tcl`` on the extracted wires of the repair stage
(maximum-RC rules at ss_100C_1v60).

Congestion
----------

route-5 overflowed by 33,948 with soft blockages in the column channels
beside rows 1 and 2, which pushed two edge strips to 56.1% and 57.4%. Its
congestion report put the overflow in the row channel between rows 2 and 3,
both column channels beside row 2, the north strip under the packet pins
and the east strip. Three causes stood behind it.

The first was the floorplan's orientations. MX mirrors a macro top to
bottom and MY east to west, so ``u_work1`` in MY and ``u_work2`` in MX
faced their read ports (``dout1``, ``addr1``, ``clk1``, ``csb1``) to the
north-west corner and to the channel between rows 1 and 2, away from the
cross where the lanes read all four working banks::

   u_work1.u_sram MY dout1[0](580,1588) addr1[0](125,1588) clk1(69,1588)
   u_work2.u_sram MX dout1[0](939,648)  addr1[0](1394,648) clk1(1450,648)

and ``u_snap1`` and ``u_snap2`` in MY put their port 0, the only one the
snapshot uses, into the 30 um south strip. ``u_work1`` is now MX,
``u_work2`` MY, and ``u_snap1`` and ``u_snap2`` MX.

The second was the split of the row channels. The plan gave 185.6 um to the
channel between rows 1 and 2 and 115.1 um to the one above, for lanes that
were to sit below. With the read ports at the cross, about 70% of the cells
(lanes, crossbar, transform control, search, extraction) belong above and
capture (about 30%) below. The router then warned::

   [WARNING GRT-1285] 1864 nets must cross the edge of the area from (800.4, 48.3) to
   (1469.7, 1632.0) um, but at these settings the router counts 1528 tracks across it

The third was the placer's view of capacity. Cells carried a site of
padding on each side, which took the whole placement to 56.5% against a
target of 55%, and the placer judged congestion without the router's
layer limits and reserves.

==========  ==============================================  ========  ======  ==============
Run         Change                                          Overflow  Short   Detailed route
==========  ==============================================  ========  ======  ==============
route-5     as signed off before (blockages, padding)       33,948    891     0
closure-1   no blockages, no padding, density 0.52,         38,356    7,784   --
            north pins spread, one gate level
closure-2   ``u_work1`` MX, ``u_work2`` MY                  41,041    2,368   --
closure-3   as closure-2, a fifth of met1 and met2 held     18,523    2,150   --
            back at global routing in place of 45%/35%
closure-4   ``u_snap1``, ``u_snap2`` MX, rows 110 : 190     4,078     8       --
closure-5   edge margins 20/20/10/50 um (W/E/S/N) in        6,060 to  --      104,884 left,
            place of 30, rows 100 to 120 : 200 to 180
                                                            8,016             not closed
closure-6   margins 30 um, rows 120 : 180, placer with the  14,887    725     0
            router's layers, 45%/35% held back
closure-7   as closure-6, a fifth held back                 6,573     --      0
closure-8   as closure-7, outline frozen, scan_en buffered  9,028     --      0
            for length, strong clock cells
closure-9   as closure-8, the flow times both modes at      8,983     --      0
            once (scan controls free)
closure-10  as closure-9, swelling capped at 0.55           9,680     --      0
==========  ==============================================  ========  ======  ==============

closure-5 cleared the north strip but left the detailed router with
104,884 violations (100,126 shorts) at the west end of the channel between
rows 1 and 2, where the stream pins and their buffers sit in a 20 um strip,
so the margins stayed at 30 um. A lane region in the channel between rows
2 and 3 (an inclusive placement region) drove the placer to 81% and an
overflow of 121,579, and was dropped. A soft blockage in the column channel
beside row 2 (7,869) and a stronger swelling of crowded cells (5,595) were
tried on closure-5's floorplan; the swelling stays.

With 45% and 35% of met1 and met2 held back, closure-6 closed its detailed
route with no violation, and so did closure-7 and closure-8 with the
platform's own fifth. The congestion maps of route-5 and closure-10 are
``route5_congestion.png`` and ``closure10_congestion.png`` (horizontal
overflow red, vertical blue, macros grey; ``make congestion_picture``).

Global routing still overflows, so the routed stages keep
``ALLOW_CONGESTION=1``. The overflow that remains (9,680 in
closure-10) sits in the channel between columns 1 and 2 beside rows 2 and
3, where the lanes' writes run from the cross to the write ports of
``u_work0`` and ``u_work1`` on the outer edges, and in the north strip,
which carries the write ports of row 3 and the packet pins. Every working
bank has its read port on one side and its write port on the other, so the
write data must pass round the macro; the plan's extra write register stage
sits beside the pins, but the bus still crosses the channel. It stays open
in ``signoff/pending``.

Region density
--------------

Without blockages and padding, with the target density at 0.52, every
region started at or under 55% up to closure-8. closure-9 put part of the
reciprocal unit of capture into the west strip beside row 3, because the
placer swells crowded cells up to a density of 0.99 by default::

   check_floorplan: FAIL: region at (10, 1171) starts at 58.7%, limit 55%

A target of 0.50 made it worse (65.6%, and 65.2% in the east strip beside
row 2), and a tighter placement overflow (0.05) left 59.0%. closure-10 caps
the swelling at 0.55, the region limit, and every region then starts
between 38% and 53.5%.

Clock tree
----------

With one gate level (``clock_gates.rst``), the tree was tried from a root
at the cross of the channels (two ``clkbuf_16`` stations with the trunk
wide on met3 and met4, 3.83 ns by the placement estimate) and from the pin
(one station, 3.38 ns by the placement estimate). The tree from the pin is
the better one, since any root away from the port lengthens the branches
that turn back, and it stays. On extracted wires the placement estimate
falls far short::

   check_clock_tree: core_clk: latest 4.822 ns at u_snap0.u_sram/clk0      (tree from the pin)

That run also showed the SRAM input buffers of the detailed placement on
the SRAM clock pins (``sram_in_98/X (buf_2)`` in front of
``u_snap0.u_sram/clk0``); clock pins are now left to the tree builder. The
tree builder had also taken ``buf_2``, ``buf_4`` and ``bufinv_8``, at about
0.5 ns a stage near the root:

===========  =============================================  ==========  =========
Run          Tree                                           Insertion   Skew (ns)
                                                            (ns)
===========  =============================================  ==========  =========
route-5      trunk to the cross, two gate levels            4.353       0.608
clock-8      from the pin, one gate level                   4.822       0.545
clock-9      as clock-8, strong clock cells only            4.156       0.449
clock-10     as clock-9, upper tree levels kept to met3     4.241       0.547
             and met4
clock-11     as clock-9, root net twice as wide on met3     4.410       0.628
             and met4
closure-8    as clock-9 on the placement of closure-8       4.623       0.474
closure-9    as closure-8, both modes timed                 4.356       0.705
closure-10   as closure-9, swelling capped                  4.672       0.572
===========  =============================================  ==========  =========

Between placements of one flow that differ only in their draw the
insertion moves by up to 0.7 ns and the skew by 0.25 ns; in closure-9 the
latest sink was the unused port 1 clock of ``u_snap0`` on the south edge.
Tying the snapshot banks' unused ``clk1`` low (an RTL change that was
tried and not kept) left four SRAM clock pins without a clock, which the
constraint check refuses (``There are 4 unclocked register/latch pins``).
A routed repair of the tree (``repair_clock_tree`` with a skew bound of
0.35 ns) undid its only round, which broke hold by 12.6 ps. On clock-9 the latest branch reads::

   core_clk_trunk_0/X (clkbuf_16)         0.451   wire to the first tree cell, 0.286 pF
   clkbuf_0_core_clk_root/X (clkbuf_16)   0.502
   two inverters                          0.455
   three clkbuf_8, one load each          0.586   balance in front of u_cg_fft
   u_cg_fft.u_icg/GCLK (sdlclkp_4)        0.305
   six levels of the gated tree           1.610   sinks over 1.3 x 1.1 mm

The gated trees of the transform unit and the lanes span most of the core,
because their registers follow the banks that they read and write, and the
tree builder balances the root level to the deepest of them. The insertion
stays over its limit, with the skew within it, and is listed in
``signoff/pending``. Release 1.1 copies the gates by placement cluster and
rebuilds the distribution (``clock_clones.rst``).

Slew, capacitance and antennas
------------------------------

The repair stage now repairs and routes in rounds with antenna bridges
only, so that no cell enters after the repair that has seen it, and ends
with a check on both corners. Plain rounds of repair and a full route had
diverged (setup from +0.13 ns to -0.80, -3.45 and -9.79 ns over three
rounds, as new buffers were routed round the crowd). The sign-off run on
closure-6 found seven ``SCE`` pins over 1.5 ns at the slow corner
(``u_fft_ctrl.u_xbar.work_p0_wdata[60]$_DFFE_PP_/SCE 1.906 ns``): the
constraints hold ``scan_en`` constant, so the flow's timer saw no slew on
its 700 um branches. Detailed placement and global routing now buffer nets
for length too, those of constant ports included.

The SRAM view's antenna figures now come from its netlist
(``sram_antenna.rst``), and every SRAM input is driven from a buffer at its
pin. The sign-off run on closure-6 found no antenna fault.
