Clock gate copies and the core clock distribution
=================================================

Release 1.0 missed the core clock insertion: 4.673 ns at ss_100C_1v60
against 3.5 ns, with 0.573 ns of skew (``closure.rst``). Its latest branch
ran from the pin through the root tree to one clock gate per enable, and
from each gate through a gated tree of six levels over sinks spread across
1.3 x 1.1 mm. These runs copy the gates by placement cluster and rebuild
the distribution above them.

Every run below started from the detailed placement of the release 1.0 flow
(RTL of commit ``28f549b``) on 8 threads. Insertion and skew are those of
``scripts/check_clock_tree.tcl``: the latest and the spread of the rising
edge's arrival at every register and SRAM clock pin of ``core_clk``, midway
between early and late, at ss_100C_1v60, on placement estimates after the
clock tree stage and on maximum-RC extraction of the routed wires.

Clock gate copies
-----------------

``flow/clone_gates.tcl`` splits each gate's registers at the median of the
longer side of their box until a cluster holds at most 64 pins within a
half-perimeter of 300 um, and gives every cluster a copy of the gate
(``u_cg_fft.u_icg_clone14``, say) with the same clock, enable and test
enable nets, placed at the pin nearest the cluster's centre. Each SRAM
clock pin gets a copy of its own. Detailed placement, repair of the enable
nets for their new fanout and a setup repair follow. The 11 gates became
357 (346 copies), and the placed setup slack was +1.444 ns after the stage
in the run of record. The first runs used clusters of 160 and then 120 pins
within 400 um.

The bounds follow from the leaf stage. A ``clkbuf_16`` drives about 20 to
24 register pins and their wire (0.08 to 0.1 pF) within the slew aim of
0.18 ns at the slow corner, and the tree builder branches in twos below
its first buffer, so more than three leaves cost a third level: with
clusters of up to 120 pins, 30 local trees had three levels and 0.2 ns
more. A mixed cluster of registers and an SRAM clock pin got five levels,
three of them only to delay the registers to the pin.

Distribution
------------

The shared tree above the copies was built in six ways:

===========  ====================================================  ===========  ===========  ==========
Run          Distribution                                          Placed (ns)  Routed (ns)  Difference
===========  ====================================================  ===========  ===========  ==========
clones-1     tree builder over the root net, one call a level      4.57 late    --           --
clones-2     49 region buffers, tree builder above them            4.67 late    --           --
clones-3     own groups of four, centred on their loads,           4.60 late    --           --
             repeaters every 800 um, pads per region
clones-4     binary H-tree of ``clkbuf_16`` from the core's        4.68 late    --           --
             centre
clones-5     binary H-tree of ``clkinv_16``, pads per local        3.292        3.992        +0.700
             root, ``sdlclkp_4``, SRAM pins on copies of their     / 0.216      / 0.426
             own
clones-6     as clones-5, distribution kept from repair, double    3.231        3.992        +0.761
             width and spacing, clock nets above the registers     / 0.219      / 0.306
             on met3 and met4
clones-7     root on the pin's line, four ways a node below it,    3.307        3.628        +0.321
             double spacing only, clusters of 64, pads counted     / 0.221      / 0.369
             again on the routed wires
clones-8     as clones-7, tiles split at 16 roots, two rounds of   3.308        3.623        +0.315
             the routed count                                      / 0.219      / 0.290
clones-9     as clones-8, nodes at the centre of their roots,      3.333        3.608        +0.275
             tiles split at 24                                     / 0.229      / 0.336
clones-10    as clones-9, leaves of up to 24 pins within 120 um    3.321        3.614        +0.293
                                                                   / 0.236      / 0.319
record       as clones-10, ``host_clk`` built on its own, nets     3.326        3.637        +0.311
             named apart from their cells                          / 0.235      / 0.316
===========  ====================================================  ===========  ===========  ==========

