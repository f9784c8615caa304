Clock power of release 2.0
==========================

Release 2.0 recovers clock power in the local trees and the balance of the
core clock, on release 1.3's outline, floorplan, pins, power grid and
distribution. The targets are goals of ``signoff/pnm_echo.toml``: at most
14.0 mW in the clock network and 90.5 mW in the block, on the workload of the
locked bench as the sign-off's power check reads it (typical corner, the
final netlist and its extracted wires). The levers and their expected
savings were written into the plan (document PNM echo locator design plan,
section Clock power of release 2.0) before each run.

How the figures were made
-------------------------

Each run is the flow from the same synthesis and placement (stages 1 to 6
of the baseline, copied) through the clock tree to the routed repair, at 8
threads, with ``ALLOW_CONGESTION=1``; then ``signoff run
signoff/pnm_echo.toml --only power --out build/signoff/RUN`` on it, and
``make clock_breakdown POWER_RUN=build/signoff/RUN``
(``scripts/clock_breakdown.tcl`` and ``scripts/clock_breakdown.py``). The
breakdown walks both clock trees of the routed database from their ports
through buffers, inverters and clock gates down to the clock pins, reads the
capacitance of each clock cell's output net from the power run's
parasitics (pins and wire, the larger of rise and fall), takes each cell's
power from the power run's per-instance table, and fails unless the parts
add up to the run's ``clock_power_mw`` within 1 uW. It was seen to fail on
a table with one pad's row taken out (15.813 mW against 15.822 mW). The
clock network is every cell whose output carries a clock; a register's own
clock pin counts in the sequential group, not here.

Insertion, skew and derated spread are ``scripts/check_clock_tree.tcl`` on
each run's routed database at ss_100C_1v60 with the flow's extraction
(skew midway between early and late; derated spread as the plan's section
Clocks says). Hold-buffer share is ``scripts/check_hold_area.tcl``. Setup
and hold are the routed repair stage's last report (flow's extraction, both
corners), not the sign-off's. Overflow is the total of the global route
stage.

Runs
----

==========  ======================================  =======  =======  ========  =========  =====  ========  =======  ======  ========  ==========  ========
Run         Change                                  Clock    Block    Pads      Insertion  Skew   Derated   Hold     Leaves  Setup ss  Hold ss/ff  Overflow
                                                    mW       mW       routed    ns         ns     spread    buffers          ns        ns
                                                                                                  ns
==========  ======================================  =======  =======  ========  =========  =====  ========  =======  ======  ========  ==========  ========
baseline    release 2.0's RTL through release       15.822   92.187   340       2.829      0.290  0.391     0.43%    635     +0.255    +0.082 /    6,861
            1.3's flow unchanged                                      clkbuf_8                                                         +0.074
lever-1     levers 1 to 4 at a leaf slew aim of     9.930    86.279   356       2.755      0.427  0.590     0.46%    59      +0.714    +0.073 /    6,653
            0.40 ns                                                   clkbuf_2                                                         +0.082
lever-2     as lever-1, with levers 5 and 6         9.370    85.767   340       2.754      0.454  0.656     0.48%    58      +0.734    +0.087 /    6,710
                                                                      clkbuf_1                                                         +0.082
lever-3     as lever-2 at a leaf slew aim of        10.541   86.860   265       2.708      0.427  0.625     0.45%    321     +0.443    +0.058 /    7,040
            0.22 ns                                                   clkbuf_1                                                         +0.060
lever-4     as lever-3, the sizing's last round     10.528   86.873   238       2.698      0.439  0.635     0.46%    321     +0.612    +0.067 /    7,013
            measuring only, roots stepping down                       clkbuf_1                                                         +0.059
            under 40% of the aim, drivers over it
            sized up after the balance
==========  ======================================  =======  =======  ========  =========  =====  ========  =======  ======  ========  ==========  ========

