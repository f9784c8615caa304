Speed trial of release 3.0
==========================

Release 3.0 runs core_clk at 90 MHz (11.111 ns) with release 2.2's
function. Before any RTL change, release 2.2's RTL was placed and globally
routed at the new period on the flow's draw and five others, to find the
path families that miss it, whether each is bound by logic or by wire, and
the margin that placement must keep for the routed sign-off. The same six
draws then judged a bound on lane 0's critical cone and the candidate
fixes.

Every run below is the flow to the end of global routing (``make
BUILD=... PLACE_SEED=N THREADS=4 ALLOW_CONGESTION=1
.../9_global_route.odb``) in a build folder of its own. A draw is the
placer's seed; the flow of record uses draw 1. The trial ran at commit
``b021724`` (release 2.2's RTL, floorplan and flow with the constraints at
11.111 ns). Endpoints were listed with ``make trial_paths`` on each draw's
saved databases (``scripts/speed_trial_paths.tcl``):

- placed: the detailed placement (``6_detail_place.odb``) with placement
  estimates and ideal clocks at ss_100C_1v60, as the flow's stage times it;
- routed: the global route (``9_global_route.odb`` with its guides) after
  the stage's joint setup and hold repair, with propagated clocks, timed
  with the functional mode's constraints (``FLOW_SDC=constraints/func.sdc``)
  so that the paths that start at the free ``scan_mode`` of the flow's
  constraints, which no sign-off mode has, are left out.

Each endpoint's worst path is split into delay in logic cells, in buffers
and inverters (the repeaters that the repairs put on long and wide nets)
and in nets, with the span of its cells' box and its length from pin to pin.
``scripts/speed_trial_summary.py`` groups the endpoints of all draws by
path family (start and end by name) and keeps each family's worst draw;
the tables below are its ``--rst`` output.

Margin
------

The margin from placement to sign-off was measured on release 2.2 at
12.5 ns. Its detailed placement, read back from the main build whose
routed DEF is the run of record's (``95587c6c``), reads +1.387 ns with the
12.5 ns constraints (the stage's own log, before the database was saved,
reads +1.393 ns); the run of record signs off at +0.413 ns. Placement
therefore has to keep **0.97 ns** in hand.

At 11.111 ns the six draws read at placement:

=====  ===========  ============  ============  ===========  ========
Draw   Placed (ns)  Global route  Recovery at   Hold at ff   Overflow
                    setup (ns)    route (ns)    (ns)
=====  ===========  ============  ============  ===========  ========
1      +0.743       -0.736        +0.772        +0.093       10,712
2      +1.477       +0.162        +1.403        +0.112       8,250
3      +0.776       -1.538        +0.821        +0.099       10,203
4      +0.776       -0.946        +0.370        +0.095       9,764
5      +0.623       +0.240        +0.520        +0.071       6,923
6      +0.522       +0.127        +0.343        +0.096       6,268
=====  ===========  ============  ============  ===========  ========

The draws spread 0.96 ns at placement and 1.78 ns at global route, more
than the 1.389 ns that the new period takes. Endpoints are listed below
under the margin plus the placement spread, 1.93 ns, so that a family that
passes on the flow's draw but fails on another is not left out. The
database read back on draw 1 at 11.111 ns reads 0.19 ns less than the
stage's own log (+0.929 ns); the figures here are those of the databases.

Path families at placement
--------------------------

Endpoints under 1.93 ns on any of the six draws:

=============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========
Family                         Ends  Draws  Worst (ns)  Draw  Logic  Repeaters  Nets   Span (um)  Length (um)
=============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========
reciprocal, inside             61    6      0.522       d6    5.969  2.973      0.140  1973       2071
lane multiplier tree           247   6      0.623       d5    6.163  2.028      0.202  803        2175
other, u_capture               275   6      0.641       d5    7.854  1.025      0.017  661        733
lane product adder             89    6      0.708       d6    7.776  0.999      0.023  829        1005
peak search                    199   6      0.722       d6    7.672  1.126      0.024  732        933
FIFO read pointer into reply   30    6      0.743       d1    4.398  4.085      0.280  1955       3422
reciprocal inverse into scale  110   6      0.776       d3    5.134  3.064      0.275  2318       2850
reset recovery                 225   5      0.776       d4    0.451  6.631      0.209  2878       3357
lane butterfly sum             49    6      0.850       d1    7.535  1.133      0.029  854        1046
divider                        12    6      0.878       d1    8.028  0.443      0.017  114        266
other, u_extract               52    6      0.937       d5    7.950  0.499      0.019  210        308
rotator                        16    6      0.938       d1    7.182  1.310      0.030  278        562
other, u_host                  75    5      0.998       d4    5.728  2.379      0.099  679        1407
reciprocal seed                15    6      1.047       d6    5.594  2.451      0.181  2132       2186
capture scale products         61    6      1.052       d5    5.916  2.379      0.122  971        1184
other, u_coef                  2     1      1.058       d3    0.617  5.478      0.164  2823       3330
lane, other                    7     5      1.195       d3    6.283  1.673      0.061  916        1214
coefficient bank pins          1     1      1.285       d3    0.617  5.614      0.164  2820       3881
other, u_snap0                 1     2      1.415       d3    1.002  4.894      0.146  1484       2679
other, u_fft_ctrl              5     5      1.500       d6    7.925  0.000      0.005  161        228
other, u_fifo_in               7     2      1.545       d4    4.596  2.931      0.099  679        1385
other, spare_11_rflop          1     1      1.730       d1    0.000  5.266      0.242  1984       2702
other, spare_67_rflop          1     1      1.815       d1    0.000  5.075      0.236  2393       2959
other, spare_66_rflop          1     1      1.821       d1    0.000  5.075      0.231  2391       2776
other, spare_11_sflop          1     1      1.864       d1    0.000  5.266      0.242  1983       2703
other, spare_67_sflop          1     1      1.872       d1    0.000  5.075      0.236  2388       2953
other, spare_66_sflop          1     1      1.877       d1    0.000  5.075      0.231  2393       2785
=============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========

Two kinds stand out:

- Bound by logic (7.2 to 8.0 ns in logic cells, under 1.4 ns of repeaters,
  spans under 0.9 mm): the lanes' product adders and butterfly sums, the
  peak search's squares and magnitudes, capture's correlation sums
  (``prod_*_q`` into ``corr_*[3]``), the divider, the rotator and the
  extraction's product. Each is a carry-propagate adder of 19 to 33 bits.
  In the synthesized netlist they are long chains of AOI and OAI cells
  (30 levels for the lanes' 33-bit sum), because synthesis sizes a carry
  network for the time that its own layout estimate leaves, and its
  estimate counted them as met.
- Bound by wire (2.4 to 6.6 ns of repeaters, spans of 1.6 to 2.9 mm): the
  reciprocal's cells spread over the whole capture bound (its seed
  register 1.5 mm from ``energy_q`` on draw 1), the reciprocal's output to
  the four scale products, the inbound FIFO's read pointer into the host
  reply select, and the reset's distribution tree (recovery).

The lane multiplier trees mix both: 6.2 ns of Booth tree and 2.0 ns of
repeaters on ``v_q``, whose 16-bit halves each drive two trees.

Path families at global route
-----------------------------

After the stage's repair, endpoints under +0.3 ns with the functional
constraints on any of the six draws:

============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========
Family                        Ends  Draws  Worst (ns)  Draw  Logic  Repeaters  Nets   Span (um)  Length (um)
============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========
snapshot bank address         2     1      -1.538      d3    4.241  5.657      0.934  1982       2600
FIFO read pointer into reply  1     1      -1.248      d3    4.571  4.302      1.018  1220       2551
lane multiplier tree          7     3      -0.946      d4    4.942  4.506      0.357  752        2051
other, u_capture              1     1      -0.736      d1    5.370  4.084      0.375  888        1185
lane product adder            3     3      -0.013      d4    8.398  0.905      0.042  860        1026
lane butterfly sum            5     2      0.127       d6    8.239  1.021      0.085  714        827
reciprocal seed               1     1      0.257       d4    4.732  4.002      0.135  1624       1681
reciprocal, inside            1     1      0.297       d6    5.764  2.882      0.125  1990       2123
============================  ====  =====  ==========  ====  =====  =========  =====  =========  ===========

At global route the worst endpoint of each draw is a wire, and a different
one on each draw: the snapshot banks' address from capture's copy grant
(2.6 mm, draw 3), the FIFO read pointer (draw 3), a lane's ``v_q`` fan-out
(draw 4), capture's correlation sum behind 4.1 ns of repeaters (draw 1).
The logic-bound lane families come next, within 0.3 ns of zero.

