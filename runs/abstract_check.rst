Block views and their acceptance by a test top
==============================================

``make views`` writes the views that a chip top needs from the routed
block, and ``make abstract_check`` places, routes and times a small test top
(``tests/cases/abstract_top``) that uses them. The first runs below were
made on an earlier routed database (worst setup slack 0.312 ns and worst
hold slack 0.327 ns at ss_100C_1v60 with the plain constraints) and show
how the check was built and seen to fail; the section "Run of record" gives
the figures of release 1.0.

Views
-----

``make views`` wrote the GDS (``flow/views_gds.py``), the netlists with and
without supply pins, the LEF abstract and the maximum- and minimum-RC SPEF
(``flow/views_layout.tcl``), and for func and shift at each corner the plain
SDC (``flow/views_sdc.tcl``) and the timing model (``flow/views_liberty.tcl``).
Each view names its generator in its first lines, the GDS in its library
name. The abstract has 158 signal pins as placed, 17 vccd1 and 18 vssd1 met5
straps as supply pins, and li1 to met4 closed over the block. The views took
about 70 s on 4 threads, and the check 25 s.

The plain constraints are the project's own, recorded command by command as
``constraints/func.sdc`` or ``shift.sdc`` runs on the routed block, with
objects by name and the comment above each command. One file is written for
each mode and corner, because only the mean clock arrivals change between
corners and a file without variables stays plain. A port delay that the
project counts from the mean arrival holds it as a number, as
``[expr {5.0 + 4.178}]`` for an input and ``[expr {5.5 - 4.178}]`` for an
output, since a later capture edge leaves less time outside the block. On
the block itself, the plain file gives 0.209 ns more slack at ss_100C_1v60
than the project's SDC on the stream and scan inputs and 0.090 ns on their
outputs, because a reference pin takes the late or early derate and the
number is the midpoint. The packet ports, timed at the host_clk pin, agree
exactly. The files are written as the routed flow reads the constraints,
with the trees built, so they hold ``set_propagated_clock``. At the test top
the three SRAM derate lines match no library cell and do nothing, with a
warning; they apply where the block is timed flat.

The SPEF views were read back once with the plain netlist in a session of
their own. Worst setup and hold slack and the port slacks equalled those
from extraction on the routed database at ss_100C_1v60 and ff_n40C_1v95.

Clock insertion
---------------

Each model carries min and max clock tree path arcs on both clock pins. The
chip top's tree builder reads them, and the test top's stream registers came
out within 0.1 ns of the block's mean register arrival.

===============  ===========================  ================  ================  =====================
Corner           Model's tree path, min-max   Mean at the       Plain SDC mean    Top registers against
                 (ns, no derate, zero slew)   registers (ns)    (port driver)     the block's registers
===============  ===========================  ================  ================  =====================
core_clk ss      3.674 - 4.282                4.107             4.178             +0.093
core_clk tt      2.042 - 2.382                2.270             2.307             +0.002
core_clk ff      1.333 - 1.564                1.495             1.520             -0.001
host_clk ss      0.953 - 1.003                0.972             1.086             +0.014
host_clk tt      0.535 - 0.581                0.555             0.615             -0.029
host_clk ff      0.362 - 0.398                0.377             0.417             -0.033
===============  ===========================  ================  ================  =====================

The mean is midway between early and late arrival with the 5% derates, over
the rising-edge registers, SRAMs and clock gates left out. The last column
compares the mean arrival at the top's registers with the mean arrival at
the block's pin plus the block's mean, at the top's tree built for
ss_100C_1v60.

Acceptance run
--------------

The top placed the block at (65.32, 65.28) um on a 2402.58 x 1762.56 um die.
The abstract's 160 pins matched the GDS, the top routed with 0 violations
and 0 wiring faults, all 32 met5 straps that cross the block lay under a top
strap of their own net, and both supply nets checked connected.

