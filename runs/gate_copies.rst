Clock gate copy connections
===========================

The clock gate stage gives each placement cluster a copy of its gate
(``u_cg_work.u_icg_clone3``, say), joined to the gate's own ``CLK``,
``GATE`` and ``SCE`` nets, and lists every gate and copy in
``logs/clone_gates.tsv``. The stages after it buffer those nets, so in the
routed netlist a copy's enable hangs on a buffered branch of its gate's.
On a netlist in which one copy's enable was moved to another gate's, the
equivalence check ended with no answer and so did not name the fault
(Clock gate copies and the core clock distribution, section Equivalence).
``scripts/check_gate_copies.tcl`` checks these connections by structure.

Running the check
-----------------

``make check_gate_copies`` reads the final netlist of the sign-off run
(``GATE_COPIES_NETLIST``, by default
``build/signoff/pnm_echo/layout/final.v``), the copy map
(``GATE_COPIES_MAP``, by default ``logs/clone_gates.tsv`` of the build) and
the synthesized netlist (``SYNTH_NETLIST``). ``make signoff`` runs it on
its final netlist beside the other own checks. The log
``logs/check_gate_copies.log`` ends with ``GATE COPIES PASS`` or
``GATE COPIES FAIL``, and make fails unless the script exits 0 and the
PASS line is there. To check another netlist, for example::

   make check_gate_copies GATE_COPIES_NETLIST=build/trial/final.v GATE_COPIES_MAP=build/trial/clone_gates.tsv

What it compares
----------------

Each of ``CLK``, ``GATE`` and ``SCE`` is traced back through every buffer
and inverter, told apart by its Liberty function, to its source: a port
or the output pin of any other cell, tie cells included. The trace keeps
the count of inverters, so a source is the same only with the same
polarity. Inverters must be traced, because the layout stages buffer the
enable and test enable nets with inverter pairs as well as buffers
(instances named ``rebuffer``).
The traces of the run below passed 947 inverters on ``GATE`` and 1,452 on
``SCE``.

=========================  ==================================================
Rule                       Fails on
=========================  ==================================================
copy against its gate      a copy whose ``CLK``, ``GATE`` or ``SCE`` source
                           or polarity differs from its gate's in the same
                           netlist
gate against synthesis     a gate whose source or polarity differs from that
                           of the synthesized netlist, by instance and pin
                           name
map against netlist        a row whose gate or copy is missing, a clock gate
                           (any cell with a ``GCLK`` pin) not in the map, or
                           another cell named as a copy that is neither a
                           buffer nor an inverter
inputs                     a missing or empty file, a header or line of the
                           map not parsed, a netlist not read, a pin
                           unconnected or with other than one driver
=========================  ==================================================

For ``CLK`` this makes every copy reach the ``core_clk`` port upright, as
the gates do in the synthesized netlist, through the trunk, the H-tree's
inverters and any balance pads. Copies sit on different branches, and a
branch is not compared. A clock gate or other logic in the path stops the
trace at a source that is not the port, which fails.

Some drivers are rebuilt during layout under a new name (``remap10339``
in place of ``_29665_``, one of 914 instances named ``remap``). Where the
routed source's instance does not exist in the synthesized netlist, the
check compares the net that the source drives, whose name is kept.
In the run below this applied to 1 of the 33 gate inputs, the enable of
``u_capture.u_in_gate.u_icg`` on net ``_00913_``. For that input the check
holds the gate on the synthesized net, not on the same cell. The cell's
function is left to the equivalence check.

The name ``*_clone<N>`` also belongs to 1,078 clock tree cells, because the
tree builder names its buffers and inverters after the copies' gated nets
(``clkbuf_0__00577__clone1``). They are counted, not matched to the map.

Release 1.1
-----------

