Sign-off run of record of release 1.4
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``7c3a781``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/``. It rebuilt release 1.3's routed block, made
the change ECO1 on it with the changed block's views (``eco1.rst``), wrote
the patched sources and their reference netlist, and judged both levels,
each with its own checks after it. It took 61 minutes, the flow at 8
threads, with nothing else running beside it.
The release runs, ``signoff run signoff/pnm_echo.toml --release --out
build/signoff/release`` and ``signoff run signoff/pnm_echo_eco1.toml
--release --out build/signoff/release_eco1``, read the same build in their
own output folders, one after the other.

A first run of record, on a clean clone of commit ``6ecee30``, passed in
the same way: SIGNOFF PASS for both levels (30 and 31 checks), every own
check passing, both release runs passing, its routed DEFs byte for byte
those of the main checkout's build of that time, and the same sign-off
figures. ``7c3a781`` then made the change
stage write the changed block's views, which had been written by a
separate ``make views`` on that build. That first run took 44 minutes; its
build is gone, so the two runs' files were not compared, but every figure
below came out the same in both to the last digit printed.

The rebuilt base matched the committed digest (``BASE LAYERS PASS``). The
SHA-256 sums of this run's routed DEFs, for later rebuilds to compare
with::

   f29507a81e32ae72887cad825c293e03356ea37d14a70741edf752311b42cf47  build/pnm_echo/11_eco.def
   0007d80781908b88fa4f611898143d851f1d4446bc0852ce3d0302709e001fc3  build/pnm_echo_eco1/12_metal_change.def

``runs/signoff.csv`` gained its ``pnm_echo_eco1`` rows
before, from ``signoff run signoff/pnm_echo_eco1.toml --record`` on the
main checkout's build of the same change (SIGNOFF PASS, 30 checks, the
record check not applicable while it records). The figures of ``pnm_echo``
did not move, so its rows are those of release 1.3.

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pnm_echo_eco1: 31 passed; not applicable: rebuilt, levels, faults

======================  ===================  ===================
Figure                  ``pnm_echo``         ``pnm_echo_eco1``
======================  ===================  ===================
setup slack             +0.579 ns            +0.578 ns
hold slack              +0.074 ns            +0.074 ns
timed endpoints         29,925               29,929
synthesized cells       33,280               33,234 (patched)
power on the workload   94.343 mW            94.347 mW
wire length             3,033,400 um         3,034,600 um
cells added, removed,   --                   0, 0, 0, 0
moved, resized
nets rerouted           --                   24
======================  ===================  ===================

Own checks of the changed block (``make eco1_checks``), every one PASS:

====================================  =============================================
Check                                 Result
====================================  =============================================
scan shift, 16 chains                 ``SCAN SHIFT PASS``, 6,924 flops, the flag's
                                      spare flop among them
four-state reset, patched RTL         ``RESET X PASS``
four-state reset, changed netlist     ``RESET X PASS``
insertion and skew, ss_100C_1v60      2.866 ns and 0.289 ns
hold buffers                          0.58% of the cell area
cell audit                            zero instances off the approved list
gate copies                           ``GATE COPIES PASS``
equivalence with the patched RTL      ``PASS, the routed netlist equals the RTL``
                                      (47 s)
base layers                           ``BASE LAYERS PASS``
li1 landings                          127 contacts on 24 nets, 0 outside
mask record                           ``MASKS PASS``
spares with the change list           ``SPARES PASS``, 12 in use
paths through the change              ``CHANGE PATHS PASS`` in both modes at ss
                                      and ff
====================================  =============================================

The own checks of ``pnm_echo`` passed as in release 1.3
(``signoff_release13.rst``): floorplan, clock tree, scan shift, both reset
simulations, gate copies, equivalence, spares and base layers.

Worst paths of the changed block
--------------------------------

The five worst setup endpoints in ``func`` at ss_100C_1v60, from the
sign-off run's ``timing/func/ss_100C_1v60/setup.rpt``:

======  ===============  ======================================
Slack   Start            End
======  ===============  ======================================
+0.578  ``dmd_valid``    ``u_cg_capture.u_icg_clone81`` (gate)
+0.579  ``dmd_valid``    ``u_cg_capture.u_icg_clone82`` (gate)
+0.661  ``dmd_valid``    ``u_cg_capture.u_icg_clone83`` (gate)
+0.749  ``dmd_valid``    ``u_cg_capture.u_icg_clone73`` (gate)
+0.784  ``dmd_valid``    ``u_cg_capture.u_icg_clone72`` (gate)
======  ===============  ======================================