The comparison is made fair as follows. The top's timing of a block pin
counts from its clock source, and the block's own from its clock pins, so
``block_timing.tcl`` gives the routed block exactly the boundary that the top
saw: the top's arrival and slew at each input, its required time and load at
each output, and its clock slew at the clock pins. Each time is shifted by the
top's arrival at the block's clock pin, early where the block captures for
setup or launches for hold, late otherwise; times under ``set_max_delay
-ignore_clock_latency`` are not shifted. The top's slack is taken without its
clock reconvergence credit (7 to 27 ps), because the block's run sees the
top's launch as a port delay and cannot have it. Both runs use the same
corner library and extraction rules, and slacks come from the pin properties,
since the path reports round to four digits. The comparison then measures
only what the model leaves out of the block.

=========================  =====  =====  =============  =============  ==================
Ports                      Check  Ports  ss top/block   ff top/block   Largest difference
                                         worst (ns)     worst (ns)     in six runs (ns)
=========================  =====  =====  =============  =============  ==================
dmd_valid, dmd_data        setup  49     5.715 / 5.715  9.921 / 9.921  0.000
dmd_valid, dmd_data        hold   49     1.312 / 1.312  0.383 / 0.383  0.000
dmd_ready                  setup  1      8.444 / 8.445  10.909/10.910  -0.005
dmd_ready                  hold   1      2.222 / 2.226  0.699 / 0.700  -0.004
pkt_in_*, pkt_out_ready    setup  35     13.553/13.553  17.738/17.738  0.000
pkt_in_*, pkt_out_ready    hold   35     2.526 / 2.526  0.706 / 0.706  0.000
pkt_in_ready, pkt_out_*    setup  35     17.546/17.547  18.955/18.955  -0.003
pkt_in_ready, pkt_out_*    hold   35     1.195 / 1.196  0.350 / 0.350  -0.002
scan_in                    setup  16     6.658 / 6.658  10.401/10.401  -0.023
scan_in                    hold   16     1.287 / 1.287  0.320 / 0.320  0.000
scan_out                   setup  16     7.599 / 7.598  10.656/10.655  -0.004
scan_out                   hold   16     0.724 / 0.727  0.234 / 0.235  -0.006
core_rst_n, host_rst_n     setup  2      5.637 / 5.637  10.035/10.035  -0.001
=========================  =====  =====  =============  =============  ==================

The table gives func mode. Shift mode compared the same 306 slacks in each
corner, with the largest difference again -0.023 ns at ss_100C_1v60. That
one is ``scan_in[15]``, whose wire from its top register reaches the block
pin with 0.80 ns of slew, between the model's table points at 0.63 and
1.50 ns. The resets have no hold check (``set_false_path -hold``).

::

   compare: func_ss_100C_1v60, 306 port slacks compared
   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)
   ABSTRACT CHECK PASS

Reset arcs of the model
-----------------------

The first comparison failed on both reset pins. The model writer takes the
capture clock's insertion off a pin's setup arcs, which is right for a
clocked input, but the reset inputs are bounded by ``set_max_delay 12.5
-ignore_clock_latency``, where no latency counts. The top then saw the resets
too early by the whole insertion. ``flow/views_liberty.tcl`` now sets those
arcs from the block's own worst path from each reset port to the registers
of each clock, at zero slews, and logs the change (core_clk arcs raised by
3.964 ns and host_clk arcs by 0.909 ns at ss_100C_1v60). The tool's own
models, kept in ``VIEWS_DIR/work``, serve as the bad input below:

==================  ========================  =================
Run                 tool's model (ns)         mended model (ns)
==================  ========================  =================
func ss_100C_1v60   +0.979                    +0.000
func tt_025C_1v80   +0.543                    +0.000
func ff_n40C_1v95   +0.364                    +0.000
shift ss_100C_1v60  +3.854 (``core_rst_n``)   -0.001
==================  ========================  =================

The block's own worst path from ``core_rst_n`` (4.713 ns at ss_100C_1v60)
ends at ``_51690_/A1``, the unselected input of the scan-mode reset bypass,
where case analysis stops it. ``set_max_delay`` makes that pin an endpoint,
but no check stands there and the model cannot carry it, so the comparison
passes over such paths. A chip top that bounds the reset from its own source
does not see this path.

