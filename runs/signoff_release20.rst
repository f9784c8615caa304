Sign-off run of record of release 2.0
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``9c154c3``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder. It rebuilt the block
from the RTL (synthesis to the routed repair at 8 threads), ran the whole
sign-off and the own checks beside it, every one passing, in 39 minutes.
The release run, ``signoff run signoff/pnm_echo.toml --release --out
build/signoff/release``, then read the same build in its own folder.

A first run of record, the same on a clean clone of commit ``e0178c3``,
whose design inputs and flow are those of ``9c154c3``, passed the sign-off
and its release run with the same figures but failed the gate copy check
(below); ``9c154c3`` adds the check's extension and documents. ``make views
abstract_check``, ``make check_spare_faults``, ``make check_floorplan``
(start) and ``make sram_slew`` ran on that first run's build, whose routed
DEF is the same.

Both runs' routed DEFs are byte for byte that of the lever-4 build in the
main checkout, from which the base digest, the mask record and
``runs/signoff.csv`` (``signoff run --record``, SIGNOFF PASS, 29 checks,
the record check not applicable while it records) were written::

   ab91d8e0556709f3c5646b40b52bf71250a14c3c75479d6817f7e6026d5d899d  build/pnm_echo/11_eco.def

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

The release run's pending list held no row on bench, coverage, mutants or
gatesim: the project's ``signoff/pending`` holds the overflow row alone,
and the locked bench's list ``tb/pending`` its one row ``*``, which no miss
used. All 16 bench items passed in both runs, the leak and lostreply cases
among them, and gatesim passed its 24 items on the routed netlist.

Own checks of the same build:

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (routed)                 PASS, aspect 1.398, routed utilization
                                   53.44%
