Own checks of the routed design
===============================

Four scripts hold the layout to the targets that the sign-off command does
not measure. ``make check_clock_tree`` runs the first on the clock tree
stage, and ``make check_routed`` runs all four on the routed database. Each
ends with a PASS or FAIL line and exits 1 on a failure. Each was run once on
a bad input, kept under ``build/trials``.

==========================  ==============================================  ===========================================
Script                      What it holds                                   Bad input and result
==========================  ==============================================  ===========================================
``check_clock_tree.tcl``    core_clk insertion at most 3.5 ns and skew at   the tree built in one call on all 34 nets
                            most 0.6 ns at ss_100C_1v60, over every         (``clock_single_call``): 4.357 ns and
                            register and SRAM clock pin; host_clk           2.890 ns, FAIL
                            reported
``check_hold_area.tcl``     hold buffers under 8% of the cell area          hold repair with a 1.0 ns margin
                                                                            (``hold_margin``): 30,289 buffers,
                                                                            37.34%, FAIL
``audit_cells.tcl``         zero instances off the approved list, taps,     one ``dlygate4sd3_1`` added to the
                            decap and fill excepted; a table of every       hold stage (``audit``): 1 instance off
                            master in ``logs/cell_audit.tsv``               the list, FAIL
``check_floorplan.tcl``     as for the placed design (outline, macros,      the global-route database: 43,096 signal
(part ``routed``)           pins by edge, signal and supply layers, cell    nets without wires, FAIL
                            list, chains), every signal net routed, and
                            the final utilization
==========================  ==============================================  ===========================================

Report lines of the bad inputs::

   check_clock_tree: FAIL: core_clk insertion 4.357 ns, limit 3.5 (aim 3.0)
   check_clock_tree: FAIL: core_clk skew 2.890 ns, limit 0.6 (aim 0.4)
   check_hold_area: FAIL: hold buffers take 37.34% of the cell area, limit 8.0%
   audit_cells: 1 x sky130_fd_sc_hd__dlygate4sd3_1 is off the approved list
   audit_cells: FAIL: 1 instances off the approved list
   check_floorplan: FAIL: every signal net routed (43096 without wires: _00001_ _00002_ _00003_)

The clock check takes each sink's latency as the midpoint of its early and
late arrival, so that the 5% derates do not count as skew. It extracts the
routed wires with the kit's maximum-RC rules, or estimates them from the
placement before routing. Hold buffers are found by the names that the
repair gives them (``hold1``, ``hold2`` and so on), against the area of all
standard cells but taps, decap and fill.

Static drop has no own script. The sign-off command judges each supply net
against the specification's 3% (``ir_drop_pct`` in the locked limits), fed at
the points of ``signoff/pnm_echo.sources.toml``, and a script that read its
report against the same limit would repeat that check.

Results on the routed design
----------------------------

=====================  ==========================  ==========================
Check                  route-4                     route-5
=====================  ==========================  ==========================
clock insertion        4.466 ns, FAIL              4.353 ns, FAIL
clock skew             0.822 ns, FAIL              0.604 ns, FAIL
SRAM clock pins        3.706 to 4.262 ns           3.821 to 4.258 ns
host_clk               1.034 ns, skew 0.048 ns     1.105 ns, skew 0.041 ns
hold buffer area       1,777 cells, 1.89%, PASS    1,117 cells, 1.11%, PASS
cell-list audit        0 off the list, PASS        0 off the list, PASS
routed floorplan       PASS, 51.76% utilization    PASS, 51.98% utilization
=====================  ==========================  ==========================

Both routed designs are described in ``routing.rst``.

Two checks came later. ``check_gate_copies.tcl`` traces the clock, enable
and test enable of every clock gate copy in the sign-off run's final
netlist to its gate's sources, and ``make signoff`` runs it
(``gate_copies.rst``). The floorplan check's placed and routed parts also
fail a tap that is not fixed and any row site over 15 um from a tap
(``row_ends.rst``).
