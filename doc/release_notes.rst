Release notes
=============

Release 3.2
-----------

Release 3.2 is the next full mask set of release 3.1, for the same 90 MHz
grade, outline, floorplan, pins, level name and locked limits, with the
same function at the ports. It mends the chip top's acceptance of the
abstract, which release 3.1 missed on one port slack, and signs off at
11.111 ns with +0.713 ns of setup, drawing 78.99 mW on the workload. It is
built from commit ``65e9702``, on a clean checkout of which the
sign-off run of record was made (``runs/signoff_release32.rst``); the
commits after it add run records, documents and tests. Global routing
still ends with overflow (below).

Commit ``7949d0f`` adds tests alone, with no change to the RTL, the
constraints, the flow or the hand-off: the reciprocal case, in which a
change of 1 in any seed table entry that an input can show changes the
reports; the core reset sweep, a core reset at every sixth cycle of one
echo period, each followed by a job that must run; and the sign-off's
faults check, which plants one fault for each in a copy of the project.
A clean-clone run of it rebuilt release 3.2's routed DEF byte for byte and
passed the sign-off with 31 checks in both modes.

What changes
~~~~~~~~~~~~

* Scan mode: the reset ports reach asynchronous set and reset pins alone.
  In release 3.1 the bypass of the reset synchronizers made ``host_rst_n``
  the data input of ``u_reset.host_port_open``, and both reset ports the
  data inputs of ``u_reset.u_host_seen`` and ``u_reset.u_core_seen``; those
  registers now take the synchronizers' own second stages. The timing
  models then carry the reset ports as the block times them, and the
  abstract check passes again, every port slack within 0.007 ns.
  Functional mode is unchanged, proved against release 3.1's RTL
  (``make equivalence_rtl``).
* Checks: ``make check_reset_ends`` (part of ``make check_routed``) fails a
  data pin among the reset ports' endpoints in scan mode; ``make signoff``
  now also writes the views and runs the abstract check.
* Flow: the spare stage plans the ``host_clk`` registers' reach at 140 um
  (every cell and the ``core_clk`` registers stay at 148 um), since a
  ``host_clk`` register often has a single group of its domain near.
* Documents: the interface specification bounds a start's copy from below
  too (more than 4 ``core_clk`` cycles after its word) and names a packet
  that a host reset may still let through when the outbound FIFO frees a
  place at the first ``host_clk`` edge after the fall.
* New base digest, mask record and rehearsal list of release 3.2's layout.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim; mutants 28 of 30 and 19 of 20
own checks of the same run         all PASS, the abstract check among them
period                             11.111 ns, in both modes at three corners
setup and hold slack               +0.713 ns and +0.063 ns, worst of both
                                   modes at three corners
power on the workload              78.99 mW (goal 84.0), 11.84 mW of it in
                                   the clock network (goal 14.0)
clock-pin slew, typical corner     126.4 ps
core clock insertion and skew      2.851 ns and 0.442 ns at ss_100C_1v60;
                                   SRAM clock pins 2.416 to 2.614 ns
static IR drop                     0.376%
global-route overflow              9,989
=================================  ==========================================

Open
~~~~

* Global routing ends with 9,989 of overflow (``signoff/pending``); the
  routed stages run with congestion allowed, and detailed routing is
  clean.
* SRAM timing rests on a typical-only view.
* The metal-change rehearsal's frozen check fails on li1 alone, as before.
* The register that samples the port reset, ``host_port_open``, is a single
  stage: if ``host_rst_n`` falls inside its setup window, the FIFO can take
  the word on offer at the next edge too (design plan, section Resets and
  crossings).

Release 3.1
-----------

Release 3.1 is the next full mask set of release 3.0, for the same 90 MHz
grade, outline, floorplan, pins, level name and locked limits. It mends
three faults at the packet port and signs off at 11.111 ns with +0.428 ns
of setup, drawing 78.58 mW on the workload. It is built from commit
``f87e8af``, on a clean checkout of which the sign-off run of record was
made (``runs/signoff_release31.rst``); the commits after it add run
records, documents and one check fix. Global routing still ends with
overflow (below).

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

* The abort word that closes an outbound packet cut by a core reset is
  ``{0xEA, 24'hFF_FFFF}`` (release 3.0: ``{0xEA, 24'h0}``, which equals the
  last word of a whole echo report of phase 0xEA00). No second or third
  report word can equal the new word, so a packet that ends in it is always
  a cut one.
* A status reply that follows a job's job-end word reads idle and the
  stepped job number. In release 3.0 a status request taken in the cycle
  of the job-end word's write, or the next, was answered after the job-end
  word with busy set and the old number.
