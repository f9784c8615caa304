Global-route overflow of release 2.0
====================================

Release 2.0 was not to raise global-route overflow above release 1.3's
6,044. Its run of record (``signoff_release20.rst``) reads 7,013. This
record gives where that overflow stands, what causes it, how much it moves
between draws of the placer, and thirteen placement and routing trials. None
of them brings the flow's own draw to 6,044 with timing held, so the flow
of record is unchanged and the item stays open in ``signoff/pending``.

Ten draws each of release 1.3's flow and of release 2.0's put the figure
of one run down to the draw: release 1.3's reads 4,236 to 9,181 (mean
7,134) and its 6,044 is the fourth lowest of the ten; release 2.0's reads
5,506 to 9,980 (mean 7,830), and the difference of the means is about one
standard error. Release 1.3's tree run on release 2.0's ten placements
moves each figure by up to 3,178 either way and the mean by 98. The
crowded areas are the same in both releases' draws.

Every run below but those of release 1.3's flow starts from the synthesis,
floorplan, power grid and scan swap of the flow of record and goes to the
end of the global route stage
(``9_global_route``), with ``ALLOW_CONGESTION=1``. Overflow is the
router's total at the end of that stage. Setup is the core_clk slack at
ss_100C_1v60 and hold the core_clk hold slack at ff_n40C_1v95, both from
that stage's report after its repair, on global-route estimates; they are
not the sign-off's. The trials are patches in ``runs/overflow_trials/``
against commit ``3af5cd1``; strip_ends, crossings_swelling, lane1_weights
and reciprocal_weights go on top of channel_crossings, north_strip
(against ``d6f49df``, whose flow is the same) on top of crossings_swelling,
and route_untimed (against ``3d44424``) ran the global route stage alone
on the first five draws' hold stages. A draw is the
global placer's seed (``PLACE_SEED``, 1 in the flow of record); the runs
made before that variable existed wrote the seed and the trial's change
into the scripts as the patches do. Runs took
7 threads, the crossings_40 runs 5, the four trials on top of
channel_crossings 3, and the draws 6 to 10, the runs of release 1.3's
flow, north_strip and route_untimed 3; release 1.3's seed 1 at 3 threads
gave its 8-thread record, and the flow's global route stage run again at
3 threads on the first five draws' hold stages gave their figures. The flow of record's seed-1 run with the
register-spreading trial, which changed nothing in the placement, gave a
detailed placement DEF byte for byte that of the 8-thread build, and
``PLACE_SEED`` left at 1 gave the detailed placement and global route DEFs
byte for byte those of the flow before it (commit ``d8f765b``). Nothing
here was routed in detail or signed off.

Where the overflow stands
-------------------------

``make congestion_units`` on the flow of record, rebuilt in this checkout
at 7,013 as in the run of record (the report's own entries add up to
6,802)::

   congestion_units: 2787 crowded gcells, overflow 6802 in the report
      2244   33.0%  horizontal  row channel 1-2 along column 2
      1678   24.7%  vertical    column channel 2-3 beside row 2
       635    9.3%  horizontal  north strip along column 2
       404    5.9%  horizontal  north strip along column 3
       376    5.5%  vertical    east strip beside row 3
       338    5.0%  vertical    column channel 1-2 beside row 2
   congestion_units: row channel 1-2 along column 2 (horizontal): span 150 to 400 um 63%,
     span 400 um or more 12%, span under 150 um 25%, three pins or more 46%, two pins 54%
   congestion_units: column channel 2-3 beside row 2 (vertical): span 150 to 400 um 63%, ...

Most of it lies on nets of 150 um or more, half of them of two pins:
buffered runs between distant parts of the block, not the local wiring of
the cells placed there. The cell density of the worst area, the channel
between rows 1 and 2 along column 2, was the lowest of the row channels
(43.7% at detailed placement, against 53.2% and 49.3% along columns 1 and
3, by a script run by hand), so the placer had already swollen its
cells.

What causes it
--------------

The nets were traced through their buffers to the registers and macro pins
at their ends, on the flow of record's global route (scripts run by hand in
a scratch folder, not committed; ``congestion_units`` gives the summary
that they led to). Three things stand out.