The worst, shortened (clock tree stages before the leaf left out)::

   Startpoint: dmd_valid (input port clocked by core_clk)
   Endpoint: u_cg_capture.u_icg_clone81
             (rising clock gating-check end-point clocked by core_clk)
                       0.1363    0.0018    3.0174 ^ u_reset.u_core_both.stage[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                 5.0000    8.0174 v input external delay
        1   19.9667    0.0768    0.0652    8.0827 v dmd_valid (in)
        1  116.2388    0.2787    0.2467    8.3293 ^ rebuffer17550/Y (sky130_fd_sc_hd__inv_8)
        ...            (15 more inverters and buffers of the enable's fanout)
        3   75.1746    0.1320    0.3908   13.2587 v max_length19845/X (sky130_fd_sc_hd__buf_6)
                       0.1324    0.0069   13.2655 v u_cg_capture.u_icg_clone81/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          13.2655   data arrival time
                                12.5000   12.5000   clock core_clk (rise edge)
        9  170.0905    0.2127    0.3348   14.6228 ^ core_clk_tile_022_0/Y (sky130_fd_sc_hd__clkinv_16)
                       0.2139    0.0124   14.6352 ^ u_cg_capture.u_icg_clone81/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                -0.3750   14.2602   clock uncertainty
                                -0.4163   13.8439   library setup time
                                           0.5784   slack (MET)

What sets them: the same paths as on the base, which the change does not
touch. The stream's valid enables the capture unit's clock gate copies
through a fanout tree of 17 stages, its 5.0 ns budget counts from the
mean register arrival (3.017 ns, 0.001 ns later than on the base), and
each copy takes its clock from a tile inverter 0.88 ns earlier. The
change's own paths have 2.367 ns of setup or more (``eco1.rst``).

The worst hold endpoints at ff_n40C_1v95 (``timing/func/ff_n40C_1v95/hold.rpt``):

======  =============================================  =============================================
Slack   Start                                          End
======  =============================================  =============================================
+0.074  ``u_fifo_out.mem[3][15]``                      ``u_fft_ctrl.u_search.taps_q[28]`` (``SCD``)
+0.095  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.meta`` (removal)
+0.095  ``u_reset.u_core_both.stage[1]``               ``u_reset.u_host_req_core.q`` (removal)
+0.096  ``u_reset.u_core_both.stage[1]``               ``u_reset.core_ack`` (removal)
+0.098  ``u_capture.u_recip.u_mul_refine.carry_q[6]``  ``u_fft_ctrl.g_lane[0].g_on.u_lane.u_mul_ir.carry_q[2]``
======  =============================================  =============================================

What sets them: as on the base, a scan chain hop from a flop on an
ungated leaf to one behind a gate copy, whose clock comes 0.185 ns later,
and reset synchronizer removal checks. The flag's shortest hold path, its
own feedback, has 0.298 ns at ff_n40C_1v95.

Release runs
------------

Both release runs pass::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pnm_echo_eco1: 31 passed; not applicable: rebuilt, levels, faults

At the release the mutants count the design's own bench alone: 27 of 30
and 19 of 20 on each level, with the survivors 17, 19, 27 and 96 of
``mutant_survivors.rst``. The draw of 50 mutants holds two in the host
interface on the changed level (numbers 3 and 97), both caught and both
outside the change's new logic, which the hand mutants of ``eco1.rst``
cover. Coverage passes on the changed level, and the release run's list
of uncovered code holds no line of the host interface. The CI run of the
same commit read 97.7% of lines and 97.4% of branches on that level by the
design's own bench.

Not run
-------

On the same build, beside the release runs, ``make eco1_frozen_without``
ran the change's frozen check once without its exception (a scratch copy
of the configuration, ``--only frozen``), which failed on li1 with 20
changes; ``make eco1_li1_changes`` listed the same 20 nets, exactly those
that the exception names; ``make eco1_spare_faults`` failed both bad lists
with their expected lines; ``make abstract_check
VIEWS_SOURCE=build/pnm_echo_eco1`` passed (``abstract_check.rst``); and
``make sram_slew`` on the changed block's sign-off run gave release 1.3's
figures at every corner (SRAM SLEW PASS). The bad-input tests of the
mask record and of the base digest did not run on this build; the mask
record's ran on the main checkout's build of the same change, with the
same routed DEF (``eco1.rst``), and the digest's in release 1.3
(``base_digest.rst``).