floorplan (start), first run       PASS, 45.09% after the scan swap, 46.61%
                                   with the spares, regions at most 54.6%
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 0.46% of the cell area
clock tree, routed                 PASS, insertion 2.698 ns, skew 0.439 ns,
                                   derated spread 0.635 ns (common point
                                   the trunk's output); host_clk 1.242 ns,
                                   0.044 ns
scan shift                         PASS, 6,917 flops in 16 chains
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        PASS, 1 gate input and 64 copy inputs
                                   by function, 1 gate input by cone; the
                                   first run FAIL (below)
equivalence, routed against RTL    PASS
spares                             SPARES PASS; reach 140.8 um (any cell),
                                   140.3 um (core_clk), 139.8 um
                                   (host_clk); area 2.85%
spare check on bad inputs          first run: ``make check_spare_faults``: good pair
                                   PASS, all 18 bad inputs FAIL with their
                                   expected lines
base layers                        BASE LAYERS PASS against the committed
                                   digest
masks                              MASKS PASS against the committed record
abstract check                     first run: ABSTRACT CHECK PASS, every port slack
                                   within 0.007 ns of the block's in 6
                                   runs (0.050 ns allowed)
=================================  =========================================

The first run's ``make signoff`` ended in error, on the gate copy check.
The flow's clock tree stage repairs setup with logic rebuilt under new
names, and on this placement it rebuilt the capture gate's enable: the gate
takes it from ``remap17830`` (``a21oi_1``, then an inverter), where
synthesis gave ``_29540_``, and 64 of its copies from two duplicates of
that cell, ``remap18222`` and ``remap18322``, with the same inputs. The
check of ``e0178c3`` compared a rebuilt source only by its net or by one
cell's function at the same polarity, and failed the gate and the 64
copies (65 failures; the baseline's build has the same three cells, so the
cause is the new placement, not the new tree). The equivalence check and
the sign-off's equiv and rtl checks proved the routed netlist equal to the
RTL all the same.

Commit ``21088f9`` extends the check: a copy whose source is a cell of the
same function of the same sources as its gate's passes, and a source that
neither matches is compared by its logic cone, expanded by the cells'
Liberty functions to ports and register outputs and compared exactly over
the truth table of up to 28 leaves. Run on the run of record's synthesized
and final netlists and copy map, it passed: the gate by cone (28 leaves,
``dmd_valid`` and 27 registers of the capture unit, 16 s), 64 copy inputs
by function, every other input as before, ``GATE COPIES PASS``. On two bad
copies of the final netlist it failed: one with input ``A2`` of
``remap18222`` moved to the net of ``A1`` (45 copies fail), one with the
same move on ``remap17830`` (the gate against synthesis, and all 64 copies,
fail). The run of record on ``9c154c3`` ran it within ``make signoff``
and it passed in the same way.

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
setup slack, worst              +0.620 ns (func, ss_100C_1v60)
hold slack, worst               +0.053 ns (func, ff_n40C_1v95, removal)
setup slack, shift mode         +3.347 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               33,180
placed cells                    42,726, cell area 461,376 um2
power on the workload           86.87 mW (goal 90.5), 10.53 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.353% at most (6.4 mV)
router violations, DRC          0, 0
wire length                     2.99 m
clock, sign-off's figures       mean arrival 2.709 ns, spread 0.475 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 147.8 ps at tt_025C_1v80 (limit 150)
coverage                        97.7% lines, 97.4% branches
mutants                         29 of 30 and 20 of 20 in the ordinary run,
                                27 of 30 and 19 of 20 at the release
                                (survivors 17, 19, 27 and 96)
global-route overflow           7,013 (open, ``signoff/pending``)
==============================  =========================================

Release 1.3 read +0.579 and +0.074 ns, 94.3 mW with 18.0 mW in the clock
network, 43,837 placed cells and 479,546 um2: release 2.0 has 18,170 um2
less cell area, with 238 pads of ``clkbuf_1`` where release 1.3 had 580
of ``clkbuf_8``, and 321 leaves where it had 635.

Power by group (typical corner, workload of the locked bench):

==============  ========  ==============  ========
Group           mW        Group           mW
==============  ========  ==============  ========
internal        35.747    clock network   10.528
switching       14.967    sequential      12.341
leakage         0.160     combinational   8.576
macros          55.429    in all          86.873
==============  ========  ==============  ========

The groups overlap: internal, switching and leakage add up to the cells'
part, and clock, sequential, combinational and macros to the whole. The
clock network by part is in ``clock_power.rst``.

Worst paths
-----------

The five worst setup endpoints in ``func`` at ss_100C_1v60, from the
sign-off run's ``timing/func/ss_100C_1v60/setup.rpt`` (group core_clk):

======  ======================================  ================================================
Slack   Start                                   End
======  ======================================  ================================================
+0.620  ``u_fft_ctrl.g_lane[1]...u_lane.v_q``   ``u_fft_ctrl.g_lane[1]...u_mul_ir.sum_q[13]``
        ``[8]``
+0.657  the same                                ``u_fft_ctrl.g_lane[1]...u_mul_rr.sum_q[13]``
+0.749  the same                                ``u_fft_ctrl.g_lane[1]...u_mul_ir.sum_q[14]``
+0.819  the same                                ``u_fft_ctrl.g_lane[1]...u_mul_ir.sum_q[17]``
+0.826  the same                                ``u_fft_ctrl.g_lane[1]...u_mul_rr.sum_q[11]``
======  ======================================  ================================================

The worst, shortened::

   Startpoint: u_fft_ctrl.g_lane[1].g_on.u_lane.v_q[8]$_DFF_P_
   Endpoint: u_fft_ctrl.g_lane[1].g_on.u_lane.u_mul_ir.sum_q[13]$_DFF_P_
        6   25.7848    0.1540    0.4513    2.6312 ^ u_fft_ctrl.g_lane[1].g_on.u_cg.u_icg_clone21/GCLK (sky130_fd_sc_hd__sdlclkp_4)
                       0.1540    0.0012    2.6324 ^ u_fft_ctrl.g_lane[1].g_on.u_lane.v_q[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
        2   74.8467    0.5866    1.1222    3.7546 ^ u_fft_ctrl.g_lane[1].g_on.u_lane.v_q[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
        1  217.9025    0.3928    0.6205    4.3752 ^ rebuffer17381/X (sky130_fd_sc_hd__buf_12)
        2  159.4672    1.2099    1.2819    5.6570 ^ load_slew20009/X (sky130_fd_sc_hd__buf_2)
        3   68.3394    0.5270    1.0107    6.6677 ^ max_length18935/X (sky130_fd_sc_hd__buf_2)
        ...            (a partial product and four full adders)
                       0.5763    0.0134   13.8873 ^ u_fft_ctrl.g_lane[1].g_on.u_lane.u_mul_ir.sum_q[13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
        1   11.0808    0.0951    0.3517   14.8826 ^ u_fft_ctrl.g_lane[1].g_on.u_cg.u_icg_clone44/GCLK (sky130_fd_sc_hd__sdlclkp_4)
       24   76.1716    0.1428    0.2852   15.1678 ^ core_clk_leaf_270/X (sky130_fd_sc_hd__clkbuf_16)
                                -0.3750   14.7971   clock uncertainty
                                 0.1033   14.9004   clock reconvergence pessimism
                                -0.3929   14.5076   library setup time
                                            0.6202   slack (MET)

What sets them: the lane's operand register ``v_q[8]`` fans out to the
partial products of both multipliers over a long wire, through three
buffers of 1.0 to 1.3 ns each with slews up to 1.21 ns, before a
partial-product gate and four full adders. Its copy drives its registers
directly (launch at 2.632 ns), while the capturing copy drives a
``clkbuf_16`` leaf (capture 0.04 ns later), so the tree costs this path
nothing. Release 1.3's worst setup paths were the ``dmd_valid`` enable of
the capture gate copies; they no longer lead.

The worst hold endpoints at ff_n40C_1v95 (``timing/func/ff_n40C_1v95/hold.rpt``):

======  =============================================  ===================================================
Slack   Start                                          End
======  =============================================  ===================================================
+0.053  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.meta`` (removal)
+0.053  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_ack_core.meta`` (removal)
+0.054  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_core_seen.q`` (removal)
+0.054  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.q`` (removal)
+0.067  ``spare_51_rflop``                             ``u_capture.u_recip.u_mul_trial.carry_q[12]``
                                                       (``SCD``)
======  =============================================  ===================================================

The worst, shortened::

   Startpoint: u_reset.u_core_both.stage[1]$_DFF_PP0_
   Endpoint: u_reset.u_host_req_core.meta$_DFF_PN0_ (removal check against rising-edge clock core_clk)
        8   86.9559    0.0840    0.1029    0.7624 ^ core_clk_tile_123_0/Y (sky130_fd_sc_hd__clkinv_8)
        1    3.1164    0.0352    0.0585    0.8209 ^ core_clk_pad_eco_23/X (sky130_fd_sc_hd__clkbuf_1)
        4   15.8565    0.0708    0.0922    0.9132 ^ core_clk_cluster_72/X (sky130_fd_sc_hd__clkbuf_2)
                       0.0708    0.0002    0.9134 ^ u_reset.u_core_both.stage[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
        2    6.1388    0.0363    0.2014    1.1148 ^ u_reset.u_core_both.stage[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
       11   54.0026    0.2109    0.2128    1.3275 ^ _52154_/X (sky130_fd_sc_hd__mux2_2)
                       0.2109    0.0006    1.3281 ^ u_reset.u_host_req_core.meta$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
        8   86.9559    0.0840    0.1137    0.8427 ^ core_clk_tile_123_0/Y (sky130_fd_sc_hd__clkinv_8)
        1    8.3149    0.0785    0.0982    0.9409 ^ core_clk_pad_150/X (sky130_fd_sc_hd__clkbuf_1)
       14   66.6510    0.0646    0.1305    1.0713 ^ core_clk_cluster_73/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0647    0.0020    1.0734 ^ u_reset.u_host_req_core.meta$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                 0.0500    1.1234   clock uncertainty
                                -0.0803    1.0431   clock reconvergence pessimism
                                 0.2322    1.2753   library removal time
                                            0.0529   slack (MET)

What sets them: the core reset's synchronizer drives the reset pins of the
handshake registers through one multiplexer (scan mode), and the two sit
on ungated clusters of the same tile whose stand-ins differ in size
(``clkbuf_2`` for four pins, ``clkbuf_16`` for 14), so the capture clock
comes 0.16 ns after the launch at this corner. The hold repair keeps
0.05 ns in hand, which these meet. Release 1.3's worst hold, +0.074 ns,
was a scan path.

Repeat at a later commit
------------------------

``make signoff`` at commit ``9c382ee`` in the main checkout (not a clean
clone), 8 threads, after the placer's seed became the variable
``PLACE_SEED`` (default 1), gave the run of record's routed DEF byte for
byte (``ab91d8e0...``) and its figures: SIGNOFF PASS with 30 checks,
``power_mw=86.873``, ``setup_slack_ns=0.62025``,
``hold_slack_ns=0.052867``, and every own check of ``make signoff``
passing (clock tree, scan shift, reset X on RTL and netlist, gate copies,
routed equivalence, spares, ``BASE LAYERS PASS``, ``MASKS PASS``).

What was not run
----------------

- ``make mask_record_test`` and ``make base_digest_test`` (the mask and
  base checks on bad inputs) were not run on this build. They were run
  later on a rebuild of it: ``make gds`` at commit ``d8f765b`` in the main
  checkout, 8 threads, gave a routed DEF byte for byte this run's
  (``ab91d8e0...``). On that rebuild ``make check_base`` ended in ``BASE
  LAYERS PASS``, ``make check_masks`` in ``MASKS PASS``, ``make
  base_digest_test`` in ``BASE DIGEST TESTS PASS`` (eleven cases, each
  with the expected verdict; the moved fill and shifted strap fail in one
  tile) and ``make mask_record_test`` in ``MASK RECORD TESTS PASS`` (every
  case with the expected verdict, in 451 s).
- The earlier faults of ``gate_copies.rst`` were not run again with the
  extended gate copy check on this build; they were later, as the script
  ``make gate_copy_faults`` on the repeat above (``gate_copies.rst``).
