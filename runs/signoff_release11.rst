Sign-off run of record of release 1.1
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``2cb3ae9``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` and the flow of ``clock_clones.rst`` (record
row). It took 19 minutes on 8 threads. The release run,
``signoff run signoff/pnm_echo.toml --release``, read the same build in its
own output folder and took 13 minutes.

The first ``make signoff`` of this flow, on a clean clone of commit
``d98de6d`` whose design inputs are those of the release, ended in SIGNOFF
FAIL on the record check alone, because ``runs/signoff.csv`` still held
release 1.0's figures::

   fail cell_area_um2: 4.6806e+05, recorded as 4.4887e+05 (within 8.98e+03)
   fail power_mw: 92.941, recorded as 86.351 (within 1.73)
   fail timed_endpoints: 29281, recorded as 28631 (within 573)

``signoff run signoff/pnm_echo.toml --record`` on the same build recorded
the figures again, and the run of record was made after that file was
committed.

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

At the release the second bench of the unit checks does not count, so the
mutant check reads 27 of 30 and 19 of 20 (90% and 95%, against 85% and
70%), with survivors 17, 19, 27 and 96, as in release 1.0
(``mutant_survivors.rst``).

==============================  =========================================
Figure                          Run of record
==============================  =========================================
lock                            PASS, 2 of 2 items
setup slack, worst              +0.493 ns (func, ss_100C_1v60)
hold slack, worst               +0.067 ns (ff_n40C_1v95)
setup slack, shift mode         +2.895 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
placed cells                    42,629, cell area 468,064 um2
power on the workload           92.9 mW, 16.8 mW of it in the clock tree
static IR drop                  0.36% at most (6.5 mV)
router violations, DRC          0, 0
wire length                     3.15 m
clock, sign-off's figures       mean arrival 3.717 ns, spread 0.363 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 105 ps at tt_025C_1v80
==============================  =========================================

Release 1.0 read 86.4 mW, of which 9.4 mW in the clock tree, and a cell area
of 448,873 um2; the gate copies, the H-tree and the pads take the rest.

Own checks of the same run
--------------------------

``make signoff`` then ran the project's own scripts on the routed database
and on the sign-off run's final netlist::

   check_floorplan: PASS
   audit_cells: PASS: zero instances off the approved list
   check_hold_area: PASS: hold buffers take 0.42% of the cell area, limit 8.0%
   check_clock_tree: core_clk: latest 3.637 ns at u_fft_ctrl.rd_pos[19]$_DFF_P_/CLK
   check_clock_tree: FAIL: core_clk insertion 3.637 ns, limit 3.5 (aim 3.0)
   check_clock_tree: pass: core_clk skew 0.316 ns, limit 0.6 (aim 0.4)
   SCAN SHIFT PASS
   RESET X PASS                       (RTL and the final netlist)
   equivalence: PASS, the routed netlist equals the RTL

The clock-tree check on the tree before routing read 3.326 ns and
0.235 ns. The equivalence check proved the sign-off run's own final netlist
equal to the RTL from a reset of both domains in 43 s. The insertion and
the global-route overflow (10,981) stay open in ``signoff/pending``.

SRAM inputs
-----------

``make sram_slew`` on the same run (``sram_slew.rst``) read the worst slew
at the SRAM inputs at each corner:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.148     0.002       0.153   0.145     0.078
tt_025C_1v80    0.088     0.001       0.093   0.087     0.047
ff_n40C_1v95    0.064     0.001       0.066   0.063     0.034
==============  ========  ==========  ======  ========  ======

Every figure is within the view's 0.5 ns (SRAM SLEW PASS). The write masks
are tied, so their figure is a tie cell's. Above 0.04 ns every arc is
extrapolated beyond the view's tables; at ff_n40C_1v95 the clock pins stay
under it.

Hand-off views
--------------

``make views abstract_check`` on the same build wrote the views of release
1.1 and passed the abstract check (``abstract_check.rst``, section Release
1.1).