- The working banks' write ports face away from the lanes. ``u_work0`` and
  ``u_work2`` take ``din0`` on their south edges (y = 579 um), facing the
  channel between rows 1 and 2; ``u_work1`` and ``u_work3`` on their north
  edges (y = 1,587 um), facing the north strip; all four read ports face
  the channel between rows 2 and 3. The crossbar's write registers drive
  these pins over hundreds of microns: ``work_p0_wdata[0]`` stands at
  (735, 705) for a pin of ``u_work0`` at (156, 579), ``work_p0_wdata[32]``
  at (758, 795) for ``u_work1``'s at (156, 1,587), and the 36 write address
  registers of all four banks in the column channel between columns 2 and
  3 beside row 2, ``work_p0_addr[0]`` at (1,500, 790) for ``u_work0``'s
  pin at (120, 579).
- Lane 1's multipliers are placed away from the rest of lane 1 in every
  draw. Of its 416 multiplier and product registers, 227 to 243 stand in
  the channel between rows 1 and 2 and 99 to 140 further south, while lane
  1's operand and coefficient registers and all of lane 0 stand in and
  beside the channel between rows 2 and 3. Lane 1's own wiring then
  crosses row 2 through the column channel between columns 2 and 3: lane 1
  registers are the largest named share of that area's overflow.
- The channel between rows 2 and 3 is full. It holds lane 0, the peak
  search, extraction, the outbound FIFO, the host interface's core side
  and the capture unit's reciprocal (199 to 254 registers there in four
  draws of five). Along columns 1 and 3 it starts at 52.9% and 52.6% in
  the flow's draw, against the 55% that no region may start above.

The first is the floorplan's (frozen since release 1.0, ``closure.rst``);
the second and third are the placer's answer to it within the density
caps.

Draws of the flow of record
---------------------------

=====  ========  =========  =========
Seed   Overflow  Setup ss   Hold ff
                 (ns)       (ns)
=====  ========  =========  =========
1      7,013     +0.224     +0.091
2      8,455     -0.282     +0.098
3      7,879     +0.583     +0.098
4      9,980     +0.366     +0.095
5      9,446     -1.301     +0.088
6      6,802     +0.537     +0.089
7      6,604     -0.121     +0.095
8      5,506     -1.345     +0.094
9      8,545     +0.230     +0.102
10     8,075     -0.073     +0.096
=====  ========  =========  =========

Seed 1, the flow's draw, is the best of the first five, whose mean is
8,555; the trials below ran on those five. Seeds 6 to 10 were drawn
later, after the trials (3 threads each): over all ten the flow reads
5,506 to 9,980, mean 7,830, and seed 1 is the fourth lowest. The lane 1
multiplier registers stand south of row 2 in all ten (207 to 257 of them
in the channel between rows 1 and 2, by ``make congestion_units``).

Release 1.3's flow, and its clock tree on release 2.0's draws
-------------------------------------------------------------

