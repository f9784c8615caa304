Spare cell check
================

From release 1.3 the layout carries groups of spare cells, so that a later
functional change can be made in metal alone. The spare cell stage
(``4_spare_cells``, after global placement) places each group ``spare_N``
as 15 fixed cells: two scan flops (``rflop``, ``sflop``), eleven gates, a
diode and a tie cell whose ``LO`` and ``HI`` outputs drive ``spare_N_lo``
and ``spare_N_hi``. It writes their places to ``spare_cells.tsv``.
``scripts/check_spares.tcl`` reads a routed database and that list, and
checks that every group is still whole, in place, unused, tied, chained and
clocked as the stage left it, and close enough to the logic it may serve.

Running the check
-----------------

``make check_spares`` reads ``SPARES_ODB`` (by default
``build/pnm_echo/11_eco.odb``) and ``SPARES_LIST`` (by default
``build/pnm_echo/spare_cells.tsv``). Neither is a prerequisite, so a missing
file fails the check instead of starting the flow. The log
``logs/check_spares.log`` ends with ``SPARES PASS`` or ``SPARES FAIL``, and
make fails unless that last line is ``SPARES PASS``. The check never writes
the database, and the target compares its checksum before and after the
run. To check another pair, for example::

   make check_spares SPARES_ODB=build/trial/11_eco.odb SPARES_LIST=build/trial/spare_cells.tsv

What it checks
--------------

Buffers and inverters are told apart by their Liberty function. Clock
domains are traced through buffers, inverters and clock gates to
``core_clk`` or ``host_clk``. A group is complete when all 15 of its cells
are in the database, and its centre is the centre of their bounding box.

==================  ==========================================================
Rule                Fails on
==================  ==========================================================
list                a missing or empty file, a wrong header, a line not
                    parsed, an unknown master, a cell name or master that is
                    not one of the group's 15, a group without all 15 cells
place               a listed cell missing from the database, a spare cell in
                    the database that is not listed, another master, place or
                    orientation than listed, a status other than ``FIRM``
gates and diode     an input not on ``spare_N_lo`` (floating or on another
                    net), an output with a net (``in use`` when that net has
                    loads), a cell without dont_touch
tie nets            a net missing or without dont_touch, a pin on it that is
                    not one of its own group's tied pins, a port on it, no
                    routed wire, a wire without segments, any li1 segment
spare flops         ``D`` not on ``spare_N_lo``, ``RESET_B`` or ``SET_B`` not
                    on ``spare_N_hi``, ``SCE`` not traced upright to
                    ``scan_en``, ``CLK`` not traced upright to the group's
                    clock port or through a clock gate or a cell other than
                    ``clkbuf``, ``clkinv`` or ``clkdlybuf``, ``SCD`` not from
                    a scan flop's ``Q`` or a ``scan_in`` port, ``Q`` with a
                    load other than a scan flop's ``SCD`` or a ``scan_out``
                    port
chains              a spare flop's chain, walked through buffers, inverters
                    and flops, that does not run from ``scan_in[i]`` to
                    ``scan_out[i]``, forks, loops, or holds a flop of the
                    other domain
reach               any standard cell more than 150 um from a complete group,
                    any ``core_clk`` register more than 150 um from a complete
                    ``core_clk`` group, any ``host_clk`` register more than
                    150 um from a complete ``host_clk`` group, a register
                    clocked from neither port
==================  ==========================================================

Reach counts every cell except taps, fill, decap, macros and the spares
themselves, so clock tree, repair and antenna cells are included. Distances
are straight lines between cell and group centres. The chain walk passes
inverters as well as buffers and delay cells, because repair splits long
chain nets with inverter pairs (``rebuffer`` instances). The check also
prints a table of the groups (domain, centre, size, cells present, hot
spot), the count of spare cells by master, the spare area against the
standard-cell area, and the number of groups in the two global-route hot
spots: the channel between macro columns 1 and 2 beside macro rows 2 and 3,
and the strip above macro row 3, columns counted from the west and rows
from the south.

Checking a metal-only change
----------------------------

