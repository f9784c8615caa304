Sign-off run of record of release 3.0
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``7086663``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder, 8 threads. It
rebuilt the block from the RTL (synthesis to the routed repair) with
core_clk at 11.111 ns and ran the whole sign-off and the own checks beside
it; ``make`` ended with status 0. The release run, ``signoff run
signoff/pnm_echo.toml --release --out build/signoff/release``, then read
the same build.

Its routed DEF is byte for byte that of an earlier ``make signoff`` on a
clean clone of ``55c4d72``, whose design inputs are the same (``7086663``
adds the records written from that build). That first run passed every
check but three, which judge records of release 2.2: the record check, the
base layer check and the mask check. From its build the recorded figures
(``signoff run --record``, SIGNOFF PASS, 29 checks, the record check not
applicable while it records), the base digest, the mask record and the
metal-change rehearsal list were written, and the rows marked (first) below
ran::

   453cd9c627efd83e9a99...  build/pnm_echo/11_eco.def

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

All three goals of ``signoff/pnm_echo.toml`` pass: the period of 11.111 ns
(SIGNOFF PASS in ``func`` and ``shift`` at ss, typical and ff), 78.514 mW
against 84.0 mW and 11.349 mW in the clock network against 14.0 mW. The
record check passed its 16 items against the new ``runs/signoff.csv``. The
release run's pending list held no row on bench, coverage, mutants or
gatesim: ``signoff/pending`` holds the overflow row alone. All 16 bench
items passed on the locked bench, at 11.111 ns, and gatesim its 24 items.
Mutants: 28 of 30 and 20 of 20 in the ordinary run (survivors 8 and 27),
28 of 30 with one more proved equivalent (17) and 19 of 20 at the release
(survivors 8, 27 and 96; ``mutant_survivors.rst``, section Release 3.0's
RTL).

Own checks of the run of record, and of the first build (first):

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (routed)                 PASS, aspect 1.398, routed utilization
                                   52.82%; the capture bound holds its
                                   cells; one ``u_fft_ctrl.copy_q`` register
                                   stands in its edge row, listed
floorplan (start) (first)          PASS, 44.65% after the scan swap, 46.12%
                                   with the spares, regions at most 54.1%
bound bad inputs (first)           ``make bound_faults``: BOUND FAULT TESTS
                                   PASS with ``u_work0``'s port gates (below)
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 495 buffers, 0.52% of the cell area
clock tree, routed                 PASS: registers insertion 2.855 ns, skew
                                   0.444 ns, derated spread 0.655 ns; SRAM
                                   clock pins 2.467 to 2.613 ns, skew
                                   0.146 ns
clock tree, at the tree stage      PASS: registers 2.778 ns, 0.502 ns; SRAM
                                   pins 2.349 to 2.541 ns
scan shift                         SCAN SHIFT PASS, 16 chains (14 on
                                   core_clk, 2 of 185 and 186 on host_clk)
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        GATE COPIES PASS
gate copy fault test (first)       GATE COPY TESTS PASS, all cases with
                                   their verdicts
equivalence, routed against RTL    EQUIVALENT in 16 s (41,733 instances,
                                   132 diodes dropped; ``tools/``)
spares                             SPARES PASS; reach 149.2 um (any cell),
                                   147.2 um (core_clk), 145.9 um
                                   (host_clk), limit 150; 76 groups,
                                   12,647 um2, 2.77% of the cell area
                                   (band 1.2 to 2.8%)
spare check on bad inputs (first)  ``make check_spare_faults`` status 0, the
                                   narrowed band (1.2 to 2.76%) failing;
                                   ``make spare_change_faults`` status 0
base layers                        BASE LAYERS PASS against the new digest;
                                   (first) ``make base_digest_test`` PASS
masks                              MASKS PASS against the new record;
                                   (first) ``make mask_record_test`` PASS,
                                   985 s
metal-change rehearsal (first)     routing, antenna, equivalence PASS;
                                   frozen fails on li1 alone (8 changes at
                                   the new contacts), LI1 LANDINGS PASS
clock tree bad input (first)       ``make check_clock_tree_fault``: leaf
                                   ``core_clk_leaf_176`` found by tracing;
                                   the check fails (insertion 3.864 ns,
                                   skew 1.453 ns)
