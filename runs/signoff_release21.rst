Sign-off run of record of release 2.1
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``2c30af7``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder, 8 threads. Its
design inputs and flow are those of ``19e8deb``; ``2c30af7`` adds only
the global router's report lines in ``tools/``. It
rebuilt the block from the RTL (synthesis to the routed repair) and ran the
whole sign-off and the own checks beside it. The release run, ``signoff run
signoff/pnm_echo.toml --release --out build/signoff/release``, then read
the same build in its own folder.

An earlier run, ``make signoff`` on a clean clone of ``19e8deb``
placed in a scratch folder away from the locked limits, ended in SIGNOFF
PASS with 29 checks and every own check passing, but its lock check was
not applicable, since it found no locked limits beside the clone; its
routed DEF was the same as below. It is not the run of record.

The run of record's routed DEF is byte for byte that of a ``make signoff`` build of the
same flow in the main checkout (started at commit ``6a69876`` with the
clock balance change that ``fa6d93f`` then committed, so with the design
inputs of ``19e8deb``), from which the base
digest, the mask record and ``runs/signoff.csv`` (``signoff run
--record``, SIGNOFF PASS, 29 checks, the record check not applicable while
it records) were written, and on which the pictures, ``make
congestion_units``, ``make check_spare_faults``, ``make
base_digest_test``, ``make mask_record_test``, ``make views`` and ``make
abstract_check`` ran::

   fbe0db4f6b6c01e45d35261bebb317a0aeb732d859a496407987c1b3356c1d51  build/pnm_echo/11_eco.def

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The release run's pending list held no row on bench, coverage, mutants
or gatesim: the project's ``signoff/pending`` holds the overflow row
alone. All 16 bench items passed in both runs, and gatesim passed its 24
items on the routed netlist. Mutant 19, which survived release 2.0's
release run, is now caught.

``make signoff`` ended with status 0: every own check beside the
sign-off passed. Own checks of the same build; the rows marked (main)
ran on the main checkout's build named above:

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (routed)                 PASS, aspect 1.398, routed utilization
                                   53.94%
floorplan (start), run after       PASS, 45.09% after the scan swap, 46.60%
the sign-off                       with the spares, regions at most 53.8%,
                                   row channels 100.96 and 190.66 um, the
                                   capture bound holding its 9,657 cells, no
                                   register of another unit inside it
                                   (``snap_read_q`` of the top level listed)
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 0.55% of the cell area
clock tree, routed                 PASS, insertion 2.895 ns, skew 0.428 ns,
                                   derated spread 0.644 ns (common point
                                   the trunk's output); host_clk 1.293 ns,
                                   0.065 ns
scan shift                         PASS, 6,915 flops in 16 chains
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        PASS, 11 gates against synthesis, 464
                                   copies against their gates
equivalence, routed against RTL    PASS
spares                             SPARES PASS; reach 140.8 um (any cell),
                                   140.8 um (core_clk), 135.3 um
                                   (host_clk); area 2.79%, 78 groups
spare check on bad inputs (main)   ``make check_spare_faults``: good pair
                                   PASS, all 18 bad inputs FAIL with their
                                   expected lines
base layers                        BASE LAYERS PASS against the committed
                                   digest; (main) ``make base_digest_test``:
                                   BASE DIGEST TESTS PASS
masks                              MASKS PASS against the committed record;
                                   (main) ``make mask_record_test``: MASK
                                   RECORD TESTS PASS (15 cases, 2,017 s)
abstract check (main)              ABSTRACT CHECK PASS, every port slack
                                   within 0.007 ns of the block's in 6
                                   runs (0.050 ns allowed)
SRAM input slew (main)             SRAM SLEW PASS (``make sram_slew``)
=================================  =========================================

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
setup slack, worst              +1.012 ns (func, ss_100C_1v60)
hold slack, worst               +0.083 ns (func, ff_n40C_1v95)
setup slack, shift mode         +2.916 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               33,180
placed cells                    43,559, cell area 465,683 um2
power on the workload           87.60 mW (goal 90.5), 11.15 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.366% at most (6.6 mV, vssd1)
router violations, DRC          0, 0
wire length                     3.03 m
clock, sign-off's figures       mean arrival 2.756 ns, spread 0.486 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 135.0 ps at tt_025C_1v80 (limit 150,
                                aim 142.5), at ``u_extract.mul_a[9]``
port skew                       0.102 ns on core_clk (limit 0.5), 0.054 ns
                                on host_clk (limit 0.6), ss_100C_1v60
coverage                        97.7% lines, 97.4% branches
mutants                         29 of 30 and 20 of 20 in the ordinary run
                                (survivor 27), 28 of 30 and 19 of 20 at
                                the release (survivors 17, 27 and 96,
                                argued equal at the ports in
                                ``mutant_survivors.rst``)
global-route overflow           8,772 (open, ``signoff/pending``)
==============================  =========================================

