SRAM input slew
===============

The block's nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` instances are timed
with the kit's typical view alone, and its delay and constraint tables stop
at 0.04 ns input slew. ``make sram_slew`` (``scripts/report_sram_slew.tcl``)
measures the worst slew, rise or fall, at the SRAM input pins of a sign-off
run's final layout with that run's extracted parasitics, and judges each
figure against 0.5 ns, the view's default_max_transition. The run-time copy
of the view drops the kit's 0.04 ns limit on the address and mask pins, so
the default is the only limit that the view still sets. The constraints
limit the whole design to 1.5 ns.

Method
------

Each corner is loaded in a session of its own: ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, each with its cell library, the SRAM's run-time view, the
layout constraints with propagated clocks and the run's
``parasitics/CORNER.spef``. The layout is read from ``layout/final.def``,
because the layout tool refuses the run's ``final.odb``, which another tool
wrote at an older database schema. A pin fails the check when it has no net,
no driver, a driver without parasitics from the SPEF, or no slew. A corner
with such a pin writes no figures, and the report step then fails it. The
pins are grouped into five classes: address (addr0, addr1), write mask
(wmask0), data (din0), selects (csb0, csb1, web0) and clocks (clk0, clk1).
The run folder is ``build/signoff/pnm_echo`` unless ``SRAM_SLEW_OUT`` names
another, and the table goes to ``sram_slew.rst`` in ``$(LOGS)``, or in
``SRAM_SLEW_DIR``.

Figures
-------

The run below read ``build/sram_slew_src``, which holds a copy of the
``layout/`` and ``parasitics/`` folders of the release 1.0 sign-off run
(Sign-off run of record and release run). These figures will be recorded
again from a later sign-off run. The three sessions and the report took
5 to 8 s on 4 threads, about 2.5 s a corner, in 390 MB at most::

   make sram_slew SRAM_SLEW_OUT=build/sram_slew_src SRAM_SLEW_DIR=build/sram_slew_src/report THREADS=4

============  ==========  ====  ====  ==========  ==========  ====  ========================  ======
Corner        Class       Pins  Tied  Over table  Worst (ns)  Edge  Pin                       Result
============  ==========  ====  ====  ==========  ==========  ====  ========================  ======
ss_100C_1v60  address     162   36    126         0.150       rise  u_work3.u_sram/addr1[1]   PASS
ss_100C_1v60  write mask  36    36    0           0.001       rise  u_snap0.u_sram/wmask0[3]  PASS
ss_100C_1v60  data        288   0     288         0.276       rise  u_work1.u_sram/din0[14]   PASS
ss_100C_1v60  selects     27    4     23          0.142       rise  u_snap1.u_sram/web0       PASS
ss_100C_1v60  clocks      18    0     18          0.235       rise  u_coef.u_sram/clk0        PASS
tt_025C_1v80  address     162   36    126         0.090       rise  u_work2.u_sram/addr1[7]   PASS
tt_025C_1v80  write mask  36    36    0           0.001       rise  u_snap0.u_sram/wmask0[3]  PASS
tt_025C_1v80  data        288   0     288         0.164       rise  u_work1.u_sram/din0[14]   PASS
tt_025C_1v80  selects     27    4     23          0.085       rise  u_snap1.u_sram/web0       PASS
tt_025C_1v80  clocks      18    0     17          0.151       rise  u_coef.u_sram/clk0        PASS
ff_n40C_1v95  address     162   36    126         0.065       rise  u_work2.u_sram/addr1[7]   PASS
ff_n40C_1v95  write mask  36    36    0           0.001       rise  u_snap0.u_sram/wmask0[3]  PASS
ff_n40C_1v95  data        288   0     288         0.118       rise  u_work1.u_sram/din0[14]   PASS
ff_n40C_1v95  selects     27    4     23          0.062       rise  u_snap1.u_sram/web0       PASS
ff_n40C_1v95  clocks      18    0     15          0.107       rise  u_coef.u_sram/clk0        PASS
============  ==========  ====  ====  ==========  ==========  ====  ========================  ======

::

   sram_slew: 408 drivers in the layout without parasitics
   sram_slew: PASS: ss_100C_1v60 data: 0.276 ns rise at u_work1.u_sram/din0[14], limit 0.50
   sram_slew: PASS: ss_100C_1v60 clocks: 0.235 ns rise at u_coef.u_sram/clk0, limit 0.50
   SRAM SLEW PASS

"Over table" counts the pins above 0.04 ns. Every pin that a cell drives is
above it at ss_100C_1v60, so every SRAM arc from such a pin is extrapolated
from the view's tables there. At tt_025C_1v80 and ff_n40C_1v95 one and three
clock pins stay within the tables.

The constraints put a 10% derate on the SRAM's delays and checks
(set_timing_derate on the SRAM cells in the clock constraints). It acts on
the SRAM's own arcs and not on these slews, which stayed the same in a trial
session at tt_025C_1v80 with a late derate of 2.0 on every cell and net.

"Tied" counts the 76 pins that a tie cell holds: wmask0 on all nine
instances, and addr1 and csb1 on the four u_snap instances. Their 0.001 ns
is only the tie cell's output, so the write-mask rows measure no driven pin.
At tt_025C_1v80 the 408 drivers without parasitics all have no load, and
the check found none of them on an SRAM net at any corner.