* At a host reset, the FIFO enables behind the packet port change only on
  ``host_clk`` edges. ``pkt_in_ready`` and ``pkt_out_valid`` still fall at
  once. An inbound word on offer as ``host_rst_n`` falls, with
  ``pkt_in_ready`` high before the fall, is written whole at the next edge;
  in release 3.0 the enable could switch inside the setup window of the
  FIFO's pointer and storage and tear the word.
* The interface specification now gives bounds for the short-symbol stall
  (16 cycles), the copy's stall (533 cycles), a start's acceptance (4
  ``core_clk`` cycles), the flush window after a host reset (6 ``host_clk``
  cycles) and the port's opening after the later reset (16 ``host_clk``
  cycles). The design plan derives them, and ``runs/port_bounds.rst``
  measures them.

What changed inside
~~~~~~~~~~~~~~~~~~~

* RTL: ``pkt_port_out`` (abort word, and copies of valid and last that steer
  the read enable), ``host_if`` (busy and job number on the job-end push),
  ``pkt_port_in`` (a copy of ready, and the tracking registers, on the open
  flag) and ``reset_ctrl`` (``host_port_open``, which takes the port reset
  on ``host_clk``, and the open flag on it). The reasons are in
  ``runs/rtl_release31.rst``.
* Tests: the locked bench's new abort word; ``port_edge_tb``, a bench of
  the packet port's edges with the FIFO edge check bound, which fails on
  release 3.0's RTL (``make port_edge``); the model's abort word and its
  self-test; ``make port_bounds``.
* Flow: the spare stage drops groups that its later rounds made redundant
  (73 groups, 2.64% of the cell area, against 78 and 2.81% without); the
  detailed placement stage returns into its bound a cell that its timing
  repair rebuilt outside it.
* Checks: the floorplan check's chain walk passes an inverting buffer, and
  on the routed block it lists a bound's own clock gate up to 40 um out of
  its bound; the gate copy check compares cones of up to 34 leaves; the
  crossings configuration names the port's copy of last.
* New base digest, mask record and rehearsal list of release 3.1's layout.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim; mutants 28 of 30 and 19 of 20
own checks of the same run         all PASS
period                             11.111 ns, in both modes at three corners
setup and hold slack               +0.428 ns and +0.059 ns, worst of both
                                   modes at three corners
power on the workload              78.58 mW (goal 84.0), 11.73 mW of it in
                                   the clock network (goal 14.0)
clock-pin slew, typical corner     123.0 ps
core clock insertion and skew      2.779 ns and 0.430 ns at ss_100C_1v60;
                                   SRAM clock pins 2.398 to 2.577 ns
static IR drop                     0.363%
global-route overflow              10,224
=================================  ==========================================

Open
~~~~

* Global routing ends with 10,224 of overflow (``signoff/pending``); the
  routed stages run with congestion allowed, and detailed routing is
  clean.
* SRAM timing rests on a typical-only view.
* The metal-change rehearsal's frozen check fails on li1 alone, as before.
* The register that samples the port reset, ``host_port_open``, is a single
  stage: if ``host_rst_n`` falls inside its setup window, the FIFO can take
  the word on offer at the next edge too (design plan, section Resets and
  crossings).

Release 3.0
-----------

Release 3.0 is the next full mask set of release 2.2 for a ``core_clk`` of
90 MHz (11.111 ns), with the same function, outline, floorplan, pins,
level name and locked limits. ``host_clk`` stays at 50 MHz and scan shift
at 25 MHz. It signs off at 11.111 ns with +0.815 ns of setup and draws
78.51 mW on the workload at that period. It is built from commit
``7086663``, on a clean checkout of which the sign-off run of record was
made (``runs/signoff_release30.rst``); the commits after it add run
records and documents, and one test fix each for the bound fault test and
the abstract check's test top. Global routing still ends with overflow
(below).

What changed
~~~~~~~~~~~~

* Constraints: the functional periods are set once, in
  ``constraints/periods.sdc``; the crossings' and resets' ``set_max_delay``
  follow core_clk's (11.111 ns, in both modes), as does the abstract's
  test top. ``signoff/pnm_echo.toml`` holds goals on ``period_ns``
  (11.111), the block (84.0 mW) and the clock network (14.0 mW).
* RTL: the butterfly lanes are retimed within their 8 cycles. The products
  leave their trees as 33-bit carry-save rows, the middle stage forms the
  complex product in carry-save form with the carries out of its low 14
  bits, and the butterfly stage adds 19 bits. Outputs and latency are
  release 2.2's bit for bit (``make lane_retiming_check``), with 124 flops
  fewer. Nothing seen at the ports changes; the workload takes 24,692
  cycles at 11.111 ns (24,690 at 12.5 ns).
