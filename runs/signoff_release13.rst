Sign-off run of record of release 1.3
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``c4003f3``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` and the flow of spares-6
(``spare_cells.rst``). It took 19 minutes, the flow at 8 threads, with the
CI run of the same commit beside it for 4 of them. The release run,
``signoff run signoff/pnm_echo.toml --release --out
build/signoff/release``, read the same build in its own output folder.

A first run of record, on a clean clone of commit ``b86acff``, passed in
the same way (SIGNOFF PASS with 30 checks, every own check passing, and
``--release`` PASS), with the same routed DEF and spare list, byte for
byte, and the same sign-off figures but the bench's run time. The CI run
of that commit then failed on the placed equivalence check: the spare
diodes and their tie nets are dont_touch in the placed database, and the
check's copy of it could not remove them::

   [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_0_diode

``c4003f3`` lifts dont_touch in that copy, after which the placed netlist
was proved equal to the RTL and the CI run passed. The routed check reads
the sign-off's Verilog netlist, which carries no dont_touch, and is
unchanged. The SRAM slews, the views with their abstract check and the
change rehearsal (``metal_change_rehearsal.rst``) below were run on the
first run's build, whose routed DEF is this run's.

``runs/signoff.csv`` was recorded before, by ``signoff run
signoff/pnm_echo.toml --record`` on the main checkout's build at commit
``24828d2``, whose flow is that of ``c6a5b4a`` with the spare stage's
second cover (SIGNOFF PASS, 29 checks, the record check not applicable
while it records), and committed as ``b86acff``. That build and the run of
record's gave the same routed DEF and spare list, byte for byte, and the
same sign-off figures.

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

==============================  =========================================
Figure                          Run of record
==============================  =========================================
lock                            PASS, 2 of 2 items
setup slack, worst              +0.579 ns (func, ss_100C_1v60)
hold slack, worst               +0.074 ns (func and shift, ff_n40C_1v95)
setup slack, shift mode         +3.374 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
placed cells                    43,837, cell area 479,546 um2
power on the workload           94.3 mW, 18.0 mW of it in the clock tree
static IR drop                  0.368% at most (6.6 mV)
router violations, DRC          0, 0
wire length                     3.03 m
clock, sign-off's figures       mean arrival 2.873 ns, spread 0.336 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 111 ps at tt_025C_1v80
coverage, mutants (this run)    97.6% lines, 97.2% branches; 29 of 30
                                and 20 of 20
==============================  =========================================

At the release the second bench of the unit checks does not count, so the
mutant check reads 27 of 30 and 19 of 20 (90% and 95%, against 85% and
70%), with survivors 17, 19, 27 and 96, as in release 1.2
(``mutant_survivors.rst``).

Release 1.2 read +0.667 and +0.089 ns, 90.7 mW with 14.6 mW in the clock
tree, 42,155 placed cells and 461,852 um2. The spare cells (13,812 um2)
and the tree's 580 pads (410 in release 1.2) make up most of the 17,694 um2
of added cell area, and the clock tree, with the spare flops' leaves, 3.4
of the 3.6 mW of added power.

Worst paths
-----------

The five worst setup endpoints in ``func`` at ss_100C_1v60, from the
sign-off run's ``timing/func/ss_100C_1v60/setup.rpt``:

======  ===============  ======================================
Slack   Start            End
======  ===============  ======================================
+0.579  ``dmd_valid``    ``u_cg_capture.u_icg_clone81`` (gate)
+0.579  ``dmd_valid``    ``u_cg_capture.u_icg_clone82`` (gate)
+0.662  ``dmd_valid``    ``u_cg_capture.u_icg_clone83`` (gate)
+0.750  ``dmd_valid``    ``u_cg_capture.u_icg_clone73`` (gate)
+0.784  ``dmd_valid``    ``u_cg_capture.u_icg_clone72`` (gate)
======  ===============  ======================================

The worst, shortened (clock tree stages before the leaf left out)::

   Startpoint: dmd_valid (input port clocked by core_clk)
   Endpoint: u_cg_capture.u_icg_clone81
             (rising clock gating-check end-point clocked by core_clk)
                       0.1372    0.0049    3.0165 ^ u_fifo_out.wr_gray[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                 5.0000    8.0165 v input external delay
        1   19.9667    0.0768    0.0652    8.0817 v dmd_valid (in)
        1  116.2388    0.2787    0.2467    8.3284 ^ rebuffer17550/Y (sky130_fd_sc_hd__inv_8)
        ...            (15 more inverters and buffers of the enable's fanout)
        3   75.1746    0.1320    0.3908   13.2577 v max_length19845/X (sky130_fd_sc_hd__buf_6)
                       0.1324    0.0069   13.2646 v u_cg_capture.u_icg_clone81/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          13.2646   data arrival time
                                12.5000   12.5000   clock core_clk (rise edge)
        9  170.0905    0.2127    0.3348   14.6228 ^ core_clk_tile_022_0/Y (sky130_fd_sc_hd__clkinv_16)
                       0.2139    0.0124   14.6352 ^ u_cg_capture.u_icg_clone81/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                -0.3750   14.2602   clock uncertainty
                                -0.4163   13.8439   library setup time
                                           0.5793   slack (MET)

What sets them: the stream's valid enables the capture unit's clock gate,
and each of its copies sits at its own cluster, so ``dmd_valid`` reaches
the copies through a fanout tree of 17 stages across the block (5.18 ns).
Its 5.0 ns budget counts from the mean arrival at the registers (3.017 ns,
taken at the constraint's reference pin), while a gate copy takes its
clock from a tile inverter before its leaf buffer, 0.88 ns earlier
(2.135 ns), and the gate's setup is 0.416 ns. The report lists five
paths of each group, and all five of ``core_clk`` end on such copies.

The worst hold endpoints at ff_n40C_1v95 (``timing/func/ff_n40C_1v95/hold.rpt``):

======  =============================================  =============================================
Slack   Start                                          End
======  =============================================  =============================================
+0.074  ``u_fifo_out.mem[3][15]``                      ``u_fft_ctrl.u_search.taps_q[28]`` (``SCD``)
+0.096  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.meta`` (removal)
+0.096  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.q`` (removal)
+0.097  ``u_reset.u_core_both.stage[1]``               ``u_reset.core_ack`` (removal)
+0.098  ``u_capture.u_recip.u_mul_refine.carry_q[6]``  ``u_fft_ctrl.g_lane[0].g_on.u_lane.u_mul_ir.carry_q[2]``
======  =============================================  =============================================

The worst, shortened::

   Startpoint: u_fifo_out.mem[3][15]$_DFFE_PP_
   Endpoint: u_fft_ctrl.u_search.taps_q[28]$_DFF_P_
        2    6.3997    0.0225    0.0674    1.0331 ^ core_clk_leaf_625/X (sky130_fd_sc_hd__clkbuf_8)
                       0.0225    0.0002    1.0333 ^ u_fifo_out.mem[3][15]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
        3    8.9054    0.0412    0.1918    1.2251 ^ u_fifo_out.mem[3][15]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_2)
                       0.0412    0.0002    1.2253 ^ u_fft_ctrl.u_search.taps_q[28]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_2)
                                           1.2253   data arrival time
        2   30.1434    0.0752    0.1529    1.0982 ^ u_fft_ctrl.u_cg_search.u_icg_clone12/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       10   45.8067    0.0494    0.1189    1.2171 ^ core_clk_leaf_485/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0495    0.0012    1.2183 ^ u_fft_ctrl.u_search.taps_q[28]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
                                 0.0500    1.2683   clock uncertainty
                                -0.0572    1.2111   clock reconvergence pessimism
                                -0.0594    1.1517   library hold time
                                           0.0736   slack (MET)

What sets them: scan chain hops, where a flop's ``Q`` drives the next
flop's ``SCD`` with no cell between, and reset synchronizer removal checks.
Here the launching flop sits on an ungated leaf (1.033 ns) and the
capturing one behind a gate copy and its leaf (1.218 ns), so the capture
clock comes 0.185 ns later and a 0.19 ns hop is left with 0.074 ns. The
hold repair works to its margin and stops there; the same holds in
``shift``, whose worst hold is the same path. The sixth worst, +0.099 ns,
is a spare flop's chain hop (``spare_48_rflop`` to
``u_fft_ctrl.u_search.square_odd_re_q[18]``).

Own checks of the same run
--------------------------

``make signoff`` then ran the project's own scripts on the routed database
and on the sign-off run's final netlist::

   check_floorplan: pass: 11385 taps, 0 of them not FIRM
   check_floorplan: pass: 6924 of 6924 flops on the chains
   check_floorplan: routed utilization 55.54% of the placeable area, tree, repair and diodes included
   check_floorplan: PASS
   audit_cells: PASS: zero instances off the approved list
   check_hold_area: PASS: hold buffers take 0.58% of the cell area, limit 8.0%
   check_clock_tree: core_clk: latest 2.864 ns at u_host.threshold[13]$_DFFE_PP0P_/CLK
   check_clock_tree: pass: core_clk insertion 2.864 ns, limit 3.5 (aim 3.0)
   check_clock_tree: pass: core_clk skew 0.287 ns, limit 0.6 (aim 0.4)
   check_clock_tree: host_clk insertion 1.362 ns, skew 0.038 ns (no limit)
   scan_shift: 6924 flops in the netlist, 6924 in the stitching report
   SCAN SHIFT PASS
   RESET X PASS                       (RTL and the final netlist)
   check_gate_copies: 502 of 502 copies checked against their gates
   GATE COPIES PASS
   equivalence: PASS, the routed netlist equals the RTL
   SPARES PASS
   BASE LAYERS PASS

The clock-tree check on the tree before routing, on placement estimates,
read 2.843 ns and 0.315 ns. The routed balance kept 580 pads on the 646
roots, with the latest sink at 3.008 ns on its own extraction. The scan
shift ran every one of the 16 chains, the 166 spare flops among the 6,924
(R12). The equivalence check proved the sign-off run's own final netlist
equal to the RTL from a reset of both domains in 57 s; it drops the 150
diodes, the 83 spare diodes among them, as cells without a function.

The spare check (``spare_check.rst``) found 83 whole groups, unused and
tied, with every ``core_clk`` register within 140.6 um of a ``core_clk``
group and every ``host_clk`` register within 138.0 um of a ``host_clk``
group. The base check compared the rebuilt base layers with the committed
digest ``eco/base_layers.digest``, written from the main checkout's build,
and found every section the same::

   section       reference    rebuilt  verdict
   instances        125151     125151  same
   met5                741        741  same
   via4               1405       1405  same
   power_grid       166052     166052  same
   met5_pins            99         99  same
   BASE LAYERS PASS

so a clean rebuild gives the digest's base (R15). Global routing of this
build overflowed by 6,044 against 11,290 in release 1.2, in the same two
hot spots (``release13_congestion.png``); it stays open in
``signoff/pending``.

SRAM inputs
-----------

``make sram_slew`` on the first run's build read the worst slew at the SRAM inputs
at each corner, in ns:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.144     0.001       0.158   0.146     0.084
tt_025C_1v80    0.086     0.001       0.094   0.086     0.049
ff_n40C_1v95    0.062     0.001       0.067   0.062     0.035
==============  ========  ==========  ======  ========  ======

Every figure is within the view's 0.5 ns (SRAM SLEW PASS); above 0.04 ns
the arcs are extrapolated beyond the view's tables.

Hand-off views
--------------

``make views abstract_check`` on the first run's build wrote the views of release
1.3 and passed the abstract check, with every port slack within 0.008 ns
of the block's own (``abstract_check.rst``, section Release 1.3).
