Sign-off run of record of release 3.1
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``f87e8af``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder, 8 threads. It
rebuilt the block from the RTL (synthesis to the routed repair) and ran
the whole sign-off and the own checks beside it in 23.5 minutes; ``make``
ended with status 0. The release run, ``signoff run
signoff/pnm_echo.toml --release --out build/signoff/release``, then read
the same build.

Its routed DEF is byte for byte that of the main checkout's build of
``90a7969``, whose design inputs are the same (``f87e8af`` adds the records
written from that build: ``signoff run --record``, SIGNOFF PASS, 29 checks,
the record check not applicable while it records; the base digest; the
mask record; the rehearsal list)::

   dc3b69cea30aad1ff51253a5830b088efad70c619e12e8eb1d663b5428e37717  build/pnm_echo/11_eco.def

The layout came from release 3.1's RTL (``rtl_release31.rst``) after three
pilot runs, each of which passed every sign-off check but the record and
failed own checks that the next run's flow and check changes answered
(``runs.rst``, rows pilot31-1 to pilot31-3).

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

All three goals of ``signoff/pnm_echo.toml`` pass: the period of 11.111 ns
(SIGNOFF PASS in ``func`` and ``shift`` at ss, typical and ff), 78.576 mW
against 84.0 mW and 11.727 mW in the clock network against 14.0 mW. The
record check passed its 16 items against the new ``runs/signoff.csv``. The
bench passed its 16 items on the locked bench, whose core-reset run now
expects the abort word ``{0xEA, 24'hFF_FFFF}``, and the coverage check ran
the unit-check bench and the port-edge bench beside it. Mutants:
28 of 30 and 20 of 20 in the ordinary run (survivors 8 and 26), 28 of 30
with two more proved equivalent (16 and 30) and 19 of 20 at the release
(survivors 8, 26 and 96; ``mutant_survivors.rst``, section Release 3.1's
RTL). The release run's pending list held no row on bench, coverage,
mutants or gatesim: ``signoff/pending`` holds the overflow row alone.

Own checks of the run of record, and of the main checkout's build of the
same DEF (main):

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (start) (main)           PASS, 44.74% after the scan swap, 46.15%
                                   with the spares, regions at most 54.1%
floorplan (routed)                 PASS, routed utilization 53.36%; the
                                   capture bound holds its cells; (main,
                                   with the check of ``d0ac556``) PASS, and
                                   ``u_cg_snap.u_icg`` listed 23.2 um out of
                                   its bound after the clock stages
bound bad inputs (main)            ``make bound_faults``: BOUND FAULT TESTS
                                   PASS with the check of ``d0ac556``; the
                                   check of ``f87e8af`` passed the transform
                                   gate case, which must fail
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 659 buffers, 0.74% of the cell area
clock tree, routed                 PASS: registers insertion 2.779 ns, skew
                                   0.430 ns, derated spread 0.556 ns; SRAM
                                   clock pins 2.398 to 2.577 ns, skew
                                   0.179 ns
clock tree, at the tree stage      PASS: registers 2.711 ns, 0.480 ns; SRAM
                                   pins 2.274 to 2.528 ns
scan shift                         SCAN SHIFT PASS, 16 chains (14 on
                                   core_clk, 2 on host_clk)
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        GATE COPIES PASS (the host interface's
                                   rebuilt enable proved over 29 leaves)
gate copy fault test               GATE COPY TESTS PASS on pilot31-3's
                                   netlists with the check of ``90a7969``
equivalence, routed against RTL    EQUIVALENT in 15 s (42,384 instances,
                                   116 diodes dropped; ``tools/``)
spares                             SPARES PASS; reach 149.9 um (any cell),
                                   148.6 um (core_clk), 135.7 um
                                   (host_clk), limit 150; 73 groups,
                                   12,148 um2, 2.64% of the cell area
                                   (band 1.2 to 2.8%)
spare check on bad inputs (main)   ``make check_spare_faults`` status 0, the
                                   narrowed band (1.2 to 2.63%) failing;
                                   ``make spare_change_faults`` status 0,
                                   with the test change's reset net named
                                   for release 3.1's base (``ae24938``)
base layers                        BASE LAYERS PASS against the new digest;
                                   (main) ``make base_digest_test`` PASS
masks                              MASKS PASS against the new record;
                                   (main) ``make mask_record_test`` MASK
                                   RECORD TESTS PASS, 459 s
metal-change rehearsal (main)      routing, antenna, equivalence PASS;
                                   frozen fails on li1 alone (6 changes at
                                   the new contacts), LI1 LANDINGS PASS
clock tree bad input (main)        ``make check_clock_tree_fault``: the check
                                   fails (skew 1.394 ns), as it must
clock-gating checks (main)         ``make gate_checks``: GATE CHECKS PASS at
                                   placement; ``make port_gate_slacks`` from
                                   the sign-off run: port gates +2.847 ns
                                   setup, +0.469 ns hold over 14 timed
                                   gates, PORT GATE SLACKS PASS
SRAM input slew (main)             SRAM SLEW PASS
abstract check (main)              ABSTRACT CHECK FAIL on one port slack
                                   (``abstract_check.rst``, below)
port edge runs                     ``make port_edge``: both runs BENCH PASS
port timing figures                ``make port_bounds``: every figure
                                   within its bound (``port_bounds.rst``)
=================================  =========================================

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
period                          11.111 ns (goal 11.111; limit 12.5)
setup slack, worst              +0.428 ns (func, ss_100C_1v60)
hold slack, worst               +0.059 ns (func and shift, ff_n40C_1v95)
setup slack, shift mode         +1.708 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               32,990, 6,639 registers
placed cells                    42,491, cell area 460,749 um2
power on the workload           78.58 mW (goal 84.0), 11.73 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.363% at most (6.5 mV)
router violations, DRC          0, 0
wire length                     3.18 m
clock, sign-off's figures       mean arrival 2.732 ns, spread 0.449 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 123.0 ps at tt_025C_1v80 (limit 150,
                                aim 142.5)