* Synthesis keeps the speed trial's margin, 2.0 ns of extra setup
  uncertainty on core_clk (``constraints/synthesis.sdc``), so that its
  carry networks are built for the time layout leaves, not for its own
  estimate (670 cells, 0.27 points of utilization).
* Flow: the global route stage repairs limits and timing again after its
  antenna repair and mends the antennas of the changed nets; the routed
  repair keeps 0.05 ns of hold in hand; the clock balance buffers a gate
  copy that its largest size leaves over 0.21 ns of clock-pin slew; the
  spare groups are planned at 148 um of reach (release 2.2: 140 um), 76
  groups and 2.77% of the cell area.
* Checks: the unit checks hold that no working bank is written at the
  address it reads in the same cycle (``make bank_collision_fault``); the
  spare check holds the spare area between 1.2% and 2.8%; the clock-gating
  checks read the sign-off's mode constraints, with ``scan_mode`` held; the
  clock tree fault test finds its leaf by tracing; ``make trial_paths``
  and ``scripts/speed_trial_summary.py`` list and group the slow paths of
  a stage.
* New base digest, mask record and rehearsal list of release 3.0's layout.

The speed trial behind these changes, with the candidates that were
refused (a bound on lane 0's critical cone), is ``runs/speed_trial.rst``,
and the design plan's section Speed grade of release 3.0 counts each
change's flops, area and power.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim; mutants 28 of 30 and 19 of 20
own checks of the same run         all PASS
period                             11.111 ns, in both modes at three corners
setup and hold slack               +0.815 ns and +0.076 ns, worst of both
                                   modes at three corners
power on the workload              78.51 mW (goal 84.0), 11.35 mW of it in
                                   the clock network (goal 14.0)
clock-pin slew, typical corner     130.4 ps
core clock insertion and skew      2.855 ns and 0.444 ns at ss_100C_1v60;
                                   SRAM clock pins 2.467 to 2.613 ns
static IR drop                     0.366%
global-route overflow              10,211
=================================  ==========================================

Open
~~~~

* Global routing ends with 10,211 of overflow (``signoff/pending``); the
  routed stages run with congestion allowed, and detailed routing is
  clean.
* SRAM timing rests on a typical-only view.
* The metal-change rehearsal's frozen check fails on li1 alone, as before.
* On two of the trial's draws the spare cell stage stopped at its cover
  for host registers; the flow's draw passes it.

Release 2.2
-----------

Release 2.2 is the next full mask set of release 2.1, with the same
function, outline, floorplan, pins and level name. It gates each SRAM
port's clock by the port's own select and the outbound FIFO's storage by
its write, and draws 74.81 mW on the workload where release 2.1 drew
87.60 mW. It is built from commit ``7901c2b``, on a clean checkout of
which the sign-off run of record was made (``runs/signoff_release22.rst``);
the commits after it add run records, own report targets and documents.
Global routing still ends with overflow (below).

What changed
~~~~~~~~~~~~

* RTL: ``sram_512x32`` has one clock gate per port on the root
  ``core_clk``, enabled by the port's select (low in scan mode), test
  enable ``scan_en``; the bank group's gate keeps only the read-in-flight
  and read-data registers, with its enable unchanged. Port 1 of each
  snapshot bank keeps its gate with the enable tied low. The outbound
  FIFO's 264 storage registers are behind one gate enabled by a write;
  the crossing is unchanged. The function and the workload's cycle counts
  are release 2.1's.
* Power (``runs/power_release22.rst``): the SRAMs' part falls by
  11.92 mW, each group's saving equal to the design plan's estimate, and
  the FIFO storage by about 1.06 mW; the clock network reads 10.99 mW
  (release 2.1: 11.15 mW). ``signoff/pnm_echo.toml`` now holds a goal of
  78.0 mW for the block beside 14.0 mW for the clock network.
* Clock tree: the port gates are single-sink roots placed beside their
  macro's clock pins and never copied, and they stay out of every
  placement bound's group; the group gates' copies at the SRAM pins are
  gone. The clock balance stage sizes up clock drivers whose pins pass
  0.20 ns on the extracted wires (release 2.1: 0.22 ns); the worst
  clock-pin slew at the typical corner is 136.1 ps. The clock tree check
  reports the SRAM clock pins beside the registers.
* Flow: global routing repairs setup and hold in one call, and the routed
  repair keeps 0.3 ns of setup in hand (release 2.1: 0.1 ns)
  (``runs/runs.rst``, rows port22-1 to port22-3).
* Checks: the unit checks bind every ``sdlclkp`` size and hold each
  read-data register to the cycle after its port's read; ``make
  gate_checks`` reads the clock-gating setup and hold at the port gates
  at placement and when routed, and ``make port_gate_slacks`` quotes them
  from a sign-off run; the floorplan check accepts a clock gate at its own
  macro's clock pin and checks the bounds again on the routed design
  (``make bound_faults`` shows it failing on bad bound lists); the gate
  copy fault test picks its cells by query and passes on release 2.2's
  layout; ``make port_count`` reproduces the SRAM power from the
  selects; ``make rehearsal_list`` writes the metal-change rehearsal list
  for a new base.
* New base digest (``eco/base_layers.digest``), mask record
  (``eco/base_masks.record``) and rehearsal list of release 2.2's layout,
  which a metal-only change on release 2.2 starts from.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim; mutants 29 of 30 and 19 of 20
own checks of the same run         all PASS
setup and hold slack               +0.413 ns and +0.077 ns, worst of both
                                   modes at three corners
power on the workload              74.81 mW (goal 78.0), 10.99 mW of it in
                                   the clock network (goal 14.0)
clock-pin slew, typical corner     136.1 ps
core clock insertion and skew      2.991 ns and 0.424 ns at ss_100C_1v60;
                                   SRAM clock pins 2.617 to 2.749 ns
static IR drop                     0.341%
global-route overflow              9,106
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target**. The sign-off command
passes, but:

* global routing ends with 9,106 of overflow against a target of zero on
  release 2.1's floorplan (``signoff/pending``); the routed stages still
  run with congestion allowed, and detailed routing ends clean;
* SRAM timing remains an estimate from a typical-only view;
* the worst setup path (+0.413 ns) runs about 1.6 mm between lane 0's
  registers in the channel between rows 2 and 3 and its adder cells in the
  north strip, in this draw of the placer.

Release 2.1
-----------

Release 2.1 is the next full mask set of release 2.0, with the same
function, RTL, outline, pin edges and level name, and a new floorplan.
It is built from commit ``2c30af7``, on a clean checkout of which the
sign-off run of record was made (``runs/signoff_release21.rst``); the
commits after it add run records and documents. Its aim, a global route
without overflow, was **not** met (below).

What changed
~~~~~~~~~~~~

* Floorplan (``runs/floorplan_release21.rst``): capture, its reciprocal
  and the snapshot banks' read registers are bounded south of row 2
  through the first placements, and the row channels are split 101.0 and
  190.7 um (release 2.0: 114.8 and 176.9 um) within the same core; macro
  places and orientations are release 2.0's. Both lanes now stay between
  rows 2 and 3 in every draw of the placer. Three kinds of floorplan were
  built to global routing over up to six draws each before this one was
  chosen; a capacity budget (``make capacity_budget``) rates floorplans
  before they are run.
* The west pins keep their order and layer and now lie from 474.3 to
  543.7 um above the south edge (release 2.0: 468 to 568 um), two met3
  tracks apart and centred on the narrower channel between rows 1 and 2;
  the south pins keep release 2.0's places (``doc/integration.rst``).
* Clock: the leaf slew aim is 0.20 ns at the slow corner (release 2.0:
  0.22 ns), and the clock balance stage sizes up any clock driver whose
  clock pins pass 0.22 ns on the extracted wires. The worst clock-pin slew
  at the typical corner is 135.0 ps (release 2.0: 147.8 ps; aim 142.5
  ps). The clock network draws 11.15 mW (release 2.0: 10.53 mW).
* The bench catches mutant 19 with a job run in scan mode from mid copy;
  mutants 17, 27 and 96 are argued equal at the ports
  (``runs/mutant_survivors.rst``). The workload's stimulus is unchanged.
* The floorplan check holds the new row channel widths and the capture
  bound (its cells inside it, no register of another unit inside).
* New base digest (``eco/base_layers.digest``) and mask record
  (``eco/base_masks.record``) of release 2.1's layout, which a metal-only
  change on release 2.1 starts from.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim; mutants 28 of 30 and 19 of 20
own checks of the same run         all PASS
setup and hold slack               +1.012 ns and +0.083 ns, worst of both
                                   modes at three corners
power on the workload              87.60 mW, 11.15 mW of it in the clock
                                   network
clock-pin slew, typical corner     135.0 ps
core clock insertion and skew      2.895 ns and 0.428 ns at ss_100C_1v60
global-route overflow              8,772; six draws 5,217 to 8,772
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target**. The sign-off command
passes, but:

* global routing ends with 8,772 of overflow against a target of zero,
  and five further draws of the placer read 5,217 to 8,054 against a
  target of each under 783 (``signoff/pending``); the routed stages
  still run with congestion allowed, and detailed routing ends clean.
  Setup after global routing's repair ranges -0.814 to +0.959 ns over
  the six draws; no draw falls more than 0.3 ns below the flow's, but only
  because the flow's draw is the worst;
* SRAM timing remains an estimate from a typical-only view.

Release 2.0
-----------

Release 2.0 is the full-mask base that follows release 1.3, built from
commit ``9c154c3``, on a clean checkout of which the sign-off run of record
was made (``runs/signoff_release20.rst``). It has the function of release
1.4 in its RTL and recovers clock power on release 1.3's outline,
floorplan, pins, power grid and clock distribution. The commits after it
add run records and documents. A first run of record on ``e0178c3``, with
the same design inputs and flow, gave the same layout and figures but
failed the clock gate copy check, which ``21088f9`` extends to enables that
the layout rebuilt over several cells.

What changed
~~~~~~~~~~~~

* The host interface's RTL has release 1.4's function in the form a
  designer writes it. ``LEAK`` resets to 3 and its register holds ``LEAK``
  as written (release 1.4 stored bit 0 inverted to keep the base's reset
  value). The status bit 5 flag, ``u_host.reply_lost``, is an ordinary
  register of the host interface on its gated clock: an error reply
  entering the reply slot and the link flush set it, a status reply
  written to the outbound FIFO clears it, and a core reset clears it. The
  clock gate's enable is on at each of these events (the reply needs a
  waiting word and a free slot, the write is a push, and the flush is in
  the enable), so the flag needs no free clock, where release 1.4's ran on
  an ungated spare flop. It is set on the edge at which the error reply
  enters the slot, one edge earlier than release 1.4's, which the ports
  cannot tell apart (no word is taken while a reply waits).
