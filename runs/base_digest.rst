Base layer digest
=================

The base layer digest and its check (Base layers of a metal-only change)
were developed on the routed database of the release 1.2 run of record
(``11_eco.odb`` of that run's build folder, copied into
``build/pnm_echo/rec12``). The runs before the section Digest of release
1.3 used the scripts of commit ``72deb89`` on 4 threads, before any digest
was committed, so each compared against a reference digest written into
the build folder from the release 1.2 database.

Digest of release 1.2
---------------------

``make base_digest_test BASE_ODB=build/pnm_echo/rec12/11_eco.odb`` first
writes the reference digest with ``make base_digest``::

   base_digest: 124731 instances
   base_digest: 741 lines of met5
   base_digest: 1405 lines of via4
   base_digest: 166052 lines of power_grid
   base_digest: 99 lines of met5_pins

==============  =======  =====  ================
Section         Lines    Tiles  Hash (first 16)
==============  =======  =====  ================
instances       124,731  84     6e4974f9ac5c74ad
met5            741      84     e468d57c186600b2
via4            1,405    76     5c0d54d6e03d963c
power_grid      166,052  104    62a47c80316d2220
met5_pins       99       19     e4a938001aa86c47
==============  =======  =====  ================

The script reported 1.1 to 1.8 s for reading the database and writing the
digest and listing (293,405 lines), and ``make check_base`` took 1.3 to
1.5 s in all, at 377 MB, in three runs. Each section hash was rebuilt from
the listing with ``grep``, ``cut``, ``sort`` and ``sha256sum`` and was the
same as the digest's.

A second database of the same flow
----------------------------------

The detailed route, clock balance and repair stages were run again from
the release's global route (``9_global_route.odb`` and its guides), with
the flow scripts of that commit, which are those of release 1.2 for these
stages, on 4 threads where the run of record had 8::

   ALLOW_CONGESTION=1 make pnr_script SCRIPT=flow/detail_route.tcl BUILD=build/pnm_echo/rebuild12 THREADS=4

and the same for ``clock_balance.tcl`` and ``eco.tcl``, in 239 s. The
detailed route ended with no violation and the repair with no miss.
``make check_base`` on the rebuilt ``11_eco.odb`` against the reference
digest gave the same count and hash in every section, the same tool
versions, and ``BASE LAYERS PASS``. Note that the rebuilt DEF and database
were byte for byte those of the run of record, so this run shows that the
routed stages repeat at another thread count. It does not test whether the
digest is blind to the order in which a database holds its objects. The
rewritten copy and the copy rebuilt from the DEF below test that, since
their files differ from the original (112 MB and 78 MB against 114 MB).

Good and bad inputs
-------------------

``make base_digest_test`` makes each copy with a script of
``tests/cases/base_faults`` and runs ``make check_base`` on it against the
reference digest, with the reference listing named so that the differing
lines are printed. It took 20 s and ended in ``BASE DIGEST TESTS PASS``.

=================  ========  =======  ============================================
Case               Expected  Verdict  First failure
=================  ========  =======  ============================================
rewrite            PASS      PASS
from_def           PASS      PASS
unroute_net        PASS      PASS
move_fill          FAIL      FAIL     section instances differs in 1 of 84 tiles
shift_strap        FAIL      FAIL     section met5 differs in 1 of 84 tiles
versions_other     PASS      PASS
missing_database   FAIL      FAIL     cannot read ``none.odb``
missing_digest     FAIL      FAIL     cannot read ``none.digest``
unparsed_line      FAIL      FAIL     ``unparsed.digest`` line 380 not parsed
missing_section    FAIL      FAIL     section via4 missing from ``no_via4.digest``
unparsed_versions  FAIL      FAIL     ``versions_unparsed.txt`` line 4 not parsed
=================  ========  =======  ============================================

The fill cell moved by one site (0.46 um)::

   move_fill: FILLER_0_0 (sky130_fd_sc_hd__fill_8) moved from 10120 10880 to 10580 10880
   instances        124731     124731  differs
     instances tile 0,0 (x 10.12 to 210.12 um, y 10.88 to 210.88 um): 1280 lines recorded, 1280 rebuilt
   check_base: FAIL: section instances differs in 1 of 84 tiles
     - FILLER_0_0 sky130_fd_sc_hd__fill_8 10120 10880 R0
     + FILLER_0_0 sky130_fd_sc_hd__fill_8 10580 10880 R0
   BASE LAYERS FAIL

The met5 strap moved up by 1 um, its vias left in place, fails in both
sections that hold it::

   shift_strap: vccd1 met5 stripe 0 34280 2271940 37480 moved up by 1000 dbu
   check_base: FAIL: section met5 differs in 1 of 84 tiles
   check_base: FAIL: section power_grid differs in 1 of 104 tiles
     - met5 vccd1 special STRIPE 0 34280 2271940 37480
     + met5 vccd1 special STRIPE 0 35280 2271940 38480
   BASE LAYERS FAIL

The copy with the wire of net ``_00001_`` removed passes, as a metal-only
change may redraw that wire. With the place-and-route line of the recorded
versions changed, the check printed that line as ``differs`` with the note
``the installed tools differ from those recorded; the digest alone
decides``, and passed.

The flow of spare cell groups
-----------------------------

The flow of commit ``8dd0b75``, which adds the spare cell groups, was run
to GDS in the main checkout. ``make check_base`` on its routed database
against the release 1.2 digest fails, as it must, on the instances alone::

   instances        124731     125171  differs
   check_base: FAIL: section instances differs in 84 of 84 tiles
   met5                741        741  same
   via4               1405       1405  same
   power_grid       166052     166052  same
   met5_pins            99         99  same
   check_base: instances, 207748 lines differ (- recorded, + rebuilt)

The groups moved the placement in every tile, while the power grid and
met5 are unchanged. Release 1.3 therefore needs its own digest, written
from its run of record.

Digest of release 1.3
---------------------

``make base_digest`` wrote ``eco/base_layers.digest`` and
``tools/base_versions.txt`` from the routed database of the main
checkout's build of the release 1.3 flow (spares-6, ``spare_cells.rst``),
and both were committed before the run of record. The release 1.3 run of
record (``signoff_release13.rst``), a clean clone of commit ``c4003f3``
built from an empty ``build/``, ran ``make check_base`` on its own routed
database and found every section and tool version the same::

   instances        125151     125151  same
   met5                741        741  same
   via4               1405       1405  same
   power_grid       166052     166052  same
   met5_pins            99         99  same
   BASE LAYERS PASS

An earlier clean clone of the flow before the second cover (spares-4r)
had also matched the digest of the main checkout's build of that flow, so
the flow repeats from an empty build folder at 8 threads.

``make base_digest_test`` on the release 1.3 database ended in ``BASE
DIGEST TESTS PASS`` with the same eleven verdicts as on release 1.2's; the
fill cell moved by one site failed in one tile::

   move_fill: FILLER_0_0 (sky130_fd_sc_hd__fill_8) moved from 10120 10880 to 10580 10880
   check_base: FAIL: section instances differs in 1 of 84 tiles
     - FILLER_0_0 sky130_fd_sc_hd__fill_8 10120 10880 R0
     + FILLER_0_0 sky130_fd_sc_hd__fill_8 10580 10880 R0

The change stage runs the same comparison first, and stopped on that
copy before any edit (``metal_change_rehearsal.rst``).

Not done
--------

The check reads the database only, so the cell and SRAM layouts,
the GDS merge and the kit's version were not compared, and no rebuild with
another router version was tried.