Failures on bad input
---------------------

Each bad input was a copy with one fault put in, kept under ``build/handoff``.

=============================================  =============================================
Bad input                                      Result
=============================================  =============================================
``dmd_valid`` moved 20 um along the west       pin check fails; the router finds no access
edge of the LEF, 0.1 um from                   point for ``dmd_valid`` and ``dmd_data[19]``
``dmd_data[19]``                               and stops; ABSTRACT CHECK FAIL
``dmd_valid`` moved 124.44 um along the edge   pin check fails; the top routes and every port
to a free track                                slack agrees; ABSTRACT CHECK FAIL
the vccd1 strap at 534.28 um moved 10 um in    pin check fails; the top's strap check fails;
the LEF                                        ABSTRACT CHECK FAIL
the tool's own models, without the mended      12 port slacks over 0.050 ns, all on the
reset arcs                                     reset pins; ABSTRACT CHECK FAIL
``set_max_area`` added to a copy of            ``views_sdc.tcl`` stops
``clocks.sdc``
the routed database with the ``dmd_valid``     ``views_layout.tcl`` stops
pin moved 5 um into the block
=============================================  =============================================

Report lines of the bad inputs::

   pins: dmd_valid: no GDS pin shape on met3 at [0.0, 520.67, 0.8, 520.97]
   pins: dmd_valid: no GDS label of its name on its shapes
   [ERROR DRT-0073] No access point for u_echo/dmd_data[19] (pnm_echo). 2 pins have none
   pins: dmd_valid: no GDS pin shape on met3 at [0.0, 625.11, 0.8, 625.41]
   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)
   pins: vccd1: no GDS pin shape on met5 at [0.0, 544.28, 2271.94, 547.48]
   abstract_top: FAIL: the vccd1 strap of the block at y 609.56 um has no top strap over it
   PORT SLACKS FAIL (12 port slacks apart by more than 0.050 ns or not compared)
   views_sdc: .../constraints/clocks.sdc:47 runs set_max_area, which the plain constraints do not carry
   views_layout: pin dmd_valid does not reach the die edge

The second row shows why the pin check stands beside the slack comparison:
a pin moved along the edge changes the top's wires but not the agreement of
the two timings.

Not done or not checked
-----------------------

- The views and figures come from the copied database, not from the run of
  record.
- The test top is timed with each mode's models and plain constraints only.
  No flat timing of the top with the block's netlist and SPEF was run, and
  sign-off was not run on the views or on the top.
- The top's own input ports miss hold, by up to 1.342 ns at ss_100C_1v60
  (all 100 failing hold paths there start at a top port), because they carry
  the block's port budgets ahead of registers on a tree balanced to the
  block. They are no block paths. No setup path of the top fails.
- The top routes on met1 to met4, so met5 over the block between the straps
  was left open but not used.
- The connection of the top's met5 straps to the block's strap pins was
  checked by overlap and by the supply connectivity check, not by LVS. No
  GDS of the top was written, so DRC and LVS of the top did not run.
- The abstract takes its antenna figures from the tool's own abstract.
  Antenna rules at the top were not checked.
- The models at ss_100C_1v60 and ff_n40C_1v95 use the SRAM's typical view,
  as the flow does.
- The checks of ``views_gds.py`` and the met5 check of ``views_layout.tcl``
  were not run on a bad input.

Run of record
-------------

On the clean build of the sign-off run of record (``signoff_closure.rst``,
commit ``1f839eb``) ``make views abstract_check`` passed. The abstract's
pins matched the GDS, the top routed with no violation, the straps joined,
and every one of the 306 port slacks in each of the six mode and corner
runs agreed with the block's own within 0.011 ns::

   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)
   ABSTRACT CHECK PASS

The top's own hold misses remain: its worst hold slack at ss_100C_1v60 is
-2.108 ns, and all 101 failing ends are the top's registers that take its
input ports (``in_dmd_*``, ``in_pkt_*``, ``in_scan_in_*``), whose
constraints carry the block's budgets with no balance in front of them. No
path of the block fails. The bad-input runs above were not repeated on this
build.