* Status bit 5 is formed with the rest of the status reply, where release
  1.4 added it as the reply was written; nothing can set the flag between
  the two.
* The model, cases, bench runs and testbench are release 1.4's patched
  ones. The metal-only level ``pnm_echo_eco1``, its configuration, patch,
  change list, make targets and CI steps have left the repository;
  release 1.4 is rebuilt from commit ``7c3a781``.
* The clock network draws 10.53 mW where release 1.3's drew 18.0 mW
  (``runs/clock_power.rst``). Clock gate copies and ungated stand-ins
  drive their registers directly where the slew at the registers stays
  within 0.22 ns at the slow corner (641 registers on copies, 449 on
  stand-ins), the other copies drive the smallest leaf buffer that holds
  it (321 leaves, where release 1.3 had 635), the stand-ins and the
  distribution's nodes and tile drivers take the smallest size that holds
  their slew, early roots take smaller sizes before any pad, and the
  balance aims at 0.45 ns of skew on each root's earliest sink with
  ``clkbuf_1`` pads (238, where release 1.3 had 580 ``clkbuf_8``).
* The core clock's insertion is 2.698 ns and its skew 0.439 ns by the
  project's check (release 1.3: 2.864 and 0.287 ns), which now also
  reports the derated spread, 0.635 ns. The mean arrival at the registers
  in the timing models falls from 2.627 to 2.456 ns at ss_100C_1v60
  (``doc/integration.rst``).