A metal-only change (``make metal_change``) connects some spares, and the
base rules then fail them. Name the change list in ``SPARES_CHANGE_LIST``
and the check reads it beside the spare list, for example::

   make check_spares SPARES_ODB=build/pnm_echo_eco1/12_metal_change.odb SPARES_CHANGE_LIST=eco/eco1_change.tsv

The variable is empty by default, and the check then runs exactly as on
the base. The list is read in the format of the change stage, with
tab-separated ``create_net NET``, ``disconnect INST PIN`` and ``connect
INST PIN NET`` lines, and blank and ``#`` lines skipped. A spare named on
any ``connect`` or ``disconnect`` line is in use. The last line on a pin
gives its state, which is the net of a ``connect`` or open after a
``disconnect``.

==================  ==========================================================
Rule                Fails on
==================  ==========================================================
change list         a missing or empty file, a line that is not one of the
                    three forms with non-empty tab-separated fields, a spare
                    name that the spare list does not hold, no ``connect`` or
                    ``disconnect`` line at all
listed pins         a net of a ``create_net`` line missing, a pin of the list
                    missing, any listed pin (on a spare or another cell) that
                    is not in the state the list gives it
spares in use       every pin that the list does not name is held to the base
                    rules (an input on its tie net, an output open), and
                    place, master, orientation, ``FIRM`` and dont_touch are
                    checked as for every spare
spare flops in use  ``SCE``, ``CLK``, ``SCD`` and the chain as for every spare
                    flop, and ``Q`` loads other than the chain that are not
                    pins the list connects
other spares        the base rules, and a line naming each spare that differs
                    from them but that the list does not name
tie nets            as on the base, except that an input which the list
                    connects to a tie net may be on it, and a tie net whose
                    every load is in use is reported without a wire check
==================  ==========================================================

The reach limits stay on the complete groups, groups in use included, as
on the base. The check then reports the reach without the spares in use,
and these lines fail nothing: to the groups with no spare in use, and, for
each master that the change uses, to the groups that still hold an unused
cell of that master. Each is given for all standard cells to any such
group and for the registers of each domain to such groups of their own
domain. A change may use up the spares nearest to it, and these lines show
what it leaves for the next change.

Every spare in use is printed with its master, group, domain and the net
on each of its signal pins, for the record of the change::

   check_spares: in use spare_46_rflop (sky130_fd_sc_hd__sdfrtp_2) of spare_46 (core_clk): CLK core_clk_leaf_574_net, D spare_46_mux_x, RESET_B net16706, SCD u_fft_ctrl.u_search.taps_q\[54\], SCE net4225, Q spare_46_rflop_q

The change stage can move a spare diode onto a new net to mend an
antenna. That diode is then in use but not in the list, and the check
fails it by name. Add its ``disconnect`` and ``connect`` lines to the change
list and run the change again, so that the list holds every spare it uses.

Release 1.3
-----------

The check ran in the release 1.3 run of record (``make signoff`` on a clean
clone of commit ``c4003f3``, ``signoff_release13.rst``) on its routed
database and spare list, and passed::

   check_spares: 83 complete groups, 3 in the channel between macro columns 1 and 2 beside rows 2 and 3, 16 in the strip above row 3
   check_spares: spare area 13812 um2, 2.88% of the 479546 um2 of standard cells (taps, fill, decap and macros aside)
   check_spares: reach of 42592 standard cells to any group: worst 141.2 um, u_work2.u_sram_12426 at (1366.9, 567.1) um from spare_17, 0 beyond 150 um
   check_spares: reach of 6407 core_clk registers to core_clk groups: worst 140.6 um, u_extract.rec_phase\[11\]$_DFFE_PP_ at (1409.9, 1157.4) um from spare_47, 0 beyond 150 um
   check_spares: reach of 351 host_clk registers to host_clk groups: worst 138.0 um, u_reset.u_core_ack_host.q$_DFF_PN0_ at (1531.8, 1391.3) um from spare_55, 0 beyond 150 um
   SPARES PASS

The 83 groups are 73 on ``core_clk`` and 10 on ``host_clk``, 1,245 cells:
83 of each master but ``inv_2``, ``nand2_2`` and ``nor2_2`` (166 each).
The 166 spare flops sit in chains of their own domain, clocked through
clock buffers and inverters alone.

The same check failed the routed block of spares-4r, the flow before the
second cover, on 51 registers of the north strip (``spare_cells.rst``).