The check passed on the final netlist of the sign-off run of record of
release 1.1 (commit ``2cb3ae9``), with that run's copy map and synthesized
netlist. It took 0.3 s of wall time and 160 MB on 4 threads. File names
below are those of the run's own build folder::

   check_gate_copies: logs/clone_gates.tsv: 357 rows, 11 gates, 346 copies
   check_gate_copies: synth/pnm_echo.v: 33289 instances
   check_gate_copies: layout/final.v: 42638 instances
   check_gate_copies: u_capture.u_in_gate.u_icg/GATE from remap10339/Y inverted, after synthesis from _29665_/Y inverted, both on net _00913_
   check_gate_copies: u_cg_work.u_icg: CLK from port core_clk, GATE from _29649_/Y, SCE from port scan_en
   check_gate_copies: 11 gates against synthesis, 1 of 33 inputs by net
   check_gate_copies: 1424 instances named as copies, 1078 of them clock tree cells
   check_gate_copies: layout/final.v: traces of CLK passed 869 buffers and 1428 inverters
   check_gate_copies: layout/final.v: traces of GATE passed 523 buffers and 947 inverters
   check_gate_copies: layout/final.v: traces of SCE passed 862 buffers and 1452 inverters
   check_gate_copies: 346 of 346 copies checked against their gates
   GATE COPIES PASS

Every gate's ``CLK`` comes from ``core_clk`` and its ``SCE`` from
``scan_en``. The two lane gates of ``u_fft_ctrl`` share the enable source
``_29660_/X``, as they do after synthesis.

Bad inputs
----------

Each bad input is an edited copy of the same netlist or map in
``build/gate_copies``, checked with ``make check_gate_copies``. Every bad
run exited nonzero with ``GATE COPIES FAIL``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``GATE`` of ``u_cg_work.u_icg_clone1`` on the enable net of ``u_cg_coef.u_icg``
     - fail, names the copy
   * - ``SCE`` of ``u_cg_work.u_icg_clone10`` on a tie cell's ``LO``
     - fail
   * - ``SCE`` of the same copy on ``scan_mode``
     - fail
   * - ``CLK`` of the same copy on a ``host_clk`` tree net
     - fail
   * - ``CLK`` of the same copy on the net of the first H-tree node, which is inverted
     - fail
   * - ``u_cg_work.u_icg_clone11`` renamed ``u_cg_work.u_icg_spare11``
     - fail, 3 failures
   * - ``GATE`` of the gate ``u_cg_work.u_icg`` on the enable net of ``u_cg_coef.u_icg``
     - fail, the gate and its 16 copies
   * - netlist cut at half its lines
     - fail, not read
   * - map line with ``many`` for the sink count
     - fail
   * - map without the row of ``u_cg_fft.u_icg_clone14``
     - fail
   * - missing netlist, missing synthesized netlist
     - fail in each
   * - synthesized netlist given as the routed one
     - fail, 346 copies missing
   * - ``SCE`` of ``u_cg_work.u_icg_clone10`` on another branch of the ``scan_en`` buffer tree
     - pass
   * - ``CLK`` of the same copy on the net of the second H-tree node
     - pass

The last two rows are moves to the same source with the same polarity,
which the check accepts by design. Lines of the failing runs (the map's
file name shortened as above)::

   check_gate_copies: FAIL: u_cg_work.u_icg_clone1/GATE from _29644_/X, its gate u_cg_work.u_icg from _29649_/Y
   check_gate_copies: FAIL: u_cg_work.u_icg_clone10/SCE from _55837_/LO, its gate u_cg_work.u_icg from port scan_en
   check_gate_copies: FAIL: u_cg_work.u_icg_clone10/SCE from port scan_mode, its gate u_cg_work.u_icg from port scan_en
   check_gate_copies: FAIL: u_cg_work.u_icg_clone10/CLK from port host_clk inverted, its gate u_cg_work.u_icg from port core_clk
   check_gate_copies: FAIL: u_cg_work.u_icg_clone10/CLK from port core_clk inverted, its gate u_cg_work.u_icg from port core_clk
   check_gate_copies: FAIL: clock gate u_cg_work.u_icg_spare11 is not in logs/clone_gates.tsv
   check_gate_copies: FAIL: u_cg_work.u_icg_clone11 of the map is not in build/gate_copies/bad_rename.v
   check_gate_copies: FAIL: u_cg_work.u_icg/GATE from _29644_/X, after synthesis from _29649_/Y
   check_gate_copies: FAIL: build/gate_copies/bad_truncated.v not read: STA-0171
   check_gate_copies: FAIL: build/gate_copies/bad_map_line.tsv line 20 not parsed: u_cg_capture.u_icg	u_cg_capture.u_icg_clone10	many	242.2	499.2
   check_gate_copies: FAIL: clock gate u_cg_fft.u_icg_clone14 is not in build/gate_copies/bad_map_short.tsv
   GATE COPIES FAIL