* The block's power on the workload is 86.87 mW (release 1.3: 94.3 mW).
  Both power targets are goals of ``signoff/pnm_echo.toml``.
* New base digest (``eco/base_layers.digest``) and mask record
  (``eco/base_masks.record``) of release 2.0's layout, which a metal-only
  change on release 2.0 starts from. ``make signoff`` now runs the mask
  check too.
* The flow names no command or option of one tool: the routed repair's
  command is in ``tools/routed_repair.tcl``.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it.

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed, no
                                   pending row on bench, coverage, mutants
                                   or gatesim
own checks of the same run         all PASS
setup and hold slack               +0.620 ns and +0.053 ns, worst of both
                                   modes at three corners
power on the workload              86.87 mW, 10.53 mW of it in the clock
                                   network
core clock insertion and skew      2.698 ns and 0.439 ns at ss_100C_1v60
global-route overflow              7,013
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target**. The sign-off command
passes, but:

* global routing ends with 7,013 of overflow, above release 1.3's 6,044,
  which release 2.0 was not to exceed (``signoff/pending``); detailed
  routing ends clean. Its cause, ten draws of the placer in this flow
  (5,506 to 9,980) and in release 1.3's (4,236 to 9,181, its 6,044 the
  fourth lowest), and thirteen trials that did not bring the flow's draw to
  6,044 with timing held are in ``runs/overflow_release20.rst``;