Release 2.0 read +0.620 and +0.053 ns, 86.87 mW with 10.53 mW in the clock
network, 42,726 placed cells, 461,376 um2 and 147.8 ps of clock-pin slew.
Release 2.1 has 833 more placed cells and 4,307 um2 more cell area, from
the lower leaf slew aim (more and larger leaves) and the repairs of a new
placement; its clock network draws 0.62 mW more.

Power by group (typical corner, workload of the bench, unchanged from
release 2.0's stimulus):

==============  ========  ==============  ========
Group           mW        Group           mW
==============  ========  ==============  ========
internal        36.197    clock network   11.147
switching       15.247    sequential      12.332
leakage         0.160     combinational   8.687
macros          55.438    in all          87.604
==============  ========  ==============  ========

The groups overlap: internal, switching and leakage add up to the cells'
part, and clock, sequential, combinational and macros to the whole.

Worst paths
-----------

The five worst setup endpoints of group core_clk in ``func`` at
ss_100C_1v60, from the sign-off run's
``timing/func/ss_100C_1v60/setup.rpt``:

======  ===========================================  ===============================================
Slack   Start                                        End
======  ===========================================  ===============================================
+1.012  ``u_fifo_in.rd_bin[0]``                      ``u_host.reply_word[17]``
+1.240  ``u_fft_ctrl.g_lane[0]...u_lane.v_q[16]``    ``u_fft_ctrl.g_lane[0]...u_mul_ii.sum_q[11]``
+1.247  ``u_capture.u_recip.inverse[3]``             ``u_capture.u_mul_scale_hi_q.sum_q[10]``
+1.271  ``u_capture.energy_q[12]``                   ``u_capture.u_recip.seed_q[7]``
+1.321  ``u_capture.energy_q[12]``                   ``u_capture.u_recip.seed_q[2]``
======  ===========================================  ===============================================

The worst, shortened::

   Startpoint: u_fifo_in.rd_bin[0]$_DFFE_PP0P_
   Endpoint: u_host.reply_word[17]$_DFFE_PP0P_
       15   74.9478    0.1415    0.3487    2.8954 ^ core_clk_cluster_84/X (sky130_fd_sc_hd__clkbuf_16)
                       0.1417    0.0043    2.8997 ^ u_fifo_in.rd_bin[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
        1    4.5091    0.0834    0.8019    3.7016 v u_fifo_in.rd_bin[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_2)
       10   54.8792    0.2754    0.6450    4.6302 v _30011_/X (sky130_fd_sc_hd__and2_2)
       13   79.2440    0.3455    0.6088    5.2389 v rebuffer6592/X (sky130_fd_sc_hd__buf_2)
       13   74.6931    0.3266    0.6447    5.8836 v rebuffer18964/X (sky130_fd_sc_hd__buf_2)
        3  153.8039    1.2660    1.2072    8.0678 v _30055_/Y (sky130_fd_sc_hd__nand2_2)
        ...            (eight gates of the reply's field select)
       26  124.0284    0.3899    0.5510   11.9818 ^ rebuffer7383/X (sky130_fd_sc_hd__buf_6)
        2   66.6841    0.3402    0.4626   13.1434 v _30774_/Y (sky130_fd_sc_hd__o21ai_4)
                       0.3405    0.0057   13.1492 v u_host.reply_word[17]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_2)
       10   44.0962    0.1396    0.2769   15.1177 ^ core_clk_leaf_207/X (sky130_fd_sc_hd__clkbuf_8)
                       0.1396    0.0013   15.1189 ^ u_host.reply_word[17]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                -0.3750   14.7439   clock uncertainty
                                 0.1743   14.9182   clock reconvergence pessimism
                                -0.7570   14.1613   library setup time
                                            1.0121   slack (MET)

What sets them: the inbound FIFO's read pointer selects the word that the
host interface decodes into a reply, through a decode whose buffers
(``rebuffer6592``, ``rebuffer18964``) each drive 13 loads, then the reply's
field select. The path runs over the channel between columns 2 and 3: the
pointer stands in it beside row 3 (1,526, 1,439 um in the routed DEF), the
``nand2_2`` that drives 154 fF at 1.27 ns of slew in the north strip
(1,652, 1,602), the last gate beside row 2 (1,532, 811) and the reply
register at the channel's cross with the channel between rows 2 and 3
(1,541, 1,107), so about 1.3 mm of wire up and down the channel is the
cost. The lanes' multipliers, which set release 2.0's worst paths
(+0.620 ns), now start at +1.240 ns, and capture's reciprocal and scale
multipliers inside the bound follow.

The worst hold endpoints in ``func`` at ff_n40C_1v95
(``timing/func/ff_n40C_1v95/hold.rpt``):

======  ===========================================================  ======================================================
Slack   Start                                                        End
======  ===========================================================  ======================================================
+0.083  ``scan_in[12]``                                              ``u_capture.stage[13][13]`` (``SCD``)
+0.097  ``u_fft_ctrl.g_lane[0]...u_mul_ir.carry_q[25]``              ``u_fft_ctrl.g_lane[0]...u_lane.prod_ir_q[17]``
+0.098  ``spare_45_rflop``                                           ``u_fft_ctrl.rd_pos[32]``
+0.102  ``u_fft_ctrl.g_lane[0]...u_lane.u_q[30]``                    ``u_fft_ctrl.g_lane[0]...u_lane.u_mul_q[30]``
+0.102  ``u_fft_ctrl.g_lane[0]...u_lane.u_q[12]``                    ``u_fft_ctrl.g_lane[0]...u_lane.u_mul_q[12]``
======  ===========================================================  ======================================================

The worst, shortened::

   Startpoint: scan_in[12] (input port clocked by core_clk)
   Endpoint: u_capture.stage[13][13]$_DFF_P_
       16   51.8464    0.0756    0.1105    1.0072 ^ core_clk_leaf_144/X (sky130_fd_sc_hd__clkbuf_8)
                                 0.0000    1.0088 ^ input external delay
        1    3.2604    0.0177    0.0065    1.0152 ^ scan_in[12] (in)
        1   51.8958    0.1905    0.1663    1.1816 ^ input9874/X (sky130_fd_sc_hd__buf_2)
                       0.1906    0.0035    1.1850 ^ u_capture.stage[13][13]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)
       17   53.4253    0.0547    0.1119    1.1316 ^ core_clk_leaf_110/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0548    0.0014    1.1330 ^ u_capture.stage[13][13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 0.0500    1.1830   clock uncertainty
                                -0.0807    1.1023   library hold time
                                            0.0828   slack (MET)

What sets them: the scan input is timed from the mean register arrival
(1.009 ns here) with no input delay at the low end of its budget, and
reaches the chain's first flop through its port buffer in 0.18 ns, while
that flop's clock comes 0.12 ns after the mean through a capture gate copy
and a ``clkbuf_16`` leaf; the 0.05 ns hold uncertainty takes the rest.
The next are the lanes' multiplier stages, register to register on the
same leaf, and a spare flop's scan output into the chain.

Global routing
--------------

The flow's global route ended with 8,772 of overflow, by layer 3,354 on
met1, 2,451 on met2, 1,708 on met3 and 1,259 on met4, with usage of 50.9%,
50.2%, 61.0% and 31.4% of the tracks (the router's own lines are in
``tools/global_route_release21.txt``). ``make congestion_units`` places it:

========  ======  ===========  =====================================================
Overflow  Share   Direction    Area
========  ======  ===========  =====================================================
3,497     37.9%   horizontal   channel between rows 1 and 2, along column 2
1,862     20.2%   vertical     channel between columns 1 and 2, beside row 2
664       7.2%    horizontal   north strip along column 3
403       4.4%    vertical     channel between columns 2 and 3, beside row 1
391       4.2%    horizontal   channel between rows 2 and 3, along column 2
========  ======  ===========  =====================================================

(the report's sum is 9,217, counted by gcell edge; the router's total is
8,772.) The congestion picture is ``runs/release21_congestion.png``:
horizontal overflow red, vertical blue, macros grey. Registers by row band
(``make congestion_units``): both lanes' multipliers now stand between
rows 2 and 3 or north of row 3 (none south of row 2, where release 2.0
had lane 1's), and capture's reciprocal south of row 2. Detailed routing
cleared the overflow with 0 violations; the routed stages ran with
congestion allowed (``signoff/pending``).

Pictures
--------

``runs/routed_layout.png`` (the routed block), ``runs/clock_tree_map.png``
(the core clock: trunk and H-tree nodes red, tile drivers and roots blue,
pads green) and ``runs/release21_congestion.png``, all from the build
above.

What was not run
----------------

- ``make check_spare_faults``, ``make base_digest_test``, ``make
  mask_record_test``, ``make views``, ``make abstract_check``, ``make
  sram_slew``, ``make congestion_units`` and the pictures ran on the main checkout's build named above, whose
  routed DEF the run of record repeated byte for byte, not on the run of
  record's own build.
- The metal-only change targets ran on the main checkout's build, with
  congestion allowed, as the flow still runs: ``make
  metal_change_rehearsal`` with a list written again for release 2.1's
  base (``metal_change_rehearsal.rst``: routing, antenna and equivalence
  pass, the frozen check fails on li1 alone, as for release 1.3), and
  ``make spare_change_faults`` (good change SPARES PASS, all 9 bad inputs
  SPARES FAIL, target status 0).
- ``make check_clock_tree_fault`` on the main checkout's build: the clock
  tree check fails on the database with eight extra pads (insertion 3.626
  ns, skew 1.158 ns), as it must.
- ``make gate_copy_faults`` on the main checkout's build ends in ``GATE
  COPY TESTS FAIL``, a listed miss: 16 of its 18 cases end with their
  expected verdicts, but the two cases that damage a rebuilt enable source
  name release 2.0's cells ``remap18222`` and ``remap17830``, which release
  2.1's layout does not have (its gate copy check needed no input
  matched by function or by cone: no enable was rebuilt into a cell of
  another name), so they
  are not made and the test fails. Those two cases need a source found by
  query on a layout that rebuilds one; the gate copy check itself passed in
  the run of record.
- No draw of the placer other than the flow's was routed in detail.