``make check_spare_faults`` was run on the main checkout's build of the
same commit's flow, whose DEF and spare list are byte for byte those of the
run of record. The good pair passed, and every bad input failed with its
expected line (``check_spares: FAIL:`` left off):

===================================  =====  ====================================================================
Input                                Fails  First failing line
===================================  =====  ====================================================================
``spare_40_mux/S`` disconnected      1      ``spare_40_mux/S floating``
``spare_40_nor_0/Y`` on a new net    1      ``spare_40_nor_0/Y connected to net spare_40_nor_0_y``
logic on ``spare_40_rflop/Q``        1      ``spare_40_rflop/Q drives _35813_/B (sky130_fd_sc_hd__nand2_1), not a
                                            scan input``
a logic input on ``spare_40_lo``     1      ``net spare_40_lo drives _35813_/B (sky130_fd_sc_hd__nand2_1), not a
                                            pin of spare_40 tied lo``
``spare_40_inv_1`` moved 4.6 um      1      ``spare_40_inv_1 at (931.500, 1039.040) um, listed at (926.900,
                                            1039.040) um``
``spare_40_rflop`` as ``sdfrtp_4``   1      ``spare_40_rflop is sky130_fd_sc_hd__sdfrtp_4, listed as
                                            sky130_fd_sc_hd__sdfrtp_2``
group ``spare_40`` removed           116    ``spare_40_rflop missing``, and the group missing
``spare_40_buf`` put into a net      3      ``spare_40_buf/X drives net spare_40_buf_x with 1 loads, the spare is
                                            in use``, with its input and dont_touch
dont_touch cleared on the XNOR       1      ``spare_40_xnor is not dont_touch``
``spare_40_rflop`` behind a gate     1      ``spare_40_rflop/CLK from port core_clk through clock gate
                                            u_capture.u_in_gate.u_icg, not from port core_clk on an ungated
                                            leaf``
wire of ``spare_40_hi`` removed      1      ``net spare_40_hi has no routed wire``
``spare_40_lo`` as a li1 segment     1      ``net spare_40_lo has a li1 segment from (917.270, 1048.145) to
                                            (920.085, 1048.315) um``
north strip's ``core_clk`` groups    1,029  10 groups missing, 251 ``core_clk`` registers beyond reach
removed
list with its header alone           1      ``empty_list.tsv lists no spare cells``
list with ``12.3.4`` for an x        2      ``unparsed_line.tsv line 21 not parsed: ...``
list with master ``nand2_9``         2      ``unknown_master.tsv line 9: unknown master
                                            sky130_fd_sc_hd__nand2_9``
missing database, missing list       1, 1   ``absent.odb missing or empty``, and the same for the list
===================================  =====  ====================================================================

With the 10 ``core_clk`` groups of the north strip removed (R16), its
``host_clk`` groups remain, and the reach lines read::

   check_spares: reach of 42592 standard cells to any group: worst 259.9 um, u_capture.u_recip.trial_q\[0\]$_DFF_P_ at (123.7, 1617.0) um from spare_57, 598 beyond 150 um
   check_spares: reach of 6407 core_clk registers to core_clk groups: worst 428.2 um, u_coef.p0_rdata\[4\]$_DFFE_PP_ at (1118.7, 1617.0) um from spare_58, 251 beyond 150 um
   check_spares: reach of 351 host_clk registers to host_clk groups: worst 138.0 um, u_reset.u_core_ack_host.q$_DFF_PN0_ at (1531.8, 1391.3) um from spare_55, 0 beyond 150 um
   check_spares: 145 registers beyond reach of their own domain's groups are reached by a group of the other domain

First routed run with spares (development)
------------------------------------------

