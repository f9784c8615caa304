Equivalence of the routed netlist
=================================

``make equivalence_routed`` proves the netlist of the last flow stage equal
to the RTL. It reads ``11_eco.v``, which make writes from ``11_eco.odb``
while the flow writes no netlist of its own at that stage, and you can point
``EQUIV_ROUTED_NETLIST`` at another netlist, such as the final netlist of a
sign-off run. The proof is set up as that of ``make equivalence`` on the
stitched netlist of detailed placement. Registers need not pair one to
one, every power-up state of the netlist must act as one of the RTL, both
clocks count, ``scan_en`` is held at 0, the 16 ``scan_out`` bits are taken
off the reference and off a copy of the netlist, and the synthesis stages
guide the search. The check passes only when the
equivalence checker exits 0. A difference, no answer within the 1,200 s
budget and a refused input all make the target fail. The tool notes
("Tools", section Files) give the job in the checker's own terms, and the
checker's lines from these runs are kept beside them.

The runs below read the routed database that the flow wrote at 15:07 on
2026-12-22, with the synthesis stages of the same run, copied into the build
folder ``build/equiv_work`` and checked with 4 threads against the RTL of
commit ``3f7f40f``::

   make BUILD=build/equiv_work THREADS=4 RTL_FILES="<rtl/ at 3f7f40f>" \
       -o build/equiv_work/11_eco.odb equivalence_routed

What the netlist copy holds
---------------------------

The copy keeps every cell that can drive a net, so the clock-tree buffers,
hold buffers, port buffers and the cells that the repair steps added or
resized are all in the proof. Counted by the names that the flow gives them:

===============================================  =========
Cells added by the layout                        Instances
===============================================  =========
clock tree (``clkbuf*``, ``core_clk_trunk*``)    819
hold buffers (``hold*``)                         1,118
port buffers (``input*``, ``output*``)           153
repair (``rebuffer*``, ``remap*``,               5,598
``load_slew*``, ``max_cap*``)
antenna repeaters (``antbuf*``, ``antload*``)    279
===============================================  =========

Physical-only cells are dropped from the copy: every instance whose LEF
class is ``CORE SPACER`` (fill and decap), ``CORE WELLTAP`` (tap) or ``CORE
ANTENNACELL`` (antenna diode). Their masters have supply pins only, except
the diode, whose single pin is an input, so none of them drives a net and
dropping them changes no net's value. The copy stops with a failure if a
master of these classes has an output pin. Fill and tap cells have no
timing-library view, so the checker would otherwise drop them by a guess of
its own. The job forbids the checker to drop or guess anything itself, so
every cell left in the copy takes part in the proof, and one that the
checker cannot model stops the run.

======================================  =========
Dropped master                          Instances
======================================  =========
``sky130_fd_sc_hd__fill_1``             16,954
``sky130_fd_sc_hd__fill_2``             15,411
``sky130_fd_sc_hd__fill_4``             13,640
``sky130_fd_sc_hd__fill_8``             25,607
``sky130_fd_sc_hd__decap_3``            40
``sky130_fd_sc_hd__decap_6``            46
``sky130_fd_sc_hd__tapvpwrvgnd_1``      11,390
``sky130_fd_sc_hd__diode_2``            54
Total                                   83,142
======================================  =========

Of the 123,420 instances of the routed netlist, 40,278 stay, the nine SRAMs
among them, which are compared at their 531 pins. A netlist written with
supply pins also has ``vccd1`` and ``vssd1`` as ports. The copy takes them
off, because the reference has no supply ports.

How the RTL is read
-------------------

The equivalence checker reads netlists only. Given the RTL, or a plain
Verilog module with an ``always`` block, it refuses the input. The
reference that it proves the netlist against is written from the RTL by the
synthesis tool's own reference writer, as one flat module of word-level
cells with nothing optimised, and that writer shares its front end with
synthesis. So the proof does not read the RTL with a front end of the
checker's own, and a misreading that synthesis and the reference share
would not be seen by it.

The variable-index part-select of the snapshot write buffer
(``write_addr[9*cand_bank[i] +: 9]``) was misread by Yosys, which the
sign-off's mutant check reads the RTL with (record "Mutant check: the RTL
as Yosys reads it", section Diagnosis), and the RTL now steers those writes
with constant bank indices. The synthesis front end was tried by hand on
both texts of ``snap_wbuf``, the one before commit ``a9df0d0`` and the
current one. Synthesis gave byte-identical netlists of 736 cells for the
two, and the checker proved the reference of each text equal to the netlist
of the other, both ways. That front end therefore reads the old form as
the fixed one.

Result
------

The routed netlist equals the RTL. The checker's certificate of the proof
was accepted by its own independent proof checker::

   equivalence: 16 scan outputs taken off the netlist copy
   equivalence: 83142 physical-only instances dropped, 40278 left
   equivalence: checker ran 7 s
   equivalence: PASS, the routed netlist equals the RTL

