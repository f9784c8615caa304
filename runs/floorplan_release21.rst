Floorplan of release 2.1
========================

Release 2.0's global route ends with 7,013 of overflow, and ten draws of
its placer read 5,506 to 9,980 (``overflow_release20.rst``). Release 2.1
was to redesign the floorplan from the data flow so that the global route
closes: zero overflow on the flow's draw, each of five further draws under
783, none losing more than 0.3 ns of setup against the flow's draw. This
record gives the capacity budget that rates a floorplan before it is run,
its check against release 2.0's measured overflow, the candidates judged at
global routing, and the one that the flow now uses. No candidate met the
targets; the item stays open in ``signoff/pending``.

Every candidate run below starts from the synthesized netlist of the flow
of record (the RTL is release 2.0's), runs the flow to the end of global
routing with ``ALLOW_CONGESTION=1`` and is read as in
``overflow_release20.rst``: the router's total overflow at the end of the
stage, the core_clk setup slack at ss_100C_1v60 and hold slack at
ff_n40C_1v95 after its repair, on global-route estimates. A draw is the
placer's seed (``PLACE_SEED``). Candidates were applied as patches to the
flow at commits ``50bfb06`` to ``0d582d5`` in scratch folders, 1 to 4
threads a run; only the chosen one was committed. Region densities are
those of ``make check_floorplan`` at the first placement of the flow's draw.

Capacity budget
---------------

``make capacity_budget`` (``scripts/capacity_budget.py``) reads a floorplan
description (``runs/floorplan_budget/*.fp``: core, channel widths, macro
places and orientations), the synthesized netlist, a detailed placement
whose cell places it keeps (each moved with its channel where the widths
differ) and the SRAM pins of the macro's LEF in each orientation. Every
signal net is split into the connections of a Manhattan spanning tree;
each connection runs in straight legs through the channels and strips,
round the macros by the shortest way. A corridor (a channel or strip in its
routing direction, the pin ring outside the core included) is judged at
cuts one gcell (6.9 um) apart wherever it runs beside a macro row or
column: the wires that pass the cut against the tracks that global routing
keeps across it on the layers of that direction. Those tracks are the
router's derated resources of release 2.0's run of record, after the flow's
adjustments of 20% on met1 and met2 and 10% on met3 and met4 and less the
rails and met4 straps, over the gcells that no macro covers: 2.78
horizontal and 2.32 vertical tracks a micron. A 70.84 um column channel
thus offers 164 vertical tracks, and the channel between rows 1 and 2 of
release 2.0 (114.76 um) 320 horizontal ones. The overflow of a cut is the
excess of 0.85 wires a connection over those tracks, summed by area. The
factor 0.85 was fitted once, on release 2.0's flow of record, so that the
estimate's total (5,912) came near the router's (6,802): a spanning tree of
the synthesized nets overstates the routed trees. It was then held for
every candidate.

On release 2.0's flow of record (a build of ``9c154c3``, its report's own
entries)::

   make capacity_budget BUDGET_FROM=<build of 9c154c3> \
       BUDGET_REPORT=<build of 9c154c3>/logs/9_global_route_congestion.rpt

   capacity_budget: 79646 connections, 1738 of them round the macros
   capacity_budget: estimated overflow 5912
     row corridor    463.8 to   578.6 um:   320 tracks,   380 wires
     row corridor    995.1 to  1172.0 um:   492 tracks,   479 wires
     column corridor   723.6 to   794.4 um:   164 tracks,   237 wires
     column corridor  1477.5 to  1548.4 um:   164 tracks,   243 wires
   capacity_budget: router's overflow 6802 in its report

=======================================  ==========  ========  ======
Area (direction)                         estimate    router    error
=======================================  ==========  ========  ======
row channel 1-2 along column 2 (H)       1,723       2,244     -23%
column channel 2-3 beside row 2 (V)      2,037       1,678     +21%
north strip along column 2 (H)           5           635       missed
north strip along column 3 (H)           2           404       missed
east strip beside row 3 (V)              377         376       0%
column channel 1-2 beside row 2 (V)      610         338       +80%
=======================================  ==========  ========  ======

These are the six hot spots that ``overflow_release20.rst`` lists. The
budget reproduces the two largest (58% of the router's overflow) and the
east strip within 25%, and the channel between columns 1 and 2 within a
factor of 1.8. It does not reproduce the north strip's two areas (15%):
their overflow lies in the gcell row at the die's edge, where the packet
pins, their buffers and the inbound FIFO's storage crowd a strip whose
other rows have room, and a corridor cut spreads the wires over the strip.
The margin that the budget meets is therefore 25% on the three areas
named, 80% on four of the six, and none on the north strip. On the first
capture-bound draw (below), given that draw's own placement, the budget
read 2,257 against the router's 1,724 in the channel between columns 1
and 2 beside row 2 (+31%), but 84 against 1,748 along column 2 between rows
1 and 2.

The wires that must cross a macro row or column on release 2.0, by bus
(connections of the spanning trees that run more than half a macro along a
corridor beside a macro, the five largest buses of each area)::

     181  column channel 2-3 beside row 2: lane 1 84, lane 0 - crossbar 22,
          transform control 20, crossbar 18, transform control - crossbar 13
     146  column channel 2-3 beside row 3: u_coef's read register - dout0 32,
          crossbar - u_work3 din0 31, inbound FIFO - host 18,
          outbound FIFO - packet port 18, host 10
     137  row channel 1-2 along column 2: lane 0 - crossbar 35, capture 24,
          transform control - lane 0 22, lane 0 18, crossbar 8
     101  column channel 1-2 beside row 3: peak search 58, crossbar - u_work1
          din0 27, crossbar - u_work1 addr1 7, crossbar - u_work3 addr1 7
      81  column channel 1-2 beside row 2: lane 0 24, lane 0 - crossbar 23,
          crossbar 7, crossbar - u_work2 addr1 7, crossbar - u_work0 addr1 7
      75  east strip beside row 3: extraction 45, outbound FIFO - packet
          port 20, u_coef addr0 - transform control 7

Lane 1's own wiring is the largest crossing of row 2, because the placer
put lane 1 south of it; the write data of the working banks (about 41 nets
a bank: 32 data, 9 address, the select and write enable) and u_coef's port
0 are the next. The crossbar's write registers, bounded beside each bank's
port 0 pins, would move these crossings to their data inputs, the same
count of nets.

The budget keeps release 2.0's placement, so it rates a change of pins or
channel widths with the logic where the placer put it before. That is its
limit: it cannot see the placer's answer to a bound or to a macro that
changes place, and the runs below contradict several of its ratings.

Candidates
----------

Budget estimates are on release 2.0's placement (``make capacity_budget
BUDGET_PLAN=runs/floorplan_budget/NAME.fp``); "--" marks a candidate whose
change is a placement bound, which the budget does not model. Overflow is
given for draws 1 to 6 (draw 1 is the flow's), "spare" where the spare
stage stopped with bins of a clock domain out of reach of any group.

======================  ================================================  ========  ==========================================  ===================
Candidate               Change and reason                                 Budget    Overflow, draws 1 to 6                      Setup ss (ns),
                                                                                                                                   worst of draws
======================  ================================================  ========  ==========================================  ===================
release 2.0             the flow of record of ``9c154c3``                 5,912     7,013 8,455 7,879 9,980 9,446 6,802         -1.345 (of ten)
orient                  u_work0 MY and u_work1 R180, so that both         5,865     14,158 5,000 5,829 7,791 7,742 7,431        -1.423
                        banks' port 0 corners face the channel
                        between columns 1 and 2 instead of the west
                        strip
orient_coef             orient, and u_coef R0, its port 0 facing the      7,203     5,540 6,381 7,052 spare 4,452 7,433         -0.621
                        channel between rows 2 and 3 and lane 1's
                        twiddle bus the north strip
coef                    u_coef R0 alone                                   7,251     5,846 spare 3,718 6,422 spare spare         -0.511
orient_writes           orient, and the crossbar's write registers of     --        7,156 5,228 9,180 6,951 9,847 9,510         -1.854
                        each bank bounded 10 to 30 um beside its port 0
                        pins (R25)
lane1_recip_host        lane 1 bounded between rows 2 and 3 beside lane   --        spare (20 host_clk bins)                    --
                        0, the reciprocal between rows 1 and 2, the
                        outbound FIFO and host interface in a north
                        strip widened to 45 um (R27)
lane1_recip             as above without the host move, rows as release   --        spare (29 host_clk bins)                    --
                        2.0
lane1_recip_rows        lane 1 and reciprocal bounds, row channels 101    --        14,149                                      -0.924
                        and 191 um
capture, rows 101/191   capture, its reciprocal and the snapshot read     9,144     6,554 spare 5,580 6,845 7,558 6,899         -1.488
                        registers bounded south of row 2, no other        (rows)
                        logic there; row channels 101 and 191 um
capture_coef            capture bound, u_coef R0                          --        5,771 7,317 5,262 5,796 12,001 9,593        -0.875
capture, rows 87/204    capture bound, row channels 87 and 204 um         13,323    11,796 12,880 10,865                        -3.853
capture, rows 135/156   capture bound, row channels 135 and 156 um        4,403     10,640 9,645 10,540 10,107 10,340 11,505    -0.330
capture_crossings       capture bound, soft blockages over the four       --        11,313 6,735                                -0.284
                        channel crossings, steeper cell swelling
swap                    capture bound, u_work2 and u_snap3 change         12,470    7,723 5,321 6,596 10,127 6,938 10,480       -0.712
                        places (write ports of row 2 on different
                        column channels)
row2_east               capture bound, row 2 u_snap3, u_work2, u_work0    --        8,194 6,190 8,856                           -0.994
                        (MY each)
row2_east_r0            as row2_east, each R0                             --        12,039 6,373 10,249                         -0.171
======================  ================================================  ========  ==========================================  ===================

Hold after global routing's repair was +0.051 to +0.103 ns in every run.
The worst region density at the flow's draw's first placement was 53.5 to
55.3%: orient_coef's 55.3%, capture_crossings' 56.5% and the 135/156 split's
62.3% break the 55% that no region may start above; the others hold it.

What the runs say:

- Turning the write ports (orient, orient_writes) moves the overflow to
  the channel between columns 1 and 2 and does not lower the mean. Bounding
  the write registers at the pins cost up to 1.9 ns of setup at global
  routing, because the bank select before each register then drives a
  crossing net.
- u_coef in R0 lowered the passing draws (3,718 to 6,422 alone) but put the
  host clock's registers into the east strip, where the spare stage keeps
  one group of the core clock, so half the draws stopped there.
- Bounding lane 1 into the channel between rows 2 and 3 pushed lane 0 or
  the host logic out in its place: the channel holds about 50% at the
  first placement, and the reciprocal, outbound FIFO and host interface
  leaving it did not make room enough. The host logic then stood where no
  spare group fits.
- Bounding capture south of row 2 instead keeps every other unit north of
  it, so both lanes stay between rows 2 and 3 in every draw. With row
  channels of 101 and 191 um it gave the lowest and narrowest draws of the
  candidates that held the density rule (5,580 to 7,558 and one spare
  stop), with setup +0.25 to +0.82 ns in four of five. A smaller lower
  channel overflows its horizontal tracks (capture and the snapshot buses),
  a larger one the upper channel's.
- The budget rated the 135/156 split best and the 101/191 split worse, and
  u_coef in R0 worse; the runs say the opposite, because the capture bound
  and the macro turn move the logic that the budget holds in place.

Chosen floorplan
----------------

The flow now bounds capture, its reciprocal and the snapshot banks' read
registers south of row 2 through the first placements and splits the row
channels 101.0 and 190.7 um (commits ``9c41f05`` and ``cc06bcf``), with
macro places and orientations as in release 2.0. It was the best of the
candidates that held the density rule, and the three kinds of floorplan
tried (write ports turned, unit regions for the lanes, a capture bound
with a new row split) all missed the targets. The group of the bound is
found by query: the cells named after the capture unit and the snapshot
wrappers, and the unnamed logic that most of its neighbours' units claim
(``flow/regions.tcl``). ``make check_floorplan`` holds the channel widths
and the bound (every cell of the bound inside it, no register of another
unit inside it) and fails with the bound's top moved 100 um south (5,870
cells outside). Once ``cc06bcf`` left the top level's registers out of the
group, the check as first written also failed on the flow's own placement:
it counted every register outside the group as another unit's, and the
placer put the top level's ``snap_read_q``, the snapshot banks' read
enable, inside the bound beside the banks that it drives. The check now
fails on a register of another unit (a name under a unit's instance) and
lists the top level's registers inside a bound by name; on the flow's draw
it passes with ``snap_read_q`` listed. Given a bound list whose top is
moved north to 1,172 um (``CHECK_BOUNDS``), it fails with 3,526 registers
of other units inside, the first ``u_coef.p1_rdata[0]``.

The candidate runs above had release 2.0's leaf slew aim of 0.22 ns. The
flow of release 2.1 takes 0.20 ns (R29, ``doc/plan.rst``), and its own
draws were run again with it, beside release 2.0's floorplan with the same
aim. A first commit of the bound also voted the top level's snapshot read
enable register into the group; that one register moved every draw by
about 1,500:

======================================  =======  =======  =======  =======  =======  =======
Flow, leaf slew aim 0.20 ns             Draw 1   Draw 2   Draw 3   Draw 4   Draw 5   Draw 6
======================================  =======  =======  =======  =======  =======  =======
capture bound, placer pins, overflow    7,160    spare    7,108    7,429    8,154    7,061
capture bound, placer pins, setup ns    +0.472   --       -0.756   +0.287   -0.685   +0.644
release 2.0's floorplan, overflow       7,049    6,097    7,791    11,189   5,824    6,050
release 2.0's floorplan, setup ss (ns)  -0.442   -0.908   +0.662   -1.479   -4.672   +0.508
snap_read_q in the bound, overflow      8,937    9,016    9,856    8,962    8,329    5,330
======================================  =======  =======  =======  =======  =======  =======

Before its pins kept release 2.0's order (next section), release 2.1's
five passing draws read 7,061 to 8,154 (mean 7,382), where release 2.0's
floorplan reads 5,824 to 11,189 (mean 7,333): the capture bound narrowed
the spread between draws but did not lower the mean. The draw that stopped (2) left one bin of core_clk
cells out of reach of any spare group after the spare stage's second
placement, as release 2.0's flow did on two of its trials. With release
2.0's leaf aim the committed bound read 8,329 to 9,357 over draws 1, 3, 4
and 5, so the aim did not raise the overflow; the group did. Setup after
global routing's repair moved up to 1.4 ns between draws (against up to
5.3 ns on release 2.0's floorplan), so the target of no draw 0.3 ns below
the flow's is missed too.

The flow of release 2.1
-----------------------

Commit ``cf665cf`` then placed the west and south pins explicitly in
release 2.0's order (the stream pins two met3 tracks apart, centred on the
channel between rows 1 and 2; ``doc/integration.rst``), where the pin
placer had reordered 49 of them for the new channel height. That changed
every placement again. The flow of release 2.1 over its draw and five others
(draw 1 in the build of ``make signoff`` at 8 threads, draws 2 to 6 on
clean clones run to global routing at 4 threads; the clones were of
commits ``6a69876`` to ``fa6d93f``, whose stages up to global routing are
all those of ``cf665cf``):

==========================  =======  =======  =======  =======  =======  =======
Flow of release 2.1         Draw 1   Draw 2   Draw 3   Draw 4   Draw 5   Draw 6
==========================  =======  =======  =======  =======  =======  =======
overflow                    8,772    6,666    5,217    7,232    7,928    8,054
setup ss after repair (ns)  -0.814   +0.959   +0.083   -0.149   -0.281   -0.811
hold ff after repair (ns)   +0.100   +0.093   +0.085   +0.090   +0.101   +0.081
==========================  =======  =======  =======  =======  =======  =======

The six draws read 5,217 to 8,772 (mean 7,312) against release 2.0's ten
draws' 5,506 to 9,980 (mean 7,830); the flow's own draw is the highest of
the six, above release 2.0's 7,013. The narrower spread that the bound showed
before the pins moved (7,061 to 8,154) was not kept: the pins' places
alone moved each draw by up to 1,891, as the snapshot read register's
group membership had. No draw stopped at the spare stage
(the spare cover reached every bin by its second or third round). No
draw's setup after global routing's repair lies more than 0.3 ns below the
flow's draw, whose -0.814 ns is the worst of the six; that part of the
target is met, but by the flow's draw being the worst, not by the draws
lying close (a spread of 1.77 ns). Detailed routing then clears the
overflow: the routed block of draw 1 ends with 0 router violations and
+1.012 ns of setup in the sign-off (``signoff_release21.rst``).

On the flow's draw the budget (``runs/floorplan_budget/release21.fp``,
with that draw's own placement) estimates 9,078 in all against the router's
9,217 in its report, but by area it misses as on release 2.0:

==========================================  ==========  ========
Area (direction)                            estimate    router
==========================================  ==========  ========
row channel 1-2 along column 2 (H)          1,810       3,497
column channel 1-2 beside row 2 (V)         2,364       1,862
north strip along column 3 (H)              89          664
column channel 2-3 beside row 1 (V)         606         403
row channel 2-3 along column 2 (H)          331         391
north strip along column 2 (H)              0           367
column channel 1-2 beside row 3 (V)         2,772       344
==========================================  ==========  ========

The largest area is now the lower row channel along column 2, which the
capture bound and the narrower channel (101 um, 282 horizontal tracks)
fill: the crossbar's and the transform control's reads of u_snap1 and
u_snap2 (55 connections along it) and capture's writes into u_snap0 and
u_snap1 run there beside capture's own logic. The budget fails with a
plan whose column widths and macros do not fill the core
(``runs/floorplan_budget/bad_widths.fp``: "the column widths and macros do
not fill the core width").

Not run
-------

Nothing here was routed in detail except the flow of record. Unit regions
for lane 0, the peak search and extraction together, a channel of logic
kept clear beside row 2 for the crossings, and a wider channel between rows
2 and 3 from a new outline were not tried. The budget's region model
(a unit's shape scaled into a region) was not used for a rating that a run
then checked.
