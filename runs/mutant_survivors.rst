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

Release 2.1's bench
-------------------

For release 2.1 the bench is no longer locked, so the four mutants that
survive a release, where only the design's own bench counts, were taken up
again with that bench alone. Mutant 19 now fails a port check. No port
difference was found for 17, 27 and 96, and each is argued equal at the
ports below. The RTL, the draw and the workload run are unchanged.

Mutant 19, a job in scan mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

19, ``sram_512x32.sv:25``, port 1 of ``u_work1`` selected in scan mode.
The design plan holds every SRAM chip select inactive in scan mode (section
Scan), and puts a read register at each macro's output (section Memories).
A read in scan mode therefore returns the word that the bank last read, and
those words become known once a job has read nothing but zeros. The packets
run now does this after its zero-snapshot job, whose working memory holds
zero at every step. A ``LEAK`` write and two whole symbols of one beat
(received I 2048, reference I 32) give a snapshot of H = 4095 in every bin,
by the capture arithmetic of the interface specification, and a start
follows. ``scan_mode`` rises 256 ``core_clk`` cycles after ``dmd_ready``
falls for the copy and falls after the job-end word. The first half of the
copy has written the flat snapshot into the working banks, but the job must
see zero taps alone. By the specification's extraction rules that is 16
echo reports with delay 0, amplitude 0 (B is 0, whatever the gain) and
block exponent 0 (4095 needs no shift), then a job-end word with 16 echoes
and reason 0. The phase comes from a held coefficient word and is not
compared. The mutant reads the copied words of bank 1 and reports an echo
at tap 4 with amplitude 52.

The copy of the RTL for this mutant (``build/mut/m19``) gives ``u_work1``
a wrapper whose port 1 ignores ``scan_mode``. It fails the packets run
alone, with the same first error in Verilator, built with the sign-off's
options, and in the project's simulator::

   ERROR 1406053.0 ns: outbound word 135 is 00340020, expected 00000000 (mask 1ffffffff)

The unchanged RTL passes all twelve runs in both. The packets run was also
built with the final netlist then in the flow's build folder, as the
sign-off's gatesim check builds it, and passed from all ones and from
random starts with seeds 1 and 2. Each of those runs took about 150 s,
against 126 s for the packets run before the change.

Mutants argued equal at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

17, ``pnm_echo.sv:190``, bit 3 of ``work_p0_en & ~work_p0_we`` inverted
in the update of ``work_read_q``. The crossbar sets ``work_p0_we`` equal to
``work_p0_en`` (port 0 of a working bank only writes), so the inverted bit
is always 1, and ``work_read_q`` is set from the first ``gclk_work`` edge
after a core reset until the next one. Its only load is the enable of
``u_cg_work``, whose clock reaches ``work_read_q`` and the four working
bank wrappers alone. The gate thus stays open, and ``gclk_work`` gets extra
edges at which no working bank has a request, because a request would open
the gate in the RTL too. At such an edge every chip select is inactive, so
the macro neither writes nor reads, and each wrapper loads 0 into its read
marks and keeps its read register. The RTL gives one more edge after every
read, so its marks are clear whenever its gate closes. Every register
behind the gate therefore has the same value in both designs at each edge
that the RTL gives, and the extra edges leave them unchanged. No port value
or time can differ, in scan mode too, and with ``scan_en`` high every gate
is open in both. Only the clock activity changes, which the power check
sees and no port does.

96, ``capture.sv:535``, the first five terms of the capture clock's enable
stuck at 1, so ``gclk_capture`` runs at every ``core_clk`` cycle. At an
edge that the RTL would not give, ``active`` is low, so no beat is taken,
advanced or in the pipeline, the write buffer and port registers are
empty, no copy ends, no ``LEAK`` write arrives, and the unit holds no beat
for a copy unless the copy is granted. Every control register then keeps
its value: ``in_full``, ``index``, ``started``, the snapshot-valid, symbol
and first-symbol flags, the clear, hold and grant state, ``dmd_ready``,
``stage_valid``, the port enables and the write buffer's valid flags. The
registers that change are data stages, loaded at every edge from the stage
before, and each is read only under a valid flag that is low. The RTL
clocks a beat without a gap from the edge at which it advances until the
pipeline is empty, and the input register is on the root clock's own gate
(``u_in_gate``), so a valid beat sees the same edges and values in both
designs. The snapshot address and write data can differ while every
snapshot select is inactive, which the macro ignores. No port value or time
can differ.

27, ``extract.sv:228``, the ``TAPS`` decode of ``cordic_go`` also true in
``TEST``, where it starts the CORDIC if ``cordic_index`` is below
``fetch_count``. The transform control answers each ``cmd_fetch`` with one
``fetch_done`` and gives no other, so ``fetch_count`` steps only in
``TAPS``, and ``TEST`` clears both counts. ``TAPS`` is left only when the
CORDIC of index 2 is done, which it can start only at ``fetch_count`` 3,
with no fetch outstanding. ``TEST`` is therefore entered with both counts
0 (after a core reset or a job that ended at ``TEST``) or both 3 (after an
echo), and the mutated condition is never true. The sign-off's proof did
not decide it in its time, as before.

