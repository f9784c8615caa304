Runs
====

Each row is one run of the flow on the RTL as it stood. Slacks are at
ss_100C_1v60 with the scan flops, clock gates, derates and uncertainty of the
functional constraints, and ideal clocks, because no clock tree is built
before detailed placement. Overflow is that of global placement. No run has
been routed yet, so there is no DRC count. Area is the placement area of the
standard cells, taps included, with the macros left out.

============  ===============  ========  ========  ========  ========  ======  ==========
Run           Stage reached    WNS (ns)  TNS (ns)  Hold      Overflow  DRC     Area (um2)
============  ===============  ========  ========  ========  ========  ======  ==========
placement-1   global place     -0.13     -0.13     --        0.099     --      --
placement-1   detailed place   +1.17     0.00      +0.13     --        --      410,776
placement-2   global place     +0.65     0.00      --        0.100     --      --
placement-2   detailed place   +1.37     0.00      +0.13     --        --      417,816
placement-3   global place     -0.88     --        --        0.099     --      --
placement-3   detailed place   +1.72     0.00      +0.13     --        --      419,178
placement-4   global place     +1.21     0.00      --        0.099     --      --
placement-4   detailed place   +1.00     0.00      +0.13     --        --      416,467
placement-5   global place     -0.22     -0.30     --        0.099     --      --
placement-5   detailed place   +1.30     0.00      +0.13     --        --      417,405
route-1       global route     --        --        --        334,135   --      --
route-2       detailed route   +1.24     0.00      +0.10     36,938    26,472  440,383
route-3       detailed route   -2.18     -96.74    +0.05     35,175    0       434,581
route-4       detailed route   +0.70     0.00      +0.10     33,640    0       461,136
route-5       repair, routed   +0.06     0.00      +0.10     33,948    0       463,051
closure-6     repair, routed   +0.48     0.00      +0.09     14,887    0       --
closure-8     repair, routed   +0.13     0.00      +0.09     9,028     0       --
closure-9     repair, routed   +0.48     0.00      +0.09     8,983     0       449,826
closure-10    repair, routed   +0.15     0.00      +0.05     9,680     0       448,882
clones-5      repair, routed   +0.26     0.00      +0.10     11,138    0       --
clones-10     repair, routed   +0.46     0.00      +0.08     9,560     0       --
release-1.1   repair, routed   +0.57     0.00      +0.08     10,981    0       468,064
leaves-3      repair, routed   +0.73     0.00      +0.10     11,290    0       --
release-1.2   repair, routed   +0.73     0.00      +0.10     11,290    0       461,852
spares-1      repair, routed   +0.75     0.00      +0.07     11,827    0       --
spares-3      repair, routed   +0.12     0.00      +0.09     6,734     0       --
spares-4      repair, routed   +0.66     0.00      +0.09     6,734     0       --
spares-5      repair, routed   +0.13     0.00      +0.08     9,125     0       --
spares-4r     repair, routed   +0.66     0.00      +0.09     6,471     0       --
spares-6      repair, routed   +0.55     0.00      +0.09     6,044     0       --
release-1.3   repair, routed   +0.55     0.00      +0.09     6,044     0       479,546
baseline-2.0  repair, routed   +0.26     0.00      +0.07     6,861     0       --
lever-1       repair, routed   +0.71     0.00      +0.08     6,653     0       --
lever-2       repair, routed   +0.73     0.00      +0.08     6,710     0       --
lever-3       repair, routed   +0.44     0.00      +0.06     7,040     0       --
lever-4       repair, routed   +0.61     0.00      +0.06     7,013     0       --
release-2.0   repair, routed   +0.62     0.00      +0.05     7,013     0       461,376
draw-2        global route     -0.28     --        +0.10     8,455     --      --
draw-3        global route     +0.58     --        +0.10     7,879     --      --
draw-4        global route     +0.37     --        +0.10     9,980     --      --
draw-5        global route     -1.30     --        +0.09     9,446     --      --
spreading-1   global route     +0.22     --        +0.09     7,013     --      --
rounds-1      global route     +0.22     --        +0.09     7,013     --      --
density-1     global route     -0.83     --        +0.09     8,600     --      --
anchor3-1     spare cells      --        --        --        --        --      --
anchor2-1     global route     -1.88     --        +0.10     18,816    --      --
anchor2-3     global route     +0.39     --        +0.09     22,227    --      --
crossings-1   global route     +0.54     --        +0.08     7,269     --      --
crossings-2   global route     -0.67     --        +0.10     6,113     --      --
crossings-3   global route     -0.43     --        +0.09     6,964     --      --
crossings-4   global route     +1.03     --        +0.09     6,272     --      --
crossings-5   global route     +0.44     --        +0.09     6,981     --      --
cross40-1     global route     -2.38     --        +0.09     13,442    --      --
cross40-2     global route     -3.10     --        +0.10     7,339     --      --
cross40-3     global route     -3.30     --        +0.09     4,115     --      --
ends-1        global route     +0.23     --        +0.09     8,966     --      --
ends-2        global route     +0.29     --        +0.09     10,543    --      --
ends-3        global route     +0.47     --        +0.09     5,599     --      --
ends-4        global route     +0.80     --        +0.09     7,456     --      --
ends-5        global route     -0.70     --        +0.09     9,528     --      --
swelling-1    global route     +0.27     --        +0.09     6,371     --      --
swelling-2    global route     -0.83     --        +0.09     6,478     --      --
swelling-3    global route     -0.06     --        +0.08     7,268     --      --
swelling-4    global route     -1.25     --        +0.09     4,067     --      --
swelling-5    global route     +0.43     --        +0.10     7,846     --      --
weights1-1    spare cells      --        --        --        --        --      --
weights2-1    global route     -1.54     --        +0.08     10,813    --      --
nstrip-1      global route     +0.35     --        +0.08     9,822     --      --
nstrip-2      global route     -1.10     --        +0.09     8,758     --      --
nstrip-3      global route     -1.05     --        +0.10     8,270     --      --
nstrip-4      global route     -0.76     --        +0.09     8,148     --      --
nstrip-5      global route     -1.63     --        +0.09     9,133     --      --
untimed-1     global route     -0.73     --        +0.09     7,001     --      --
untimed-2     global route     -0.66     --        +0.09     8,292     --      --
untimed-3     global route     -0.36     --        +0.10     7,890     --      --
untimed-4     global route     -1.31     --        +0.10     9,735     --      --
untimed-5     global route     -1.60     --        +0.09     9,094     --      --
draw-6        global route     +0.54     --        +0.09     6,802     --      --
draw-7        global route     -0.12     --        +0.10     6,604     --      --
draw-8        global route     -1.34     --        +0.09     5,506     --      --
draw-9        global route     +0.23     --        +0.10     8,545     --      --
draw-10       global route     -0.07     --        +0.10     8,075     --      --
r13draw-1     global route     -1.73     --        +0.09     6,044     --      --
r13draw-2     global route     +0.28     --        +0.10     7,816     --      --
r13draw-3     global route     -0.07     --        +0.10     4,236     --      --
r13draw-4     global route     -0.39     --        +0.09     9,181     --      --
r13draw-5     global route     +0.37     --        +0.09     6,813     --      --
r13draw-6     global route     -0.00     --        +0.10     5,855     --      --
r13draw-7     global route     -3.06     --        +0.10     8,999     --      --
r13draw-8     global route     -0.95     --        +0.10     9,057     --      --
r13draw-9     global route     +0.88     --        +0.09     7,319     --      --
r13draw-10    global route     -0.52     --        +0.10     6,021     --      --
tree13-2      global route     -1.16     --        +0.09     6,467     --      --
tree13-3      global route     +1.04     --        +0.10     7,808     --      --
tree13-4      global route     +0.24     --        +0.10     11,080    --      --
tree13-5      global route     -1.52     --        +0.10     6,268     --      --
tree13-6      global route     +0.35     --        +0.10     8,224     --      --
tree13-7      global route     -0.48     --        +0.10     7,291     --      --
tree13-8      global route     +0.87     --        +0.10     4,729     --      --
tree13-9      global route     -1.50     --        +0.10     9,245     --      --
tree13-10     global route     -0.15     --        +0.10     9,349     --      --
orient-1      global route     -1.42     --        +0.09     14,158    --      --
orient-2      global route     -0.78     --        +0.08     5,000     --      --
orient-3      global route     -0.24     --        +0.10     5,829     --      --
orient-4      global route     -0.53     --        +0.10     7,791     --      --
orient-5      global route     +0.58     --        +0.10     7,742     --      --
orient-6      global route     +0.43     --        +0.10     7,431     --      --
orcoef-1      global route     -0.24     --        +0.10     5,540     --      --
orcoef-2      global route     +0.41     --        +0.09     6,381     --      --
orcoef-3      global route     -0.62     --        +0.10     7,052     --      --
orcoef-4      spare cells      --        --        --        --        --      --
orcoef-5      global route     +0.31     --        +0.08     4,452     --      --
orcoef-6      global route     -0.08     --        +0.08     7,433     --      --
orwrite-1     global route     +0.02     --        +0.08     7,156     --      --
orwrite-2     global route     -1.70     --        +0.10     5,228     --      --
orwrite-3     global route     -1.85     --        +0.09     9,180     --      --
orwrite-4     global route     -1.40     --        +0.09     6,951     --      --
orwrite-5     global route     -0.28     --        +0.08     9,847     --      --
orwrite-6     global route     -0.63     --        +0.09     9,510     --      --
coef-1        global route     -0.51     --        +0.10     5,846     --      --
coef-2        spare cells      --        --        --        --        --      --
coef-3        global route     +0.26     --        +0.08     3,718     --      --
coef-4        global route     +0.09     --        +0.09     6,422     --      --
coef-5        spare cells      --        --        --        --        --      --
coef-6        spare cells      --        --        --        --        --      --
l1host-1      spare cells      --        --        --        --        --      --
l1recip-1     spare cells      --        --        --        --        --      --
l1rows-1      global route     -0.92     --        +0.08     14,149    --      --
rows34-1      spare cells      --        --        --        --        --      --
capfree-1     global route     +0.38     --        +0.10     8,895     --      --
capfrcoef-1   global route     -0.79     --        +0.09     7,911     --      --
capture-1     global route     +0.25     --        +0.09     6,554     --      --
capture-2     spare cells      --        --        --        --        --      --
capture-3     global route     +0.50     --        +0.09     5,580     --      --
capture-4     global route     +0.82     --        +0.08     6,845     --      --
capture-5     global route     -1.49     --        +0.09     7,558     --      --
capture-6     global route     +0.56     --        +0.10     6,899     --      --
capcoef-1     global route     -0.76     --        +0.07     5,771     --      --
capcoef-2     global route     +0.36     --        +0.09     7,317     --      --
capcoef-3     global route     +1.25     --        +0.09     5,262     --      --
capcoef-4     global route     +1.13     --        +0.09     5,796     --      --
capcoef-5     global route     -0.81     --        +0.09     12,001    --      --
capcoef-6     global route     -0.88     --        +0.08     9,593     --      --
cap87-1       global route     -3.85     --        +0.09     11,796    --      --
cap87-2       global route     +0.83     --        +0.10     12,880    --      --
cap87-3       global route     +0.94     --        +0.10     10,865    --      --
cap135-1      global route     -0.05     --        +0.10     10,640    --      --
cap135-2      global route     -0.33     --        +0.09     9,645     --      --
cap135-3      global route     +0.06     --        +0.09     10,540    --      --
cap135-4      global route     +0.85     --        +0.09     10,107    --      --
cap135-5      global route     +0.79     --        +0.09     10,340    --      --
cap135-6      global route     +0.02     --        +0.09     11,505    --      --
capcross-1    global route     -0.28     --        +0.09     11,313    --      --
capcross-2    global route     +0.37     --        +0.09     6,735     --      --
swap-1        global route     +1.12     --        +0.09     7,723     --      --
swap-2        global route     +0.58     --        +0.08     5,321     --      --
swap-3        global route     +1.27     --        +0.09     6,596     --      --
swap-4        global route     +0.65     --        +0.10     10,127    --      --
swap-5        global route     +0.74     --        +0.05     6,938     --      --
swap-6        global route     -0.71     --        +0.09     10,480    --      --
row2e-1       global route     -0.56     --        +0.10     8,194     --      --
row2e-2       global route     -0.99     --        +0.10     6,190     --      --
row2e-3       global route     +0.21     --        +0.10     8,856     --      --
row2r0-1      global route     -0.17     --        +0.10     12,039    --      --
row2r0-2      global route     +0.79     --        +0.09     6,373     --      --
row2r0-3      global route     +1.22     --        +0.05     10,249    --      --
capsnap-1     global route     -0.64     --        +0.10     8,937     --      --
capsnap-2     global route     -1.88     --        +0.09     9,016     --      --
capsnap-3     global route     +0.91     --        +0.09     9,856     --      --
capsnap-4     global route     -1.55     --        +0.09     8,962     --      --
capsnap-5     global route     -0.29     --        +0.09     8,329     --      --
capsnap-6     global route     -0.16     --        +0.07     5,330     --      --
capsnap22-1   global route     -1.50     --        +0.10     8,816     --      --
capsnap22-3   global route     +0.86     --        +0.09     9,357     --      --
capsnap22-4   global route     +0.10     --        +0.09     9,167     --      --
capsnap22-5   global route     +0.22     --        +0.09     8,329     --      --
aim20-1       global route     -0.44     --        +0.08     7,049     --      --
aim20-2       global route     -0.91     --        +0.09     6,097     --      --
aim20-3       global route     +0.66     --        +0.10     7,791     --      --
aim20-4       global route     -1.48     --        +0.10     11,189    --      --
aim20-5       global route     -4.67     --        +0.09     5,824     --      --
aim20-6       global route     +0.51     --        +0.11     6,050     --      --
floor21-1     global route     +0.47     --        +0.07     7,160     --      --
floor21-2     spare cells      --        --        --        --        --      --
floor21-3     global route     -0.76     --        +0.09     7,108     --      --
floor21-4     global route     +0.29     --        +0.10     7,429     --      --
floor21-5     global route     -0.69     --        +0.09     8,154     --      --
floor21-6     global route     +0.64     --        +0.09     7,061     --      --
final-1       global route     -0.81     --        +0.10     8,772     --      --
final-2       global route     +0.96     --        +0.09     6,666     --      --
final-3       global route     +0.08     --        +0.09     5,217     --      --
final-4       global route     -0.15     --        +0.09     7,232     --      --
final-5       global route     -0.28     --        +0.10     7,928     --      --
final-6       global route     -0.81     --        +0.08     8,054     --      --
aim21-1       repair, routed   --        --        +0.01     --        0       --
capsnapr-1    repair, routed   +0.89     0.00      +0.07     --        0       --
floor21r-1    repair, routed   +0.80     0.00      +0.05     --        0       --
release-2.1   repair, routed   +1.01     0.00      +0.08     8,772     0       465,683
port22-1      repair, routed   -3.53     --        --        9,106     0       --
port22-2      repair, routed   +0.09     0.00      --        9,106     0       --
port22-3      repair, routed   +0.40     0.00      +0.08     9,106     0       466,125
release-2.2   repair, routed   +0.41     0.00      +0.08     9,106     0       466,166
trial30-1     global route     -0.74     -0.74     +0.09     10,712    --      --
trial30-2     global route     +0.16     0.00      +0.11     8,250     --      --
trial30-3     global route     -1.54     -3.72     +0.10     10,203    --      --
trial30-4     global route     -0.95     -1.56     +0.10     9,764     --      --
trial30-5     global route     +0.24     0.00      +0.07     6,923     --      --
trial30-6     global route     +0.13     0.00      +0.10     6,268     --      --
cone30-1      global route     +0.40     0.00      +0.10     6,483     --      --
cone30-2      global route     -1.09     -5.17     +0.09     7,575     --      --
cone30-3      global route     -0.10     -0.14     +0.10     9,997     --      --
cone30-4      global route     +0.22     -0.19     +0.09     8,138     --      --
cone30-5      global route     -0.05     -0.05     +0.10     9,357     --      --
cone30-6      global route     -0.42     -0.65     +0.09     7,592     --      --
synth10-1     global route     +0.32     0.00      +0.09     12,070    --      --
synth10-2     global route     -1.49     -21.89    +0.07     7,944     --      --
synth10-3     spare cells      --        --        --        --        --      --
synth10-4     global route     -1.20     -40.73    +0.09     7,559     --      --
synth10-5     global route     -0.69     -1.66     +0.05     10,514    --      --
synth10-6     global route     -0.74     -0.75     +0.10     11,003    --      --
synth20-1     global route     -0.81     -4.43     +0.10     8,965     --      --
synth20-2     global route     -0.10     -1.01     +0.09     5,803     --      --
synth20-3     global route     +0.11     0.00      +0.10     8,725     --      --
synth20-4     global route     +0.31     0.00      +0.10     9,748     --      --
synth20-5     global route     +0.50     0.00      +0.10     7,675     --      --
synth20-6     global route     -0.36     -4.05     +0.10     7,012     --      --
pilot10-1     repair, routed   +0.36     0.00      +0.03     12,070    0       --
lane30-1      global route     +0.40     0.00      +0.09     10,211    --      --
lane30-2      global route     +0.68     0.00      +0.10     10,761    --      --
lane30-3      global route     -1.11     -1.16     +0.09     10,381    --      --
lane30-4      global route     +0.81     0.00      +0.10     5,873     --      --
lane30-5      global route     -0.34     -0.44     +0.09     11,391    --      --
lane30-6      spare cells      --        --        --        --        --      --
synth20g-1    global route     +0.55     0.00      +0.10     8,965     --      --
synth20g-2    global route     -0.96     -0.96     +0.09     5,803     --      --
synth20g-3    global route     -0.89     -1.04     +0.10     8,725     --      --
synth20g-4    global route     +0.38     0.00      +0.10     9,748     --      --
synth20g-5    global route     -0.94     -13.96    +0.10     7,675     --      --
synth20g-6    global route     -1.33     -1.33     +0.10     7,012     --      --
release-3.0   repair, routed   +0.81     0.00      +0.08     10,211    0       456,072
pilot31-1     repair, routed   +0.53     0.00      +0.09     10,277    0       462,007
pilot31-2     repair, routed   +0.31     0.00      +0.06     10,050    0       458,865
pilot31-3     repair, routed   +0.56     0.00      +0.09     10,245    0       459,240
release-3.1   repair, routed   +0.36     0.00      +0.06     10,224    0       460,749
pilot32-1     repair, routed   +0.41     0.00      +0.05     7,574     0       454,150
pilot32-2     repair, routed   +0.67     0.00      +0.06     10,238    0       457,280
release-3.2   repair, routed   +0.56     0.00      +0.08     9,989     0       457,261
============  ===============  ========  ========  ========  ========  ======  ==========