Release 2.0 was held to one draw of release 1.3's flow. To see how far
that one figure stands for release 1.3, its commit ``c4003f3`` was built
to the end of global routing with the placer's seed set in its three
``global_placement`` calls (``-random_seed N`` added by ``sed`` to
``flow/global_place.tcl`` and ``flow/spare_cells.tcl``; release 1.3 had
no ``PLACE_SEED``, and its calls took the placer's default, 1), 3 threads,
``ALLOW_CONGESTION=1``. Seed 1 gave 6,044, release 1.3's record, again.
The change, with N the seed::

   sed -i 's/global_placement -timing_driven/global_placement -random_seed N -timing_driven/' \
       flow/global_place.tcl flow/spare_cells.tcl
   sed -i 's/global_placement -incremental -timing_driven/global_placement -incremental -random_seed N -timing_driven/' \
       flow/spare_cells.tcl

To part the clock tree from the placement, release 1.3's tree, hold and
global route stages (``c4003f3``, with release 2.0's ``rtl/host_if.sv``)
were run on each of the ten draws above, from its detailed placement:
the stages before the tree are the same scripts in both commits, so each
pair differs in the tree and what follows it alone. Each draw's build
folder through ``6_detail_place``, with its logs and spare list, was
copied into a build folder of that commit, given one time stamp, and
``make build/pnm_echo/9_global_route.odb`` run there (3 threads). Seed 1
of this pair is baseline-2.0 of ``runs.rst`` (6,861), not run again.

=====  ===========================  =================================  ==========================
Seed   Release 1.3's flow           Release 1.3's tree on release      Release 2.0's flow
       (overflow, setup, hold)      2.0's draw (overflow, setup,       (overflow)
                                    hold)
=====  ===========================  =================================  ==========================
1      6,044  -1.732  +0.085        6,861  (baseline-2.0)              7,013
2      7,816  +0.282  +0.099        6,467  -1.164  +0.089              8,455
3      4,236  -0.074  +0.102        7,808  +1.036  +0.097              7,879
4      9,181  -0.387  +0.093        11,080  +0.244  +0.105             9,980
5      6,813  +0.368  +0.092        6,268  -1.524  +0.100              9,446
6      5,855  -0.002  +0.100        8,224  +0.354  +0.097              6,802
7      8,999  -3.058  +0.105        7,291  -0.484  +0.101              6,604
8      9,057  -0.949  +0.102        4,729  +0.868  +0.097              5,506
9      7,319  +0.878  +0.092        9,245  -1.497  +0.103              8,545
10     6,021  -0.515  +0.097        9,349  -0.150  +0.101              8,075
mean   7,134                        7,732                              7,830
=====  ===========================  =================================  ==========================

Setup and hold are global routing's core_clk slacks at ss_100C_1v60 and
ff_n40C_1v95 after its repair, as above; the routed repair of release
1.3's run of record took its seed 1 from -1.732 ns here to +0.55 ns.

What the draws say:

- Release 1.3's 6,044 is the fourth lowest of its flow's ten draws
  (4,236 to 9,181); release 2.0's 7,013 is the fourth lowest of its ten.
  The means differ by 696, about one standard error of the difference
  (677, from standard deviations of 1,648 and 1,367 over ten draws each),
  so the ten draws do not show release 2.0's flow routing worse than
  release 1.3's.
- Release 2.0's tree on the same placement moved the figure by -1,422 to
  +3,178 against release 1.3's tree, +98 on the mean of the ten pairs
  (standard error 476): the tree does not raise it, but one run's figure moves by thousands with
  any change after placement.
- Release 1.3's draws crowd the same areas as release 2.0's: the north
  strip along column 2, the column channels beside row 2 and the channel
  between rows 1 and 2 along column 2; lane 1's multiplier registers
  stand south of row 2 in all ten (207 to 253 in the channel between rows
  1 and 2).
- Four of release 1.3's ten draws are at or under 6,044 (its own among
  them) and one of release 2.0's. Taken as normal with the means and
  spreads above, one draw of release 1.3's flow is under it about one
  time in four, and one of release 2.0's about one in ten. Holding the
  run of record under it would take a change that lowers the mean by a
  fifth or more and narrows the spread; the best trial below lowered the
  mean of five draws by a quarter and still left the flow's draw above it.

These runs were made by hand in scratch folders, as the trials were; the
figures are read from each build's ``9_global_route`` log and from ``make
congestion_units`` run on it.

Trials
------

The reason for each trial was the diagnosis above, written here after the
runs; none was planned in a document beforehand.

===================  ==============================================  =========================  ===========================
Trial                Change and reason                               Overflow (seeds)           Result
===================  ==============================================  =========================  ===========================
register_spreading   the placer's timing mode spreads registers      7,013 (1)                  no change: the placement
                     over long late paths; the write registers                                  is byte for byte the
                     stood far from their pins                                                  flow's
route_rounds         the router's congestion rounds run to their     7,013 (1)                  no change: the global
                     limit of 50 instead of ending early                                        route DEF is byte for
                                                                                                byte the flow's
channel_density      cell density held to 30% in both column         8,600 (1)                  worse: the channels
                     channels beside row 2 during global                                        emptied to 13% and 16.5%,
                     placement, to free their vertical tracks                                   and vertical overflow
                     for the crossings                                                          there rose to 2,625, the
                                                                                                logic moved out now
                                                                                                crossing them
lane1_anchor_col3    lane 1's 416 multiplier and product             --                         the flow stopped at the
                     registers held in the channel between rows                                 spare cover: the host
                     2 and 3 along columns 2 and 3 during both                                  logic moved into the
                     global placements, then freed                                              east strip, 25 host_clk
                                                                                                bins out of reach
lane1_anchor_col2    as lane1_anchor_col3, along column 2            18,816 (1), 22,227 (3)     far worse
channel_crossings    soft placement blockages over the four          7,269 (1), 6,113 (2),      mean 6,720 against 8,555,
                     crossings of the column and row channels,       6,964 (3), 6,272 (4),      worst 7,269 against 9,980;
                     where the tightest gcells stood                 6,981 (5)                  the flow's draw 256 worse
crossings_40         as channel_crossings, reaching 40 um into       13,442 (1), 7,339 (2),     rejected: setup at global
                     the column channels beside row 2                4,115 (3)                  routing -2.381, -3.104 and
                                                                                                -3.298 ns
