One-level local trees and the routed balance window
====================================================

Release 1.1 reached a core clock insertion of 3.637 ns with 0.316 ns of skew
at ss_100C_1v60 (``clock_clones.rst``). Its records showed three causes: the
tree builder gave some copies two or three local levels that took 0.52 to
0.63 ns, the routed balance counted every pad at the mean step although the
first pad of a chain is slower, and the H-tree's nodes drove 0.39 to
0.51 pF and passed slews of 0.36 to 0.51 ns. These runs rebuild the local
trees, the pads and the node loads, on the same RTL and floorplan.

All runs started from the detailed placement of the release 1.1 run of
record (commit ``2cb3ae9``) on 8 threads. Insertion and skew are those of
``scripts/check_clock_tree.tcl`` on the routed and extracted database,
midway between early and late. "Estimate" is the latest sink, late
arrival, that the clock tree stage reads on global routes of its tree, and
"routed" the same figure in the first round of the routed balance.

Local trees
-----------

Each clock gate copy and each stand-in of ungated registers now drives one
leaf buffer at the centre of its cluster (``clkbuf_16``, or ``clkbuf_8`` for
eight pins or fewer), and the leaf drives every clock pin of the cluster.
In release 1.1 the tree builder built two or three levels below 194 and 17
of the 367 roots; on the routed wires of its run of record those took
0.52 to 0.63 ns against 0.20 to 0.30 ns for one level. A leaf at the slew
aim of 0.18 ns drives about 24 register pins, so the copies were bounded at
24 pins, first within a half-perimeter of 120 um (leaves-1) and then of
200 um (leaves-2 on). The clock tree stage prints the local depth of every
root and stops on a root deeper than two levels; every root of these runs
is one level deep.

Distribution drivers
--------------------

With one level below each copy there are more copies (525 against 346), so
more tile drivers hang on the lowest nodes. In leaves-1 the node
``core_clk_node_10`` drove nine tile drivers over 0.62 pF and passed a slew
of 0.67 ns. A node, tile driver or leaf whose output slew on the global
routes passes its aim (0.35 ns for the ``clkinv_16`` of the distribution,
0.18 ns for a leaf) now gets a second cell of the same kind from the same
input, and the two share the loads, split at the median of their longer
side. Node and tile twins stand beside the original, so the parent's wire
does not change, and leaf twins at the centre of their half. In leaves-3,
11 nodes and 10 leaves were split in the first round and 2 more cells in
the second.

Balance
-------

Pads are now counted on global routes of the built tree. On the database of
release 1.1 the placement estimates read the tiles' arrivals 0.22 ns early
against the extraction, and estimates from the global routes 0.04 ns late at
most: the routes go round the macros (the root node's net, 1,581 um routed
against about 1,060 um estimated), which a placement estimate does not
see. The wire values themselves agree. ``make clock_wire_rc`` compares
the routed core_clk nets of the run of record with their placement
estimates (``clock_wire_rc.txt``): the nets that the estimates take as clock
wires read 9.073 pF and 61.6 kohm in all against 9.270 pF and 63.0 kohm
extracted, and the rest, mostly leaf nets, 15.455 pF against 14.306 pF.
Values per micron fitted to the extraction by least squares do worse
(8.885 pF, 32.8 kohm), so the estimates keep the kit's extraction rules
per layer, and the tree stage reads them on global routes.

Only roots whose latest sink lies more than a window of 0.30 ns before the
latest root without pads get pads, each counted at its own delay (the first
of a chain about 0.26 ns, later ones about 0.20 ns on the routed wires), up
to the window and never within 0.02 ns of that latest root. The routed
balance lists every root with its depth, pads and arrivals, and stops the
flow if a padded root ends later than the latest one without pads.

Runs
----

===========  ==================================  ======  ==========  ========  ==========  ============
Run          Change                              Roots   Estimate    Routed    Insertion   Skew (ns)
                                                         (ns)        (ns)      (ns)
