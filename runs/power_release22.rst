Power of release 2.2: SRAM clocks gated by port
================================================

Release 2.2 gates each SRAM port's clock by the port's own select and the
outbound FIFO's storage by its write (design plan, section SRAM clocks
gated by port). This record sets the measured power against the plan's
estimate, by group and by bank, and gives the clock-gating slacks at the
new gates and the SRAM clock pins' arrivals.

Runs
----

- Before: the power check (``signoff run signoff/pnm_echo.toml --only
  power``, its own ``--out``) on a rebuild of release 2.1 from a clean clone
  of ``2c30af7`` (8 threads, the locked limits beside it). Its routed DEF
  equals release 2.1's run of record (``fbe0db4f``), and it read
  87.604 mW, as that run did.
- After: the sign-off of release 2.2's build in the main checkout (routed
  DEF ``95587c6c``, the run of record's; ``signoff_release22.rst``), which
  read 74.813 mW, as the run of record did.
- The counts: ``make port_count`` on release 2.2's RTL with the locked
  bench's workload (63,583 ``core_clk`` cycles, 794.8 us; 101 writes into
  the outbound FIFO), given both runs' instance tables as
  ``PORT_COUNT_POWER``. The stimulus is release 2.1's, so the counts equal
  those of the plan's estimate.
- The clock network by part: ``make clock_breakdown`` on each build with
  its power run as ``POWER_RUN``.

Both power checks run the workload at the typical corner in ``func``;
each SRAM is charged the 4.0 mW that the limits add for the supply's
budget (36.0 mW for nine) besides what its view states.

SRAMs, by bank
--------------

Internal power of each SRAM in the instance tables (the fixed 4.0 mW and
the leakage, 0.018 mW a bank, aside), in mW:

========  ===============  ==============  ================  =========
bank      release 2.1      release 2.2     plan's estimate   gap
========  ===============  ==============  ================  =========
u_snap0   1.379            0.210           0.210             0.000
u_snap1   1.379            0.211           0.211             0.000
u_snap2   1.379            0.212           0.212             0.000
u_snap3   1.379            0.211           0.211             0.000
u_work0   3.209            1.405           1.405             0.000
u_work1   3.209            1.406           1.406             0.000
u_work2   3.209            1.405           1.405             0.000
u_work3   3.209            1.405           1.405             0.000
u_coef    0.860            0.835           0.835             0.000
all nine  19.21            7.30            7.30              0.000
========  ===============  ==============  ================  =========

By group, from ``make port_count`` (``scripts/sram_power_estimate.py``)::

   group         before  after  saving  estimated  gap
   snapshot      5.515   0.844  4.671   4.671      -0.0%
   working       12.836  5.621  7.215   7.215      -0.0%
   coefficient   0.860   0.835  0.025   0.025      +0.0%
   FIFO storage  0.840   0.037  0.803   about 1.1  -

Every group's measured saving equals its estimate to the third decimal,
well inside the fifth that the plan allows. That is expected here rather
than lucky: the view charges 13.81 pJ for each edge at a clock pin,
whatever ``csb`` and ``web`` are, and the power check takes its activity
from a run of the same RTL without delays, so a port's clock pin toggles
twice in exactly the cycles that ``make port_count`` counts as selected.
The estimate and the measurement are thus one count read twice; they
would part only if the gates let an edge through in a cycle without a
select, or dropped one, and the equality shows they do neither on this
workload. Port 1 of each snapshot
bank draws no internal power: its gate's enable is tied low.

Outbound FIFO storage
---------------------

The plan expected about 1.1 mW: 0.84 mW at the 264 storage registers'
clock pins and about 0.3 mW in the ungated leaves that clocked them. The
storage cells (264 registers, and in release 2.2 the gate and its 15
copies) fell from 0.840 to 0.037 mW, and the ungated cluster stand-ins of
the clock network from 0.816 to 0.522 mW (235 + 216 registers on ungated
leaves to 49 + 152), 0.294 mW; the storage gate and its copies draw
0.035 mW. The change saves about 1.06 mW against about 1.1 expected.

Power groups, before and after
------------------------------

=================  ========  ========  ========
Group (mW)         2.1       2.2       change
=================  ========  ========  ========
in all             87.604    74.813    -12.791
macros             55.438    43.522    -11.916
clock network      11.147    10.993    -0.154
sequential         12.332    11.516    -0.816
combinational      8.687     8.782     +0.095
internal           36.197    23.454    -12.742
switching          15.247    15.199    -0.048
leakage            0.160     0.160     0.000
=================  ========  ========  ========

The plan expected 87.60 - 11.91 - 1.1 = 74.6 mW; the block reads
74.81 mW against the goal of 78.0 mW. The SRAMs' saving (11.916 mW) is
the estimate's 11.91 mW. The sequential group's 0.816 mW is the FIFO
storage's 0.803 mW and the registers of a new placement.

The clock network, by part (``make clock_breakdown``):

