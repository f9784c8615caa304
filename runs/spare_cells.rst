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
spares-4r   75      54.7%     623    378    2.943       2.921       6,471     0.663   0.093
spares-6    83      54.7%     646    580    3.053       3.008       6,044     0.549   0.093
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
stays.

The overflow with the spares put into the first placement, 11,827, is
537 above release 1.2's; the rest of the change comes from the second
placement, not from the spares. Its congestion map
(``release13_congestion.png``, ``make congestion_picture`` on the run of
record) shows the same two hot spots as ``closure10_congestion.png``, the
channel between columns 1 and 2 beside rows 2 and 3 and the north strip,
both smaller.

spares-4r is spares-4's flow built again from a fresh checkout at commit
``3ec0e66``, and once more in a second clean clone, at 8 threads. The two
builds gave the same DEF, database and spare list, byte for byte, and every
figure of spares-4 but the overflow: global routing ends at 6,471 in both,
where spares-3 and spares-4 were recorded at 6,734. The builds of those two
runs are gone, so the difference could not be traced; 6,471 is the figure
that the flow gives now.

The spare check (``spare_check.rst``) on spares-4r's routed block failed
on reach by domain in the north strip, with 51 registers beyond 150 um of
their own domain's groups, each with a group of the other domain near::

   check_spares: FAIL: host_clk register u_fifo_in.mem\[4\]\[4\]$_DFFE_PP_ at (457.7, 1600.7) um is
     290.3 um from the nearest group spare_62, limit 150 um, though core_clk group spare_66 is 18.7 um away
   check_spares: FAIL: core_clk register u_host.tbl_wdata\[31\]$_DFFE_PP_ at (1919.6, 1611.6) um is
     205.2 um from the nearest group spare_73, limit 150 um, though host_clk group spare_72 is 64.7 um away

The cover is computed on the first placement, and the placement from the
start that follows moves the packet FIFO's registers and the host
interface's core registers along the north strip, where the two domains
sit side by side. spares-6 (commit ``c6a5b4a``) computes the reach again on
the new placement and adds groups for the bins that no group of the right
domain reaches, with an incremental placement after each of the first two
rounds and none after the third, so that legalization alone moves the
logic from there::

   spare_cells: round 1: 21 host_clk, 21 core_clk and 2 other bins out of reach
   spare_cells: round 2: 15 host_clk, 0 core_clk and 0 other bins out of reach
   spare_cells: round 3: 0 host_clk, 0 core_clk and 1 other bins out of reach
   spare_cells: round 4: 0 host_clk, 0 core_clk and 0 other bins out of reach
   spare_cells: 83 groups, 13812 um2, 3.35% of the 412762 um2 of logic placed

Eight groups were added, five of them in the north strip (16 there in
all) and none in the channel between columns 1 and 2. The spare area is
2.88% of the routed block's standard cells. The spare check passes on
spares-6; the latest root of the tree, a clone of the host interface's
gate with 22 sinks, came 0.09 ns later, and the balance padded 580 roots
against 378. Global routing overflowed by 6,044. spares-6 is the flow of
release 1.3.

Not checked in these runs: the sign-off command and the own routed checks
other than the spare check, which the run of record covers
(``signoff_release13.rst``).