* SRAM timing remains an estimate from a typical-only view.

Release 1.4
-----------

Release 1.4 is the first functional change after release 1.3, made in
metal alone on release 1.3's base layers. It is built from commit
``7c3a781``, on a clean checkout of which the sign-off run of record of both
levels was made (``runs/signoff_release14.rst``), and the commits after it
add only run records and documents. ``7c3a781`` adds to the design inputs of
commit ``6ecee30``, on which a first run of record passed with the same
results, the writing of the changed block's views in its change stage. The changed block is the level
``pnm_echo_eco1``; the level ``pnm_echo`` is release 1.3 as released, and
``make`` still rebuilds its base, which matches the committed digest.

What changed
~~~~~~~~~~~~

* ``LEAK`` resets to 3, where it reset to 2. The first symbol after a core
  reset still writes the snapshot directly, so the new value first acts on
  the second symbol. Write 2 to ``LEAK`` for the earlier average.
* Status flag bit 5 reports an error or a lost reply since the last
  status. An error reply of any code and the packet link's flush after a
  host reset set it, a status reply reads it and clears it when it is
  written to the outbound FIFO, and a core reset clears it. After power-up
  it reads 1 in the first status reply (Interface specification, section
  Resets).
* The change uses 12 spare cells of two ``core_clk`` groups beside the host
  interface (``spare_47`` and ``spare_56``) and reroutes 24 nets on met1
  to met4. No cell is added, removed, moved or resized, and the clock
  tree, pins, via4, met5 and every layer below mcon are those of release
  1.3 (``runs/eco1.rst``).
* The RTL, model and bench of the change are one patch, ``eco/eco1.patch``,
  applied to a copy of the sources by ``make eco1_sources``; the RTL of
  ``pnm_echo`` is unchanged.
* ``eco/base_masks.record`` holds the kit's version and per-tile hashes of
  every GDS layer below mcon of release 1.3, and ``make check_masks``
  compares a changed GDS with it.
* The spare check reads a change list (``SPARES_CHANGE_LIST``). The
  sign-off's frozen check of the change excepts, by name, the 20 nets whose
  only li1 differences are contacts inside their pins' li1.
* The hand-off views come from the changed block. The abstract is that of
  release 1.3; the timing models moved by at most 0.016 ns on any port
  arc.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it. The figures of ``pnm_echo`` are those of release 1.3.

=================================  ==========================================
Item                               Result (``pnm_echo_eco1``)
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS for both levels, 30 checks
                                   passed each
``--release``                      SIGNOFF PASS for both levels
own checks of the same run         all PASS for both levels, the mask
                                   comparison, li1 landings and the spare
                                   check with the change list included
setup and hold slack               +0.578 ns and +0.074 ns, worst of both
                                   modes at three corners
new paths through the change       +2.367 ns setup at ss_100C_1v60, +0.298 ns
                                   hold at ff_n40C_1v95
power on the workload              94.3 mW
core clock insertion and skew      2.866 ns and 0.289 ns at ss_100C_1v60
cells added, removed, moved,       0, 0, 0, 0
resized
nets rerouted                      24
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target** of the specification. Both
levels pass the sign-off command, but global routing of the base ends with
6,044 of overflow (``signoff/pending``), which the change inherits. SRAM
timing remains an estimate from a typical-only view.

Release 1.3
-----------

Release 1.3 of ``pnm_echo`` is built from commit ``c4003f3``, on a clean
checkout of which the sign-off run of record was made
(``runs/signoff_release13.rst``). ``c4003f3`` adds to the design inputs of
commit ``24828d2`` the recorded sign-off figures (``runs/signoff.csv``,
commit ``b86acff``), run records and a fix to the equivalence check's copy
of the placed database, and the commits after it add only run records and
documents. The RTL is
that of release 1.0 (commit ``28f549b``). This release makes the layout
the base for metal-only changes.

What changed
~~~~~~~~~~~~

* The layout carries 83 spare groups (73 on ``core_clk``, 10 on
  ``host_clk``) of 15 cells each from the approved list: two scan flops
  (reset and set), two inverters, two NAND and two NOR gates, an AND-OR and
  an OR-AND gate, an XNOR, a mux, a strong buffer, a diode and a tie cell,
  13,812 um2 or 2.88% of the standard-cell area (``doc/plan.rst``, section
  Spare cells). Every standard cell has a whole group within 141.2 um,
  every register one of its own clock domain within 140.6 um.