lever-2 failed the sign-off's clock check: its clock slew at the register
clock pins at the typical corner reached 239.3 ps against the limit of
150 ps, on 4,224 of 6,917 pins. The aim of 0.40 ns had been drawn from the
registers' setup, hold and clock-to-Q tables alone, and the plan's section
gives the aim of 0.22 ns that replaced it. Every other check of the
sign-off passed on lever-2's build (a whole run with ``--record``, not
committed). lever-3 left six pins at up to 155.8 ps, the worst behind a
``clkbuf_4`` leaf of six pins; lever-4's whole sign-off run passed, with
147.8 ps at the same pin, and is the tree of record.

Release 1.3's run of record read 18.0 mW and 94.3 mW on the old RTL. The
baseline reads 2.2 mW less in the clock network: its synthesis and
placement are new, and its routed balance put 340 pads where release 1.3's
put 580.

The tree stage of lever-1 counted 350 pads on global routes with every
root's earliest sink within 0.467 ns of the latest root's latest; lever-2
counted 323 (0.463 ns), after 206 steps down in root size in its two first
rounds; lever-4 counted 265 (0.478 ns). The routed balance then recounted
them on extracted wires.

lever-4's skew of 0.439 ns is within the 0.6 ns limit with 0.16 ns to
spare, as the aim intends; its derated spread of 0.635 ns is the same two
sinks' paths with the 5% OCV on each below their common point, the trunk's
output, and the OCV between them is judged in the sign-off's setup and hold
checks, which pass.

Breakdown by part
-----------------

Generated by ``scripts/clock_breakdown.py`` on the runs above; each cell
gives cells / pin pF / wire pF / mW, the pF the summed capacitance of the
parts' output nets, the mW at the typical corner on the workload. lever-1
and lever-3 are left out: their tables differ from their successors' in the
pads and root sizes alone.

=========================================  =====================  =====================  =====================
Part                                       baseline               lever-2                lever-4 (of record)
=========================================  =====================  =====================  =====================
trunk buffer at the pin                    1 / 0.081 / 0.251 /    1 / 0.081 / 0.233 /    1 / 0.081 / 0.248 /
                                           0.101                  0.096                  0.100
H-tree nodes                               23 / 2.585 / 2.934 /   24 / 2.215 / 3.080 /   22 / 2.190 / 2.852 /
                                           1.566                  1.510                  1.434
tile drivers                               43 / 2.681 / 3.902 /   43 / 2.135 / 3.875 /   43 / 2.332 / 3.832 /
                                           1.962                  1.762                  1.807
balance pads                               340 / 1.477 / 0.351 /  340 / 1.024 / 0.128 /  238 / 0.703 / 0.089 /
                                           2.739                  0.727                  0.505
clock gates and their copies               493 / 3.345 / 1.326 /  493 / 9.382 / 8.659 /  493 / 3.330 / 2.393 /
                                           2.201                  3.254                  2.264
stand-ins, no spare flop                   26 / 0.175 / 0.020 /   26 / 0.558 / 0.539 /   26 / 0.558 / 0.555 /
                                           0.227                  0.376                  0.451
stand-ins, with spare flops                102 / 0.428 / 0.100 /  102 / 0.367 / 0.465 /  102 / 0.367 / 0.467 /
                                           0.824                  0.368                  0.396
leaf buffers under clock gates             507 / 11.682 /         58 / 2.541 / 2.318 /   321 / 10.368 /
                                           10.796 / 4.095         0.688                  9.090 / 2.980
leaf buffers, ungated, no spare flop       26 / 0.558 / 0.547 /   none                   none
                                           0.601
leaf buffers, ungated, with spare flops    102 / 0.367 / 0.467 /  none                   none
                                           0.916
host_clk tree                              25 / 1.504 / 1.294 /   25 / 1.504 / 1.279 /   25 / 1.504 / 1.302 /
                                           0.590                  0.588                  0.591
sum (``clock_power_mw``)                   1,688 / 24.882 /       1,112 / 19.807 /       1,271 / 21.434 /
                                           21.988 / 15.822        20.577 / 9.370         20.827 / 10.528
=========================================  =====================  =====================  =====================

Of the baseline's 15.822 mW, 8.537 mW was internal to the clock cells and
7.285 mW the switching of their output nets; lever-4 reads 4.119 and 6.409
mW. Nearly all of the saving is internal power of cells that left or
shrank: the switched capacitance fell only from 46.9 to 42.3 pF, since the
registers' clock pins and the wires to them stay. In lever-4, 641 registers
hang on gate copies directly and 5,472 on 321 leaves, where the baseline
had a leaf under every copy.

