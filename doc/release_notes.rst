Release notes
=============

Release 1.0
-----------

Release 1.0 of ``pnm_echo`` is the commit tagged ``v1.0``. Its design
inputs (RTL, constraints, flow and settings) are those of commit
``1f839eb``, from a clean checkout of which the sign-off run of record was
made; the tagged commit adds only the run records, this document, the
integration guide and the README.

The release holds the RTL of commit ``28f549b`` (two lanes, 33,280
synthesized cells and nine SRAMs), the testbench and reference model, the
constraints of the ``func`` and ``shift`` modes, the flow from RTL to a
routed GDS, and the scripts that build the hand-off views
(``make views``): GDS, netlists, LEF abstract, SPEF, timing models and
plain SDC at three corners. ``doc/integration.rst`` tells a chip integrator
how to use them.

Figures
~~~~~~~

From the run of record (``runs/signoff_closure.rst``):

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 29 checks passed
``--release``                      SIGNOFF PASS, 29 checks passed
setup and hold slack               +0.654 ns and +0.088 ns, worst of both
                                   modes at three corners
die                                2,271.94 x 1,632 um
power on the workload              85.5 mW
static IR drop                     0.34% at most
core clock insertion and skew      4.673 ns and 0.573 ns at ss_100C_1v60
mutants at the release             27 of 30 and 19 of 20
abstract check                     PASS, port slacks within 0.011 ns
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target** of the specification. The
sign-off command passes, but two of the project's own targets are missed
and stand in ``signoff/pending``:

* core clock insertion is 4.673 ns against 3.5 ns; three clock structures
  were tried (``runs/closure.rst``);
* global routing ends with 9,680 of overflow, so the routed stages run with
  ``ALLOW_CONGESTION=1``; detailed routing, DRC and LVS are clean.

Beside them, SRAM timing is an estimate from a typical-only view, the
mutant check leaves survivors at the release (17, 19 and 96 are caught only
by the unit checks' second bench, and 27 changes nothing from reset), and
the test top of the abstract check misses hold at its own input registers.