* The spare stage places the groups after the first global placement,
  places the logic again around them, and then adds groups where that
  placement moved registers out of reach of their own domain
  (``runs/spare_cells.rst``). Combinational spares, diodes, ties and tie
  nets are dont_touch; the spare flops are fixed, in their domain's chains
  and on ungated leaves.
* ``make check_spares`` checks the groups on the routed block (places,
  masters, ties through mcon and met1, chains, clocks, use and reach by
  domain), and ``make signoff`` runs it (``runs/spare_check.rst``).
* ``eco/base_layers.digest`` and ``tools/base_versions.txt`` record the base
  layers of this release; ``make check_base`` compares a rebuilt base with
  them, and ``make signoff`` runs it (``runs/base_digest.rst``).
* The metal-only change stage (``make metal_change``) makes and breaks
  connections on named spares, routes only the nets it touches, and moves
  no instance; it was rehearsed on a scratch copy of this release
  (``runs/metal_change_rehearsal.rst``), which is not released.
* The clock tree nodes sit where the way to their farthest root is
  shortest; the routed balance pads 580 of 646 roots. The core clock
  insertion is 2.864 ns with 0.287 ns of skew at ss_100C_1v60.
* The repair at global routing keeps 0.2 ns of setup in hand (0.0
  before), since the sign-off's extraction has read up to 0.14 ns less
  slack than the flow's.
* Global routing overflows by 6,044, against 11,290 in release 1.2.
* The gate copy check compares a rebuilt enable cell by its Liberty
  function and its inputs' sources (``runs/gate_copies.rst``).
* The equivalence check's copy of the placed database lifts dont_touch,
  so that it can drop the spare diodes as it drops every diode.

Figures
~~~~~~~

From the run of record, made in a checkout with the locked limits beside
it:

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed
lock                               PASS, 2 of 2 items
own checks of the same run         all PASS, spare and base checks included
setup and hold slack               +0.579 ns and +0.074 ns, worst of both
                                   modes at three corners
die                                2,271.94 x 1,632 um
power on the workload              94.3 mW, 18.0 mW of it in the clock tree
static IR drop                     0.368% at most
core clock insertion and skew      2.864 ns and 0.287 ns at ss_100C_1v60
mutants at the release             27 of 30, 19 of 20
abstract check                     PASS, port slacks within 0.008 ns
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target** of the specification. The
sign-off command passes, but one of the project's own targets is missed and
stands in ``signoff/pending``: global routing ends with 6,044 of overflow,
so the routed stages run with ``ALLOW_CONGESTION=1``; detailed routing, DRC
and LVS are clean. SRAM timing remains an estimate from a typical-only
view. In the change rehearsal the sign-off's frozen check failed on its
li1 item, on the li1 of new contacts that an own check found inside their
pins; a release with a metal-only change must settle that item.

Release 1.2
-----------

Release 1.2 of ``pnm_echo`` is built from commit ``a92469e``, on a
clean checkout of which the sign-off run of record was made. Its design
inputs are those of commit ``fe8b9c6``; ``a92469e`` adds the recorded
sign-off figures (``runs/signoff.csv``) and takes the insertion item off
``signoff/pending``, and the commits after it add only run records and
documents. The RTL is
that of release 1.0 (commit ``28f549b``); this release changes the layout of
the clock tree and adds checks.

What changed
~~~~~~~~~~~~

* Each clock gate copy and each stand-in drives one leaf buffer at the
  centre of its cluster, in place of two or three levels from the tree
  builder; clusters hold at most 24 pins within 200 um (525 copies). The
  clock tree stage lists the local depth of every root and stops above two
  levels.
* H-tree nodes, tile drivers and leaves that pass more than their slew aim
  (0.35 ns and 0.18 ns) share their loads with a second cell of their kind.
* Pads are counted on global routes of the tree, each at its own delay, and
  only for roots more than 0.30 ns before the latest root without pads.
  The routed balance lists every root and fails if a padded root ends later
  than the latest unpadded one. The routed latest sink came within
  0.011 ns of the tree stage's estimate.
* The core clock insertion fell from 3.637 to 2.853 ns at ss_100C_1v60,
  with 0.287 ns of skew; 410 pads against 533, and 14.6 mW of clock power
  against 16.8 mW (``runs/clock_leaves.rst``).
* ``make check_gate_copies`` traces the clock, enable and test enable of
  every gate copy in the routed netlist to its gate's sources, and ``make
  signoff`` runs it (``runs/gate_copies.rst``).