The worst data pin at every corner, ``u_work1.u_sram/din0[14]``, and
``din0[24]`` of the same instance are driven by hold buffers (``hold14246``
and ``hold14247``), where every other data, address and select pin that is
not tied is driven by an ``sram_in`` buffer. The worst data pin of every
other instance reads 0.150 ns at most at ss_100C_1v60
(``u_snap0.u_sram/din0[15]``). The clock pins
are driven by leaf buffers of the clock trees.

Runs on bad inputs
------------------

Each case was made in ``build/sram_slew_src/bad``, from links to the good
files and an edited copy of the one that changes, and run as above with
``SRAM_SLEW_OUT`` pointing at it. Every case ended in ``SRAM SLEW FAIL`` and
a failed make.

================  ==================================================  ==========================================================
Case              Change                                              Result
================  ==================================================  ==========================================================
SPEF missing      ``parasitics/tt_025C_1v80.spef`` removed            cannot read it, no tt_025C_1v80 figures
Net dropped       net of ``u_work1.u_sram/din0[14]`` taken out of     the net has no parasitics from the SPEF, no ss_100C_1v60
                  the ss_100C_1v60 SPEF                               figures
Heavy pin         that net's two ground capacitances set to 0.05 pF   data 2.632 ns at ss_100C_1v60, over 0.50
                  in the ss_100C_1v60 SPEF
Loose pin         ``din0[14]`` of ``u_work1.u_sram`` taken off its    the pin is on no net, no figures at any corner
                  net in a copy of ``final.def``
Limit lowered     SRAM view copy with default_max_transition 0.2,     data 0.276 ns and clocks 0.235 ns at ss_100C_1v60, over
                  given as ``SRAM_LIB``                               0.20
Figures damaged   a slew written as ``0.16x`` and the clocks line     line not understood, no data figure at tt_025C_1v80, no
                  removed, report step run alone                      clocks figure at ff_n40C_1v95
================  ==================================================  ==========================================================

The damaged figures case ran the script's report step directly on copies of
the corner files, because the make target deletes them before the corners
run. The first loose-pin run stopped on a tool error rather than its own
message, since a pin without a net gives the net query's null handle; it
failed all the same, and the script now names the pin.

Not checked
-----------

The run's ``final.odb`` and ``final.v`` are not read. The SPEF is read with
its coupling capacitances to ground, so crosstalk is not in these slews. The
SRAM's typical view stands at every corner, since it is the only one. The
check is not part of ``make signoff`` or ``make ci``, and it was not run on
``build/signoff/pnm_echo`` itself.

Release 1.1
-----------

``make sram_slew`` on the sign-off run of record of release 1.1
(``signoff_release11.rst``) passed, worst figures in ns:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.148     0.002       0.153   0.145     0.078
tt_025C_1v80    0.088     0.001       0.093   0.087     0.047
ff_n40C_1v95    0.064     0.001       0.066   0.063     0.034
==============  ========  ==========  ======  ========  ======

Each SRAM clock pin is now driven by a copy of its clock gate beside it, so
the clock pins read 0.078 ns at the slow corner against 0.235 ns in release
1.0, and they stay under the tables' 0.04 ns at ff_n40C_1v95. The worst data
pin reads 0.153 ns, where release 1.0's hold buffers in front of
``u_work1.u_sram/din0[14]`` gave 0.276 ns.

Release 1.2
-----------

``make sram_slew`` on the sign-off run of record of release 1.2
(``signoff_release12.rst``) passed, worst figures in ns:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.145     0.001       0.149   0.147     0.086
tt_025C_1v80    0.087     0.001       0.090   0.086     0.050
ff_n40C_1v95    0.063     0.001       0.065   0.061     0.036
==============  ========  ==========  ======  ========  ======

Each SRAM clock pin is now driven by the leaf buffer of its own gate copy,
and reads 0.086 ns at the slow corner against 0.078 ns in release 1.1; it
stays under the tables' 0.04 ns at ff_n40C_1v95.


Release 2.2
-----------

``make sram_slew`` in the main checkout on the sign-off run in
``build/signoff/pnm_echo``, whose routed DEF (``95587c6c``) release 2.2's run
of record repeated byte for byte (``signoff_release22.rst``), passed,
``SRAM SLEW PASS``; worst figures in ns:

==============  ========  ==========  ======  ========  ======
Corner          Address   Write mask  Data    Selects   Clocks
==============  ========  ==========  ======  ========  ======
ss_100C_1v60    0.153     0.001       0.152   0.147     0.124
tt_025C_1v80    0.091     0.001       0.091   0.087     0.068
ff_n40C_1v95    0.066     0.001       0.065   0.062     0.046
==============  ========  ==========  ======  ========  ======

The worst pins at ss_100C_1v60 are ``u_work2.u_sram/addr1[6]``,
``din0[28]``, ``csb1`` and ``clk1``. Each SRAM clock pin is now driven
straight by its port's gate (``u_work2.u_cg_p1.u_icg`` is an
``sdlclkp_4`` with ``clk1`` its only load), not by a leaf buffer, and the
clock pins read 0.124 ns at the slow corner, against 0.127 ns in release
2.1 with its group gates' copies at the pins (the integration guide,
section SRAM timing) and 0.086 ns in release 1.2 with leaf buffers;
all 18 are above the tables' 0.04 ns at every corner, so the SRAM's clock
arcs are extrapolated from the view's tables at ff_n40C_1v95 as well. The
check's own table, as written to ``$(LOGS)/sram_slew.rst``, names every
class's worst pin; it is not committed.
