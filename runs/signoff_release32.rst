Sign-off run of record of release 3.2
=====================================

The run of record is ``make signoff`` on a clean clone of commit
``65e9702``, placed beside the locked limits so that the lock check reads
them, with an empty ``build/`` linked to a new folder, 8 threads. It
rebuilt the block from the RTL (synthesis to the routed repair), ran the
whole sign-off and the own checks beside it, and from release 3.2 wrote the
hand-off views and ran the abstract check, in 19.2 minutes; ``make``
ended with status 0. The release run, ``signoff run
signoff/pnm_echo.toml --release --out build/signoff/release``, then read
the same build.

Its routed DEF is byte for byte that of the main checkout's ``make
signoff`` build of ``e605d4b``, whose design inputs are the same
(``65e9702`` adds two fixes of the reset endpoint check, the spare change
fault test's net name for the new base, and the records written from that
build: ``signoff run --record``, SIGNOFF PASS, 29 checks, the record check
not applicable while it records; the base digest; the mask record; the
rehearsal list)::

   d43cd873b5012e8bace488f65095709756d5c49a7e4219c7580c73816eb44bc7  build/pnm_echo/11_eco.def

The layout came from release 3.2's RTL (``rtl_release32.rst``) after two
pilot runs (``runs.rst``, rows pilot32-1 and pilot32-2). A first clean-clone
run, on ``2120a84``, built the same DEF and passed the sign-off (SIGNOFF
PASS, 30 checks, record 16 of 16) and every own check but one: the reset
endpoint check stopped with a Tcl error on its own line for an antenna
diode (``can't read "pin(antenna)"``), so ``make`` ended with status 2.
``65e9702`` mends that line, and the run below is the second clean-clone
run.

Verdicts
--------

::

   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make signoff)
   SIGNOFF PASS pnm_echo: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   RESET ENDS PASS
   ABSTRACT CHECK PASS

