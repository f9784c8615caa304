Taps at the row ends
====================

The floorplan cuts the rows at the macro halos, which leaves 2,044 row
segments: 108 full rows in the row channels and at the top and bottom of the
core, and in each band of macros a 20.24 um segment in each edge strip and a
50.6 um segment in each column channel. The tapper puts a tap every 27.6 um
in each row, shifted by 13.8 um from one row to the next, and twice as many
in the top and bottom rows of the core and in the rows just above and below
each band of macros. A row shares its upper well with the row above and its
lower well with the row below, so a site is tapped when each of its two
wells has a tap within 15 um, in its own row or in the row that shares that
well.

Reach of the taps
-----------------

Measured this way on the floorplan, every row site of the core lies within
13.80 um of a tap. That covers the edge strips, both column channels, the
row channels, the rows beside each macro and the core edges. The farthest
sites are the first site of each segment, 13.8 um from the nearest tap. Taps and sites are one site wide and are measured origin
to origin, so a cell is as far as its farthest site. This measure gives the
sign-off's reported worst figure and cell on the run of record (13.8 um, at
``ANTENNA_23``) and on a partial run on the routed clones-7 (13.8 um, at
``ANTENNA_45``), and, with one tap moved, the 21.16 um of the failed run
below.

A row's own taps alone would leave 44,784 sites in 1,023 segments beyond
15 um: the west 12.88 um and east 7.82 um of every flipped row in the column
channels, the west 12.88 um and the last site of 51 flipped full rows, and
all of the flipped edge-strip segments, which have no tap of their own. The
release placement holds 3,199 cells on those sites (820 in the channel
between columns 1 and 2), and the early sign-off run on it reports none too
far, so the sign-off counts the neighbouring rows as well::

   pass tapped_rows: 0 % (at most 2), of the rows lie over 15 um from a tap
   pass taps: 0 cells lie over 15 um from a tap

Cause of the failed run
-----------------------

The failure recorded in ``clock_clones.rst`` (21.16 um from ``_37210_`` at
(781.08, 1351.84)) cannot arise from the taps as the tapper placed them. The
taps do not stay there. The clock balance stage locks the placed cells
before it legalizes its pads, then returns every LOCKED instance to PLACED,
taps included, and the repair on the routed wires legalizes with the taps
free to move. In the run of record the taps are fixed up to the hold
repair, all 11,385 are PLACED after the clock balance, and two moved in the
repair, one of them a site east and a row south, from (782.92, 1041.76) to
(783.38, 1039.04).

One such move in the channel between columns 1 and 2 gives the failure. With
the tap of ``ROW_494_2`` moved from (775.10, 1354.56) a site east and a row
north, the 17 east sites of ``ROW_493_2`` and ``ROW_494_2`` (776.48 to
784.30 um) are up to 22.54 um from a tap, and an ``o21ai_0`` at (781.08,
1351.84) is 21.16 um away. The failed run's database no longer exists, so
this is the likely cause rather than a proven one.

Fix
---

The floorplan now fixes every tap as FIRM, which the clock balance stage
leaves alone, since it locks and unlocks only PLACED and LOCKED instances.
Its status round trip, applied by a trial script to the placed databases,
leaves all 11,385 taps movable on the release placement and none on this
one. No tap or placement blockage is added, because no site lies beyond
reach. The margin at the first site of each row is 1.2 um, so a tap moved
three sites or into another row breaks the rule.

Check
-----

``check_floorplan.tcl`` (parts ``placed`` and ``routed``) now fails when a
tap is not FIRM, and when any row site lies over 15 um from a tap by the
measure above. It counts the cells on such sites. Results:

=====================================  ===========================  ==========================
Database                               Taps FIRM                    Row sites
=====================================  ===========================  ==========================
This placement (``6_detail_place``)    pass, 11,385                 pass, worst 13.80 um
Release placement                      FAIL, 11,385 not FIRM        pass, worst 13.80 um
Release routed design (``routed``)     FAIL, 11,385 not FIRM        pass, worst 13.80 um
This placement with the tap moved      pass                         FAIL, 34 sites, 2 cells
=====================================  ===========================  ==========================

Report lines::

   check_floorplan: pass: 11385 taps, 0 of them not FIRM
   check_floorplan: pass: worst row site 13.80 um from a tap; 0 sites beyond 15 um, 0 cells on them
   check_floorplan: FAIL: 11385 taps, 11385 of them not FIRM
   check_floorplan: FAIL: worst row site 22.54 um from a tap; 34 sites beyond 15 um, the first at (776.48, 1351.84), 2 cells on them

A trial script moved the tap in a copy of this placement, kept as
``build/trials/tap_moved.odb``.

Placement
---------

The flow ran from synthesis to ``6_clone_gates`` with 4 threads, against
the release run of record with 8.

==============================  ===============  ===============
Figure                          release 1.1      FIRM taps
==============================  ===============  ===============
Instances                       51,007           51,007
Cells moved or resized          --               0
Tap status                      LOCKED           FIRM
Setup WNS, detailed place       +1.260 ns        +1.260 ns
Setup WNS, clone gates          +1.444 ns        +1.444 ns
Hold WNS, detailed place        +0.270 ns        +0.270 ns
Early sign-off, placement       PASS             PASS
==============================  ===============  ===============

The placement is the same cell for cell, and only the status of the taps
differs.

Not checked
-----------

No stage after ``6_clone_gates`` ran with the change, so the clock balance
and the repair on the routed wires are judged by the status trial alone. The
clock balance stage still returns to PLACED any other instance that comes
to it LOCKED. The measure of reach was taken from the sign-off's help and
its reported figures. The early sign-off did not run on the trial database.
The floorplan has no placement blockage, and the check gives a site under
one no exemption.