The check was run on ``11_eco.odb`` and ``spare_cells.tsv`` of the first
whole flow with spare cells, on commit ``8dd0b75``, copied into the build
folder. It passed in 1.3 s of wall time and 340 MB on 4 threads::

   check_spares: build/pnm_echo/spare_cells.tsv: 1140 cells in 76 groups
   check_spares: tie nets routed with 3234 segments and 3125 vias
   check_spares: 152 spare flops in chains of their own domain from scan_in to scan_out
   check_spares: spare flop clocks pass 585 sky130_fd_sc_hd__clkbuf_8
   check_spares: spare flop clocks pass 576 sky130_fd_sc_hd__clkinv_16
   check_spares: spare flop clocks pass 158 sky130_fd_sc_hd__clkbuf_16
   check_spares: spare flop clocks pass 32 sky130_fd_sc_hd__clkinv_8
   check_spares: group      domain     centre x   centre y   width  height  cells  hot spot
   check_spares: spare_0    core_clk       24.8       28.6    17.5    19.0     15
   check_spares: spare_30   core_clk      745.0      746.6    18.9    19.0     15  channel
   check_spares: spare_70   host_clk      954.5     1614.3    22.1    13.6     15  north
   check_spares: 76 complete groups, 3 in the channel between macro columns 1 and 2 beside rows 2 and 3, 11 in the strip above row 3
   check_spares: spare area 12647 um2, 2.59% of the 489174 um2 of standard cells (taps, fill, decap and macros aside)
   SPARES PASS

The 76 groups are 68 on ``core_clk`` and 8 on ``host_clk``. No group is
wider than 26.2 um (``spare_16``) or taller than 21.8 um (``spare_13``). The 3 groups in the channel are
``spare_30`` and ``spare_57`` (``core_clk``) and ``spare_62``
(``host_clk``). The 11 in the north strip are ``spare_65`` to ``spare_75``,
7 on ``core_clk`` and 4 on ``host_clk``. No tie net has a li1 segment. Every
spare flop sits in a chain of its own domain and is clocked through clock
buffers and inverters alone, with no clock gate on the way.

.. list-table::
   :header-rows: 1

   * - Reach
     - Cells
     - Worst (um)
     - Cell at the worst, its place (um) and nearest group
     - Beyond 150 um
   * - standard cells to any group
     - 43,435
     - 141.4
     - ``u_cg_fft.u_icg_clone59`` at (1367.1, 567.1), ``spare_17``
     - 0
   * - ``core_clk`` registers to ``core_clk`` groups
     - 6,407
     - 140.4
     - ``u_extract.rec_phase[11]`` at (1404.4, 1157.4), ``spare_40``
     - 0
   * - ``host_clk`` registers to ``host_clk`` groups
     - 351
     - 138.0
     - ``u_reset.u_host_both.stage[1]`` at (1531.8, 1391.3), ``spare_55``
     - 0

Bad inputs
----------

``make spare_faults`` writes one bad copy of the same database or list for
each fault into ``build/pnm_echo/spare_faults``, with
``tests/cases/spare_faults/make_faults.tcl``. The database refuses to
change the connections of a dont_touch cell or net, so the script lifts the
flag for each edit and sets it again, and each copy holds its one fault
alone. Except for the north strip, every fault is made in group
``spare_40``. ``make
check_spare_faults`` runs ``make check_spares`` on the good pair and on each
bad input, and fails unless the good pair passes and every bad input fails
with the line that ``tests/cases/spare_faults/expected.txt`` gives for its
fault. It did so:

.. list-table::
   :header-rows: 1

   * - Input
     - Verdict
     - Failing line (``check_spares: FAIL:`` left off)
   * - good pair
     - ``SPARES PASS``
     - none
   * - ``spare_40_mux/S`` disconnected
     - ``SPARES FAIL``
     - ``spare_40_mux/S floating``
   * - ``spare_40_nor_0/Y`` on a new net
     - ``SPARES FAIL``
     - ``spare_40_nor_0/Y connected to net spare_40_nor_0_y``
   * - the nearest ``nand2_1`` input ``_34050_/B`` on the net of ``spare_40_rflop/Q``
     - ``SPARES FAIL``
     - ``spare_40_rflop/Q drives _34050_/B (sky130_fd_sc_hd__nand2_1), not a scan input``
   * - a logic input ``remap10156/B`` on ``spare_40_lo``
     - ``SPARES FAIL``
     - ``net spare_40_lo drives remap10156/B (sky130_fd_sc_hd__nand2_1), not a pin of spare_40 tied lo``
   * - ``spare_40_inv_1`` moved 4.6 um east, still ``FIRM``
     - ``SPARES FAIL``
     - ``spare_40_inv_1 at (1321.580, 1039.040) um, listed at (1316.980, 1039.040) um``
   * - ``spare_40_rflop`` changed to ``sdfrtp_4``
     - ``SPARES FAIL``
     - ``spare_40_rflop is sky130_fd_sc_hd__sdfrtp_4, listed as sky130_fd_sc_hd__sdfrtp_2``
   * - group ``spare_40`` removed, its flops' chain neighbours joined
     - ``SPARES FAIL``
     - ``group spare_40 missing, none of its 15 cells is in the database``, with 1,347 failures
   * - ``spare_40_buf`` put between ``_34050_/Y`` and ``_34068_/B1``, its dont_touch lifted
     - ``SPARES FAIL``
     - ``spare_40_buf/X drives net spare_40_buf_x with 1 loads, the spare is in use``, and the lines for ``A`` and dont_touch
   * - dont_touch cleared on ``spare_40_xnor``
     - ``SPARES FAIL``
     - ``spare_40_xnor is not dont_touch``
   * - ``spare_40_rflop/CLK`` on the output of clock gate ``u_capture.u_in_gate.u_icg``
     - ``SPARES FAIL``
     - ``spare_40_rflop/CLK from port core_clk through clock gate u_capture.u_in_gate.u_icg, not from port core_clk on an ungated leaf``
   * - wire of ``spare_40_hi`` removed
     - ``SPARES FAIL``
     - ``net spare_40_hi has no routed wire``
   * - wire of ``spare_40_lo`` replaced by one li1 segment
     - ``SPARES FAIL``
     - ``net spare_40_lo has a li1 segment from (1315.170, 1056.965) to (1317.985, 1057.135) um``
   * - the 7 ``core_clk`` groups of the north strip removed
     - ``SPARES FAIL``
     - 7 groups missing and 207 ``core_clk`` registers beyond reach, with 947 failures
   * - list with its header alone
     - ``SPARES FAIL``
     - ``build/pnm_echo/spare_faults/empty_list.tsv lists no spare cells``
   * - list with ``12.3.4`` for one ``x_um``
     - ``SPARES FAIL``
     - ``build/pnm_echo/spare_faults/unparsed_line.tsv line 21 not parsed: ...``
   * - list with master ``nand2_9`` in one row
     - ``SPARES FAIL``
     - ``build/pnm_echo/spare_faults/unknown_master.tsv line 9: unknown master sky130_fd_sc_hd__nand2_9``
   * - missing database, missing list
     - ``SPARES FAIL``
     - ``build/pnm_echo/spare_faults/absent.odb missing or empty``, and the same for the list

With the north strip's ``core_clk`` groups removed, the 4 ``host_clk``
groups there remain, and the reach lines read::

   check_spares: reach of 43435 standard cells to any group: worst 369.0 um, _46085_ at (381.1, 1619.8) um from spare_62, 614 beyond 150 um
   check_spares: reach of 6407 core_clk registers to core_clk groups: worst 392.7 um, u_fft_ctrl.g_lane\[0\].g_on.u_lane.w_im_q\[15\]$_DFF_P_ at (408.0, 1608.9) um from spare_57, 207 beyond 150 um
   check_spares: reach of 351 host_clk registers to host_clk groups: worst 138.0 um, u_reset.u_host_both.stage\[1\]$_DFF_PP0_ at (1531.8, 1391.3) um from spare_55, 0 beyond 150 um
   check_spares: FAIL: core_clk register u_coef.p0_rdata\[0\]$_DFFE_PP_ at (1066.7, 1603.4) um is 376.5 um from the nearest group spare_57, limit 150 um, though host_clk group spare_70 is 112.8 um away
   check_spares: 72 registers beyond reach of their own domain's groups are reached by a group of the other domain

72 of the 207 ``core_clk`` registers beyond reach lie within 150 um of a
``host_clk`` group, so the reach to any group passes them. Only the reach by
domain finds these, and a change on such a register needs a spare flop of
its own clock.

The expected lines were added after a copy of the check that measured
register reach to any group still ended in ``SPARES FAIL`` on this input,
through the 7 missing groups. Seven copies of the check, each with one rule
taken out (reach by domain, li1 segments, clock gates, dont_touch, places,
flop output loads, missing groups), were then run through ``make
check_spare_faults``. Each failed the target on the input of its rule.
The copies are not kept.