All three goals of ``signoff/pnm_echo.toml`` pass: the period of 11.111 ns
(SIGNOFF PASS in ``func`` and ``shift`` at ss, typical and ff), 78.99 mW
against 84.0 mW and 11.84 mW in the clock network against 14.0 mW. The
record check passed its 16 items against the new ``runs/signoff.csv``. The
bench passed its 16 items on the locked bench. Mutants: 28 of 30 and 20 of
20 in the ordinary run (survivors 8 and 26), 28 of 30 with two more proved
equivalent (16 and 30) and 19 of 20 at the release (survivors 8, 26 and
96; ``mutant_survivors.rst``, section Release 3.2's RTL). Coverage at the
release, by the design's own bench alone: 97.8% of lines and 97.2% of
branches. The
release run's pending list held no row on bench, coverage, mutants or
gatesim: ``signoff/pending`` holds the overflow row alone.

Own checks of the run of record, and of the main checkout's build of the
same DEF (main):

=================================  =========================================
Check                              Result
=================================  =========================================
floorplan (start) (main)           PASS, 44.76% after the scan swap, 46.13%
                                   with the spares, regions at most 52.9%
floorplan (routed)                 PASS, routed utilization 52.96%
cell audit                         PASS, no instance off the approved list
hold buffers                       PASS, 508 buffers, 0.52% of the cell area
clock tree, routed                 PASS: registers insertion 2.851 ns, skew
                                   0.442 ns, derated spread 0.607 ns; SRAM
                                   clock pins 2.416 to 2.614 ns, skew
                                   0.198 ns
reset ports in scan mode           RESET ENDS PASS: ``core_rst_n`` 439
                                   endpoints (428 ``RESET_B``, 11 ``SET_B``),
                                   ``host_rst_n`` 105 (100 ``RESET_B``, 4
                                   ``SET_B``, one antenna diode)
scan shift                         SCAN SHIFT PASS, 16 chains
four-state reset, RTL and routed   RESET X PASS, both
netlist
gate copies                        GATE COPIES PASS
equivalence, routed against RTL    EQUIVALENT in 12 s (41,870 instances,
                                   115 diodes dropped)
functional mode against release    ``make equivalence_rtl``: EQUIVALENT with
3.1's RTL (main)                   ``scan_mode`` and ``scan_en`` low; with
                                   ``scan_mode`` free NOT EQUIVALENT at the
                                   three changed registers' data inputs
spares                             SPARES PASS; reach 148.6 um (any cell),
                                   147.5 um (core_clk), 135.1 um
                                   (host_clk), limit 150; 71 groups,
                                   11,815 um2, 2.58% of the cell area
                                   (band 1.2 to 2.8%)
base layers                        BASE LAYERS PASS against the new digest
masks                              MASKS PASS against the new record
views and abstract check           ABSTRACT CHECK PASS: pins match, the test
                                   top without a setup or hold miss in six
                                   runs, every port slack within 0.007 ns
                                   (``abstract_check.rst``, section Release
                                   3.2)
metal-change rehearsal (main)      routing, antenna, equivalence PASS;
                                   frozen fails on li1 alone (8 changes at
                                   the new contacts), LI1 LANDINGS PASS
spare check on bad inputs (main)   ``make check_spare_faults`` status 0, the
                                   narrowed band (1.2 to 2.57%) failing;
                                   ``make spare_change_faults`` status 0,
                                   with the test change's reset net named
                                   for release 3.2's base (``7ffa730``)
other fault tests (main)           ``make bound_faults``: BOUND FAULT TESTS
                                   PASS; ``make base_digest_test``: BASE
                                   DIGEST TESTS PASS; ``make
                                   check_clock_tree_fault``: the check fails
                                   (skew 1.412 ns), as it must; ``make
                                   gate_copy_faults``: GATE COPY TESTS PASS
clock-gating checks (main)         ``make gate_checks``: GATE CHECKS PASS;
                                   ``make port_gate_slacks``: PORT GATE
                                   SLACKS PASS
SRAM input slew (main)             SRAM SLEW PASS
mask record test (main)            ``make mask_record_test``: MASK RECORD
                                   TESTS PASS, 791 s
port edge runs                     ``make port_edge``: both runs BENCH PASS
=================================  =========================================

Figures
-------

==============================  =========================================
Figure                          Run of record
==============================  =========================================
period                          11.111 ns (goal 11.111; limit 12.5)
setup slack, worst              +0.713 ns (func, ss_100C_1v60)
hold slack, worst               +0.063 ns (func and shift, ff_n40C_1v95)
setup slack, shift mode         +2.969 ns (ss_100C_1v60)
die area                        3,707,806 um2 (limit 3,707,904)
synthesized cells               33,003, 6,639 registers
placed cells                    41,976, cell area 457,261 um2
power on the workload           78.99 mW (goal 84.0), 11.84 mW of it in the
                                clock network (goal 14.0)
static IR drop                  0.376% at most (6.8 mV)
router violations, DRC          0, 0
wire length                     3.15 m
clock, sign-off's figures       mean arrival 2.777 ns, spread 0.483 ns at
                                the registers (ss_100C_1v60); clock-pin
                                slew 126.4 ps at tt_025C_1v80 (limit 150,
                                aim 142.5)
port skew                       0.183 ns on core_clk (limit 0.5)
snapshot to echo list           24,692 cycles on the workload at 11.111 ns
coverage                        97.8% lines, 97.4% branches
global-route overflow           9,989 (open, ``signoff/pending``)
excepted endpoints              2,016 (release 3.1: 1,982)
==============================  =========================================

Release 3.1 read +0.428 and +0.059 ns, 78.58 mW with 11.73 mW in the clock
network, 42,491 placed cells and 460,749 um2. The excepted endpoints grew
by 34: in each ``func`` session ten ``core_clk`` endpoints more lie under
the host-to-core crossing bound, ``u_host.tbl_addr[0]`` to ``[8]`` and
``u_host.tbl_we``, whose worst path now starts at the inbound FIFO's
storage (``u_fifo_in.mem[1][31]``) in this synthesis; the crossings check
passes them under the FIFO storage's qualified entry.

The worst setup path at ss_100C_1v60 in ``func`` runs inside capture's
reciprocal, from ``u_capture.energy_q[7]`` to ``u_capture.u_recip.seed_q[4]``
(+0.713 ns). The worst hold is the stream input ``dmd_data[36]`` into
capture's input register, +0.063 ns at ff_n40C_1v95, against the mean
register arrival.

Global routing
--------------

The flow's global route, after the stage's repairs, ended with 9,989 of
overflow (the router's own lines are in
``tools/global_route_release32.txt``); the map is
``release32_congestion.png``. The routed repair ended at +0.562 ns setup
and +0.077 ns hold on its own extraction, with nothing left to repair.

Not run or left open
--------------------

- Global-route overflow, 9,989 against an aim of zero, stays in
  ``signoff/pending``.
- SRAM paths rest on the macro's typical-only view with a 10% derate.
- The metal-change rehearsal's frozen check fails on li1 alone, as
  before; the own landing check passes.
- ``make port_bounds`` and ``make hand_mutants`` were not run again: the
  functional RTL did not change (``make equivalence_rtl``).

Run on ``7949d0f``: the seed table case and the core reset sweep
-----------------------------------------------------------------

``7949d0f`` adds tests and changes no RTL, constraint or flow file: the
reciprocal case played by the shortfirst run, the core reset sweep bench
with ``make core_reset_sweep``, and two ``[[fault]]`` entries of the
sign-off configuration (``tb/README.rst``, sections Seed table and Core
reset sweep; ``mutant_survivors.rst``, section Seed table and fetch wait
faults). ``make signoff`` was run on a clean clone of it, placed and linked
as above, 8 threads, in 21.3 minutes; ``make`` ended with status 0. The
release run then read the same build in 13.8 minutes.

The routed DEF is again ``d43cd873b5012e8b...``, byte for byte the one
above, so every layout figure of this record stands: setup +0.713 ns, hold
+0.063 ns, 78.99 mW with 11.84 mW in the clock network, clock-pin slew
126.4 ps, IR drop 0.376%, spare reach 148.6, 147.5 and 135.1 um, and every
port slack of the abstract check within 0.007 ns of the block's
(``dmd_ready`` hold, 2.919 against 2.926 ns).

::

   SIGNOFF PASS pnm_echo: 31 passed; not applicable: frozen, rebuilt, levels   (make signoff)
   SIGNOFF PASS pnm_echo: 31 passed; not applicable: frozen, rebuilt, levels   (--release)
   PASS  faults       2 of 2 items passed, 37 s
   RESET ENDS PASS
   SPARES PASS
   ABSTRACT CHECK PASS

The faults check, not applicable before, now judges its two entries in
both runs:

::

   seed_20_plus_1       caught by bench:run/test=case,case=shortfirst,then=reciprocal: BENCH FAIL,
                        after: ERROR 279313.0 ns: outbound word 18 is 07c93fa4, expected 07ce005c
   fetch_wait_no_reset  the command exited with 2 and printed 'after core reset'

The bench passed its 16 items with the shortfirst run playing the
reciprocal case. Mutants and coverage are as on ``65e9702``: 28 of 30 and
20 of 20 in the ordinary run (survivors 8 and 26); 28 of 30 with 16 and 30
proved equivalent and 19 of 20 at the release (survivors 8, 26 and 96);
97.8% of lines and 97.2% of branches by the design's own bench alone
(97.4% of branches with the extra benches in the ordinary run). The record
check passed its 16 items against ``runs/signoff.csv``, which was not
written again. The pending list holds the overflow row alone.
