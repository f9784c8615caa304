Sign-off run of record and release run
======================================

The run of record is ``make signoff`` on a clean clone of commit
``1f839eb`` with an empty ``build/`` and an empty ``HOME``, the flow of
closure-10 (``closure.rst``). It took 17 minutes on 8 threads. The release
run, ``signoff run signoff/pnm_echo.toml --release``, read the same build
in its own output folder and took 11 minutes. Both ran in a clone without
the locked limits beside it, so ``lock`` reads N/A there; it passes in the
working tree (``make ci``).

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)

At the release the second bench of the unit checks does not count, so the
mutant check reads 27 of 30 and 19 of 20 (90% and 95%, against 85% and
70%), with survivors 17, 19, 27 and 96 (``mutant_survivors.rst``).

==============================  =========================================
Figure                          Run of record
==============================  =========================================
setup slack, worst              +0.654 ns (func, ss_100C_1v60)
hold slack, worst               +0.088 ns (ff_n40C_1v95)
setup slack, shift mode         +3.291 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
placed cells                    41,775, cell area 448,882 um2
power on the workload           85.5 mW, 55.4 mW of it in the SRAMs
static IR drop                  0.34% at most (6.2 mV)
router violations, DRC          0, 0
wire length                     3.10 m
lines and branches covered      97.6%, 97.2%
==============================  =========================================

Own checks of the same run
--------------------------

``make signoff`` then ran the project's own scripts on the routed database
and on the sign-off run's final netlist::

   check_floorplan: PASS
   audit_cells: PASS: zero instances off the approved list
   check_hold_area: PASS: hold buffers take 1.17% of the cell area, limit 8.0%
   check_clock_tree: core_clk: latest 4.673 ns at u_fft_ctrl.octant_d3[2]$_DFF_P_/CLK
   check_clock_tree: FAIL: core_clk insertion 4.673 ns, limit 3.5 (aim 3.0)
   check_clock_tree: pass: core_clk skew 0.573 ns, limit 0.6 (aim 0.4)
   SCAN SHIFT PASS
   RESET X PASS                       (RTL and the final netlist)
   equivalence: PASS, the routed netlist equals the RTL

The equivalence check proved the sign-off run's own final netlist
(``layout/final.v``) equal to the RTL in 7 s. The clock-tree check on the
tree before routing read 4.188 ns and 0.383 ns. The insertion and the
global-route overflow (9,680) stay open in ``signoff/pending``; the floorplan
check, run apart, starts every region between 41.2% and 53.5%.

Hand-off views
--------------

``make views abstract_check audit`` on the same clean build wrote the views
of release 1.0 and passed the abstract check (every one of 306 port slacks
in each of six runs within 0.011 ns of the block's own) and the audit. The
LEF abstract is byte for byte the one built in the working tree from the
same commit. Mean clock arrival at the registers, from the models' headers:

==========  ================  ================  ================
Clock       ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
==========  ================  ================  ================
core_clk    4.252 ns          2.383 ns          1.583 ns
host_clk    1.089 ns          0.629 ns          0.435 ns
==========  ================  ================  ================