Figures are insertion / skew; "late" marks the latest arrival with the
late derate from the clock tree stage's own report, taken before the check
existed. Routed figures of clones-5 and clones-6 are from the detailed
route, those from clones-7 on after the routed count of the pads, and
record is the run of record after its repair stage
(``signoff_release11.rst``). The difference is routed less placed
insertion. The aim of 0.2 ns is not met: the placement estimates read the
clock wires at about 0.14 fF/um, and the extraction at 0.19 to 0.24 fF/um.

clones-1 to clones-3 lost to the number of stages. The tree builder built
the root net as a binary tree of 13 levels with fanout-one chains, and one
of its legs ran 1,666 um east and 881 um back. Own groups of four left the
root 2,191 um from the pin, so seven stages of about 0.45 ns reached the
groups at 3.3 ns. clones-4 reached its tiles at 2.95 ns through eight
stages of ``clkbuf_16``, most of them light (0.04 to 0.1 pF), where the
cell's own delay dominates.

``clkinv_16`` drives 0.2 pF in 0.27 ns at the slow corner against 0.48 ns
for ``clkbuf_16``, in spite of its 38 fF input. The same binary tree of
inverters reached the tiles at 2.1 ns on placement estimates (clones-5).
Four ways a node below the root then took two stages out (clones-7). The
tiles' drivers are inverters where the count of node levels is odd, so
that every gate sees the clock upright.

Every root of a local tree whose sinks the clock reaches early gets
``clkbuf_8`` pads in front of it, one for each 0.22 ns that it is short of
the latest, on placement estimates. clones-5 showed that these were counted
on wires about a third too light: the routed clock nets extracted at
0.19 to 0.24 fF/um against about 0.14 fF/um estimated, and a branch with
three pads became the latest. ``flow/clock_balance.tcl`` now counts the
pads again on the extracted wires of the detailed route, in two rounds of
removing and inserting chains, an incremental route and a detailed route
of the changed nets (about 3 minutes). It cannot bring the latest branch
forward: the insertion is that of the latest root without pads.

The double width of clones-6 raised the capacitance of the long ways
(0.399 pF for the root node against 0.346 pF), and only spacing stayed. The
global router drops the rule on nets through congested gcells (GRT-0273, 22
distribution nets in clones-7). The clock nets are routed first where the
tool layer names the option (``tools/tools.mk``).

``clock_tree_map.png`` (``make clock_picture``) drew the distribution of
this run of record over the macros (it now shows release 1.2's,
``clock_leaves.rst``), each driver joined to its loads by a
straight line: the trunk black, the H-tree's nodes red, the tile drivers
blue and the pads green. The nodes sit in the channels at the centre of
their roots, and the tiles in the north and south strips hang from nodes in
the row channels.

Latest branch
-------------

The latest sink of the run of record is ``u_fft_ctrl.rd_pos[19]``, behind
``u_cg_fft.u_icg_clone11``. Its branch on the extracted wires, midway
between early and late, against the stage budget of the design plan:

============================  ============  =============
Stage                         Budget (ns)   Record (ns)
============================  ============  =============
pin and trunk buffer          0.45          0.475
root node                                   0.484
two levels of four ways                     1.162
tile driver                                 0.380
distribution, in all          1.6           2.026
one balance pad               --            0.301
clock gate                    0.3           0.302
two local levels              0.6           0.534
routed wire                   0.25          in each stage
in all                        3.2           3.637
============================  ============  =============

The distribution spends 2.0 ns where the plan gave it 1.6 ns. Its nodes
drive 0.39 to 0.51 pF each and pass slews of 0.36 to 0.51 ns down the tree,
which slows each next stage by about 0.07 ns. The branch also carries one
pad: the routed count takes each pad at the mean step (0.25 ns), but the
first pad of a chain sees the tile net's slew and takes 0.30 ns, so the
balance overshoots by up to 0.07 ns. The latest branch without a pad
(``u_cg_fft.u_icg_clone14``, three local levels) reaches 3.570 ns.

The latest routed branch of each routed run, by part, midway between
early and late (ns):

