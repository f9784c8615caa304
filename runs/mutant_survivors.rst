Mutant check survivors
======================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. On the RTL of commit ``3f7f40f`` the testbench caught enough
of them to pass both bars, but eight survived::

   signoff run signoff/pnm_echo.toml --only mutants -v

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

Each survivor was read from ``mutants/mutants.csv``, the behaviour that it
breaks was taken from the interface specification or the design plan, and
the testbench got a run or a check for it. The RTL and the draw are
unchanged, so the same 50 mutants were drawn after the change.

Survivors and their tests
-------------------------

16, ``reset_ctrl.sv:228``, ``host_pending`` never set. A host reset caught
while the acknowledge of the previous host flush is still falling is lost.
The new reset clears ``host_open``, no flush round follows to set it again,
and the packet port stays closed for good. The specification holds every
reset as a flush request until the other domain acknowledges it, and opens
the port once both FIFOs have flushed. The host reset run now sends ten
pairs of resets, a reset of five ``host_clk`` cycles and then one of 3.1 ns,
7.9 to 187.9 ns after the first ends. The mutant keeps the port closed at
the pairs 67.9 and 87.9 ns apart, and passes at the others.

92, ``reset_ctrl.sv:248``, ``~host_open | host_req`` dropped from
``host_stop``. After a host reset shorter than the flush handshake, the port
opens while the round still runs. It takes the held status request, which
the flush then drops. The host reset run now sends four pulses of 1.6 to
27.2 ns, and each reply must come within 200 cycles.

97, ``host_if.sv:355``, ``report_step`` set without a push. The host
interface's clock stops while the outbound FIFO is full and nothing else is
pending, so the mutant shows only when an inbound word wakes the unit while
a report waits at its header. The header is then skipped. The specification
lets a full FIFO stall the job at its next report word, sends a status
reply between two report packets, and never interleaves packets. The
zero-snapshot job of the packets run now fills the outbound FIFO, gets room
for one word at a time, and is asked for status at each step.

107, ``reset_sync.sv:22``, bypass of ``u_core_both`` inverted. In scan mode
with both reset ports high, the core sequencer is held in reset, and it runs
a whole core flush round when ``scan_mode`` falls. The design plan (section
Scan) lets the reset ports drive the reset pins in scan mode, and those are
high. The both-reset run now raises ``scan_mode`` on the idle block, which
must keep its ports open and its state. A second new step, ``scan_mode``
during a job before both resets, catches it first.

19, ``sram_512x32.sv:25``, port 1 of ``u_work1`` selected in scan mode. The
design plan (section Scan) holds every chip select inactive in scan mode.
With the selects off, the real design's reads return stale words, so no
expected report follows from the specification, and the difference is not a
port check. The both-reset run now keeps ``scan_mode`` high for 200
``core_clk`` cycles of a job's subtraction and search, and a check bound to
each SRAM macro requires both chip selects inactive at its clock edges.

17, ``pnm_echo.sv:190``, and 96, ``capture.sv:533``, clock-gate enables.
The first keeps ``work_read_q`` set once the working banks have run, the
second holds the capture enable on, so neither gate closes again. No port
changes. A check bound to every clock gate cell now requires its output low
while the block is idle, from 100 to 400 ``host_clk`` cycles after the last
expected word of a case. The design plan (section Clocks) gives every unit
and memory group a gate of its own.

The sign-off does not let its bench reach inside the design. With a first
version of the gate check (``gate_checks.sv``) bound in the design's own
bench, its design check failed::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/gate_checks.sv:11 bind sky130_fd_sc_hd__sdlclkp_2

The checks of 17, 19 and 96 therefore stand in ``tb/unit_checks.sv``, which
binds them to kit cells, and a second bench lists that file with the
both-reset run under ``[[extra_bench]]``. The sign-off counts it for
coverage and mutants, but not at a release.

Failing once
------------

Each edit was made in a copy of the RTL under ``build/mut/rtl_copy``, and
the run was repeated in Verilator with the sign-off's options and in the
project's simulator. Both gave the same first error. The RTL itself passes
all twelve runs in both, with and without the unit checks.

=======  ==============================  ==================================================================
Mutant   Run                             First error
=======  ==============================  ==================================================================
16       host_reset                      ``ERROR 22253.0 ns: the word held through the host reset was not
                                         taken within 64 host_clk cycles``
92       host_reset                      ``ERROR 22073.0 ns: no status reply 200 host_clk cycles after the
                                         request held through the host reset was taken``
97       packets                         ``ERROR 986593.0 ns: outbound packet of unknown type: 00000000``
107      both_reset                      ``ERROR 452733.0 ns: pkt_out word changed or withdrawn before it
                                         was taken``; with the step in the job removed,
                                         ``ERROR 746693.0 ns: a port closed after scan_mode was raised on
                                         the idle block (dmd_ready 1, pkt_in_ready 0)``
19       both_reset, unit checks         ``ERROR 452669.0 ns: port 1 of
                                         pnm_echo_tb.dut.u_work1.u_sram.u_select_check selected in scan
                                         mode``
17       both_reset, unit checks         ``ERROR 740619.0 ns: gated clock of
                                         pnm_echo_tb.dut.u_cg_work.u_icg.u_quiet_check pulsed while the
                                         block is idle``
96       both_reset, unit checks         ``ERROR 740619.0 ns: gated clock of
                                         pnm_echo_tb.dut.u_cg_capture.u_icg.u_quiet_check pulsed while the
                                         block is idle``
=======  ==============================  ==================================================================