Change lists on test changes
----------------------------

The change-list mode was run on two changes that ``make metal_change`` made
on scratch copies of the release 1.3 routed base in the build folder, with
the base digest check skipped for the copies (``CHANGE_BASE_CHECK=true``).
The first is the rehearsal list, two inverter pairs in ``spare_8`` and
``spare_72``. The second is ``tests/cases/spare_change_faults/good_change.tsv``,
a test input and no design change. It builds logic of group ``spare_46``
(``core_clk``) around its reset flop. ``D`` comes from the mux, ``RESET_B``
moves onto the reset net ``net16706`` of ``u_fft_ctrl``, and ``Q`` keeps its
chain load and also drives an inverter, which feeds the NOR and the
AND-OR term. Every new net loads only spares. The mux's ``A1`` and the
NOR's ``B`` are left on ``spare_46_lo``. Each change took about 21 s, and the
wiring comparison passed with 0 untouched nets changed.

==========================  =======================  ===============  =========================================
Database                    Change list              Verdict          Failures
==========================  =======================  ===============  =========================================
routed base                 none                     ``SPARES PASS``  none, log identical to the check's before
                                                                      the change-list mode
rehearsal change            rehearsal list           ``SPARES PASS``  none, 4 spares in use
rehearsal change            none                     ``SPARES FAIL``  8, inputs and outputs of the 4 inverters
rehearsal change            ``good_change.tsv``      ``SPARES FAIL``  33, among them the 4 inverters named as
                                                                      missing from the list
``spare_46`` change         ``good_change.tsv``      ``SPARES PASS``  none, 6 spares in use
==========================  =======================  ===============  =========================================

On the ``spare_46`` change the check printed::

   check_spares: tests/cases/spare_change_faults/good_change.tsv: 27 connects and disconnects, 5 new nets, 6 spares in use in 1 groups
   check_spares: 16 pins of the change list, 16 of them on spares, 16 as listed in the database
   check_spares: 166 spare flops in chains of their own domain from scan_in to scan_out
   check_spares: in use spare_46_mux (sky130_fd_sc_hd__mux2_2) of spare_46 (core_clk): A0 spare_46_ao_x, A1 spare_46_lo, S u_fft_ctrl.u_search.taps_q\[50\], X spare_46_mux_x
   check_spares: in use spare_46_nor_0 (sky130_fd_sc_hd__nor2_2) of spare_46 (core_clk): A spare_46_inv_0_y, B spare_46_lo, Y spare_46_nor_0_y
   check_spares: after the change, reach of 6407 core_clk registers to core_clk groups with no spare in use: worst 159.7 um, u_host.tbl_addr\[7\]$_DFFE_PP_ at (1047.9, 1157.4) um from spare_76, 5 beyond 150 um

The reach without the spares in use, worst distance in um with the count
beyond 150 um in parentheses:

=========================================  ==============  ==================  ==================
Change, groups reached                     Standard cells  ``core_clk``        ``host_clk``
                                                           registers           registers
=========================================  ==============  ==================  ==================
either, every complete group (the limit)   141.2 (0)       140.6 (0)           138.0 (0)
rehearsal, no spare in use                 164.5 (23)      164.2 (12)          138.0 (0)
rehearsal, an unused ``inv_2``             164.5 (23)      164.2 (12)          138.0 (0)
``spare_46``, no spare in use              161.0 (22)      159.7 (5)           138.0 (0)
``spare_46``, an unused ``a21o_2``,        161.0 (22)      159.7 (5)           138.0 (0)
``mux2_2`` or ``sdfrtp_2``
``spare_46``, an unused ``inv_2``,         141.2 (0)       140.6 (0)           138.0 (0)
``nand2_2`` or ``nor2_2``
=========================================  ==============  ==================  ==================

The rehearsal takes both inverters of ``spare_8``, so the registers along
the south edge near (1688, 12) um are 164 um from the next group with an
inverter, ``spare_7``. The ``spare_46`` change leaves its group's second
inverter, NAND and NOR, so only the single cells move the reach.

