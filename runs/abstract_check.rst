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
with the trees built, so they hold ``set_propagated_clock``. While the test
top read these files as its own, the three SRAM derate lines matched no
library cell there and did nothing, with a warning; they apply where the
block is timed flat.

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
- The test top is timed with each mode's models only, in the runs above
  under the plain constraints and in the section "Test top constraints and
  hold repair" under its own. No flat timing of the top with the block's
  netlist and SPEF was run, and sign-off was not run on the views or on the
  top.
- In the runs above, the top's own input ports miss hold, by up to
  1.342 ns at ss_100C_1v60 (all 100 failing hold paths there start at a top
  port), because they carry the block's port budgets ahead of registers on
  a tree balanced to the block. They are no block paths. No setup path of
  the top fails.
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

The top's own hold misses remained in that run: its worst hold slack at
ss_100C_1v60 is -2.108 ns, and all 101 failing ends are the top's registers
that take its input ports (``in_dmd_*``, ``in_pkt_*``, ``in_scan_in_*``),
whose constraints carry the block's budgets with no balance in front of
them. No path of the block fails. The bad-input runs above were not
repeated on this build.

Test top constraints and hold repair
------------------------------------

Until this change the test top read the block's plain SDC as its own
constraints and had no hold repair. On the copied routed database in
``build/abs_src`` (views in ``build/abs_views``, scripts of commit
``e34c881``), ``make views abstract_check`` passed, but the top missed hold
in all six runs. Each run had exactly 100 failing ends, the 100 top
registers behind its input ports, and no setup path failed:

===================  ======================  ============  ======================
Run                  ``dmd_valid``,          ``scan_in``   ``pkt_in_*``,
                     ``dmd_data`` (ns)       (ns)          ``pkt_out_ready`` (ns)
===================  ======================  ============  ======================
func ss_100C_1v60    -1.408                  -1.366        -2.108
func tt_025C_1v80    -0.628                  -0.597        -1.176
func ff_n40C_1v95    -0.352                  -0.337        -0.789
shift ss_100C_1v60   -1.408                  -1.366        -0.941
shift tt_025C_1v80   -0.628                  -0.597        -0.506
shift ff_n40C_1v95   -0.352                  -0.337        -0.327
===================  ======================  ============  ======================

The plain SDC times a port against the block's registers. Its minimum input
delay on the stream and scan ports is the block's mean register arrival
(4.324 ns for core_clk at ss_100C_1v60), and in func mode the packet ports
count from the host_clk pin with no latency at all. The top's registers
that capture these ports sit on the top's own tree, which reached them at
5.784 ns (core_clk) and 2.135 ns (host_clk) late arrival. The hold miss is
the gap between the two, so it grows with the insertion from ff to ss, and
the packet ports miss less in shift mode, where their budget counts from
the mean arrival (1.167 ns). The worst paths at func ss_100C_1v60::

   Startpoint: pkt_in_data[8] (input port clocked by host_clk)
      0.000    0.000 ^ input external delay
      2.135    2.135   clock network delay (propagated)
                        -2.108   slack (VIOLATED)
   Startpoint: dmd_data[15] (input port clocked by core_clk)
      4.324    4.324 v input external delay
      5.784    5.784   clock network delay (propagated)
                        -1.408   slack (VIOLATED)

The top now has constraints of its own (``tests/cases/abstract_top/top.sdc``,
one file for both modes). Clocks, uncertainty, derates and the reset and
crossing exceptions equal the block's, because the block's port slacks are
compared at the top. Each registered port gets half its period outside the
top for setup and 0.0 ns for hold, counted from the reference register
nearest the mean arrival at the top's own registers of its clock, as the
project's constraints choose it. Inputs are driven by
``sky130_fd_sc_hd__buf_4``, the clock ports by
``sky130_fd_sc_hd__clkbuf_16``, and outputs carry 0.010 pF. The block's own
run still reads the plain SDC from the views, without its port lines.

Under these constraints the input ports still miss hold, by about a tenth
of the insertion: the outside register launches at its early arrival and
the top's register captures at its late one, with no reconvergence credit
between a reference pin and a register. ``layout.tcl`` therefore reads the
functional models at ss_100C_1v60 and ff_n40C_1v95, re-reads the
constraints once the trees stand, runs ``repair_timing -hold -hold_margin
0.1`` at both corners, legalizes and then routes. The layout also takes its
wire estimates from the kit's extraction rules, as the block's flow does;
before, it worked them out from the LEF's layers (LPN-0082). The trees
changed with that: the mean core_clk arrival at the top's registers went
from 5.489 to 4.984 ns at ss_100C_1v60 and that of host_clk from 2.020 to
1.786 ns. The layout log of the run::

   abstract_top: hold before repair at ss_100C_1v60, worst -0.430 ns
   abstract_top: hold before repair at ff_n40C_1v95, worst -0.220 ns
   [INFO RSZ-0046] Found 100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 500 hold buffers.
   abstract_top: after repair at ss_100C_1v60, worst setup 3.894 ns, worst hold 0.414 ns
   abstract_top: after repair at ff_n40C_1v95, worst setup 5.178 ns, worst hold 0.102 ns