The route rows have propagated clocks; route-1 and route-2 ran on the RTL of
commit ``cbf72f4``, route-3 to route-5 on that of ``3f7f40f``, and the
closure rows on that of ``28f549b`` (``closure.rst``). The closure rows give
the repair stage's own check at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold) after its last round; closure-10 is the flow of release 1.0. The
clones rows ran the clock gate copies and the new distribution on the
placement of closure-10 (``clock_clones.rst``); clones-10 is the flow of
release 1.1, and release-1.1 its run of record (``signoff_release11.rst``),
whose area is the sign-off's cell area. leaves-3 ran the one-level local
trees and the window balance on the same placement (``clock_leaves.rst``),
and release-1.2 is its run of record (``signoff_release12.rst``). The
spares rows added the spare cell groups (``spare_cells.rst``); spares-4r
is spares-4's flow built again, whose overflow did not repeat spares-4's
record, spares-6 is the flow of release 1.3, and release-1.3 its run of
record (``signoff_release13.rst``). baseline-2.0 is release 2.0's RTL
through release 1.3's flow unchanged, and the lever rows the clock power
levers on its placement (``clock_power.rst``); lever-2 failed the
sign-off's clock slew limit, lever-4 is the flow of release 2.0, and
release-2.0 its run of record (``signoff_release20.rst``), whose slacks
are the sign-off's. The draw rows are the flow of release 2.0 with
the placer's seed given by their number, and the spreading, rounds,
density, anchor, crossings, cross40, ends, swelling, weights, nstrip and
untimed rows its
trials against the overflow, each with its seed
(``overflow_release20.rst``). The r13draw rows are release 1.3's flow
(commit ``c4003f3``) with the placer's seed given by their number, and the
tree13 rows release 1.3's tree, hold and global route stages run on the
placement of release 2.0's draw of that number (tree13-1 is
baseline-2.0). The rows from orient to floor21 are the floorplan
candidates of release 2.1, each with the placer's seed given by its number
(``floorplan_release21.rst``): orient, orcoef, orwrite and coef turn the
working banks' write ports and u_coef; l1host, l1recip, l1rows and rows34
bound lane 1 or change the row split alone; capfree and capfrcoef bound
capture for the first placement only; capture, capcoef, cap87, cap135,
capcross, swap, row2e and row2r0 bound capture through the spare stage
with other changes; capsnap and capsnap22 are the committed bound with the
snapshot read enable register in its group, at leaf slew aims of 0.20 and
0.22 ns; aim20 is release 2.0's floorplan with the leaf slew aim of 0.20
ns; floor21 is the floorplan of release 2.1 before its pins kept release
2.0's order, and final the flow of release 2.1. The routed rows of release 2.1 are
whole ``make signoff`` runs whose slacks are the sign-off's: aim21-1 the
leaf slew aim of 0.21 ns (commit ``0d582d5``; clock-pin slew 147.3 ps,
over the aim of 142.5), capsnapr-1 the committed bound with the snapshot
read enable register in its group at 0.20 ns (139.4 ps, 88.48 mW),
floor21r-1 commit ``cc06bcf`` (151.9 ps, which failed the sign-off's clock
slew limit and led to the clock balance stage's driver sizing), and
release-2.1 its run of record (``signoff_release21.rst``, 135.0 ps).
The builds of the first three were lost with their machine; only the
figures given here were kept, so their overflow and area are not known.

The port22 rows are release 2.2's RTL (port gates, outbound FIFO storage
gate) through release 2.1's floorplan and placement flow, whose draw and
global route (9,106) they share: port22-1 with the global route stage's
setup repair run alone, which reached +0.26 ns and was taken back for the
0.44 ns of hold slack that it cost, leaving -4.03 ns after the incremental
route and -3.53 ns after the routed repair (its slack the flow's own);
port22-2 with setup and hold repaired in one call at global route (-0.73 ns
there) and the routed repair keeping 0.1 ns in hand (+0.135 ns in the flow,
+0.089 ns at sign-off, commit ``0307be5``); port22-3 with 0.3 ns kept in
hand (commit ``8d0d92a``; +0.321 ns in the flow, +0.400 ns at sign-off,
74.80 mW), whose clock-pin slew of 149.45 ps passed the sign-off's 150 ps
but missed the aim of 142.5 ps and led to the clock balance stage's sizing
bound of 0.20 ns; release-2.2 is its run of record
(``signoff_release22.rst``, 136.1 ps, 74.81 mW), whose slacks are the
sign-off's.

The rows of release 3.0 ran with core_clk at 11.111 ns, 4 threads each
(``speed_trial.rst``). The trial30 rows are release 2.2's RTL and flow
(commit ``b021724``) with the placer's seed given by their number; the
cone30 rows add the bound on lane 0's critical cone; the synth10 rows a
synthesis margin of 1.0 ns and a spare reach of 147 um (synth10-3 stopped
at the spare cell stage); the synth20 rows the margin of 2.0 ns and the
reach of 148 um, the flow since ``af99aa5``. Their WNS, TNS and hold are
the global route stage's own, with the flow's constraints, in which
``scan_mode`` is free; ``speed_trial.rst`` gives the functional mode's.
pilot10-1 is synth10-1 taken on through detailed routing, the clock
balance and the routed repair, its slacks the flow's own. The lane30 rows
add the lane retiming (commit ``5d31f69``), and with the synth20g rows
(the synth20 draws) were taken again through the global route stage that
repairs after its antenna repair (commit ``75e3aaf``), from their saved
databases; lane30-6 stopped at the spare cell stage. release-3.0 is the
run of record of release 3.0 (``signoff_release30.rst``, 130.4 ps,
78.51 mW), whose slacks are the sign-off's.

The pilot31 and release-3.1 rows are whole ``make signoff`` runs of
release 3.1's RTL (``rtl_release31.rst``), their slacks the routed repair's
own at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) and their overflow the
final global route's. Each pilot passed every sign-off check but the
record, and each failed own checks that the next changed:

- pilot31-1 (commit ``e6b9555``): the crossings check found the port's new
  copy of last unlisted; the floorplan check's chain walk stopped at a
  ``bufinv_16`` in chain 1; capture's ``u_cg_snap`` stood 22 um out of its
  bound after the clock stages; 78 spare groups took 2.81% of the cell
  area. Sign-off setup +0.612 ns.
- pilot31-2 (``7e68895``): the spare stage dropped 8 groups after its
  rounds, and five tree, repair and pin buffer cells then stood 150.2 to
  152.5 um from a group. Sign-off setup +0.333 ns.
- pilot31-3 (``0fadeef``): with a 140 um rule for the drop, 73 groups, 2.65%
  and 149.9 um passed; a capture inverter stood 137 um out of its bound
  after the detailed placement's repair, and the gate copy check could not
  prove the host interface's rebuilt gate enable (29 leaves against 28).
  Sign-off setup +0.429 ns.
- release-3.1 is the flow of ``90a7969``, whose clean-clone rebuild at
  ``f87e8af`` is the run of record (``signoff_release31.rst``; sign-off
  setup +0.428 ns).

The pilot32 and release-3.2 rows are whole ``make signoff`` runs of
release 3.2's RTL changes (``rtl_release32.rst``), counted as the pilot31
rows are:

- pilot32-1 (commit ``49c2c97``, ``host_port_open`` on the synchronizer's
  own stage): ABSTRACT CHECK PASS, every ``host_rst_n`` slack within
  0.003 ns; the spare check failed on one ``host_clk`` register 152.8 um
  from its only ``host_clk`` group, moved 5.9 um outward by the detailed
  placement. Sign-off setup +0.821 ns, hold +0.066 ns.
- pilot32-2 (``99f607f``, ``host_clk`` registers planned at 140 um):
  SPARES PASS (``host_clk`` reach 131.4 um); a timing query of the routed
  block in shift found both reset ports still reaching one data pin each
  (``u_core_seen`` and ``u_host_seen``), which became ``make
  check_reset_ends``. Sign-off setup +0.660 ns, hold +0.003 ns.
- release-3.2 (``e605d4b``, the seen synchronizers on their catch
  synchronizers' own stages): every own check passed but the reset
  endpoint check, which counted an antenna diode on ``host_rst_n`` as a
  data pin (mended in ``8323e13``; the check then passed on that build).
  The record, base digest, mask record and rehearsal list were written
  from this build. Its clean-clone rebuild at ``65e9702`` is the run of
  record (``signoff_release32.rst``; sign-off setup +0.713 ns); a first
  rebuild at ``2120a84`` gave the same DEF but stopped the reset endpoint
  check on a Tcl error in its diode line. A clean-clone rebuild at
  ``7949d0f``, which adds the seed table case, the core reset sweep and the
  sign-off's faults, gave the same DEF again (SIGNOFF PASS, 31 checks).

The candidate rows ran with
release 2.0's leaf slew aim of 0.22 ns unless named otherwise. The draw,
trial, r13draw, tree13 and candidate rows stop at global routing (or at
the spare cell stage, where their stage says so), and their WNS
and hold are that stage's core_clk slacks at ss_100C_1v60 and
ff_n40C_1v95 after its repair. anchor3-1 and weights1-1 stopped at the
spare cell stage. The overflow of the closure and clones rows is the total
congestion of global routing, and their WNS and hold are those of
core_clk, the worst group. route-2 gives the estimate at
global routing, because its detailed route was stopped after four
iterations with the violations shown. route-3 to route-5 give the flow's
own extraction of the routed design (maximum-RC rules at ss_100C_1v60,
minimum-RC rules at ff_n40C_1v95 for hold), and their DRC count is the
router's.

Records
-------

- ``cell_list.rst``: the approved list and its failure on bad input.
- ``synthesis_clock_gates.rst``: the unit clock gates kept through synthesis.
- ``placement.rst``: the first placements of the full RTL.
- ``macro_margins.rst``: macro corners rounded away from the core edge.
- ``flow_checks.rst``: the flow's stops on bad inputs.
- ``power_grid_sizing.rst``: the strap estimate against the drop budget.
- ``clock_tree.rst``: the trunk and the clock trees below it.
- ``routing.rst``: the scan order, the column channels and the wire
  estimates that took the block to a clean route.
- ``routed_checks.rst``: the own checks of the routed design and their
  failures on bad inputs.
- ``signoff_route4.rst``: the first whole sign-off run, on route-4.
- ``signoff_route5.rst``: the whole sign-off run on route-5.
- ``equivalence_routed.rst``: the routed netlist proved equal to the RTL,
  and the check's failures on bad inputs.
- ``mutant_survivors.rst``: the tests that catch the mutant check's
  survivors.
- ``sram_antenna.rst``: the SRAM pins' antenna areas from the kit's netlist.
- ``cell_audit.rst``: the cell-list audit document and its failure on bad
  input.
- ``clock_gates.rst``: the RTL change to one clock-gate level.
- ``clock_clones.rst``: the clock gate copies, the H-tree distribution and
  the routed balance of release 1.1.
- ``clock_leaves.rst``: the one-level local trees, the split distribution
  drivers and the window balance of release 1.2; ``clock_wire_rc.txt``
  compares the routed clock nets with their placement estimates.
- ``gate_copies.rst``: the structural check of the clock gate copies'
  inputs, and its failures on bad inputs.
- ``sram_slew.rst``: the worst slew at the SRAM inputs at each corner.
- ``closure.rst``: the closure runs, congestion, region density, clock tree,
  slew and antennas; ``route5_congestion.png`` and
  ``closure10_congestion.png`` are the congestion maps before and after.
- ``abstract_check.rst``: the hand-off views and their acceptance by a test
  top.
- ``signoff_closure.rst``: the sign-off run of record and the release run.
- ``signoff_release11.rst`` and ``signoff_release12.rst``: the runs of
  record of releases 1.1 and 1.2.
- ``row_ends.rst``: the reach of the taps at the row ends, and the taps
  fixed against the routed repair.
- ``spare_cells.rst``: the spare groups in the layout, the tree's nodes and
  the placement around the groups; ``release13_congestion.png`` is the
  congestion map of release 1.3.
- ``spare_check.rst``: the check of the spare cell groups, and its failures
  on bad inputs.
- ``base_digest.rst``: the base layer digest, a rebuild that matches it,
  and the check's failures on bad inputs.
- ``metal_change_rehearsal.rst``: the metal-only change stage tried on a
  scratch copy of the base, and its refusals.
- ``signoff_release13.rst``: the run of record of release 1.3, with its
  worst paths.
- ``eco1.rst``: release 1.4's change ECO1, its change list, the change
  stage, the timing of its new paths, the frozen check with and without
  its exception, and the mask and spare checks on bad inputs;
  ``eco1_layout.png`` and ``eco1_layout_detail.png`` draw the changed block
  with its spares in use and rerouted nets marked.
- ``signoff_release14.rst``: the run of record of release 1.4, both levels,
  with the changed block's worst paths.
- ``signoff_release20.rst``: the run of record of release 2.0, with its
  worst paths, power groups and the gate copy check's failure and
  extension.
- ``overflow_release20.rst``: where release 2.0's global-route overflow
  stands and why, its spread over ten draws of the placer in release
  2.0's flow and in release 1.3's, release 1.3's tree on release 2.0's
  draws, and thirteen trials against it, with their patches in
  ``overflow_trials/``.
- ``clock_power.rst``: release 2.0's clock power, the breakdown by part
  before and after, the lever runs and what each saved against its
  expectation, and the registers on ungated leaves.
- ``floorplan_release21.rst`` and ``signoff_release21.rst``: release
  2.1's floorplan work and run of record.
- ``power_release22.rst``: release 2.2's SRAM port gates and FIFO storage
  gate, the measured power against the estimate by group and by bank, the
  clock network by part, the clock-gating slacks at the gates and the SRAM
  clock pins' arrivals.
- ``signoff_release22.rst``: the run of record of release 2.2, with its
  worst paths, power groups and global route; ``release22_congestion.png``
  is its congestion map.
- ``speed_trial.rst``: release 2.2's RTL placed and globally routed at
  11.111 ns on six draws, the placement margin, the path families, the
  cone bound, the synthesis margin and the lane retiming on the same draws.
- ``signoff_release30.rst``: the run of record of release 3.0 at 90 MHz,
  with its worst paths, power groups against release 2.2 scaled, and global
  route; ``release30_congestion.png`` is its congestion map.
- ``rtl_release31.rst``: the three packet-port mends of release 3.1 and
  the tests that failed before them; ``port_bounds.rst``: the port timing
  figures of the interface measured on the RTL.
- ``signoff_release31.rst``: the run of record of release 3.1;
  ``release31_congestion.png`` is its congestion map.
- ``rtl_release32.rst``: release 3.2's change for the reset ports in scan
  mode, the check that found the second part, and the proof that
  functional mode is unchanged.
- ``signoff_release32.rst``: the run of record of release 3.2, the views
  and abstract check among its own checks; ``release32_congestion.png`` is
  its congestion map.

placement-3 is the run of ``.ci/run``. placement-5 has the met5 pitch of the
design plan, 100 um in place of 60 um (``power_grid_sizing.rst``). The
picture ``placed_layout.png`` shows the detailed placement of placement-5,
and ``routed_layout.png`` the routed design of release 3.2's run of record;
``clock_tree_map.png`` maps its core clock distribution.