``make spare_change_faults`` (45 s) repeats the ``spare_46`` change in
``build/pnm_echo/spare_change_faults``, runs the check on the good pair,
and then on bad lists made from the good one and on mismatched pairs. It
fails unless the good pair passes and each bad input fails with the line
that ``tests/cases/spare_change_faults/expected.txt`` gives for it. It
passed:

.. list-table::
   :header-rows: 1

   * - Input
     - Fails
     - Expected line (``check_spares: FAIL:`` left off)
   * - good pair
     - 0
     - ``SPARES PASS``
   * - list without the lines of ``spare_46_nor_0``
     - 4
     - ``spare_46_nor_0 is not as the base left it, and the change list does not name it``, with its pins and the flop's ``Q`` load
   * - list with ``spare_46_nand_1/A`` moved, which the database leaves tied
     - 1
     - ``spare_46_nand_1/A on net spare_46_lo, the change list connects it to spare_46_nand_0_y``
   * - list with ``spare_46_mux/A1`` disconnected
     - 1
     - ``spare_46_mux/A1 on net spare_46_lo, the change list leaves it open``
   * - list naming ``spare_99_inv_0``
     - 1
     - ``build/pnm_echo/spare_change_faults/unknown_spare.tsv line 43: spare_99_inv_0 is not a spare of build/pnm_echo/spare_cells.tsv``
   * - list with a ``connect`` line of three fields
     - 1
     - ``build/pnm_echo/spare_change_faults/unparsed_line.tsv line 43 not parsed: connect spare_46_nand_1 A``, its tabs shown here as spaces
   * - list of comments alone
     - 1
     - ``build/pnm_echo/spare_change_faults/empty_list.tsv holds no connect or disconnect line``
   * - missing list
     - 1
     - ``build/pnm_echo/spare_change_faults/absent.tsv missing or empty``
   * - routed base with the good list
     - 21
     - ``spare_46_rflop/D on net spare_46_lo, the change list connects it to spare_46_mux_x``, with the 5 new nets missing
   * - changed database without a list
     - 17
     - ``spare_46_rflop/D on net spare_46_mux_x, not on spare_46_lo``

``make check_spare_faults`` on the routed base, run with the change-list
mode in place and its outputs in a scratch folder, still passed with every
expected line.

Margins of the placement
------------------------

On the first routed run the check passed, but with little room to spare:

* The worst reach is 141.4 um against 150 um (141.2 um in release 1.3), and the groups overlap little.
  With ``spare_40`` removed, 1,224 cells and 105 ``core_clk`` registers
  fell beyond reach, the worst at 220.7 um.
* 14 of the 76 groups sit in the two global-route hot spots, 11 of them in
  the north strip, where a change in metal would have to be routed through
  the most congested part of the block.
* The spare flops stretch the core clock tree. A one-off query of the same
  database, outside the check, found 126 of the 152 spare flops on 82 leaf
  buffers that drive spare flops alone, each behind a cluster stand-in of
  its own. 82 of the 116 cluster stand-ins thus serve only spare flops.

Not covered
-----------

* The tie wires' connectivity. The check asks for a wire without li1
  segments, not for a wire that joins every pin, and leaves opens and shorts
  to the router and the sign-off's physical checks.
* The polarity and order of the chains. The walk passes inverters without
  counting them and does not compare the chains with the stitching report.
  The scan shift simulation is the check of shifting.
* Timing. Hold on the spare flops' chain hops and their clock insertion are
  left to the timing checks.
* Routed distance. Reach is a straight line between centres and does not
  look at free tracks.
* The list itself. A database and list changed together, for example a
  group moved and the list written again, pass.
* The check is part of ``make signoff`` (release 1.3 on), not of ``make
  ci``, which stops at detailed placement. Neither runs ``make
  spare_change_faults``.
* The function of a change. The change-list mode checks that each listed
  pin is in its listed state and that the spares follow the list, not what
  the new logic does, which is left to equivalence and timing.
* Some rules of the change-list mode saw no bad input: a listed pin missing
  from the database, a listed input accepted on a tie net, a tie net left
  without loads, and a reach line with no group left. A spare flop in use
  whose chain or clock is broken was not made either. Those rules are the
  base rules, which the base faults exercise on unused flops.
* A spare diode that the change stage moves itself fails until the change
  list names it.