strip_ends           channel_crossings, and soft blockages over      8,966 (1), 10,543 (2),     mean 8,418: no better
                     the column channels' ends in the north and      5,599 (3), 7,456 (4),      than the flow's
                     south strips, where the north strip's           9,528 (5)
                     overflow turns
crossings_swelling   channel_crossings, with the placer's            6,371 (1), 6,478 (2),      mean 6,406; the flow's
                     swelling of crowded cells steeper (inflation    7,268 (3), 4,067 (4),      draw 6,371, still above
                     coefficient 5 for 3), since its own routing     7,846 (5)                  6,044; the placer's own
                     estimate still read 1.7 times its target at                                estimate at its end
                     the end                                                                    unchanged (1.73)
lane1_weights        channel_crossings, with lane 1's nets           --                         the flow stopped at the
                     weighted 3 in global placement, to keep the                                spare cover: 10 core_clk
                     lane in one place                                                          bins out of reach
reciprocal_weights   channel_crossings, with the capture             10,813 (1)                 worse, setup -1.544 ns
                     reciprocal's nets weighted 3, to pull it to
                     capture and free the upper channel
north_strip          crossings_swelling, with cell density held      9,822 (1), 8,758 (2),      mean 8,826 against
                     to 25% in the north strip along column 2        8,270 (3), 8,148 (4),      6,406: worse in every
                     during both global placements, then freed:      9,133 (5)                  draw; the strip cleared
                     the inbound FIFO's storage and read mux                                    (118 at most) and the
                     stood there with no pin of their own, the                                  FIFO moved to the column
                     strip's largest share (19%) of its                                         channel beside row 3,
                     horizontal wiring in the flow's draw, beside                               but the channel between
                     the inbound pins' nets (22%) and u_work3's                                 rows 1 and 2 along
                     write data (14%)                                                           column 2 rose to 1,990
                                                                                                to 4,590
route_untimed        the flow's global route with every net routed   7,001 (1), 8,292 (2),      no gain: -12 to -352 on
                     without its slack, on each draw's hold stage,   7,890 (3), 9,735 (4),      each draw, with setup at
                     since the router's slack weighting keeps        9,094 (5)                  global routing 0.3 to
                     critical nets on their shortest ways through                               1.6 ns worse on four
                     the crowded channels                                                       draws of five
===================  ==============================================  =========================  ===========================

north_strip's shares of the strip's wiring were read from the flow's
global route guides on met1 and met3 in that strip, traced through
buffers to named cells, by scripts run by hand. Its setup at global
routing: +0.347, -1.095, -1.048, -0.764 and -1.632 ns, hold +0.084 to
+0.095 ns. Like channel_density, it cleared the area it held and the
logic it moved raised the overflow elsewhere.

channel_crossings lowers the overflow in four draws of five and narrows
their spread, but the flow's own draw rises from 7,013 to 7,269, and no
draw reaches 6,044 (the best, seed 2, reads 6,113 with -0.672 ns of setup
at global routing). Taking it into the flow would raise the run of
record's figure, so the flow of record stays as it is. Its slacks at
global routing: setup +0.537, -0.672, -0.434, +1.033 and +0.435 ns, hold
+0.081 to +0.098 ns, for seeds 1 to 5.

crossings_40 shows how far the figure moves with the placement: seed 3
read 4,115, but every draw lost 2.4 to 3.3 ns of setup, because the
blockages at the ends of the column channels beside row 2 push the paths
that turn there out of the way.

crossings_swelling gave the lowest mean and a flow's draw of 6,371 with
+0.274 ns of setup at global routing, 327 above the target. Its gain over
channel_crossings alone (mean 6,406 against 6,720) is smaller than the
spread of the draws (4,067 to 7,846), and the placer's own estimate did
not change, so it is not taken as shown. Neither it nor channel_crossings
is taken into the flow: each would make a new base whose run of record
still misses 6,044, and the present one holds every other target.

Picking a seed for its overflow is not a fix and was not done.

Not run: detailed routing, the sign-off or any own check on a trial; a
trial on the outbound FIFO or the peak search; a density cap on the
channel between rows 1 and 2; changes to the floorplan, which is frozen.
The draws show that the figure depends on where extraction and the peak
search land in the channel between rows 2 and 3 as much as on lane 1: the
draws under 6,200 (crossings_40 seed 3, strip_ends seed 3,
channel_crossings seed 2, crossings_swelling seed 4) had extraction along
column 2 and the search along column 3, and the flow's draw the other way
round; two draws over 9,900 had that order too, so it is no rule. The
trials ran on seeds 1 to 5 alone, and neither flow was drawn more than
ten times.
