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

=====  ==========  ============  ============  ===========  ========
Draw   Placed (ns) Global route  Recovery at   Hold at ff   Overflow
                   setup (ns)    route (ns)    (ns)
=====  ==========  ============  ============  ===========  ========
1      +0.743      -0.736        +0.772        +0.093       10,712
2      +1.477      +0.162        +1.403        +0.112       8,250
3      +0.776      -1.538        +0.821        +0.099       10,203
4      +0.776      -0.946        +0.370        +0.095       9,764
5      +0.623      +0.240        +0.520        +0.071       6,923
6      +0.522      +0.127        +0.343        +0.096       6,268
=====  ==========  ============  ============  ===========  ========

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
