Design review
=============

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case. The plan was changed as shown, and no requirement was eased.
A second review of the plan added the cases D1 to D5, and a review of
the spare cell section before release 1.3 the cases R12 to R16, and a review
of the first metal-only change before release 1.4 the cases R17 to R21,
a review of the plan of release 2.0 the cases R22 to R24, a review of
the plan of release 2.1 the cases R25 to R29, and two readings of the
plan of release 2.2 the cases R30 to R34, and two readings of the plan of
release 3.0 the cases R35 to R39. The last column names
the testbench run (its plusargs in ``design.json``), assertion or layout
run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lanes, crossbar, transform control and peak search (about
       0.31 mm2) were placed in a cross of about 0.33 mm2, far above what
       routes on met1 to met4, while the upper region stayed nearly empty.
     - high
     - Channels sized from their content, no region above 55% at the
       start; peak search moved to the channel between rows 2 and 3.
     - Region densities in the floorplan check (``make check_floorplan``)
       at every placement; the closure runs of ``runs/closure.rst``, the
       last of which (closure-8) starts every region at or under 55% and
       routes clean, with global-route overflow still open.
   * - R2
     - A core reset during a 257-word kernel load makes the host's next
       word look like a header; a core reset during a report joins the cut
       report to the next packet.
     - high
     - One inside-packet bit per direction in the host domain, reset only
       by ``host_rst_n``; after a core-reset flush, inbound words are
       dropped through ``pkt_in_last`` and a cut report is closed with one
       abort word.
     - Run ``+test=core_reset +case=phases``: core reset in mid table
       load at five phases and in mid report, each followed by traffic
       that must arrive exactly; ``+test=both_reset +case=phases``.
   * - R3
     - After a core reset a short first symbol leaves bins unwritten, and a
       start can arrive before any symbol.
     - medium
     - The snapshot is cleared after a core reset, and a start waits for
       one whole symbol.
     - Run ``+test=case +case=shortfirst +then=reciprocal``.
   * - R4
     - Back-to-back symbols of 4,089 to 4,095 subcarriers make a snapshot
       read meet a write on one bank.
     - medium
     - Reads own port 0; a write that meets a read waits in a two-entry
       buffer that forwards to a read of the same bin.
     - Run ``+test=case +case=backtoback`` against the model; assertion in
       ``capture`` that no bank sees a read and a write in one cycle.
   * - R5
     - A host reset just before a core edge while the core pops the
       inbound FIFO lets the table address step without its write.
     - medium
     - The other domain's reset reaches each FIFO side through a
       synchronizer; pointers are held at zero until each side has seen
       the other's reset end.
     - Runs ``+test=core_reset +case=phases`` and
       ``+test=host_reset +case=phases``: each reset at five phases of the
       other clock, in mid table load and in mid report.
   * - R6
     - A table reload after an accepted start is partly used by the job; a
       host reset in mid reload leaves the loaded flag set.
     - medium
     - Busy from an accepted start to the job's last report word; loads
       and starts held at their first word while busy; a loaded flag is
       cleared by a load's first data word and set by its last.
     - Run ``+test=reload +case=reload``: old tables used exactly, and a
       refused start after a host reset in mid reload.
   * - R7
     - The outline was sized before the scan swap, so the first placement
       starts near 49% against 45%.
     - medium
     - Starting utilization counts the area after the swap.
     - Floorplan check: utilization after the swap against 45%, 45.05%
       on the frozen outline in closure-8 (``runs/closure.rst``).
   * - R8
     - An echo at 100.5 taps is reported 3.9 dB low and 90 degrees off,
       because the unnormalized centre tap was never stored.
     - medium
     - The centre word of each kernel phase holds that phase's gain and
       angle correction, applied after the CORDIC.
     - Run ``+test=case +case=phases``: one echo at each of the eight
       phases, bit for bit against the model; the model's self-test against
       the analytic amplitude and phase.
   * - R9
     - Cells in the edge strips beside the macros meet no met4 strap.
     - low
     - met4 straps in the edge strips too.
     - Unconnected-supply check of the flow; sign-off grid check, which
       passes in the sign-off run of record (``runs/signoff_closure.rst``).
   * - R10
     - Pin sides were misstated for the working banks, ``u_coef`` and
       ``u_snap0``.
     - low
     - ``u_snap0`` and ``u_coef`` turned to R180; registers beside the
       real pins. The closure found three more: ``u_work1`` and
       ``u_work2`` faced their read ports away from the lanes and
       ``u_snap1`` and ``u_snap2`` put port 0 into the south strip; they
       are now MX, MY, MX and MX.
     - Floorplan check of macro orientation; closure-2 and closure-4 in
       ``runs/closure.rst``; SRAM paths timed in the sign-off run of
       record.
   * - R11
     - The clock trunk's target, the centre of the core, lies inside
       ``u_work2``.
     - low
     - Root point at the cross of the working cluster; insertion derived
       from the longest path. The closure moved the root to the pin, since
       the tree is balanced to its longest branch. Release 1.1 copies each
       clock gate by placement cluster and drives the copies from an H-tree
       of ``clkinv_16`` whose root sits on the pin's line at the middle of
       the core. Release 1.2 gives each copy one leaf buffer, splits the
       H-tree's heavy nodes and pads only roots outside a 0.30 ns window.
     - Insertion and skew script at the slow corner; clones-1 to clones-10
       in ``runs/clock_clones.rst``, leaves-1 to leaves-3 in
       ``runs/clock_leaves.rst``, and the release 1.2 run of record in
       ``runs/signoff_release12.rst`` (``make signoff`` on commit
       ``a92469e``), where the insertion is 2.853 ns against 3.5 ns,
       with 0.287 ns of skew.
   * - R12
     - A spare ``sdfrtp_2`` in a chain with its clock tied never captures
       in shift, so every bit behind it reaches ``scan_out`` as its
       power-up value, and its data and test inputs become unconstrained
       endpoints.
     - high
     - Spare flops sit in their domain's chains on an ungated leaf of
       their domain's tree from the start, set and reset tied inactive;
       no spare flop has a tied clock.
     - The scan shift simulation through all 16 chains with the 166 spare
       flops in (6,924 flops) and the stitch stage's stop on a gap in the
       constraints, in the release 1.3 run of record
       (``runs/signoff_release13.rst``).
   * - R13
     - A correctly stitched spare ``sdfstp_2`` drives the next flop's
       ``SCD`` and has its ``SCD``, ``SCE``, ``CLK`` and ``SET_B`` driven, so
       a check that wants every spare input tied and every output open
       fails every spare flop.
     - medium
     - The tie and open-output rules apply to combinational spares, diodes
       and ties; a spare flop may be connected only in its chain and its
       tree, ``Q`` only to the next chain element or ``scan_out``.
     - The spare check passing on the release 1.3 run of record and
       failing on a spare flop whose ``Q`` drives logic
       (``runs/spare_check.rst``).
   * - R14
     - Spare flops marked ``dont_touch`` before stitching make the
       database refuse their chain connections, and the tree builder stops
       on them.
     - medium
     - Only combinational spares, diodes and ties are ``dont_touch``;
       spare flops are fixed, and the spare check catches a move or a
       change of master.
     - The release 1.3 flow log through stitching and the clock stages
       (``runs/spare_cells.rst``), and the spare check failing on a moved
       spare flop (``runs/spare_check.rst``).
   * - R15
     - A later make rebuilds the released base with different fill or
       placement, and a metal-only change judged against that rebuild fits
       a base that was never made.
     - high
     - Release 1.3 commits a digest of its base layers and its tools'
       versions; the change stage stops unless the rebuilt base matches.
     - The base check passing on a rebuild of release 1.3 and failing on a
       base with one fill cell moved (``runs/base_digest.rst``).
   * - R16
     - Reach counted over any group lets the north strip's ``host_clk``
       group serve its ``core_clk`` registers, so a later change finds no
       ``core_clk`` spare flop in reach.
     - medium
     - Reach is measured by domain: every ``core_clk`` register has a
       ``core_clk`` group within about 150 um, every ``host_clk`` register a
       ``host_clk`` group.
     - The spare check's reach report by domain on the release 1.3 run of
       record, failing on a layout with the north strip's ``core_clk``
       spares removed (``runs/spare_check.rst``); the same check failed
       spares-4r on 51 north strip registers, which the spare stage's
       second cover fixed in spares-6 (``runs/spare_cells.rst``).
   * - R17
     - Changing the capture unit's reset value of the leak too, with a
       bench written from "a symbol after a core reset averages with
       L = 3", fails against the model: beats before the first ``first``
       are ignored, the first symbol writes H directly and every later
       symbol loads its leak from ``LEAK``, so the capture unit's reset
       value is never read, and changing it costs a spare flop and a mux
       in the column channel for nothing.
     - high
     - Only the host interface's ``LEAK`` register changes. The first
       symbol after a core reset writes H, the next one averages with
       L = 3.
     - Release 1.4's run ``+test=case +case=threshold +then=leak``: after
       a core reset with no ``LEAK`` write, symbols A and B give H_A, then
       H_A + ((H_B - H_A) >> 3) bit for bit, and a ``LEAK`` write of 2
       restores the old average from the next first symbol; the case's
       generator asserts that every other reset value changes the reports
       (``runs/eco1.rst``).
   * - R18
     - A set-type spare that takes over ``LEAK`` bit 0 while the base flop
       of that name stays with reset 0 leaves equivalence pairing the
       reference's register of that name, reset 1, with the base flop, and
       no partner for the spare.
     - high
     - The patched RTL is written in the layout's form. ``LEAK`` bit 0
       keeps its register, name, reset and hold path and stores the bit
       inverted, with one spare inverter on the loaded value and one after
       the output. No spare flop is used for it.
     - Equivalence of the changed netlist with the patched RTL, in the
       sign-off run's equiv and rtl checks and the own check, all with no
       unproved point; the list was first tried on a scratch copy with
       ``--only equiv,rtl,frozen`` (``runs/eco1.rst``).
   * - R19
     - Storing the flag as it stands when a reply is formed needs a bit 5
       of the reply register and a second register, while a group holds
       one reset-type spare flop.
     - high
     - One new register, the flag, on one reset-type spare. Bit 5 of the
       outbound word comes from the flag while a status reply is in the
       slot, which equals the flag at forming because no word is taken
       while the slot is full. The base's reply register does keep its
       bit 21, as a register that holds 0, because synthesis keeps every
       register of the text; it is left in place with its scan and hold
       loads.
     - Equivalence as for R18; release 1.4's run ``+test=packets
       +case=lostreply``: an error, two status requests with
       ``pkt_out_ready`` held low, bit 5 reading 1, then 0, for one to ten
       errors held in the outbound FIFO.
   * - R20
     - An error sets the flag, a status reply is written to the outbound
       FIFO and clears it, then a host reset flushes both replies: the
       host never sees the error and the next status reads 0.
     - medium
     - The packet link's flush that a host reset causes also sets the
       flag, so bit 5 means an error or a lost reply since the last
       status; the specification says so.
     - Release 1.4's run ``+test=packets +case=lostreply``: a host reset
       0 to 14 ``host_clk`` cycles after a status request, with both
       outcomes (reply lost and reply sent) seen, and bit 5 reading 1
       after the reset.
   * - R21
     - A kit update between releases changes one cell's li1 pin. The
       digest (names, masters, places, met5, via4, grid) still matches, an
       XOR compares two rebuilds, and the landing check reads the new LEF,
       so everything passes while a new contact lands outside the released
       li1.
     - medium
     - The base gets a mask record, ``eco/base_masks.record``: the kit's
       version and per-tile hashes of every GDS layer below mcon, written
       from the rebuild of release 1.3 that matches its digest. The
       change's GDS is compared with it.
     - ``make check_masks`` passing on the changed block in the release
       1.4 run of record, and ``make mask_record_test`` on copies of the
       changed GDS failing with one li1 rectangle added inside a cell and
       with a cell moved one site (``runs/eco1.rst``).
   * - R22
     - The balance aim of 0.45 ns was said to leave 0.15 ns for OCV and
       for the estimate against extraction, though it was stated on
       extracted wires. With the 5% derate on the part of release 1.3's
       latest and earliest branches below the trunk, the derated spread is
       about 0.67 ns, so a reader who judges skew with OCV finds the aim
       over the 0.6 ns limit.
     - medium
     - Skew is measured as in releases 1.1 to 1.4 (ss, routed and
       extracted, midway between early and late). The 0.45 ns aim is the
       tree stage's, on global routes, and its margin covers the estimate
       against extraction and the routed repair. The own clock tree check
       reports the derated spread beside the skew, and the OCV between
       branches is judged in the sign-off's setup and hold checks.
     - ``make check_clock_tree`` and ``check_clock_tree_fault`` (eight
       extra pads: skew 1.260 ns, derated spread 1.459 ns, FAIL); on
       release 2.0's run of record, the clock tree check's skew and derated
       spread, and the sign-off's setup and hold checks at ss and ff in
       both modes (``runs/signoff_release20.rst``).
   * - R23
     - With the bench locked and one pending row ``*``, a new RTL that
       leaves LEAK resetting to 2 fails the leak case, the failure is
       listed, and the work goes on; a reader takes the row to excuse every
       bench failure. A locked bench also cannot take a better test for a
       mutant that survives on the new RTL.
     - medium
     - No change to the row: it lets a miss be listed while the work goes
       on, and the release bars allow no open row, so release 2.0 ships
       only with every locked case passing. A survivor on the new RTL is
       listed with the case that would catch it, to be added once the
       release unlocks the bench.
     - ``signoff run --release`` on release 2.0's run of record with no
       pending row on bench, coverage, mutants or gatesim; the leak and
       lostreply cases passing on the new RTL and the routed netlist
       (``runs/signoff_release20.rst``); the survivors in
       ``runs/mutant_survivors.rst``.
   * - R24
     - After release 2.0 lands, make signoff on a clean checkout rebuilds
       only ``pnm_echo``; if ``pnm_echo_eco1``'s configuration stayed in
       ``signoff/``, CI's early check of that level would find no database
       and fail.
     - low
     - Release 2.0 is a new mask set with ECO1 in its RTL, so the
       metal-only level has no base in main: its configuration, patch,
       list, make targets and CI steps left main, and the README says how
       release 1.4 is rebuilt from its commit.
     - CI on release 2.0's commit with one level; the README's rebuild
       command for release 1.4, ``git checkout 7c3a781 && make signoff``.
   * - R25
     - The plan offered a new register stage at each write port within the
       8-cycle butterfly bound. The bound is already used (read address
       register 2 cycles after issue, half-cycle read register at 4, the
       lane's stages at 5 to 9, the crossbar's write register at 10), so a
       ninth cycle breaks it, and the stage takes no net off the crossing.
     - high
     - No stage is added and the RTL is unchanged. The existing write
       registers may be bounded beside each bank's port 0 pins, with the
       bank select before them; the budget rates this at no gain in
       crossings.
     - The orient_writes candidate (six draws, up to 1.9 ns of setup lost
       at global routing, no lower overflow) and the budget's count of
       write nets per bank (``runs/floorplan_release21.rst``); the
       equivalence of release 2.1's routed netlist with the unchanged RTL
       and the bench's workload cycle count on its run of record.
   * - R26
     - The cause left out u_coef, whose port 0 lane 0 reads every butterfly
       cycle; in R180 at (3,3) its data sit on the north edge and its
       addresses on the east edge. The east and south strips hold macro
       pins (u_coef's port 0, the tied port 1 pins of u_snap2 and u_snap3,
       clk1 of u_snap0 to u_snap2), so shrinking a strip removes the
       sites of their buffers and tracks that are already short.
     - high
     - u_coef is counted as a two-sided bank in the budget, and u_coef in
       R0 at (3,3) is a candidate. No strip shrinks; the channel widths
       change between the row channels only.
     - The budget's crossing table with u_coef's port 0 and the coef and
       orient_coef candidates' overflow by draw
       (``runs/floorplan_release21.rst``); the floorplan check's channel
       widths.
   * - R27
     - Lane 1 beside lane 0 was a rule while the moves that make room for
       it were optional; the channel between rows 2 and 3 starts near its
       density limit, and earlier bounds without room overflowed or
       stopped at the spare cover.
     - medium
     - The moves' areas are counted and region densities and spare reach
       are read at placement before global routing. Lane 1 bounded beside
       lane 0 after the reciprocal, outbound FIFO and host interface left
       the channel still stopped at the spare cover or pushed lane 0
       south; a capture bound that keeps all other logic north of row 2
       keeps both lanes there.
     - The lane1_recip_host, lane1_recip and lane1_recip_rows candidates
       and the capture candidates with their region densities and spare
       stage outcomes (``runs/floorplan_release21.rst``); ``make
       check_floorplan``'s bound check on the run of record.
   * - R28
     - The budget counted tracks less straps and cells' wiring, and was
       accepted if its hot spots fell where release 2.0's do; the flow
       withholds 20% of met1 and met2 and 10% of met3 and met4 from global
       routing, so a column channel offers fewer tracks than its width
       suggests.
     - medium
     - The budget takes the tracks that the router keeps, on the layers
       of the crossing's direction, from the router's own resource table
       (164 tracks across a 70.84 um column channel), and is compared with
       the overflow of each of release 2.0's hot spots.
     - ``make capacity_budget`` on release 2.0's flow of record: within 25%
       on the two largest hot spots and the east strip, 80% on the column
       channel between columns 1 and 2, the north strip not reproduced
       (``runs/floorplan_release21.rst``).
   * - R29
     - Release 2.0's leaf slew aim of 0.22 ns gave 147.8 ps at the
       typical corner, so the aim of 142.5 ps (5% under the limit) needs
       a new derivation.
     - medium
     - The aim is derived from the worst leaf on extracted wires: 0.21 ns
       read 147.3 ps, its clkbuf_4 leaf at 0.24 ns at the slow corner
       against 0.21 ns on global routes, so 142.5 ps needs 0.20 ns.
       With 0.20 ns a leaf routed round a crowd still read 151.9 ps, so
       the clock balance stage also sizes up any clock driver whose
       register or SRAM clock pins pass 0.22 ns at the slow corner on the
       extracted wires.
     - The sign-off's clock slew figure and the power check on release
       2.1's run of record (``runs/signoff_release21.rst``).
   * - R30
     - The power estimate took each bank's energy an edge from its
       per-instance power, which holds the 4.0 mW that the limits add to
       each SRAM (36.0 mW of 55.44 mW), so every bank read two to four
       times the view's 13.8 pJ an edge and the expected saving came out
       near 35 mW against about 12 mW.
     - medium
     - The fixed 36.0 mW and the leakage are set aside first; the view's
       27.62 pJ a clocked port-cycle, times the cycles counted on the RTL
       workload run, must reproduce the remaining SRAM power; the block
       goal is 78.0 mW against about 74.6 mW expected.
     - ``make port_count`` (design plan, section SRAM clocks gated by
       port); the power check of release 2.2's run of record by group and
       bank against it (``runs/power_release22.rst``).
   * - R31
     - The gate copy fault test's two rebuilt-source cases damaged cells
       that release 2.0's layout happened to rebuild, so on any other
       layout they could be neither made nor dropped and the test failed.
     - medium
     - Each such case first makes its own rebuilt source in its copy of
       the netlist, shows the check passing on it, then damages it; every
       case finds its instances by query.
     - ``make gate_copy_faults`` on release 2.1's layout
       (``runs/gate_copies.rst``) and on the build whose routed DEF
       release 2.2's run of record repeats byte for byte, all 20 cases
       with their verdicts (``runs/signoff_release22.rst``).
   * - R32
     - The plan said the port gates are proved as enables, but the own
       equivalence job runs with the gates not proved as enables, after
       reset; it proves the SRAM clock pins equal as the macros' inputs,
       not that a gated clock is free of glitches.
     - low
     - The plan and the run record say what each equivalence proves;
       glitch freedom rests on the clock-gating setup and hold checks at
       each port gate.
     - ``make equivalence_routed`` on the routed netlist; ``make
       gate_checks`` at placement and the clock-gating checks at the port
       gates in the sign-off's timing reports, quoted in
       ``runs/power_release22.rst``.
   * - R33
     - With a port gated, the SRAM model keeps ``dout`` after a read, so
       a late reader passes the bench; and a group enable trimmed to the
       read-in-flight registers would never set them, since they load in
       the read cycle itself.
     - low
     - The wrapper is the only reader of ``dout``; an assertion holds that
       a read-data register loads only in the cycle after its port's
       read; the group enable stays the selects or a read in flight.
     - ``read_load_check`` in the unit checks, with its bad RTL copies
       (testbench README, section Unit checks); the bench's cases and the
       workload on the RTL and the routed netlist.
   * - R34
     - The capture bound's group is found by instance name and took
       ``u_snap3``'s two port gates, which the clone stage places at their
       pins north of the bound, so the routed floorplan check would find
       two of the bound's cells outside it.
     - medium
     - Port gates join no bound, as clock buffers do not; the floorplan
       check accepts a clock gate of a bound at its own macro's clock pin,
       checks the bounds again on the routed design and each port gate
       within 40 um of its pin.
     - ``make check_floorplan`` and the routed floorplan check on release
       2.2's run of record; ``make bound_faults``: the bound list with
       ``u_snap3``'s gates put back into the capture bound fails at
       placement, and one with the transform's group gate in it fails when
       routed (``runs/signoff_release22.rst``).
   * - R35
     - An added stage in a lane or the kernel subtraction moves the bank
       write a cycle later, where a subtraction window ending on the last
       taps writes a tap in the cycle the next search reads it, a read and
       a write of one address that the macro leaves undefined.
     - high
     - No lane and no subtraction gains a cycle. The lanes are retimed
       inside their stages: the products go to the butterfly in carry-save
       form and the freed stage forms the complex product and the low
       carries.
     - ``bank_collision_check`` in the unit checks, on every working
       bank's macro pins; ``make bank_collision_fault`` shows it passing on
       the RTL and failing on a copy with added lane stages (three: with
       one or two the write slot, timed by the read pipeline, stays clear
       of every read in the bench's cases, and late subtraction writes are
       dropped once the search starts); ``make lane_retiming_check``; the
       bench's cases and workload on the new RTL
       (``runs/signoff_release30.rst``).
   * - R36
     - Added stages were costed in cycles only; the outline is fixed, and
       a cut in every lane multiplier would take the starting utilization
       past the floorplan check's 46.5%.
     - high
     - Each candidate's flops, area and power are counted in the design
       plan before the RTL changes, within one point of utilization and
       the power reserves.
     - The design plan's section Speed grade of release 3.0; the floorplan
       check's starting utilization and region densities and the power
       check's two goals on the run of record
       (``runs/signoff_release30.rst``).
   * - R37
     - Whole-lane bounds were tried in release 2.1 and failed, so release
       2.2's worst path at 11.111 ns had no remedy that works.
     - high
     - A bound on the critical cone alone is tried on release 2.2's RTL on
       six draws and accepted only with spare cover, every region within
       55% and overflow no worse than 9,106.
     - The speed trial's cone bound on six draws, refused
       (``runs/speed_trial.rst``, rows cone30 in ``runs/runs.rst``).
   * - R38
     - One draw measured the margin, but the draws spread more than the
       1.389 ns that the new period takes, and the worst path changes with
       the draw.
     - medium
     - The trial runs six draws, lists each family by its worst draw and
       sets the listing from the measured margin plus the spread; each
       candidate is judged on the same six draws.
     - ``runs/speed_trial.rst``; rows trial30, cone30, synth10, synth20
       and lane30 in ``runs/runs.rst``.
   * - R39
     - A stage that changes a latency seen at the ports fails a locked
       case that cannot be corrected in the release.
     - medium
     - Nothing seen at the ports changes; only the time of the echo
       reports moves with the cycle count.
     - The locked bench's cases on the new RTL and the routed netlist and
       ``signoff run --release`` with no bench row pending
       (``runs/signoff_release30.rst``).
   * - D1
     - Offsets rounded to eighths take nine values, -4/8 to +4/8, but the
       kernel has eight phases; +4/8 wrapped to -4/8 subtracts the mirrored
       kernel and leaves false echoes.
     - high
     - Phases run from -4 to +3; an offset of +4/8 takes tap k + 1 as the
       centre, with its own value as the scale and phase -4.
     - Run ``+test=case +case=phases`` (an echo at 1900.47 taps, reported
       at 1900.5 with phase -4); the model's self-test.
   * - D2
     - The copy starts while the last bins of the symbol are still in the
       capture pipeline, and the write buffer holds only two of them.
     - high
     - At the boundary ``dmd_ready`` falls, the pipeline and the write
       buffer empty before the first copy read, and the held subcarrier
       waits for the end of the copy.
     - Run ``+test=case +case=backtoback``: the copy starts 16
       subcarriers after the release, with the pipeline full.
   * - D3
     - Clearing ``pkt_in_ready`` asynchronously by a core reset near a
       ``host_clk`` edge lets host and block disagree about a transfer.
     - medium
     - The core logic is reset only after ``dmd_ready`` has closed on a
       ``core_clk`` edge and the packet port on a ``host_clk`` edge.
     - Runs ``+test=core_reset +case=phases`` and
       ``+test=both_reset +case=phases``, with the port check that no port
       changes between edges of its own clock.
   * - D4
     - A core reset shorter than a ``host_clk`` period flushes only one
       side of each FIFO.
     - medium
     - Each reset is held as a flush request until the other domain
       acknowledges its flush; both ends of both FIFOs stay closed, with
       pointers at zero, until then.
     - Run ``+test=core_reset +case=phases``: core resets of 12.5 ns and
       3 ns in mid table load and of 12.5 ns in mid report.
   * - D5
     - A threshold written between two starts changes the running job.
     - medium
     - The threshold is copied into the job when a start is accepted.
     - Run ``+test=case +case=threshold``.