Release 1.3
-----------

In the first sign-off run of release 1.3, layout had rebuilt the enable
cell of the capture input gate under a new name and a new output net,
which the comparison by name or by net could not follow::

   check_gate_copies: FAIL: u_capture.u_in_gate.u_icg/GATE from remap15529/Y inverted, after synthesis from _29665_/Y inverted

The check now compares such a source, one whose instance synthesis does not
have, by the Liberty function of its output and the traced sources of its
inputs, and reports each input so compared::

   check_gate_copies: u_capture.u_in_gate.u_icg/GATE from remap15529/Y inverted, after synthesis from _29665_/Y inverted, both !A+!B of A=port dmd_valid, B=u_capture.dmd_ready_q$_DFFE_PP0P_/Q
   check_gate_copies: 11 gates against synthesis, 0 of 33 inputs by net, 1 by function
   GATE COPIES PASS

With the second input of ``remap15529`` moved onto the first input's net in
a copy of that run's final netlist, it fails::

   check_gate_copies: FAIL: u_capture.u_in_gate.u_icg/GATE from remap15529/Y inverted, after synthesis from _29665_/Y inverted
   GATE COPIES FAIL

Not covered
-----------

* The gated side. Which registers hang on each copy's ``GCLK``, and the
  map's sink counts and positions, are not checked, so a register moved
  from one copy to a copy of another gate is not caught here.
* The function of a source cell that keeps its name. Sources are compared
  by name; a rebuilt one by the net it drives, or else one level deep by
  its function and its inputs' sources, so a rebuilt cone of two levels or
  more fails the check even when it is equivalent.
* A move to another branch of the same source with the same polarity,
  which is equivalent and passes.
* The kind of cell on the clock path. Any buffer or inverter passes, not
  only clock cells.
* Cells named as copies that are buffers or inverters. They are taken as
  clock tree cells and not traced.
* The layout database and its wires. The check reads the netlist that the
  sign-off run exported, and a netlist written from another database is
  only as good as that export.

Release 2.0
-----------

The first run of record of release 2.0, on ``e0178c3``, failed this check
on 65 inputs
(``signoff_release20.rst``). The clock tree stage's setup repair had
rebuilt the capture gate's enable: the gate took it from ``remap17830``
(``a21oi_1``) through an inverter, where synthesis gave ``_29540_``
upright, and 64 copies from two duplicates of that cell, ``remap18222``
and ``remap18322``, on the same input nets. The check matched a rebuilt
source only by its net or by one cell's function at the same polarity.

From commit ``21088f9`` a copy whose source differs from its gate's
passes when the source is a cell of the same function of the same sources
at the same polarity (``by function``), or else when its logic cone is the
same function as the gate's (``by cone``); a gate whose source matches
synthesis by none of the earlier ways passes when its cone is the same
function as after synthesis. A cone is expanded through combinational
cells by their Liberty functions to ports and register outputs, at most
12 cells deep; the two cones are compared over every assignment of their
leaves, each leaf a truth-table column held as one integer, so the
comparison is exact, and a cone of more than 28 leaves or one that stops
short of a leaf fails. On the run of record's files it passed, the
capture gate by cone (28 leaves, 16 s) and 64 copy inputs by function. On
two bad copies of that final netlist it failed: input ``A2`` of
``remap18222`` moved to the net of ``A1`` (45 copies), and the same move
on ``remap17830`` (the gate against synthesis and all 64 copies). The run
of record on ``9c154c3`` passed it inside ``make signoff``.