===========  ==================================  ======  ==========  ========  ==========  ============
release 1.1  run of record (``2cb3ae9``)         367     3.591 [1]   3.815     3.637       0.316
leaves-1     one leaf a copy, 24 pins in         732     3.656       --        --          --
             120 um, window on global routes
leaves-2     clusters in 200 um, heavy nodes     554     2.985       --        --          --
             split
leaves-3     heavy leaves split too              554     2.984       2.995     2.853       0.287
===========  ==================================  ======  ==========  ========  ==========  ============

[1] on placement estimates, as release 1.1 counted its pads.

leaves-1 and leaves-2 stopped after the clock tree stage: leaves-1 because
its distribution was slower than release 1.1's, leaves-2 because its leaves
passed up to 0.219 ns of slew against the aim of 0.18 ns. leaves-3 ran to the routed repair, with
setup slack +0.729 ns and hold slack +0.098 ns at the stage's own check,
global-route overflow 11,290 and no router violation. It kept 410 pads
against 533, and 183 of the 554 roots have none.

Latest branch
-------------

The latest sink of leaves-3 is ``u_capture.in_data[5]``, behind
``u_capture.u_in_gate.u_icg_clone5``, whose leaf drives two registers
193 um apart. The copy stands at one of them, 97 um from its leaf. Its branch on the extracted wires, midway between early and
late, against release 1.1's latest:

=============================  =============  ==========
Stage                          Release 1.1    leaves-3
=============================  =============  ==========
pin and trunk buffer           0.475          0.507
root node                      0.484          0.421
two levels of four ways        1.162          0.804
tile driver                    0.380          0.326
wire to the gate               --             0.010
balance pad                    0.301          --
clock gate                     0.302          0.447
local tree                     0.534          0.338
in all                         3.637          2.853
=============================  =============  ==========

The split nodes pass at most 0.35 ns of slew where release 1.1's passed
0.36 to 0.51 ns, so each stage of the distribution is 0.05 to 0.18 ns
faster. The gate is 0.145 ns slower than release 1.1's, because it drives
97 um of wire to its leaf (0.174 ns of slew at its output). The run of record repeated leaves-3 exactly
(``signoff_release12.rst``).

``clock_tree_map.png`` (``make clock_picture``) draws the distribution of
the run of record over the macros, each driver joined to its loads by a
straight line: the trunk black, the H-tree's nodes red (a split node's two
inverters stand together), the tile drivers blue and the pads green. The
leaves are not drawn.

Checks on bad inputs
--------------------

Each new check was run once on a bad input, kept under ``build/trials``
(not committed). The clock tree stage, on a copy of the run of record's
``6_clone_gates`` database in which the eight registers of
``u_cg_work.u_icg_clone1`` were moved behind two ``clkbuf_8`` in series,
stopped at its depth check::

   clock_tree: root u_cg_work.u_icg_clone1, 8 sinks, local depth 3
   FLOW FAIL: u_cg_work.u_icg_clone1 drives 3 levels of local tree, 2 at most

The balance check of ``flow/clock_pads.tcl``, run on the routed database of
the run of record with three pads put in front of
``u_cg_coef.u_icg_clone2``, found the padded root later than the latest root
without pads::

   trial: root u_cg_coef.u_icg_clone2, 8 sinks, depth 1, 3 pads (0.298 0.196 0.196), latest sink 3.514 ns, 2.823 ns without pads
   trial: 554 roots, 413 pads, latest sink 2.995 ns without pads and 3.514 ns with

and the routed balance stage stops the flow on that result. ``make
clock_wire_rc`` on the unrouted clock tree database fails with ``CLOCK WIRE
RC FAIL: only 0 routed core_clk nets``.

Left as they are
----------------

* A copy stands at the register nearest its cluster's centre and its leaf
  at the centre, so in spread clusters the copy drives up to about 100 um
  of wire and is slower by up to 0.15 ns; the latest branch is one of them.
* Global-route overflow rose from 10,981 to 11,290 with the new clock nets.