* The taps are fixed (FIRM) from the floorplan on, and the routed balance
  frees only the cells that it locked; in release 1.1 it freed the taps and
  the routed repair moved two of them. The floorplan check fails a tap that
  is not fixed and any row site over 15 um from a tap
  (``runs/row_ends.rst``).
* The wire-estimate script, which calls a command of the place-and-route
  tool's own, moved to ``tools/``.

Figures
~~~~~~~

From the run of record (``runs/signoff_release12.rst``), made in a checkout
with the locked limits beside it:

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed
lock                               PASS, 2 of 2 items
setup and hold slack               +0.667 ns and +0.089 ns, worst of both
                                   modes at three corners
die                                2,271.94 x 1,632 um
power on the workload              90.7 mW, 14.6 mW of it in the clock tree
static IR drop                     0.36% at most
core clock insertion and skew      2.853 ns and 0.287 ns at ss_100C_1v60
mutants at the release             27 of 30, 19 of 20
abstract check                     PASS, port slacks within 0.016 ns
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target** of the specification. The
sign-off command passes, but one of the project's own targets is missed and
stands in ``signoff/pending``: global routing ends with 11,290 of overflow,
so the routed stages run with ``ALLOW_CONGESTION=1``; detailed routing, DRC
and LVS are clean. SRAM timing remains an estimate from a typical-only
view.

Release 1.1
-----------

Release 1.1 of ``pnm_echo`` is built from commit ``2cb3ae9``, on a clean
checkout of which the sign-off run of record was made. Its design inputs
(RTL, constraints, flow and settings) are those of commit ``d98de6d``;
``2cb3ae9`` adds the recorded sign-off figures (``runs/signoff.csv``), and
the commits after it add only the run records, this document, the
integration guide and the README. The RTL is that of release 1.0 (commit
``28f549b``); this release changes the layout of the clock tree and adds
checks and records.

What changed
~~~~~~~~~~~~

* Each clock gate is copied once for each placement cluster of its
  registers (357 gates in place of 11), so that the gated trees stay
  local, and an H-tree of ``clkinv_16`` carries the core clock from the
  pin to them. A routed stage counts the balance pads again on the
  extracted wires (``runs/clock_clones.rst``). The core clock insertion fell
  from 4.673 to 3.637 ns at ss_100C_1v60, with 0.316 ns of skew.
* The equivalence check starts from a reset of both clock domains, because
  the gate copies' latches have no partner in the RTL.
* ``make sram_slew`` reports the worst slew at the SRAM inputs of a sign-off
  run at each corner (``runs/sram_slew.rst``).
* The abstract check's test top has constraints and a hold repair of its
  own and must meet setup and hold itself (``runs/abstract_check.rst``).
* Release 1.0 is now named by its commit; the repository carries no tags.

Figures
~~~~~~~

From the run of record (``runs/signoff_release11.rst``), made in a checkout
with the locked limits beside it:

=================================  ==========================================
Item                               Result
=================================  ==========================================
``make signoff``, sign-off         SIGNOFF PASS, 30 checks passed
``--release``                      SIGNOFF PASS, 30 checks passed
lock                               PASS, 2 of 2 items
setup and hold slack               +0.493 ns and +0.067 ns, worst of both
                                   modes at three corners
die                                2,271.94 x 1,632 um
power on the workload              92.9 mW, 16.8 mW of it in the clock tree
static IR drop                     0.36% at most
core clock insertion and skew      3.637 ns and 0.316 ns at ss_100C_1v60
abstract check                     PASS, port slacks within 0.009 ns
=================================  ==========================================

Open items
~~~~~~~~~~

The block is **not signed off at every target** of the specification. The
sign-off command passes, but two of the project's own targets are missed
and stand in ``signoff/pending``:

* core clock insertion is 3.637 ns against 3.5 ns; six distribution
  structures were tried in ten runs, and the H-tree's own stages take
  2.0 ns on routed wires against the plan's 1.6 ns
  (``runs/clock_clones.rst``);
* global routing ends with 10,981 of overflow, so the routed stages run with
  ``ALLOW_CONGESTION=1``; detailed routing, DRC and LVS are clean.

The copies of the clock gates and the balance pads cost 7.4 mW of clock
power and 4% of cell area over release 1.0. SRAM timing remains an
estimate from a typical-only view.

Release 1.0
-----------

Release 1.0 of ``pnm_echo`` is commit ``e34c881``. Its design inputs
(RTL, constraints, flow and settings) are those of commit ``1f839eb``, from
a clean checkout of which the sign-off run of record was made; the later
commits up to ``e34c881`` add only the run records, this document, the
integration guide, the tool notes and the README.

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