The proof compared 36 outputs and 531 SRAM pins, with 6,789 registers in the
reference against 6,790 storage elements in the netlist (6,758 flops and 32
clock-gate latches). The checker took 6.7 s of wall time and 15.6 s of CPU
time in 961 MB. The whole target took 8.0 s, writing ``11_eco.v`` included.

================================================  ==========  ========  ======
Netlist                                           Answer      Checker   Result
================================================  ==========  ========  ======
``11_eco.v``                                      equal       7 s       PASS
``11_eco.odb`` written with supply pins           equal       8 s       PASS
``6_detail_place.odb`` (``make equivalence``)     equal       9 s       PASS
``11_eco.v``, hold buffer ``hold10000`` made an   differ      31 s      FAIL
inverter
``11_eco.v``, ``xor2_1`` ``_29182_`` made an      none        421 s     FAIL
``or2_1``
================================================  ==========  ========  ======

The placed check runs through the same scripts, so it now drops the 11,390
tap cells itself and forbids the checker's guesses as well.

Failure on bad input
--------------------

Two copies of ``11_eco.v`` were changed in one gate each, in
``build/equiv_work/bad``, and given to the target through
``EQUIV_ROUTED_NETLIST``. Both made the target fail. The inverted hold
buffer, one of the chain of hold buffers behind input ``pkt_in_data[29]``,
gave a difference at output ``pkt_out_data[5]``, and the checker listed
``hold10000`` among the suspects::

   equivalence: checker ran 31 s
   equivalence: FAIL, the netlists differ (see ...)

The ``or2_1`` in place of an ``xor2_1`` in the divider of ``u_extract``
ended without an answer after 421 s, although the checker named the changed
gate ``_29182_`` as the one suspect::

   equivalence: checker ran 421 s
   equivalence: FAIL, no answer within the budget

The stop on a physical-only master with a driving pin was tried with a
copy of the cell LEF in which the diode's pin is an output
(``CELL_LEF=build/equiv_work/bad/cells_diode_output.lef``). The netlist
copy stopped before the checker ran, and the target failed::

   equivalence: FAIL, sky130_fd_sc_hd__diode_2 (CORE_ANTENNACELL) has the signal pin DIODE, which is not an input

Not checked
-----------

- Glitches on clocks and resets and the clock crossings, because with two
  clocks the job leaves the checker's guard against such pulses off.
- Scan mode. ``scan_en`` is held at 0, so the chains, the scan inputs of
  the flops and the clock gates' ``SCE`` pins are outside the proof, and
  ``scan_out`` is compared on neither side. The scan shift testbench was not
  run on this netlist.
- Supplies and the dropped cells. The proof has no supply pins, and where
  the fill, tap, decap and diode cells sit and what they connect to is not
  looked at here.
- The final netlist of a sign-off run. No sign-off run was made, so
  ``EQUIV_ROUTED_NETLIST`` was tried only on a netlist that was written with
  supply pins from the same database.
- A real fault can end as no answer, as the ``or2_1`` did, and then the
  target fails only after about 7 minutes.
- The flow's own thread count (8). Every run here used 4.

Run of record
-------------

``make signoff`` now ends with ``make equivalence_routed`` on the sign-off
run's own final netlist. On the run of record (``signoff_closure.rst``,
RTL of commit ``28f549b``) the checker proved it equal to the RTL in 7 s::

   equivalence: PASS, the routed netlist equals the RTL

Release 2.2
-----------

On release 2.2's run of record (``signoff_release22.rst``, a clean clone
of ``7901c2b``) ``make signoff`` ran ``make equivalence_routed`` on the
sign-off run's final netlist (43,531 instances; the 143 antenna diodes and
the 16 scan outputs taken off the copy) and the checker proved it equal to
the RTL in 13 s::

   equivalence: PASS, the routed netlist equals the RTL

What this proves, in release 2.2's terms. Both designs start from a reset
of both domains (three rounds of each clock with ``core_rst_n`` and
``host_rst_n`` low), registers are matched by function rather than one to
one, ``scan_en`` is held at 0, and the nine SRAMs are boxes compared at
their pins alone. Each SRAM clock pin is such a pin, so the proof covers
the function that reaches ``clk0`` and ``clk1`` through the port gates:
the root clock gated by the port's select, the same as in the RTL. The
checker takes the gated clock as a logic value; it does not look for
glitches on clocks or resets, so it does not show that a port gate's
output is free of glitches. That rests on the clock-gating setup and hold
checks at each gate's latch in the sign-off's timing reports
(``power_release22.rst``, section Clock-gating checks at the port gates,
from ``make port_gate_slacks``). Scan mode, the reset sequence itself and
the rounds of reset are outside the proof, as above.