The 500 buffers (406 ``clkbuf_2``, 63 ``clkbuf_1``, 31 ``clkbuf_4``) all
lie between the top's input ports and their registers. No net of the block
got one, because the lowest hold slack at a block pin was 0.180 ns
(``scan_out[8]`` at ff_n40C_1v95), above the margin. The verdict now also
fails when the top misses setup or hold anywhere in a run, the block's
paths seen through the model included (``TOP TIMING``).

The run of record for these figures is ``make views abstract_check
VIEWS_SOURCE=build/abs_src VIEWS_DIR=build/abs_views THREADS=4`` on the
same database, with the views up to date. It routed with 0 violations and 0
wiring faults. Worst slacks of the whole top and the largest port-slack
difference, before (scripts of ``e34c881``) and after:

===================  =================  =================  ===================
Run                  Worst setup (ns)   Worst hold (ns)    Largest difference
                     before / after     before / after     (ns) before / after
===================  =================  =================  ===================
func ss_100C_1v60    4.359 / 3.849      -2.108 / 0.356     -0.011 / -0.009
func tt_025C_1v80    5.605 / 4.835      -1.176 / 0.168     -0.006 / -0.005
func ff_n40C_1v95    6.044 / 5.194      -0.789 / 0.095     -0.003 / -0.003
shift ss_100C_1v60   3.897 / 3.879      -1.408 / 0.356     -0.011 / -0.009
shift tt_025C_1v80   7.791 / 7.783      -0.628 / 0.168     -0.006 / -0.005
shift ff_n40C_1v95   9.456 / 9.451      -0.352 / 0.095     -0.003 / -0.003
===================  =================  =================  ===================

In func mode the worst setup path at every corner is now the top input
port ``dmd_data[17]``, which spends half its period outside, the 0.55 ns
between late and early arrival at ss_100C_1v60 and its hold buffers. In
shift mode it is still the bound of ``core_rst_n`` through the model's
reset arc. The worst hold is at the output port ``scan_out[7]`` at
ss_100C_1v60 and at the input port ``dmd_data[2]`` at the other corners
(0.095 ns at ff_n40C_1v95, 5 ps under the margin once the routes were
extracted). Every one of the 306 port slacks in each run agreed within
0.009 ns::

   TOP TIMING PASS (no setup or hold miss in the test top in 6 runs)
   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)
   ABSTRACT CHECK PASS

The three runs below each took a copy with one fault, under
``build/abs_views``, and each failed:

==============================================  ==============================
Bad input                                       Result
==============================================  ==============================
func ss_100C_1v60 model with the setup arc of   1 port slack over 0.050 ns;
``dmd_valid`` raised by 0.1 ns                  ABSTRACT CHECK FAIL
(``ABSTRACT_VIEWS``)
func tt_025C_1v80 plain SDC with a core_clk     63 port slacks over 0.050 ns;
period of 12.4 ns (``ABSTRACT_VIEWS``)          ABSTRACT CHECK FAIL
the test top without its ``repair_timing``      the top misses hold in all six
line (``ABSTRACT_CASE``)                        runs, port slacks agree;
                                                ABSTRACT CHECK FAIL
==============================================  ==============================

Report lines of the bad inputs::

   compare: func_ss_100C_1v60 dmd_valid          setup  top    5.398  block    5.498  difference  -0.100 over 0.050 ns
   PORT SLACKS FAIL (1 port slacks apart by more than 0.050 ns or not compared)
   compare: func_tt_025C_1v80 dmd_data[0]        setup  top   10.536  block   10.436  difference  +0.100 over 0.050 ns
   PORT SLACKS FAIL (63 port slacks apart by more than 0.050 ns or not compared)
   compare: func_ss_100C_1v60, top worst setup 4.895 ns, worst hold -0.470 ns
   compare: func_ss_100C_1v60: the test top misses hold
   TOP TIMING FAIL (6 runs in which the test top misses setup or hold or was not timed)
   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)

Without the repair the worst hold was -0.470 ns at ss_100C_1v60 and
-0.208 ns at ff_n40C_1v95, again on all 100 input registers.

On 4 threads the first run of ``make views abstract_check`` on this
database, views and the earlier check included, took 1 min 49 s. The
changed check alone, with the views up to date, took 26 s, and each
bad-input run 26 to 28 s.

Not done or not checked here:

- The hold repair sees func mode at ss_100C_1v60 and ff_n40C_1v95 only. The
  typical corner and shift mode are checked in the timing runs, not
  repaired on their own.
- The hold margin was not raised further, so the fast corner holds 0.095 ns
  after extraction against 0.1 ns aimed for at placement.
- The plain SDC's port delays, drivers and loads are no longer read in any
  session of the check. The block's run drops those lines, as it did
  before.
- The router wrote one place of a clock net's non-default rule as taper
  (DRT-9920), which it had not before. It counted no violation.
- The top's registers still sit about 0.6 ns later than the block's mean
  register arrival at ss_100C_1v60 (4.984 ns against 0.067 ns at the block
  pin plus the plain SDC's 4.324 ns), and sat about 1.0 ns later before.
  The comparison gives the block the top's own clock arrivals, so it does
  not depend on that balance.
- The shifted-pin and moved-strap faults of "Failures on bad input" were not
  repeated with the new constraints.

Release 1.1
-----------

``make views abstract_check`` on the build of the release 1.1 run of record
(``signoff_release11.rst``) took 106 s on 4 threads and passed: the pin
comparison, the test top's own timing (worst setup +2.759 ns in shift at
ss_100C_1v60, worst hold +0.097 ns at ff_n40C_1v95) and every port slack
of six runs within 0.009 ns of the block's own (``dmd_ready`` hold, func at
ss_100C_1v60). The models carry a mean ``core_clk`` arrival of 3.418 ns at
ss_100C_1v60, 1.912 ns at tt_025C_1v80 and 1.280 ns at ff_n40C_1v95.

Release 2.0
-----------

``make views abstract_check`` on the build of the release 2.0 run of record
(``signoff_release20.rst``; the first run's clean clone of commit
``e0178c3``, whose routed DEF is the run of record's), run after that
checkout's ``--release`` run, passed: the pin comparison, the
test top's own timing (worst setup +3.232 ns in shift at ss_100C_1v60,
worst hold +0.100 ns at ff_n40C_1v95) and every port slack of six runs
within 0.007 ns of the block's own (``scan_out`` hold). The models carry a
mean ``core_clk`` arrival of 2.456 ns at ss_100C_1v60, 1.397 ns at
tt_025C_1v80 and 0.940 ns at ff_n40C_1v95, and a mean ``host_clk``
arrival of 1.136, 0.658 and 0.451 ns, 0.171 ns and 0.086 ns earlier than
release 1.3's at ss_100C_1v60, since the local trees are shorter.

Release 1.2
-----------

``make views abstract_check`` on the build of the release 1.2 run of record
(``signoff_release12.rst``) took 135 s on 4 threads and passed: the pin
comparison, the test top's own timing (worst setup +2.154 ns in shift at
ss_100C_1v60, worst hold +0.074 ns at ff_n40C_1v95) and every port slack
of six runs within 0.016 ns of the block's own (``host_rst_n`` setup, shift
at ss_100C_1v60). The models carry a mean ``core_clk`` arrival of 2.597 ns
at ss_100C_1v60, 1.475 ns at tt_025C_1v80 and 0.996 ns at ff_n40C_1v95.

Release 1.4
-----------

``make views abstract_check VIEWS_SOURCE=build/pnm_echo_eco1`` on the build
of the release 1.4 run of record (``signoff_release14.rst``), run beside
that checkout's ``--release`` runs, found the views of the changed block
that the change stage had written up to date and passed: the pin comparison, the test top's own timing (worst setup
+3.390 ns in shift at ss_100C_1v60, worst hold +0.096 ns at ff_n40C_1v95)
and every port slack of six runs within 0.008 ns of the block's own
(``scan_out`` hold). The models carry a mean ``core_clk`` arrival of 2.628
ns at ss_100C_1v60, 1.497 ns at tt_025C_1v80 and 1.008 ns at ff_n40C_1v95,
and a mean ``host_clk`` arrival of 1.224, 0.703 and 0.483 ns, within
0.002 ns of release 1.3's. The abstract differs from release 1.3's only in
its header line, which names the database it was written from. On the
main checkout's build of the same change, every port arc of the six models
lay within 0.016 ns of release 1.3's, and the minimum ``core_clk`` period
that the ``shift`` model states at tt_025C_1v80 grew from 6.228 to 6.351 ns.

Release 1.3
-----------

``make views abstract_check`` on the build of the release 1.3 run of record
(``signoff_release13.rst``; the first run's clean clone of commit
``b86acff``, whose routed DEF is the run of record's), run beside that
checkout's ``--release`` run, passed: the pin comparison, the test
top's own timing (worst setup +3.397 ns in shift at ss_100C_1v60, worst
hold +0.097 ns at ff_n40C_1v95) and every port slack of six runs within
0.008 ns of the block's own (``scan_out`` hold). The models carry a mean
``core_clk`` arrival of 2.627 ns at ss_100C_1v60, 1.496 ns at tt_025C_1v80
and 1.008 ns at ff_n40C_1v95, and a mean ``host_clk`` arrival of 1.222,
0.701 and 0.482 ns.