===========================================  ==============  ==============
Part                                         2.1 cells, mW   2.2 cells, mW
===========================================  ==============  ==============
trunk buffer at the pin                      1, 0.096        1, 0.097
H-tree nodes                                 24, 1.470       22, 1.475
tile drivers                                 40, 1.729       43, 1.738
balance pads                                 540, 1.164      633, 1.381
clock gates and their copies                 475, 2.094      491, 2.142
ungated cluster stand-ins, no spare flop     25, 0.351       13, 0.084
ungated cluster stand-ins, with spare flops  100, 0.465      93, 0.438
leaf buffers, gated                          342, 3.214      350, 3.166
host_clk tree                                36, 0.563       19, 0.472
sum (equals the power check's figure)        1583, 11.147    1665, 10.993
===========================================  ==============  ==============

The 18 port gates (``sdlclkp_4`` on the root, one sink each) draw
0.065 mW in all, 0.009 mW of it in the four whose enable is tied low,
which the power check counts outside the clock network and the breakdown
now leaves out as well. The group gates' copies went with them: the
snapshot group from 21 gate cells (0.095 mW) to 14 (0.061 mW), the working
group from 20 (0.143 mW) to 13 (0.104 mW); the coefficient group has 8
(0.030 mW) against 6 (0.021 mW). The clock network read 0.154 mW less in
all: the FIFO's leaves saved 0.294 mW, and the balance pads cost 0.217 mW
more (633 against 540), since the new root sinks and a new placement gave
the balance stage other arrivals to even out. The clock network stays
well under its goal of 14.0 mW.

Clock-gating checks at the port gates
-------------------------------------

From the sign-off's timing tables of the run (``make port_gate_slacks``,
``timing/func/*/sta.tsv``; the check is the latch's setup and hold at
``GATE`` against the gate's clock), in ns:

==============  ==================  =================  ===============================
gate            setup ss_100C_1v60  hold ff_n40C_1v95  setup path starts at
==============  ==================  =================  ===============================
u_snap0 port 0  +5.349              +0.888             u_fft_ctrl.copy_rd_en
u_snap0 port 1  untimed             untimed            enable tied low
u_snap1 port 0  +4.338              +1.002             u_fft_ctrl.copy_rd_en
u_snap1 port 1  untimed             untimed            enable tied low
u_snap2 port 0  +6.188              +0.740             u_fft_ctrl.copy_rd_en
u_snap2 port 1  untimed             untimed            enable tied low
u_snap3 port 0  +6.467              +0.665             u_fft_ctrl.copy_rd_en
u_snap3 port 1  untimed             untimed            enable tied low
u_work0 port 0  +8.086              +0.908             u_fft_ctrl.u_xbar.work_p0_en[0]
u_work0 port 1  +9.046              +0.718             u_fft_ctrl.u_xbar.work_p1_en[0]
u_work1 port 0  +6.754              +1.250             u_fft_ctrl.u_xbar.work_p0_en[1]
u_work1 port 1  +8.572              +0.772             u_fft_ctrl.u_xbar.work_p1_en[1]
u_work2 port 0  +7.670              +0.912             u_fft_ctrl.u_xbar.work_p0_en[2]
u_work2 port 1  +9.145              +0.691             u_fft_ctrl.u_xbar.work_p1_en[2]
u_work3 port 0  +8.328              +0.859             u_fft_ctrl.u_xbar.work_p0_en[3]
u_work3 port 1  +8.881              +0.725             u_fft_ctrl.u_xbar.work_p1_en[3]
u_coef port 0   +7.579              +0.995             u_fft_ctrl.coef_p0_en
u_coef port 1   +9.976              +0.430             u_fft_ctrl.coef_p1_en
==============  ==================  =================  ===============================

Port gates timed: 14 of 18; worst setup +4.338 ns, worst hold +0.430 ns.
The outbound FIFO storage gate and its 15 copies: worst setup +4.900 ns,
worst hold +0.898 ns. Every enable comes from a register, so no select
needed moving. In ``shift`` the port gates' enables are held low by
``scan_mode`` and only the storage gate is timed (hold +0.898 ns at ff).
The four port-1 gates of the snapshot banks have a tied enable and no
timed path to ``GATE``; they pass a clock in shift alone, through the test
enable.

The project's own check (``make gate_checks``) reads the same checks in
the flow's constraints, where ``scan_en`` and ``scan_mode`` are left free,
each corner in a session of its own:

====================  ======================  ======================
Database              ss_100C_1v60            ff_n40C_1v95
====================  ======================  ======================
placement             setup +3.198, hold      setup +6.880, hold
(6_clone_gates)       +1.247                  +0.366
routed (11_eco)       setup +1.207, hold      setup +6.378, hold
                      +1.566                  +0.438
====================  ======================  ======================

Its worst setup at ss (``u_coef`` port 0, +1.207 ns routed) is a path
from ``scan_mode`` into the select, which the sign-off's modes hold
constant; in ``func`` that gate reads +7.579 ns. Both checks pass at both
stages and corners. The gates' glitch freedom rests on these checks; the
own equivalence job proves each SRAM clock pin's gated clock function
equal to the RTL's after reset, not its timing (``signoff_release22.rst``).

SRAM clock pins
---------------

The clock tree check (``scripts/check_clock_tree.tcl``, ss_100C_1v60 on
the flow's extraction, midway between early and late) now reports the
SRAM clock pins beside the registers:

=============================  =======================  =======================
core_clk                       release 2.1 (fbe0db4f)   release 2.2 (95587c6c)
=============================  =======================  =======================
registers                      2.468 to 2.895 ns,       2.567 to 2.991 ns,
                               skew 0.428               skew 0.424
SRAM clock pins (18)           2.486 to 2.644 ns,       2.617 to 2.749 ns,
                               skew 0.157               skew 0.132
derated spread                 0.644 ns                 0.606 ns
=============================  =======================  =======================

The release 2.1 column is the same script run on the rebuild of
``2c30af7`` above. Each SRAM pin now hangs on its own port gate, placed at
the pin and clocked from the root's tree, rather than on a copy of its
group gate, and the pins
arrive within 0.132 ns of each other, inside the registers' spread.

What was not run
----------------

- The measured figures come from the typical corner's power check of one
  workload, the locked bench's; no other activity was measured.
- The SRAMs' view states no power that depends on ``csb`` or ``web``; the
  saving is that of the clock edges alone, and the real memory's read and
  write energy is not in these figures (nor was it in release 2.1's).
- The clock breakdown of release 2.1 ran with release 2.1's script, which
  has no rule for tied gates; release 2.1 has none.