The faults of this page are now made by a script, ``make
gate_copy_faults`` (``tests/cases/gate_copy_faults``): each is an edited
copy of the final netlist or the copy map, checked with ``make
check_gate_copies``, and the test passes only when every case gets the
verdict expected of it; a copy that cannot be made counts as a miss. It
was run with the extended check on the final netlist of a ``make signoff``
at commit ``9c382ee`` in the main checkout, whose routed DEF and sign-off
figures are the run of record's, and ended in ``GATE COPY TESTS PASS``::

   case                 expected  verdict   met  failures  first failure
   good                 PASS      PASS      yes  0
   sce_on_tie           FAIL      FAIL      yes  1         u_cg_work.u_icg_clone10/SCE from _55621_/LO, its gate u_cg_work.u_icg from port scan_en
   gate_other_enable    FAIL      FAIL      yes  1         u_cg_work.u_icg_clone1/GATE from _29489_/X, its gate u_cg_work.u_icg from _29494_/Y
   sce_on_scan_mode     FAIL      FAIL      yes  1         u_cg_work.u_icg_clone10/SCE from port scan_mode, its gate ... from port scan_en
   clk_on_host_tree     FAIL      FAIL      yes  1         u_cg_work.u_icg_clone10/CLK from port host_clk, its gate ... from port core_clk
   gate_of_gate         FAIL      FAIL      yes  18        u_cg_work.u_icg/GATE from _29489_/X, after synthesis from _29494_/Y
   copy_source_input    FAIL      FAIL      yes  45        u_cg_capture.u_icg_clone1/GATE from remap18222/Y inverted, its gate ... from remap17830/Y inverted
   gate_source_input    FAIL      FAIL      yes  65        u_cg_capture.u_icg/GATE from remap17830/Y inverted, after synthesis from _29540_/X
   sce_other_branch     PASS      PASS      yes  0
   clk_on_first_node    FAIL      FAIL      yes  1         u_cg_work.u_icg_clone10/CLK from port core_clk inverted, its gate ... from port core_clk
   clk_on_second_node   PASS      PASS      yes  0
   renamed_copy         FAIL      FAIL      yes  3         clock gate u_cg_work.u_icg_spare11 is not in build/pnm_echo/logs/clone_gates.tsv
   cut_netlist          FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/cut_netlist.v not read: STA-0171
   map_bad_count        FAIL      FAIL      yes  1         .../map_bad_count.tsv line 21 not parsed: ...
   map_short            FAIL      FAIL      yes  1         clock gate u_cg_fft.u_icg_clone14 is not in .../map_short.tsv
   missing_netlist      FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent.v missing or empty
   missing_synthesis    FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent_synth.v missing or empty
   synthesis_as_routed  FAIL      FAIL      yes  483       u_capture.u_in_gate.u_icg_clone1 of the map is not in build/pnm_echo/synth/pnm_echo.v
   GATE COPY TESTS PASS

Given the synthesized netlist in place of the final one, the test itself
fails: the good case fails (483 failures), and eight copies cannot be
made, since the synthesized netlist has no copies or ``remap`` cells (ten
with the two H-tree cases below, which also find no tree node there; run
again at ``c539e11``, ``GATE COPY TESTS FAIL``)::

   good                 PASS      FAIL      no   483       u_capture.u_in_gate.u_icg_clone1 of the map is not in build/pnm_echo/synth/pnm_echo.v
   sce_on_tie           -         not made  no   0         edit: instance u_cg_work.u_icg_clone10 found 0 times
   GATE COPY TESTS FAIL

The two moves of a copy's clock onto an H-tree node net of the first
list are in the script from commit ``c539e11`` on, as ``clk_on_first_node``
(the net of ``core_clk_node_``, inverted, which fails) and
``clk_on_second_node`` (that of ``core_clk_node_0``, upright, which
passes by design); the rows above are from that run of the script, on the
same final netlist of ``9c382ee``, the other sixteen cases with the same
verdicts as before (18 cases, 17.6 minutes). The move of
``remap15529``'s input of release 1.3 is there as the two ``remap`` cases
of release 2.0, whose instances the script names and whose absence makes
the test fail.


Release 2.1
-----------

Release 2.1's layout has neither of the cells that the two ``remap``
cases of release 2.0 named, so from commit ``8ea12fa`` every case finds
what it edits by a query of the netlist and map under test
(``tests/cases/gate_copy_faults/pick.tcl``), and the two rebuilt-source
cases first make their own rebuilt source:

* The copy case picks the first copy in the map whose enable passes a
  buffer that its gate's enable does not, with an even number of
  inverters between that buffer and the source. A twin of the source
  under a new ``remap`` name takes the buffer's place, as release 2.0's
  layout duplicated the capture enable, and ``copy_source_rebuilt`` must
  pass, the copies under it by function. ``copy_source_input`` then moves
  the twin's second input onto its first input's net and must fail.
* The gate case picks the first gate whose enable source keeps its
  synthesized name and takes its inputs from ports or cells of synthesis.
  That cell and its output net are renamed, as release 1.3's layout
  rebuilt the capture input gate's, and ``gate_source_rebuilt`` must pass
  against synthesis by function. ``gate_source_input`` makes the same
  input move and must fail.

The gate case renames the net as well as the cell because a rebuilt
source on the synthesized net is matched by the net alone (section What
it compares). In a trial on a copy of release 2.1's final netlist with
only the cell renamed and its input moved, the check passed
(``u_cg_coef.u_icg/GATE from remap17108/X, ... both on net _00848_``).

The other cases take the first copy in the map whose ``CLK``, ``GATE``
and ``SCE`` nets all differ from its gate's, that copy's gate, and the
first gate with another enable source. The test now has 20 cases. It ran
as ``make gate_copy_faults THREADS=4`` at ``8ea12fa`` on release 2.1's
layout of record (its final netlist, copy map and synthesized netlist) and
ended in ``GATE COPY TESTS PASS`` in 2.6 minutes. The copy case put
``remap17109``, a twin of ``remap16969`` (``nand2_2``, the capture input
gate's enable source), in place of ``load_slew19043`` on the enables of 9
copies of ``u_capture.u_in_gate.u_icg``; the gate case rebuilt
``_29489_`` (``or3_4``) of ``u_cg_coef.u_icg`` as ``remap17108`` on net
``net17390``::

   case                 instance                         expected  verdict   met  failures  first failure
   good                 -                                PASS      PASS      yes  0
   sce_on_tie           u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/SCE from _55621_/LO, its gate u_capture.u_in_gate.u_icg from port scan_en
   gate_other_enable    u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/GATE from _29540_/X, its gate u_capture.u_in_gate.u_icg from remap16969/Y inv
   sce_on_scan_mode     u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/SCE from port scan_mode, its gate u_capture.u_in_gate.u_icg from port scan_en
   clk_on_host_tree     u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/CLK from port host_clk, its gate u_capture.u_in_gate.u_icg from port core_clk
   gate_of_gate         u_capture.u_in_gate.u_icg        FAIL      FAIL      yes  11        u_capture.u_in_gate.u_icg/GATE from _29540_/X, after synthesis from _29536_/Y inverted
   sce_other_branch     u_capture.u_in_gate.u_icg_clone1 PASS      PASS      yes  0
   copy_source_rebuilt  remap17109                       PASS      PASS      yes  0
   copy_source_input    remap17109                       FAIL      FAIL      yes  9         u_capture.u_in_gate.u_icg_clone1/GATE from remap17109/Y inverted, its gate u_capture.u_in_gate.u_icg from rema
   gate_source_rebuilt  remap17108                       PASS      PASS      yes  0
   gate_source_input    remap17108                       FAIL      FAIL      yes  1         u_cg_coef.u_icg/GATE from remap17108/X, after synthesis from _29489_/X
   clk_on_first_node    u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/CLK from port core_clk inverted, its gate u_capture.u_in_gate.u_icg from port
   clk_on_second_node   u_capture.u_in_gate.u_icg_clone1 PASS      PASS      yes  0
   renamed_copy         u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  3         clock gate u_capture.u_in_gate.u_icg_spare1 is not in build/pnm_echo/logs/clone_gates.tsv
   cut_netlist          -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/cut_netlist.v not read: STA-0171
   map_bad_count        u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/map_bad_count.tsv line 2 not parsed: u_capture.u_in_gate.u_icg	u_capture.u_in_
   map_short            u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         clock gate u_capture.u_in_gate.u_icg_clone1 is not in build/pnm_echo/gate_copy_faults/map_short.tsv
   missing_netlist      -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent.v missing or empty
   missing_synthesis    -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent_synth.v missing or empty
   synthesis_as_routed  -                                FAIL      FAIL      yes  465       u_capture.u_in_gate.u_icg_clone1 of the map is not in build/pnm_echo/synth/pnm_echo.v
   GATE COPY TESTS PASS

Given the synthesized netlist as the final one
(``GATE_COPIES_NETLIST=build/pnm_echo/synth/pnm_echo.v``), the test failed
with ``GATE COPY TESTS FAIL``: the good case and ``gate_source_rebuilt``
failed (465 failures each, every copy missing), and the query found no
copy or other gate there, so 13 cases were not made and count as misses.

Release 2.2
-----------

``make gate_copy_faults`` in the main checkout, on the build whose routed
DEF (``95587c6c``) release 2.2's run of record repeated byte for byte
(``signoff_release22.rst``), with the test as committed at ``8ea12fa``
and unchanged since. All 20 cases ended with their expected verdicts, and
the test passed; the rebuilt sources that it made are ``remap20584`` (a
copy's) and ``remap20583`` (a gate's), each passing before the same
input move failed. In this layout the capture gate's enable is itself
rebuilt (``remap18915``), which ``gate_other_enable`` and ``gate_of_gate``
name. The table, as the test printed it (long lines cut by the test)::

   case                 instance                         expected  verdict   met  failures  first failure
   good                 -                                PASS      PASS      yes  0
   sce_on_tie           u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/SCE from _55667_/LO, its gate u_capture.u_in_gate.u_icg from port scan_en
   gate_other_enable    u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/GATE from remap18915/Y inverted, its gate u_capture.u_in_gate.u_icg from rema
   sce_on_scan_mode     u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/SCE from port scan_mode, its gate u_capture.u_in_gate.u_icg from port scan_en
   clk_on_host_tree     u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/CLK from port host_clk, its gate u_capture.u_in_gate.u_icg from port core_clk
   gate_of_gate         u_capture.u_in_gate.u_icg        FAIL      FAIL      yes  8         u_capture.u_in_gate.u_icg/GATE from remap18915/Y inverted, after synthesis from _29567_/X
   sce_other_branch     u_capture.u_in_gate.u_icg_clone1 PASS      PASS      yes  0
   copy_source_rebuilt  remap20584                       PASS      PASS      yes  0
   copy_source_input    remap20584                       FAIL      FAIL      yes  5         u_cg_coef.u_icg_clone3/GATE from remap20584/X, its gate u_cg_coef.u_icg from _29474_/X
   gate_source_rebuilt  remap20583                       PASS      PASS      yes  0
   gate_source_input    remap20583                       FAIL      FAIL      yes  1         u_cg_coef.u_icg/GATE from remap20583/X, after synthesis from _29474_/X
   clk_on_first_node    u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         u_capture.u_in_gate.u_icg_clone1/CLK from port core_clk inverted, its gate u_capture.u_in_gate.u_icg from port
   clk_on_second_node   u_capture.u_in_gate.u_icg_clone1 PASS      PASS      yes  0
   renamed_copy         u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  3         clock gate u_capture.u_in_gate.u_icg_spare1 is not in build/pnm_echo/logs/clone_gates.tsv
   cut_netlist          -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/cut_netlist.v not read: STA-0171
   map_bad_count        u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/map_bad_count.tsv line 2 not parsed: u_capture.u_in_gate.u_icg	u_capture.u_in_
   map_short            u_capture.u_in_gate.u_icg_clone1 FAIL      FAIL      yes  1         clock gate u_capture.u_in_gate.u_icg_clone1 is not in build/pnm_echo/gate_copy_faults/map_short.tsv
   missing_netlist      -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent.v missing or empty
   missing_synthesis    -                                FAIL      FAIL      yes  1         build/pnm_echo/gate_copy_faults/absent_synth.v missing or empty
   synthesis_as_routed  -                                FAIL      FAIL      yes  466       u_capture.u_in_gate.u_icg_clone1 of the map is not in build/pnm_echo/synth/pnm_echo.v
   GATE COPY TESTS PASS

The synthesized netlist was not given as the final one for release 2.2.
