Sign-off run of record of release 1.2
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``a92469e``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` and the flow of leaves-3
(``clock_leaves.rst``). It took 22 minutes on 8 threads, with the CI run
of the same commit beside it for 4 of them. The release run,
``signoff run signoff/pnm_echo.toml --release``, read the same build in its
own output folder and took 13 minutes.

The first ``make signoff`` of this flow, on a clean clone of commit
``fe8b9c6`` whose design inputs are those of the release, ended in SIGNOFF
FAIL on the record check alone, because ``runs/signoff.csv`` still held
release 1.1's figures::

   fail power_mw: 90.722, recorded as 92.941 (within 1.86)

``signoff run signoff/pnm_echo.toml --record`` on the same build recorded
the figures again (SIGNOFF PASS, 14 minutes), and the run of record was made
after that file was committed. Both builds gave the same figures, the
bench's run time aside.

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)

At the release the second bench of the unit checks does not count, so the
mutant check reads 27 of 30 and 19 of 20 (90% and 95%, against 85% and
70%), with survivors 17, 19, 27 and 96, as in releases 1.0 and 1.1
(``mutant_survivors.rst``). The ordinary run reads 29 of 30 and 20 of 20.

==============================  =========================================
Figure                          Run of record
==============================  =========================================
lock                            PASS, 2 of 2 items
setup slack, worst              +0.667 ns (func, ss_100C_1v60)
hold slack, worst               +0.089 ns (ff_n40C_1v95)
setup slack, shift mode         +2.288 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
placed cells                    42,155, cell area 461,852 um2
power on the workload           90.7 mW, 14.6 mW of it in the clock tree
static IR drop                  0.36% at most (6.4 mV)
router violations, DRC          0, 0
wire length                     3.15 m
clock, sign-off's figures       mean arrival 2.830 ns, spread 0.348 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 119 ps at tt_025C_1v80
==============================  =========================================

Release 1.1 read 92.9 mW, of which 16.8 mW in the clock tree, 42,629 placed
cells and a cell area of 468,064 um2. The leaves replace the tree builder's
buffers, and 410 pads stand where 533 stood.

Own checks of the same run
--------------------------

``make signoff`` then ran the project's own scripts on the routed database
and on the sign-off run's final netlist::

   check_floorplan: pass: 11385 taps, 0 of them not FIRM
   check_floorplan: PASS
   audit_cells: PASS: zero instances off the approved list
   check_hold_area: PASS: hold buffers take 0.45% of the cell area, limit 8.0%
   check_clock_tree: core_clk: latest 2.853 ns at u_capture.in_data[5]$_DFF_P_/CLK
   check_clock_tree: pass: core_clk insertion 2.853 ns, limit 3.5 (aim 3.0)
   check_clock_tree: pass: core_clk skew 0.287 ns, limit 0.6 (aim 0.4)
   SCAN SHIFT PASS
   RESET X PASS                       (RTL and the final netlist)
   check_gate_copies: 525 of 525 copies checked against their gates
   GATE COPIES PASS
   equivalence: PASS, the routed netlist equals the RTL

The clock-tree check on the tree before routing, on placement estimates,
read 2.759 ns and 0.305 ns. The routed balance read the latest sink 0.011 ns
after the clock tree stage's estimate on global routes (2.995 against
2.984 ns, late arrival), and kept 410 pads on 371 of the 554 roots. The
equivalence check proved the sign-off run's own final netlist equal to the
RTL from a reset of both domains in 48 s. The global-route overflow
(11,290) stays open in ``signoff/pending``; the insertion row is gone.

SRAM inputs
-----------

``make sram_slew`` on the same run (``sram_slew.rst``) read the worst slew
at the SRAM inputs at each corner:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.145     0.001       0.149   0.147     0.086
tt_025C_1v80    0.087     0.001       0.090   0.086     0.050
ff_n40C_1v95    0.063     0.001       0.065   0.061     0.036
==============  ========  ==========  ======  ========  ======

Every figure is within the view's 0.5 ns (SRAM SLEW PASS). The write masks
are tied, so their figure is a tie cell's. Above 0.04 ns every arc is
extrapolated beyond the view's tables; at ff_n40C_1v95 the clock pins stay
under it.

Hand-off views
--------------

``make views abstract_check`` on the same build wrote the views of release
1.2 and passed the abstract check, with every port slack within 0.016 ns of the block's own (``abstract_check.rst``, section Release 1.2).