Result
------

The sign-off's bench, coverage and mutant checks were run with the changes::

   signoff run signoff/pnm_echo.toml --only bench,coverage,mutants -v

   pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 95.0% by the design's own bench alone, which is what binds at a release

===========================  ===============  ===============  ======================
Figure                       before           after            after, own bench alone
===========================  ===============  ===============  ======================
all mutants caught           26 of 30         29 of 30         27 of 30
control mutants caught       16 of 20         20 of 20         19 of 20
line coverage                97.581%          97.581%          97.6%
branch coverage              97.203%          97.203%          97.2%
simulated time, 12 runs      7.36 ms          7.69 ms
mutant check                 175 s            176 s
===========================  ===============  ===============  ======================

The bench check passed all twelve runs, and the design check found no
place where the bench reaches inside the design. The wall time of the runs
(``rtl_simulation_s``) was 6.0 s after the change and 5.0 to 6.6 s before
it, as the machine's load varied. The sign-off's gatesim check passed all
24 items with the new runs, on the netlists then in the flow's build
folder.

Not killed
----------

27, ``extract.sv:228``, makes the ``TAPS`` decode of ``cordic_go`` true in
``TEST`` as well. There it asks for the CORDIC only when ``cordic_index`` is
below ``fetch_count``. In ``TEST`` both are 0, after a core reset or a
threshold end, or both are 3, after the three taps of the last echo, so the
mutant changes nothing from reset. The sign-off's proof did not decide it
in its time. Over the twelve runs the extraction passed through ``TEST``
226 times, never with ``cordic_index`` below ``fetch_count``, and the mutant
copy passed all twelve runs with the unit checks. This is an argument and a
sampled check, not a proof.

At a release only the design's own bench counts, and 17, 19 and 96 survive
there again. The unit checks run only in the both-reset run, and the clocks
are checked as quiet only at the end of a case, not in idle gaps within one.
They bind to ``sky130_fd_sc_hd__sdlclkp_2`` alone, so a netlist whose gates
were resized would go unchecked. For 16, only two of the ten pairs reach the
window in which the second reset is lost. They were found by running the
mutant copy with the sweep started at 4, 5 and 6 cycles.

Release 2.0's RTL
-----------------

Release 2.0 takes release 1.4's function into the host interface's RTL
(``LEAK`` reset 3, the status bit 5 flag ``u_host.reply_lost``). The
sign-off's bench, coverage and mutant checks were run on that RTL before
its commit::

   signoff run signoff/pnm_echo.toml --only lock,design,bench
   signoff run signoff/pnm_echo.toml --only coverage,mutants

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
         note: lines: 97.7% by the design's own bench alone, which is what binds at a release
         note: branches: 97.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed
         note: all: 90.0% by the design's own bench alone, which is what binds at a release
         note: control: 95.0% by the design's own bench alone, which is what binds at a release

The draw is the same 50 mutants as before, and the survivors are the same:
27 over all modules, and 17, 19 and 96 at a release, where only the
design's own bench counts. Mutant 97 (``host_if.sv``, ``report_step`` set
without a push) is caught by the packets run with its lost-reply case, and
mutant 3 (``host_if.sv``, the address error) by the short-first case. No
mutant of the draw falls in the new flag or in ``LEAK``'s reset.

Hand mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hand_mutants`` (``scripts/hand_mutants.py``) copies the RTL once a
mutant of ``tests/cases/hand_mutants/host_if.tsv``, runs each copy through
all 12 bench runs of ``design.json`` in the project's simulator, and passes
only if the unchanged copy passes every run and every mutant is caught. On
the RTL of release 2.0 it ended::

   hand_mutants: leak_reset_2: caught by 3 of 12 runs; first +test=case +case=threshold +then=leak
   hand_mutants: leak_write_bit0: caught by 3 of 12 runs; first +test=workload +case=workload
   hand_mutants: flag_no_flush: caught by 12 of 12 runs; first +test=workload +case=workload
   hand_mutants: flag_no_error: caught by 5 of 12 runs; first +test=case +case=errors
   hand_mutants: flag_never_cleared: caught by 12 of 12 runs; first +test=workload +case=workload
   hand_mutants: flag_cleared_by_error: caught by 6 of 12 runs; first +test=reload +case=reload
   hand_mutants: flag_reset_1: caught by 2 of 12 runs; first +test=core_reset +case=phases
   hand_mutants: bit5_zero: caught by 12 of 12 runs; first +test=workload +case=workload
   hand_mutants: bit6_flag: caught by 12 of 12 runs; first +test=workload +case=workload
   hand_mutants: flag_on_status: SURVIVED all 12 runs
   hand_mutants: 9 of 10 caught; survivors flag_on_status
   HAND MUTANTS FAIL

``flag_on_status`` also sets the flag when a status reply is formed. The
reply has already read the flag's old value into bit 5, and its write to
the outbound FIFO clears the flag again; in between no word is taken, so no
other status reply can read it, and a host reset's flush, which drops the
waiting reply, sets the flag in both designs, while a core reset clears it
in both. The mutant is therefore equal at the ports by this argument; no
proof of it was run. It stays in the list as a survivor, so the target ends
in HAND MUTANTS FAIL on this one line.

The check was seen to fail on a bad input: in a first version of the list
the ``flag_reset_1`` line named a text that occurs twice in the file, and
the run stopped with ``'      reply_lost <= 1'b0;' occurs 2 times in
rtl/host_if.sv, not once`` and HAND MUTANTS FAIL before any copy of it was
run.
