Spare cells in the layout
=========================

These runs added the spare groups of release 1.3 (``doc/plan.rst``,
section Spare cells) to the flow of release 1.2, on the RTL of commit
``28f549b``, at 8 threads (spares-5 at 6). Each ran the whole flow to GDS
with ``ALLOW_CONGESTION=1``. Region densities are those of the floorplan
check at the first placement, spares included. Roots and pads are those
of the ``core_clk`` tree after the routed balance, and the latest root is the latest sink of the
latest root without pads, at the tree stage on global routes and at the
routed balance on extracted wires. Overflow is the total of global
routing. Setup and hold are the routed repair's last check at
ss_100C_1v60 and ff_n40C_1v95.

==========  ======  ========  =====  =====  ==========  ==========  ========  ======  ======
Run         Groups  Worst     Roots  Pads   Latest,     Latest,     Overflow  Setup   Hold
                    region                  tree (ns)   routed (ns)           (ns)    (ns)
==========  ======  ========  =====  =====  ==========  ==========  ========  ======  ======
release-1.2 --      53.5%     554    410    2.984       2.995       11,290    0.729   0.098
spares-1    76      57.4%     662    1,197  3.281       3.300       11,827    0.750   0.070
spares-3    75      54.7%     623    393    2.943       2.940       6,734     0.115   0.093
spares-4    75      54.7%     623    378    2.943       2.921       6,734     0.663   0.093
spares-5    75      --        637    615    2.967       3.014       9,125     0.130   0.076
==========  ======  ========  =====  =====  ==========  ==========  ========  ======  ======

spares-1 put the groups into the first global placement, without placing
the logic again. Three edge strips beside the macro rows then started over
the 55% that no region may start above::

   check_floorplan: FAIL: region at (10, 578) starts at 57.4%, limit 55%
   check_floorplan: FAIL: region at (2231, 578) starts at 56.3%, limit 55%
   check_floorplan: FAIL: region at (10, 1171) starts at 57.2%, limit 55%

A strip is 20 um wide between the core edge and the macros' halos, so one
group of 166 um2 takes about 2% of it, and the greedy cover had put two
groups into the west strip beside row 2. The spare flops also added 98
ungated clusters of one or two sinks, 116 in all against 18, and every way
of the tree came about 0.3 ns later. The latest root lay behind the west
half's node, which sat at the centre of the roots in its box. With the
spare roots spread evenly, that centre moved from inside ``u_work0`` (where
the node was pushed to the column channel, 658 um from the root node) into
the row channel, 1,042 um from it::

   release 1.2   core_clk_node_0  at (733.7, 818.7)  from core_clk_node_ at (1128.8, 557.6)
   spares-1      core_clk_node_0  at (537.7, 1020.0) from core_clk_node_ at (1125.6, 552.2)

Leaving the spare-only roots out of the centre (spares-2, stopped after
the tree stage) kept the node in the row channel and the latest root at
3.267 ns, so the centre itself was the fault. From spares-3 on, each node
sits at the free point that makes the way from its parent to the farthest
root of its box shortest, the nearest to the roots' centre among equal
points; every edge strip beside a macro row gets one group at its middle,
and no further group; and the logic is placed again around the fixed
groups with the settings of the first placement, so that the placer makes
room for them. Every region then started under 55%, the tree's latest root
came 0.04 ns earlier than release 1.2's, and global routing overflowed by
6,734 against 11,290.

spares-3 ended its routed repair with 0.115 ns of setup, on a capture
path (``u_capture.resp_q13[0]`` to ``u_capture.step_i_q[9]``, nine full
adders) that the repair at global routing had left at 0.09 ns, with its
capture clock 0.41 ns before its launch clock inside the balance window.
The sign-off's extraction has read up to 0.14 ns less than the flow's, so
spares-4 keeps 0.2 ns of setup in hand at global routing (0.0 before). Its
routed repair ended at 0.663 ns.

spares-5 was spares-4 with the logic placed again incrementally, from the
first placement, in place of a placement from the start. It overflowed by
9,125 and ended at 0.130 ns of setup, so the placement from the start
stays. spares-4 is the flow of release 1.3.

The overflow with the spares put into the first placement, 11,827, is
537 above release 1.2's; the rest of the change comes from the second
placement, not from the spares. Its congestion map
(``release13_congestion.png``, ``make congestion_picture`` on the run of
record) shows the same two hot spots as ``closure10_congestion.png``, the
channel between columns 1 and 2 beside rows 2 and 3 and the north strip,
both smaller.

Not checked in these runs: the spare check, the sign-off command and the
own routed checks, which the run of record covers
(``signoff_release13.rst``).