The spare flip-flops' share (their stand-ins and leaves) fell from 1.740 mW
to 0.396 mW, and their clocking is otherwise unchanged: each stays on an
ungated local root of its domain, which the spare check and the change
flow expect, so the change flow needed no change and no rehearsal.

Each lever against its expectation
----------------------------------

The plan's expectations were written before each run; those of levers 2
and 3 were written again for the aim of 0.22 ns before lever-3 ran. Levers
1 to 4 ran together and are read from their parts of the breakdown (pads;
gate copies with the leaves under them; stand-ins with the ungated leaves;
nodes and tile drivers), levers 5 and 6 from the whole.

==========================================  ==============  ==============
Lever (plan's numbering)                    Expected        Measured
==========================================  ==============  ==============
1. pads ``clkbuf_2``, aim on earliest sink  -1.8 mW         -1.65 mW
                                                            (lever-1)
2. gate copies drive their registers        -1.8 mW at      -2.25 mW at
                                            0.40 ns         0.40 ns;
                                                            -1.05 mW at
                                                            0.22 ns
                                                            (lever-4)
3. stand-ins drive their registers, sized   -1.6 mW         -1.75 mW
                                                            (lever-1),
                                                            -1.72 mW
                                                            (lever-4)
4. nodes and tile drivers sized             -0.1 mW         -0.25 mW
                                                            (lever-1),
                                                            -0.29 mW
                                                            (lever-4)
5, 6. smaller early roots, ``clkbuf_1``     -0.6 mW         -0.56 mW
                                                            (lever-2)
in all, at 0.22 ns                          to about        -5.29 mW, to
                                            10.5 mW         10.528 mW
==========================================  ==============  ==============

Lever 2 at 0.40 ns saved more than expected because the copies' internal
power did not rise with their new loads (1.781 to 1.807 mW), but that aim
broke the sign-off's clock slew limit; at 0.22 ns it saves 1.05 mW, with
321 leaves, mostly ``clkbuf_8`` and ``clkbuf_16``. Lever 5 bought fewer pads
than expected on lever-2: 206 steps down in size took the tree stage's
count from 350 to 323 only, since a smaller root is later by less than a
pad. The pads of lever-4 draw 0.505 mW against the baseline's 2.739 mW.

Registers on ungated leaves
---------------------------

449 registers of the core clock sit on ungated local roots, with these
data toggles per clock cycle on the workload (``ungated_groups.tsv`` of the
breakdown, lever-4):

================================  ====  ===============  ===============
Registers                         Bits  Mean toggles     Most toggles
                                        per cycle        per cycle
================================  ====  ===============  ===============
``u_fifo_out.mem``                264   0.00008          0.00017
spare flip-flops                  136   0                0
``u_fifo_in`` and ``u_fifo_out``  32    0.0004 to        0.0082
pointers and synchronizers              0.0039
``u_reset``                       17    0.00000 to       0.00006
                                        0.00006
================================  ====  ===============  ===============

The outbound FIFO's storage is the one group worth a clock gate: its 264
registers draw 0.841 mW of sequential power on lever-2, nearly all at their
clock pins, and the 26 stand-ins that clock them and the other ungated
registers 0.376 mW (0.451 mW on lever-4). A gate on its write enable would save about 1.1 mW of
block power and 0.3 mW of clock power. It was not made: both targets are
met without it, and it would change the frozen RTL.

What was not run
----------------

- The breakdown was not made on release 1.4's run of record, whose build
  is gone; the baseline stands in for it, with release 1.4's figures (94.3
  and 18.0 mW) for comparison.
- Each lever was not run alone; levers 1 to 4 and 5 to 6 were run as two
  steps and split by parts.
- Global-route overflow rose to 7,013 with the leaves that the clock slew
  limit needs, above release 1.3's 6,044; no placement change was tried
  for it, and it stays in ``signoff/pending`` with its cause.
- The clock gate on the outbound FIFO's storage, above.
