Sign-off run of record of release 2.2
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``7901c2b``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder, 8 threads. It
rebuilt the block from the RTL (synthesis to the routed repair) and ran the
whole sign-off and the own checks beside it; ``make`` ended with status 0.
The release run, ``signoff run signoff/pnm_echo.toml --release --out
build/signoff/release``, then read the same build in its own folder, after
the clone had been brought to commit ``812a967``, whose changes after
``7901c2b`` touch records, the pending overflow row's text and own report
targets, not the design inputs or the flow.

Its routed DEF is byte for byte that of a build of the same flow in the
main checkout (started at ``4efb8a8`` with the clock balance change that
``83b6b40`` then committed, so with the design inputs of ``7901c2b``), from
which the base digest, the mask record, the metal-change rehearsal list and
``runs/signoff.csv`` (``signoff run --record``, SIGNOFF PASS, 29 checks,
the record check not applicable while it records) were written, and on
which the rows marked (main) below ran::

   95587c6ccb0d2f38043c68b18af7e2fc36565ed2b809de209df8e1fcce27a827  build/pnm_echo/11_eco.def

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

Both power goals of ``signoff/pnm_echo.toml`` pass: 74.813 mW against
78.0 mW and 10.993 mW in the clock network against 14.0 mW. The record
check compared the run's figures with the 28 rows of ``runs/signoff.csv``
and passed its 16 items. The release run's pending list held no row on bench, coverage,
mutants or gatesim: ``signoff/pending`` holds the overflow row alone. All
16 bench items passed in both runs on the locked bench, and gatesim passed
its 24 items. Mutants: 29 of 30 and 20 of 20 in the ordinary run (survivor
27), 29 of 30 with one more proved equivalent (17) and 19 of 20 at the
release (survivors 27 and 96, argued equal at the ports in
``mutant_survivors.rst``, section Release 2.2's RTL).

Own checks of the run of record, and of the main checkout's build (main):

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (routed)                 PASS, aspect 1.398, routed utilization
                                   53.99%; the capture bound holds its
                                   cells, no port gate listed in it; two
                                   ``u_fft_ctrl.copy_q`` registers stand in
                                   its edge row, listed
floorplan (start) (main)           PASS, 45.15% after the scan swap, 46.77%
                                   with the spares, regions at most 54.0%,
                                   row channels 100.96 and 190.66 um
bound bad inputs (main)            ``make bound_faults``: BOUND FAULT TESTS
                                   PASS; u_snap3's port gates put into the
                                   capture bound fail at placement (one
                                   outside) and are accepted at their pins
                                   when routed; the transform's group gate
                                   put into it fails when routed
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 343 buffers, 0.35% of the cell area
clock tree, routed                 PASS: registers insertion 2.991 ns, skew
                                   0.424 ns, derated spread 0.606 ns; SRAM
                                   clock pins 2.617 to 2.749 ns, skew
                                   0.132 ns; host_clk 1.196 ns, 0.023 ns
clock tree, at the tree stage      PASS: registers 2.953 ns, 0.468 ns; SRAM
                                   pins 2.506 to 2.683 ns
scan shift                         SCAN SHIFT PASS, 6,927 flops in 16
                                   chains (14 of 468 or 469 on core_clk,
                                   183 and 184 on host_clk)
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        GATE COPIES PASS, 30 gates, 465 copies
gate copy fault test (main)        GATE COPY TESTS PASS, all 20 cases with
                                   their verdicts; the rebuilt sources are
                                   ``remap20584`` (a copy's) and
                                   ``remap20583`` (a gate's), both made and
                                   passed before they are damaged
equivalence, routed against RTL    PASS (what it proves: below)
spares                             SPARES PASS; reach 141.2 um (any cell),
                                   140.4 um (core_clk), 138.3 um
                                   (host_clk); 84 groups, 13,978 um2,
                                   2.998% of the cell area (limit 3%)
spare check on bad inputs (main)   ``make check_spare_faults`` status 0;
                                   ``make spare_change_faults``: good
                                   change SPARES PASS, all 9 bad inputs
                                   SPARES FAIL
base layers                        BASE LAYERS PASS against the committed
                                   digest; (main) ``make base_digest_test``
                                   status 0
masks                              MASKS PASS against the committed record;
                                   (main) ``make mask_record_test`` status
                                   0, 786 s
metal-change rehearsal (main)      routing, antenna, equivalence PASS;
                                   frozen fails on li1 alone, LI1 LANDINGS
                                   PASS (``metal_change_rehearsal.rst``)
clock tree bad input (main)        ``make check_clock_tree_fault``: the
                                   check fails with eight extra pads
                                   (insertion 3.778 ns, skew 1.210 ns)
clock-gating checks (main)         ``make gate_checks`` on the routed
                                   database: GATE CHECKS PASS at both
                                   corners (``power_release22.rst``)
SRAM input slew (main)             SRAM SLEW PASS (``make sram_slew``)
abstract check (main)              ABSTRACT CHECK PASS, every port slack
                                   within 0.014 ns of the block's in 6
                                   runs (0.050 ns allowed)
=================================  =========================================

What the equivalence proves. The own job (``make equivalence_routed``)
compares the routed netlist with the RTL after a reset of both domains,
with ``scan_en`` held at 0, the clocks' and resets' glitches not looked
for and the nine SRAMs compared at their pins as boxes. Each SRAM clock
pin is therefore proved to get the same function of the root clock and
the port's select as in the RTL; the checker refuses to take the clock
gates as enables, so this is a proof of the logic, not of a gated clock
free of glitches. The latter rests on the clock-gating setup and hold
checks at each gate's latch, which the sign-off's timing reports quote
for all 14 timed port gates and the storage gate (``power_release22.rst``,
``make port_gate_slacks``). The sign-off's own equivalence check compares
the routed netlist with the synthesized one.

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
setup slack, worst              +0.413 ns (func, ss_100C_1v60)
hold slack, worst               +0.077 ns (func and shift, ff_n40C_1v95)
setup slack, shift mode         +2.350 ns (ss_100C_1v60, recovery from
                                ``core_rst_n``; register setup +3.359 ns)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               33,217
placed cells                    43,522, cell area 466,166 um2
power on the workload           74.81 mW (goal 78.0), 10.99 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.341% at most (6.1 mV, vssd1)
router violations, DRC          0, 0
wire length                     3.02 m
clock, sign-off's figures       mean arrival 2.838 ns, spread 0.430 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 136.1 ps at tt_025C_1v80 (limit 150,
                                aim 142.5), at
                                ``u_fft_ctrl.g_lane[1]...u_lane.u_out[15]``
port skew                       0.148 ns on core_clk (limit 0.5), 0.020 ns
                                on host_clk (limit 0.6), ss_100C_1v60
coverage                        97.7% lines, 97.4% branches
global-route overflow           9,106 (open, ``signoff/pending``)
==============================  =========================================

Release 2.1 read +1.012 and +0.083 ns, 87.60 mW with 11.15 mW in the
clock network, 43,559 placed cells, 465,683 um2 and 135.0 ps of clock-pin
slew. Release 2.2's netlist differs from release 2.1's (18 port gates, the
storage gate, new wrapper ports), so its placement is a new draw of the
placer, and the setup slack follows that draw (below).

Power by group (typical corner, the locked bench's workload):

==============  ========  ========  ==============  ========  ========
Group           2.1 mW    2.2 mW    Group           2.1 mW    2.2 mW
==============  ========  ========  ==============  ========  ========
internal        36.197    23.454    clock network   11.147    10.993
switching       15.247    15.199    sequential      12.332    11.516
leakage         0.160     0.160     combinational   8.687     8.782
macros          55.438    43.522    in all          87.604    74.813
==============  ========  ========  ==============  ========  ========

The 2.1 column is the power check (``--only power``) of a rebuild of
``2c30af7`` whose routed DEF equals release 2.1's run of record
(``fbe0db4f``) and which read 87.604 mW, as that run did. The groups
overlap: internal, switching and leakage add up to the cells' part with
the SRAMs' internal power, and clock, sequential, combinational and macros
to the whole. ``power_release22.rst`` sets the changes against the
estimate.

Worst paths
-----------

The five worst setup endpoints of group core_clk in ``func`` at
ss_100C_1v60, from ``timing/func/ss_100C_1v60/sta.tsv`` and
``setup.rpt`` of the run:

======  ================================================  ================================================
Slack   Start                                             End
======  ================================================  ================================================
+0.413  ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[13]``   ``u_fft_ctrl.g_lane[0]...u_lane.sum_ure_q[18]``
+0.577  ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[13]``   ``u_fft_ctrl.g_lane[0]...u_lane.sum_ure_q[15]``
+0.590  ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[13]``   ``u_fft_ctrl.g_lane[0]...u_lane.sum_ure_q[17]``
+0.609  ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[13]``   ``u_fft_ctrl.g_lane[0]...u_lane.sum_ure_q[14]``
+0.656  ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[13]``   ``u_fft_ctrl.g_lane[0]...u_lane.sum_ure_q[16]``
======  ================================================  ================================================

The worst, shortened::

   Startpoint: u_fft_ctrl.g_lane[0].g_on.u_lane.prod_ii_q[13]$_DFF_P_
   Endpoint: u_fft_ctrl.g_lane[0].g_on.u_lane.sum_ure_q[18]$_DFF_P_
       24   86.9481    0.1578    0.3296    3.1166 ^ core_clk_leaf_237/X (sky130_fd_sc_hd__clkbuf_16)
        2   11.9071    0.0756    0.7090    3.8291 v u_fft_ctrl.g_lane[0].g_on.u_lane.prod_ii_q[13]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
        1    4.4063    0.1429    1.0116    5.0794 v _38021_/SUM (sky130_fd_sc_hd__fa_2)
        1  287.1782    0.2282    0.2360    5.5551 v rebuffer16568/Y (sky130_fd_sc_hd__inv_12)
        2  152.7730    0.2338    0.5673    6.1224 v load_slew20995/X (sky130_fd_sc_hd__buf_6)
        5  120.9139    0.1893    0.4617    6.5841 v max_length20269/X (sky130_fd_sc_hd__buf_6)
        ...            (31 more cells: the sum's carry logic with two more full
                        adders, and two more long-wire buffers)
        1    2.0483    0.0987    0.2168   14.3035 v _38476_/Y (sky130_fd_sc_hd__xnor2_1)
                       0.0987    0.0001   14.3035 v u_fft_ctrl.g_lane[0].g_on.u_lane.sum_ure_q[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
       24   76.8781    0.1438    0.2874   15.3091 ^ core_clk_leaf_242/X (sky130_fd_sc_hd__clkbuf_16)
                                -0.3750   14.9358   clock uncertainty
                                 0.2266   15.1624   clock reconvergence pessimism
                                            0.4128   slack (MET)

What sets them: lane 0's real-part sum of the butterfly, from one product
bit through a full adder and the sum's carry chain. In this draw lane 0
stands partly in the channel between rows 2 and 3 and partly in the north
strip (``make congestion_units``: lane 0's multiplier registers 212 in that
channel, 96 beside row 3 and 113 north of it). The product register sits
in the channel between columns 1 and 2 beside row 3 (737, 1,210 um in the
routed DEF); the adder's first stages stand in the north strip over
column 1 (351, 1,616 and 412, 1,602), and the path comes back down the
same column channel (748, 1,608; 741, 1,406) to the sum register in the
channel between rows 2 and 3 (776, 1,083). About 1.6 mm of wire, driven
by an ``inv_12`` into 287 fF and four long-wire buffers, costs about
1.6 ns. Release 2.1's worst path, the inbound FIFO's read pointer into the
host reply select, is now the worst in shift (+3.359 ns, from
``u_fifo_in.mem[6][17]``). The setup slack of this draw is still 0.413 ns above the limit
at the corner that binds.

The worst hold endpoints at ff_n40C_1v95 (``func``; ``shift`` gives the
same list):

======  ===========================================================  ======================================================
Slack   Start                                                        End
======  ===========================================================  ======================================================
+0.077  ``scan_in[9]``                                               ``u_capture.scaled_q_q[23]`` (``SCD``)
+0.090  ``u_capture.corr_q[6][23]``                                  ``u_capture.corr_q[7][23]``
+0.091  ``u_extract.word_before[16]``                                ``u_fft_ctrl.fetch_coef_q`` (``SCD``)
+0.097  ``spare_4_rflop``                                            ``u_capture.u_mul_scale_lo_i.sum_q[13]`` (``SCD``)
+0.100  ``spare_69_rflop``                                           ``u_fft_ctrl.g_lane[0]...u_lane.prod_ii_q[10]`` (``SCD``)
======  ===========================================================  ======================================================

The worst, shortened::

   Startpoint: scan_in[9] (input port clocked by core_clk)
   Endpoint: u_capture.scaled_q_q[23]$_DFF_P_
       16   47.6547    0.0705    0.1077    1.0330 ^ core_clk_leaf_90/X (sky130_fd_sc_hd__clkbuf_8)
                                 0.0000    1.0342 ^ input external delay
        3   41.2107    0.1531    0.1422    1.1838 ^ input11092/X (sky130_fd_sc_hd__buf_2)
                       0.1532    0.0023    1.1861 ^ u_capture.scaled_q_q[23]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)
       17   59.0311    0.0586    0.1143    1.1330 ^ core_clk_leaf_83/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0587    0.0011    1.1342 ^ u_capture.scaled_q_q[23]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 0.0500    1.1842   clock uncertainty
                                -0.0753    1.1089   library hold time
                                            0.0772   slack (MET)

What sets them: as in release 2.1, the scan input is timed from the mean
register arrival (1.034 ns here, the input delay's low end at 0) and
reaches the chain's first flop through its port buffer in 0.15 ns, while
that flop's clock comes 0.10 ns after the mean through a capture gate copy
and a ``clkbuf_16`` leaf; the 0.05 ns hold uncertainty takes the rest. The
next are a register-to-register pair of capture's correlator on one leaf
and scan connections from other units' flops and spare flops.

Global routing
--------------

The flow's global route, after the stage's joint setup and hold repair,
ended with 9,106 of overflow, by layer 3,288 on met1, 2,574 on met2,
1,675 on met3 and 1,569 on met4, with usage of 50.6%, 49.6%, 61.1% and
30.7% of the tracks, and core_clk setup at -0.730 ns with hold at
+0.091 ns at ff_n40C_1v95 (the router's own lines are in
``tools/global_route_release22.txt``). ``make congestion_units`` (main)
places it:

========  ======  ===========  =====================================================
Overflow  Share   Direction    Area
========  ======  ===========  =====================================================
3,200     35.3%   horizontal   channel between rows 1 and 2, along column 2
2,043     22.5%   vertical     channel between columns 1 and 2, beside row 2
1,166     12.9%   vertical     channel between columns 1 and 2, beside row 3
429       4.7%    horizontal   channel between rows 2 and 3, along column 2
380       4.2%    horizontal   north strip along column 3
========  ======  ===========  =====================================================

(the report's sum is 9,073, counted by gcell edge; the router's total is
9,106.) The areas are release 2.1's, with more in the column channel
beside row 3, where lane 0 crosses to the north strip in this draw. The
picture is ``runs/release22_congestion.png``. The routed repair ended at
+0.334 ns in the flow, in one round; detailed routing ended with 0
violations, the routed stages running with congestion allowed
(``signoff/pending``).

Excerpts of the sign-off's log::

   PASS  slack        42 of 42 items passed, 103 s
   PASS  clocks       16 of 16 items passed, 177 s
   PASS  power        4 of 4 items passed, 345 s
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  lvs          10 of 10 items passed, 464 s
   PASS  gatesim      24 of 24 items passed, 525 s
   PASS  drc          3 of 3 items passed, 718 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults

Pictures
--------

``runs/routed_layout.png`` (the routed block), ``runs/clock_tree_map.png``
(the core clock: trunk and H-tree nodes red, tile drivers and roots blue,
pads green) and ``runs/release22_congestion.png`` (horizontal overflow
red, vertical blue, macros grey), all from the main checkout's build named
above.

What was not run
----------------

- The rows marked (main), the pictures, ``make views`` and ``make
  clock_breakdown`` ran on the main checkout's build named above, whose
  routed DEF the run of record repeated byte for byte, not on the run of
  record's own build. The metal-change targets, the fault tests of the
  spares and the routed clock-gating checks ran there with 4 threads;
  none of them changes the routed block.
- No draw of the placer other than the flow's was routed for release 2.2,
  and no floorplan work was done: the overflow row stays open with this
  run's figure.