port skew                       0.178 ns on core_clk (limit 0.5)
snapshot to echo list           24,692 cycles on the workload at 11.111 ns
coverage                        97.8% lines, 97.4% branches
global-route overflow           10,224 (open, ``signoff/pending``)
==============================  =========================================

Release 3.0 read +0.815 and +0.076 ns, 78.51 mW with 11.35 mW in the
clock network, 41,856 placed cells and 456,072 um2.

Power by group (typical corner, the locked bench's workload at 11.111 ns):

==============  ========  ========
Group           3.0 mW    3.1 mW
==============  ========  ========
internal        25.596    25.776
switching       16.758    16.640
leakage         0.160     0.160
macros          44.424    44.416
clock network   11.349    11.727
sequential      12.764    12.640
combinational   9.978     9.793
in all          78.514    78.576
==============  ========  ========

The groups overlap as before. The clock network draws 0.38 mW more with
659 hold buffers against 495 and a different draw of the tree; the RTL
changes add four registers at the packet port (6,639 against 6,635).

Worst paths
-----------

The worst setup endpoints at ss_100C_1v60 in ``func``:

======  ===============================  ==============================================
Slack   Start                            End
======  ===============================  ==============================================
+0.428  ``u_coef.u_sram`` (fall)         ``u_coef.p0_rdata[14]``
+0.441  ``u_fft_ctrl.wr_copy``           ``u_fft_ctrl.u_xbar.work_p0_wdata[29]``
+0.468  ``dmd_valid``                    ``u_cg_capture.u_icg_clone132/GATE``
+0.468  ``dmd_valid``                    ``u_cg_capture.u_icg_clone131/GATE``
======  ===============================  ==============================================

The worst, shortened::

   Startpoint: u_coef.u_sram (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_coef.p0_rdata[14]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
                    0.0886    0.0003    8.1066 v u_coef.u_sram/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
     1   12.0688    0.0078    0.4854    8.5921 ^ u_coef.u_sram/dout0[14] (sky130_sram_2kbyte_1rw1r_32x512_8)
     1  323.6468    0.7319    0.5105    9.2238 ^ rebuffer5205/Y (sky130_fd_sc_hd__inv_8)
     1   77.5257    0.5942    1.1876   10.4114 ^ load_slew21985/X (sky130_fd_sc_hd__buf_2)
     1   98.9507    0.7578    0.6845   12.0827 ^ max_length19931/X (sky130_fd_sc_hd__buf_2)
                    0.0882    0.0001   12.6650 ^ u_coef.p0_rdata[14]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_2)
                              0.4278   slack (MET)

What sets it: the coefficient SRAM gives its read data after the falling
edge, and this read register stands far from the macro, behind a 0.32 pF
wire that four buffers drive, so the half cycle carries 4.1 ns of wire and
buffers. The write data of the crossbar after a copy and ``dmd_valid``
into capture's gate copies, the worst families of release 3.0, follow
within 0.04 ns. The worst hold endpoints at ff_n40C_1v95 are the stream
inputs ``dmd_data[20]``, ``[3]``, ``[2]`` and ``[16]`` into capture's input
register (+0.059 to +0.078 ns), against the mean register arrival, and a
spare flop's scan connection (+0.068 ns).

Global routing
--------------

The flow's global route, after the stage's repairs, ended with 10,224 of
overflow: 3,514 on met1, 2,915 on met2, 2,259 on met3 and 1,536 on met4,
with usage of 52.8%, 50.6%, 63.3% and 31.5% of the tracks (the router's
own lines are in ``tools/global_route_release31.txt``). The tightest area
reads 295% near (1546, 428) um, in the channel between columns 2 and 3
beside row 1, inside capture's bound
(``release31_congestion.png``). core_clk setup read -0.110 ns after the
stage's repairs, and the routed repair ended at +0.363 ns on its own
extraction, with nothing left to repair.

Not run or left open
--------------------

- Global-route overflow, 10,224 against an aim of zero, stays in
  ``signoff/pending``.
- SRAM paths rest on the macro's typical-only view with a 10% derate.
- The abstract check fails on ``host_rst_n`` in ``shift`` at
  ss_100C_1v60 by 0.066 ns over its limit (``abstract_check.rst``).
- The metal-change rehearsal's frozen check fails on li1 alone, as
  before; the own landing check passes.