These three are arguments, not proofs. As a sampled check, a monitor bound
to the ports of a build outside the bench recorded the value and time of
every change of ``dmd_ready``, ``pkt_in_ready``, ``pkt_out_valid``,
``pkt_out_last``, ``pkt_out_data`` and ``scan_out``. In Verilator the
copies of 17, 27 and 96 (``build/mut``) gave the same record as the RTL in
all twelve runs, and the copy of 19 differed in the packets run alone. All
three copies also passed the twelve runs in the project's simulator.

Result
~~~~~~

Both sign-off runs were made on the changed bench before its commit. Each
was repeated after a comment in the bench was reworded, with the same
verdicts and figures, and the excerpts are from the repeats::

   signoff run signoff/pnm_echo.toml --only lock,design,bench --out build/so_bench

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 14 s

   signoff run signoff/pnm_echo.toml --only coverage,mutants -v --out build/so_mut

   PASS  coverage     3 of 3 items passed, 19 s
           note: lines: 97.7% by the design's own bench alone, which is what binds at a release
           note: branches: 97.4% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 104 s
           pass all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 27 (all): rtl/extract.sv:228: u_extract.state[0] stuck at 1 in 'TAPS: begin', in the logic of u_extract.cordic_go (Yosys's $eq, pin A, bit 0 of 5)
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

``mutants.csv`` now gives 19 as caught by ``test=packets,case=lostreply``,
the design's own bench, and 17 and 96 as caught by the unit-check bench
alone, as before.

==============================  ===============  ===============
Figure                          release 2.0      release 2.1
==============================  ===============  ===============
all mutants, own bench alone    27 of 30         28 of 30
control mutants, own bench      19 of 20         19 of 20
all mutants, both benches       29 of 30         29 of 30
control mutants, both benches   20 of 20         20 of 20
line coverage                   97.744%          97.744%
branch coverage                 97.396%          97.396%
packets run, simulated          1.66 ms          2.12 ms
twelve runs, simulated          8.83 ms          9.29 ms
==============================  ===============  ===============

Run alone in Verilator on a loaded machine, the packets run took 1.5 to
1.6 s with the change and 1.3 to 1.5 s without it. The bench check gave
``rtl_simulation_s`` = 7.8 s for all twelve runs.

The bench check passed all twelve runs, and the design check found no
place where the bench reaches inside the design. The lock check reported
N/A in the work tree where the runs were made and compared nothing. The
locked limits file was compared by hand and is unchanged. The sign-off's
gatesim check was not run.

The changes, all in ``tb``:

* ``pnm_echo_tb.sv``: the constants ``FLAT_BEAT`` and
  ``SCAN_COPY_CYCLES``, the task ``play_flat_symbols``, and job 4 in scan
  mode at the end of ``run_packets``, after the zero-snapshot job, with
  the status request that follows it;
* ``README.rst``: the packets run in the table of runs, a paragraph in
  the section Scan mode, and the packets run under Not covered.

Left as they are: 17 and 96 are caught only by the unit checks, which a
release does not count, and 27 by nothing. A netlist whose clock gates were
resized still escapes the unit checks.

Release 2.2's RTL
-----------------

Release 2.2 changes ``sram_512x32``, ``cdc_fifo`` and the top level's
instances of them (port gates and the outbound FIFO's storage gate); the
bench is locked as it stood for release 2.1. The sign-off's mutants
(same draw) on release 2.2's run of record:

- Ordinary run: 29 of 30 and 20 of 20; survivor 27.
- Release run: 29 of 30 with one more proved equivalent, and 19 of 20;
  survivors 27 and 96.

17 (``pnm_echo.sv:191``, the same change of ``work_read_q``) is now
proved equivalent by the sign-off's own proof. In release 2.2 the working
banks' SRAM clock
pins are no longer clocked by ``u_cg_work`` but by their port gates on the
root clock, so the extra ``gclk_work`` edges that the mutant gives reach
only the wrapper's read marks and read registers, which the argument
above showed unchanged; no port or macro pin sees them any more, which
fits the proof now ending in equivalence. 19 is caught by
``test=packets,case=lostreply``, as in release 2.1.

27 (``extract.sv:228``) and 96 (``capture.sv:535``) survive at the
release, at the same places as in release 2.1, and no bench case can catch
them: each is argued equal at the ports above, and neither unit's RTL
changed. For 96 the argument was read again against release 2.2's
wrappers: at an extra ``gclk_capture`` edge the snapshot port enables keep
their value, low whenever the RTL would have closed the gate, so each
snapshot port gate, which takes its select from those enables and from the
transform's copy read, gives the SRAM no extra edge either. These remain
arguments, not proofs.

Release 3.0's RTL
-----------------

Release 3.0 retimes the butterfly lanes (``bfly_lane``, ``booth_mul``);
the bench is locked as it stood for release 2.2 and runs at 11.111 ns. The
sign-off's mutants (same draw) on release 3.0's run of record:

- Ordinary run: 28 of 30 and 20 of 20; survivors 8 and 27.
- Release run: 28 of 30 with one more proved equivalent (17, as in
  release 2.2), and 19 of 20; survivors 8, 27 and 96.

8 (``bfly_lane.sv:105``) is new with the retiming: bit 4 of ``base ^ sum``
held at 1 in the low-carry function of lane 1's ``carry_vim_q``. It moves
the carry out of bits 13 to 0 of the imaginary v output only where that
bit's sum bit is 0 and the low bits sit within 16 of a carry, and the
shift that follows drops one to three low bits outside subtraction, so
the bench's few thousand butterflies never show it at the ports. ``make
lane_retiming_check``, which compares the lane with release 2.2's on every
cycle, catches it: on a copy of the lane with this change alone it
failed with 4,926 mismatches in 1,463,606 comparisons. That check is the
case that catches it; it is not part of the sign-off's bench.

27 (``extract.sv:228``) and 96 (``capture.sv:535``) survive as in releases
2.1 and 2.2, argued equal at the ports above; neither unit's RTL changed.

Release 3.1's RTL
-----------------

Release 3.1 changes ``host_if``, ``pkt_port_in``, ``pkt_port_out`` and
``reset_ctrl``, and the locked bench now expects the new abort word. The
sign-off's draw renumbers the mutants: release 3.0's survivor 27 is 26.
The ordinary run of release 3.1's run of record gives 28 of 30 and 20 of
20 (survivors 8 and 26); the release run gives 28 of 30, with mutants 16
and 30 proved equivalent and replaced, and 19 of 20 (survivors 8, 26 and
96). The survivors are the mutants argued
above (8, caught by ``make lane_retiming_check``; 26, ``extract.sv:228``, and
96, ``capture.sv:535``, equal at the ports), and none of the changed units
has one.

``make hand_mutants`` on the changed host interface gives 9 of 10, with
``flag_on_status`` surviving as before (argued above); the lines that the
list edits were not touched by the change.

Release 3.2's RTL
-----------------

Release 3.2 changes ``reset_ctrl`` and ``reset_sync`` for scan mode alone.
The sign-off's draw keeps release 3.1's numbering: the ordinary run of
release 3.2's run of record gives 28 of 30 and 20 of 20 (survivors 8 and
26), and the release run 28 of 30, with mutants 16 and 30 proved
equivalent and replaced, and 19 of 20 (survivors 8, 26 and 96), the
mutants argued above. ``make hand_mutants`` was not run again: the host
interface did not change.

Seed table and fetch wait faults
--------------------------------

Two one-line changes of release 3.2's RTL passed every bench run and every
check of CI, though each shows at the ports:

- ``rtl/recip.sv``, ``SEED[20]`` = 39947 in place of the specification's
  39946;
- ``rtl/extract.sv``, ``fetch_wait`` left out of the core reset.

The sign-off's draw has neither. Each now has a test, and each is a
``[[fault]]`` of the sign-off configuration, planted in a copy of the
project by the faults check in every whole run and in CI
(``tests/faults/``):

- The reciprocal case, played by the shortfirst run, makes the job's
  reports change under each of the 61 changes of one seed entry by +1 or
  -1 that alter the reciprocal of some reference word; the generator checks
  each with the model. The other three (``SEED[30]`` +1 and -1,
  ``SEED[31]`` -1) alter no reciprocal that any reference word reaches, so
  no output can show them (``tb/README.rst``, section Seed table). With
  ``SEED[20]`` = 39947 the shortfirst run fails on an echo report of the
  case; the other eleven runs pass.
- The core reset sweep (``tb/core_reset_sweep_tb.sv``, ``make
  core_reset_sweep``) cuts 193 jobs with core resets 6 ``core_clk`` cycles
  apart over one echo period, and requires the next job to report after
  each. The main bench's core resets fall in mid table load and just after
  a report header, never in the 7-cycle waits for a fetched word, and the
  sign-off's bench starts registers at zero, so the missing reset did not
  show there. Started at zero, the sweep fails on the changed RTL after
  reset 178, 1062 cycles after the header of report 0, in the first wait
  of echo 1; from unknown values it fails in its first job, before any
  reset.

On the run of record of ``7949d0f`` (``signoff_release32.rst``) the faults
check passed both, and the sign-off's mutant figures were those of
``65e9702``: the reciprocal case catches none of the draw's survivors,
which stay 8 and 26 (and 96 at the release). The core reset sweep is not a
bench of the sign-off, so its mutant check does not run it.