===========  ===============  ======  =====  =====  ======
Run          Pin to the tile  Pads    Gate   Local  In all
===========  ===============  ======  =====  =====  ======
clones-5     2.764            0.655   0.326  0.247  3.992
clones-6     2.768            0.647   0.332  0.246  3.993
clones-7     2.489            0.545   0.303  0.289  3.628
clones-9     2.477            0.300   0.305  0.526  3.608
record       2.501            0.301   0.302  0.534  3.637
===========  ===============  ======  =====  =====  ======

In clones-5 and clones-6 the pads counted on placement estimates made a
padded branch the latest by 0.65 ns; the routed count took that to one
pad's overshoot.

Two more structures were weighed and not run. Driving the core's halves
from the trunk buffer directly saves the root stage but loads the trunk
with about 0.5 pF and turns the tile drivers into buffers, which cost about
0.15 ns more at that load, so it gains about 0.07 ns. ``clkinv_8`` below the
first level lightens each parent by 18 fF an input but is 0.1 ns slower at
0.35 pF.

Slews
-----

The tree builder keeps its aim of 0.18 ns at the slow corner on the
register pins, which holds them under the sign-off's 150 ps at the typical
corner. The H-tree's own nets carry 0.35 to 0.55 ns at the slow corner:
each node is sized to drive 0.35 to 0.5 pF, where ``clkinv_16``'s delay per
picofarad is still near its least, well inside the cell's 1.45 pF limit
and the constraints' 1.5 ns. The gates and stand-ins see the tile nets'
0.25 to 0.36 ns, which adds about 0.08 ns to a gate's delay.

SRAM clock pins
---------------

Each SRAM clock pin hangs from a copy of its gate (or a stand-in) placed
beside it, so that the unused port-1 clocks of the snapshot banks on the
south edge reach their tile over a short branch. They are counted in the
figures above; in the run of record they arrive 3.374 to 3.630 ns.

Equivalence
-----------

With the copies the equivalence check found no relation from power-up::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, which may be core_rst_n=0, host_rst_n=0
   diagnosis: registers without partner (clock gates): candidate u_capture.u_in_gate.u_icg_clone1, ...
   diagnosis: 366 registers have no partner

A copy's latch starts in any state and has no partner in the RTL. The
checker's keys for copied gates and for gates taken as enables were refused
as changing nothing in a job whose registers are free. The job now starts
from both resets held for three ticks of each clock and a tick of
``core_clk`` (``tools/equivalence.sh``), and those ticks are not compared.
The checker then proved the placed netlist of clones-7 equal to the RTL in
48 s, and the sign-off run of record's final netlist in 43 s.

The same job on a copy of the placed netlist of clones-7 in which one copy
of ``u_cg_work.u_icg`` took the enable of ``u_cg_coef.u_icg`` did not pass:
the checker found neither a proof nor a difference and stopped at its
budget (exit 2, 906 s), which the check counts as a failure. A run that
needs a longer reset, or a copy whose enable differs only during the
reset, is not caught by this check.

Failed run
----------

The first run of record of this flow (a clean clone of commit ``d88ccc0``)
also kept the clock nets above the registers on met3 and met4 during
global placement. Its placement differed from release 1.0's, its detailed
route stopped with 2,420 violations (DRT-9910), and the repair stage left
four antenna nets. The sign-off also refused its netlist, because the new
tree named its nets like the cells that drive them::

   ERROR: Cannot add cell `\core_clk_cluster_0' because a signal with the same name was already created
   fail ss_100C_1v60: 77 of 45215 loaded nets have no or partial parasitics (unrouted or open?): core_clk_cluster_0, ...
   fail taps: 21.16 um (at most 15), from _37210_ at (781.08, 1351.84) to a tap; 6 cells are too far

Global placement now keeps the clocks on met1 to met4 as before, which
gives back release 1.0's placement, and the new nets end in ``_net``
(commit ``d98de6d``). The cell too far from a tap sat at the end of a short
row in the channel between columns 1 and 2, where the new placement had put
it; the placement of release 1.0 leaves that spot empty and passes the tap
check, but the rows' ends are not covered by taps of their own.