Bound on lane 0's critical cone
-------------------------------

The bound (``PLACE_CONE_BOUND=0 PLACE_CONE_X=250``) puts lane 0's product,
base and sum registers and the adder logic between them, 1,543 cells and
15,930 um2 found by the flow's unit query, into a 186 um wide box of the
channel between rows 2 and 3 at half density, beside where draw 1 placed
them. Everything else is as in the trial; the same six draws:

=====  ===========  ============  ========  ======  =======================
Draw   Placed (ns)  Global route  Overflow  Spare   Against the trial's draw
                    setup (ns)              groups
=====  ===========  ============  ========  ======  =======================
1      +0.950       +0.402        6,483     82      +1.14 ns, -4,229
2      +0.696       -1.092        7,575     78      -1.25 ns, -675
3      +0.871       -0.105        9,997     81      +1.43 ns, -206
4      +0.675       +0.164        8,138     80      +1.11 ns, -1,626
5      +0.883       -0.081        9,357     74      -0.32 ns, +2,434
6      +0.673       -0.050        7,592     78      -0.18 ns, +1,324
=====  ===========  ============  ========  ======  =======================

The bound held the spare cover on every draw and no region started above
55% (the densest at 54.0 to 54.5%, ``CHECK_PART=regions`` of the floorplan
check). The check's bound part failed on draws 1, 2, 4 and 5, where one
register of lane 0's multipliers, outside the bound, was placed inside its
box. The bound is refused: draws 3 and 5 overflow more than
release 2.2's 9,106, and draw 2 reads 1.49 ns below the flow's draw at
global route. Lane 0's sum is no longer the worst path once it is bound,
so the bound moves the miss to other wires (draw 2: lane 1's butterfly sum
behind 2.7 ns of repeaters) rather than removing it.

Synthesis margin
----------------

The logic-bound families are carry networks that synthesis built as long
chains because its own estimate of the layout left them time. The
synthesis constraints (``constraints/synthesis.sdc``) add a margin to
core_clk's setup uncertainty for synthesis alone. On the synthesized
netlists, timed at ss_100C_1v60 with ideal clocks and no wires (OpenSTA,
arrival at the endpoint including clock to output), the margin shortens
these networks steadily:

=======================================  ======  ======  ======  ======
Endpoint                                 none    1.0 ns  2.0 ns  3.0 ns
=======================================  ======  ======  ======  ======
capture ``corr_q[3][22]``                8.04    7.10    6.56    5.53
lane 1 ``prod_rr_q[31]``                 7.53    6.94    6.49    5.61
lane 1 ``sum_vre_q[18]``                 7.85    7.26    6.24    5.50
rotator ``y[17]``                        7.31    6.74    6.33    5.47
peak search ``u_sq_even_im.sum_q[19]``   7.56    7.19    6.86    5.34
cells                                    33,190  33,537  33,860  35,750
=======================================  ======  ======  ======  ======

A higher effort of synthesis with no margin left them as they were (7.68
to 8.31 ns). At 3.0 ns synthesis reported the clock missed at the
``dmd_ready`` port by its estimate, and it took 2,560 cells more. Two
candidates went to global route on the six draws, each with the spare
reach at which it ran:

- A: a margin of 1.0 ns (the measured placement margin), spare reach
  147 um;
- S: a margin of 2.0 ns, the measured placement margin and the placement
  spread together, spare reach 148 um (the flow of record since
  ``155e0e1``).

=====  ========================  ==============================  ========================
Draw   Trial: placed / route     A: placed / route / overflow    S: placed / route / overflow
=====  ========================  ==============================  ========================
1      +0.743 / -0.736           +1.284 / +0.322 / 12,070        +0.962 / -0.811 / 8,965
2      +1.477 / +0.162           +1.053 / -1.491 / 7,944         +1.689 / -0.103 / 5,803
3      +0.776 / -1.538           stopped at the spare cover      +0.935 / +0.215 / 8,725
4      +0.776 / -0.946           +0.647 / +0.079 / 7,559         +1.100 / +0.307 / 9,748
5      +0.623 / +0.240           +1.352 / -0.694 / 10,514        +1.377 / +0.497 / 7,675
6      +0.522 / +0.127           +0.922 / -0.737 / 11,003        +1.789 / -0.358 / 7,012
mean   +0.82 / -0.45             +1.05 / -0.50                   +1.31 / -0.04
=====  ========================  ==============================  ========================