Release 3.0
-----------

``make views abstract_check`` on the clean-clone build of ``55c4d72``,
whose routed DEF release 3.0's run of record repeats byte for byte
(``signoff_release30.rst``). The first try failed its port comparison on
the two reset ports alone, by exactly 1.389 ns in every run: the test
top's SDC still bounded the resets and crossings at 12.5 ns while the
block's views use 11.111 ns. With the test top reading the block's
functional period from ``constraints/periods.sdc`` the check passed: the
pin comparison, the test top's own timing (no setup or hold miss in six
runs) and every port slack within 0.008 ns of the block's own. The models
carry a mean ``core_clk`` arrival of 2.615 ns at ss_100C_1v60, 1.481 ns at
tt_025C_1v80 and 0.992 ns at ff_n40C_1v95, and a mean ``host_clk``
arrival of 1.272, 0.719 and 0.489 ns.

Release 3.1
-----------

``make views abstract_check`` on the main checkout's build of ``90a7969``,
whose routed DEF release 3.1's run of record repeats byte for byte
(``signoff_release31.rst``), ended in ABSTRACT CHECK FAIL. The pin
comparison passed, and the test top's own timing had no setup or hold
miss in six runs. Every port slack but one lay within 0.028 ns of the
block's own; ``host_rst_n`` in ``shift`` at ss_100C_1v60 did not::

   compare: shift_ss_100C_1v60 host_rst_n         setup  top    8.420  block    8.536  difference  -0.116 over 0.050 ns
   PORT SLACKS FAIL (1 port slacks apart by more than 0.050 ns or not compared)

In scan mode the reset synchronizers' bypass drives the port registers'
resets from ``host_rst_n`` itself, so ``u_reset.host_port_open``, new in
release 3.1, samples ``host_rst_n`` as data under its ``set_max_delay
11.111``. That path sets the port's worst slack in ``shift``: read flat in
the place-and-route tool on the block's plain constraints, it ends at
``u_reset.host_port_open/D`` through the bypass mux (``_29492_``,
``mux2_4``) with +8.615 ns, where every other ``host_rst_n`` endpoint is a
recovery check (+8.720 ns and more). The timing model carries the path as
a setup arc against ``host_clk``, and the test top reads it 0.116 ns
earlier than the block at ss_100C_1v60 (0.028 ns at tt_025C_1v80, none at
ff_n40C_1v95). The model is the pessimistic side, and the path has
8.4 ns in hand, but the check's limit of 0.050 ns is not met, and the
release leaves it open. The models carry a mean ``core_clk`` arrival of
2.585 ns at ss_100C_1v60, 1.464 ns at tt_025C_1v80 and 0.984 ns at
ff_n40C_1v95, and a mean ``host_clk`` arrival of 1.617, 0.914 and
0.613 ns.

Release 3.2
-----------

Release 3.2 mends the miss of release 3.1 in the RTL (``rtl_release32.rst``):
the registers that sample a reset as data take it from the synchronizers'
own stages, so that in scan mode the reset ports reach asynchronous set and
reset pins alone, and ``make check_reset_ends`` holds that on the routed
block. From release 3.2 ``make signoff`` writes the views and runs this
check, so the figures below come from the run of record itself
(``signoff_release32.rst``, clean clone of ``65e9702``). The pin
comparison passed, the test top had no setup or hold miss in six runs
(worst hold +0.094 ns at ff_n40C_1v95), and every one of the 306 port
slacks in each run lay within 0.007 ns of the block's own (``dmd_ready``
hold at func ss_100C_1v60). ``host_rst_n`` now reads the same on both
sides, its worst path a recovery check (release 3.1: 8.420 against
8.536 ns)::

   compare: shift_ss_100C_1v60, 306 port slacks compared
     group            check  ports   top (ns) block (ns)   worst diff
     core_rst_n       setup      1      3.644      3.643       +0.001
     host_rst_n       setup      1      8.872      8.872       +0.000
   TOP TIMING PASS (no setup or hold miss in the test top in 6 runs)
   PORT SLACKS PASS (every port slack within 0.050 ns in 6 runs)
   ABSTRACT CHECK PASS

The models carry a mean ``core_clk`` arrival of 2.542 ns at ss_100C_1v60,
1.438 ns at tt_025C_1v80 and 0.966 ns at ff_n40C_1v95, and a mean
``host_clk`` arrival of 1.050, 0.609 and 0.422 ns.