clock-gating checks (first)        ``make gate_checks`` with the modes'
                                   constraints: GATE CHECKS PASS, routed
                                   worst setup +4.680 ns at ss, hold
                                   +0.508 ns at ff over 14 timed gates;
                                   ``make port_gate_slacks`` from the run:
                                   +4.671 ns and +0.505 ns
SRAM input slew (first)            SRAM SLEW PASS
abstract check (first)             ABSTRACT CHECK PASS with the test top's
                                   bounds at 11.111 ns (below)
=================================  =========================================

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
period                          11.111 ns (goal 11.111; limit 12.5)
setup slack, worst              +0.815 ns (func, ss_100C_1v60)
hold slack, worst               +0.076 ns (func and shift, ff_n40C_1v95)
setup slack, shift mode         +2.654 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               32,906, 6,635 registers
placed cells                    41,856, cell area 456,072 um2
power on the workload           78.51 mW (goal 84.0), 11.35 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.366% at most (6.6 mV)
router violations, DRC          0, 0
wire length                     3.09 m
clock, sign-off's figures       mean arrival 2.758 ns, spread 0.472 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 130.4 ps at tt_025C_1v80 (limit 150,
                                aim 142.5), at ``u_host.job_threshold[31]``
port skew                       0.212 ns on core_clk (limit 0.5), 0.020 ns
                                on host_clk (limit 0.6), ss_100C_1v60
snapshot to echo list           24,692 cycles on the workload at 11.111 ns
coverage                        97.8% lines, 97.2% branches
global-route overflow           10,211 (open, ``signoff/pending``)
==============================  =========================================

Release 2.2 read +0.413 and +0.077 ns at 12.5 ns, 74.81 mW with 10.99 mW
in the clock network, 43,522 placed cells and 466,166 um2. Its workload
took 24,690 cycles at 12.5 ns. The bench now runs at the design's period,
and release 2.2's lane gives the same 24,692 cycles at 11.111 ns, so the
two cycles come from the faster core clock against the unchanged
``host_clk``, not from the retiming.

Power by group (typical corner, the locked bench's workload at the
signed-off period), against release 2.2 and against release 2.2 scaled to
90 MHz (the SRAMs' fixed 36.0 mW and the leakage held, the rest times
1.125):

==============  ========  ===============  ========
Group           2.2 mW    2.2 scaled mW    3.0 mW
==============  ========  ===============  ========
internal        23.454    --               25.596
switching       15.199    --               16.758
leakage         0.160     0.160            0.160
macros          43.522    44.462           44.424
clock network   10.993    12.367           11.349
sequential      11.516    12.956           12.764
combinational   8.782     9.880            9.978
in all          74.813    79.64            78.514
==============  ========  ===============  ========