Route slacks are core_clk setup at ss with the functional constraints
after the stage's repair. A's draw 3 stopped at the spare cover: four bins
of host registers in the east strip beside row 3, beside ``u_coef``, which
only candidates of that strip reach, and the strip's single core_clk group
takes them all.

S raises the placed slack of every draw to the margin or within 0.04 ns
of it (+0.94 to +1.79 ns, against +0.52 to +1.48 ns) for 670 cells and 0.27 points of
starting utilization (45.53% on draw 1, against 45.26%), and its global
route reads 0.41 ns better on average. Its worst endpoints at global route
are wires on one draw each (``u_coef``'s port 0 read data into its
register 1.5 mm away on draw 1, the crossbar's write data on draw 6,
capture's ``in_data`` fan-out on draw 2); the logic-bound families stay
above +0.3 ns there. S is taken.

One draw of A (draw 1) was taken on through detailed routing, the clock
balance and the routed repair as a pilot: routed before the repair it read
+0.432 ns of setup at ss, and after the repair +0.365 ns with the flow's
extraction, hold at +0.031 ns. Its detailed route closed only in the clock
balance stage's rounds, after 529 violations were left at the end of the
first route, at 12,070 of overflow.

Lane retiming and the global route stage
----------------------------------------

The lane retiming of the design plan (products in carry-save form, the
complex product and the low carries in the freed stage) was built on top of
S at commit ``5d31f69``: 124 flops fewer, 32,915 cells against S's 33,860,
44.65% of starting utilization on draw 1. Its first six draws showed two
faults of the global route stage rather than of the RTL:

- The antenna repair ran after the stage's timing repair and put
  repeaters at the far ends of long nets, so the nets' drivers kept the
  whole wire: on draw 3 a full adder's sum drove 0.40 pF at 5.9 ns of slew
  into one (lane 0's butterfly sum at -1.62 ns), and on draw 2 the
  crossbar's write data read -5.67 ns the same way.
- Repairing the limits alone after the antenna repair buffered
  ``dmd_valid``'s net to capture's gate copies for length, with 9.1 ns of
  repeaters (-5.04 ns on draw 1).

The stage now repairs limits and timing again after the antenna repair and
mends the antennas of the nets that changed (commits ``9413fb3`` and
``75e3aaf``). S's and the retiming's draws were taken again through that
stage alone, from their saved databases before it:

=====  =======================  ======================================  ======
Draw   S: route / overflow      S and retiming: placed / route /        Route
                                overflow                                against S
=====  =======================  ======================================  ======
1      +0.551 / 8,965           +1.806 / +0.403 / 10,211                -0.15
2      -0.956 / 5,803           +1.796 / +0.678 / 10,761                +1.63
3      -0.885 / 8,725           +1.279 / -1.107 / 10,381                -0.22
4      +0.375 / 9,748           +1.649 / +0.813 / 5,873                 +0.44
5      -0.940 / 7,675           +0.687 / -0.345 / 11,391                +0.60
6      -1.334 / 7,012           stopped at the spare cover              --
=====  =======================  ======================================  ======

Route slacks are core_clk setup at ss with the functional constraints; on
these runs the flow's constraints read the same. No completed draw of the
retiming is more than 0.3 ns below S's on the same draw, and it is taken.
Draw 6 stopped at the spare stage's second round: after the groups were
inserted and the placement was taken up again, 204 bins of host registers
were out of reach and 21 could not be covered. A's draw 3 stopped in the
same way in the first round. This is a weakness of the spare cover on some
draws, not of either change, and it is left open; the flow of record's
draw passes it. The retiming's draws overflow more at global route (5,873
to 11,391, against S's 5,803 to 9,748), and draw 5 places at +0.687 ns,
under the margin, with 85 spare groups.

Its remaining misses at global route are wires again: the crossbar's
write data behind 5.0 ns of repeaters on draw 3 (1.46 mm, at 10,381 of
overflow) and lane 0's multiplier tree from ``w_re_q`` behind 6.1 ns of
repeaters on draw 5.