The groups overlap as in release 2.2's record. Against the scaled netlist,
the registers draw 0.19 mW less (124 flops fewer in the lanes, design plan
section Speed grade of release 3.0), the logic 0.10 mW more (the synthesis
margin's larger cells) and the clock network 1.02 mW less: 1,323 clock
cells on 6,801 clock pins, with 300 balance pads against release 2.2's
633 (``make clock_breakdown`` on the first build, whose parts sum to the
run's 11.349 mW).

Worst paths
-----------

The five worst setup endpoints of group core_clk in ``func`` at
ss_100C_1v60 are clock-gating checks at capture's gate copies, all from
the port ``dmd_valid``:

======  ===================  ======================================
Slack   Start                End
======  ===================  ======================================
+0.815  ``dmd_valid``        ``u_cg_capture.u_icg_clone145/GATE``
+0.815  ``dmd_valid``        ``u_cg_capture.u_icg_clone147/GATE``
+0.816  ``dmd_valid``        ``u_cg_capture.u_icg_clone144/GATE``
+0.817  ``dmd_valid``        ``u_cg_capture.u_icg_clone146/GATE``
+0.817  ``dmd_valid``        ``u_cg_capture.u_icg_clone139/GATE``
======  ===================  ======================================

The worst, shortened::

   Startpoint: dmd_valid (input port clocked by core_clk)
   Endpoint: u_cg_capture.u_icg_clone145 (rising clock gating-check end-point clocked by core_clk)
       22   75.7561    0.1427    0.3131    2.8935 ^ core_clk_leaf_292/X (sky130_fd_sc_hd__clkbuf_16)
                                 5.0000    7.8953 v input external delay
        1  140.1314    0.1391    0.3080    8.2428 v input10812/X (sky130_fd_sc_hd__buf_12)
        3  405.5810    0.5475    0.4079    8.9602 ^ _29508_/Y (sky130_fd_sc_hd__inv_16)
        1   33.9844    0.5658    0.8603    9.8205 v remap13540/Y (sky130_fd_sc_hd__nand2_1)
        ...            (four more buffers and inverters)
        9   94.0657    0.1590    0.3608   11.4501 v rebuffer15760/X (sky130_fd_sc_hd__buf_6)
                       0.1600    0.0103   11.4604 v u_cg_capture.u_icg_clone145/GATE (sky130_fd_sc_hd__sdlclkp_4)
       16  185.9587    0.2034    0.2596   13.0722 ^ core_clk_tile_113_0/Y (sky130_fd_sc_hd__clkinv_16)
                                -0.3750   12.7040   clock uncertainty
                                -0.4287   12.2753   library setup time
                                            0.8149   slack (MET)

What sets them: ``dmd_valid`` arrives 5.0 ns after the mean register
clock (the specification's input budget, in absolute ns, as at 12.5 ns)
and fans out through eight cells to 149 copies of capture's clock gate
spread over the capture bound; the
gating check then wants the enable 0.43 ns ahead of the gate's clock. The
budget does not shrink with the period, so this family loses the whole
1.389 ns. The worst register-to-register paths, read with the run's SPEF
in the place-and-route tool (an own reading, not the sign-off's), are
+1.18 ns into the reciprocal's trial product (``u_recip.u_mul_trial``) and
+1.22 ns into lane 1's multiplier tree: the lanes' butterfly sums and
product adders, the trial's worst family, are no longer among them.

The worst hold endpoints at ff_n40C_1v95 (``func``; ``shift`` gives the
same register paths):

======  ===================================================  ======================================================
Slack   Start                                                End
======  ===================================================  ======================================================
+0.076  ``spare_36_sflop``                                   ``u_fft_ctrl.g_lane[0]...u_lane.u_out[7]`` (``SCD``)
+0.084  ``spare_36_rflop``                                   ``u_fft_ctrl.g_lane[0]...u_lane.u_out[8]`` (``SCD``)
+0.086  ``spare_60_rflop``                                   ``u_fft_ctrl.g_lane[1]...u_mul_rr.carry_q[3]`` (``SCD``)
+0.086  ``spare_29_rflop``                                   ``u_capture.stage[4][13]`` (``SCD``)
+0.089  ``u_fft_ctrl.g_lane[1]...u_lane.w_im_q[10]``         ``u_fft_ctrl.g_lane[0]...u_lane.sum_vim_q[18]`` (``SCD``)
======  ===================================================  ======================================================

What sets them: scan connections from spare flops into the chain's next
register beside them, with 0.05 ns of hold uncertainty and a short wire;
the routed repair keeps 0.05 ns of hold in hand on its own extraction
(release 3.0's change), which reads up to 0.03 ns more than the sign-off's.

Global routing
--------------

The flow's global route, after the stage's repairs before and after its
antenna repair, ended with 10,211 of overflow, by layer 3,033 on met1,
3,394 on met2, 1,829 on met3 and 1,955 on met4, with usage of 51.8%,
50.5%, 62.1% and 31.4% of the tracks, and core_clk setup at +0.403 ns with
hold at +0.094 ns at ff_n40C_1v95 (the router's own lines are in
``tools/global_route_release30.txt``). The tightest area reads 200% near
(690, 911) um, at the west mouth of the channel between columns 1 and 2
beside row 2, where release 2.2 was crowded too (``release30_congestion.png``).
Detailed routing ended with 0 violations in the first stage, and the
routed repair found setup at +0.985 ns and hold at +0.077 ns on its own
extraction, with nothing to repair but 11 pins at their limits.

Not run or left open
--------------------

- Global-route overflow, 10,211 against an aim of zero, stays in
  ``signoff/pending``.
- SRAM paths rest on the macro's typical-only view with a 10% derate.
- The metal-change rehearsal's frozen check fails on li1 alone, as before.
- On two of the speed trial's later draws the spare cell stage stopped at
  its cover (``speed_trial.rst``); the flow of record's draw passed it.
