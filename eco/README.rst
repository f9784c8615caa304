Base layers of a metal-only change
==================================

From release 1.3 the routed layout of a release is the base for later
metal-only changes. Such a change alters only the signal wiring on met1 to
met4 and its vias. Every instance stays as it is placed (fill, taps, decap,
diodes and the SRAMs included), and met5, via4 and the power grid are kept.
The masks of those layers are reused from the release, so a change must be
fitted to exactly the base that the release taped out.

A later ``make`` can rebuild that base with different results, for example
with a newer router. A change fitted to such a rebuild would fit a base that
was never made. The release therefore commits a digest of its base layers
in this folder, and the change stage stops unless the rebuilt base matches
it.

The digest is kept here, apart from ``tools/``, because it holds layout
facts alone and names no tool, and apart from ``runs/``, because it is an
input of the change stage rather than a record. The versions of the tools
that built the base are in ``tools/base_versions.txt``, since they name the
tools (Tools, section Files).

The digest
----------

``scripts/base_digest.tcl`` reads a routed database and writes a header
(block name, database units, die and core area, tile size) and five
sections. Each section gives its count of lines and the SHA-256 of its
canonical lines, sorted and joined with newlines. Every section is also
split into tiles of 200 x 200 um, counted from the lower-left corner of the
core by the point of each line, and each tile has a count and hash of its
own, so that a mismatch can be found. Tiles left of or below the core have
negative numbers.

==============  ==============================================  ==========
Section         Line                                            Point
==============  ==============================================  ==========
``instances``   name, master, placement point (DEF location,    placement
                dbu), orientation; every instance, fill, taps,  point
                decap, diodes and macros included, placement
                status left out
``met5``        every met5 shape of special and routed wiring   lower left
                of every net, via enclosures and metal fill
                included: layer, net, kind, shape type or via
                name, box
``via4``        every via4 cut, in the same form                lower left
``power_grid``  every shape of the supply nets (signal type      lower left
                POWER or GROUND) on every layer, special wires
                and their via boxes, in the same form
``met5_pins``   every block pin box on met5: pin, net, layer,    lower left
                box
==============  ==============================================  ==========

A met5 strap of a supply net is therefore in both ``met5`` and
``power_grid``. Beside the digest the script writes the canonical listing,
one line for each shape or instance with its section and tile in front,
after the header and summary lines of the digest. The listing stays in the
build folder and is not committed. A section's hash can be rebuilt from it
with the shell alone, for example::

   grep '^instances ' build/pnm_echo/base/base_layers.lst | cut -d' ' -f3- | LC_ALL=C sort | sha256sum

On the routed database of release 1.2 (124,731 instances) the digest takes
about a second (run record Base layer digest).

Running the check
-----------------

==========================  ==============================================
Command                     Result
==========================  ==============================================
``make check_base``         the digest of ``BASE_ODB`` compared with
                            ``BASE_DIGEST``, and the tool versions of
                            ``tools/base_versions.txt`` with those
                            installed
``make base_digest``        the digest of ``BASE_ODB`` written to
                            ``BASE_DIGEST``, its listing to ``BASE_DIR``,
                            and the tool versions to
                            ``tools/base_versions.txt``
``make base_digest_test``   the check on copies of ``BASE_ODB`` and on
                            damaged digest and version files, each against
                            its expected verdict
==========================  ==============================================

``BASE_ODB`` defaults to ``build/pnm_echo/11_eco.odb``, ``BASE_DIGEST`` to
``eco/base_layers.digest`` and ``BASE_DIR`` to ``build/pnm_echo/base``.
Neither file is a prerequisite, so a missing one fails the check rather
than starting the flow. For example, to check the base of another checkout::

   make check_base BASE_ODB=../release/build/pnm_echo/11_eco.odb

The check prints each section with its recorded and rebuilt counts and
``same`` or ``differs``, every differing tile with its area in um, and then
each step's recorded and installed tool version. The last line is ``BASE
LAYERS PASS`` or ``BASE LAYERS FAIL``, and make fails unless it is the PASS
line. The check fails on:

- a header value or a section that differs,
- a missing or unreadable database, digest or version file,
- a line of a digest or version file that is not parsed, a header line or
  section missing from either digest, a digest without its ``end`` line,
  or tiles that do not add up to their section,
- a digest or version query that did not run.

A difference of tool versions alone does not fail the check. It is printed,
with the note that the digest alone decides, because a newer tool that
rebuilds the same base is no hazard to the change. If the versions differ
and the digest does too, the new tool is the first cause to look at.

When a section differs, name the listing of the committed digest in
``BASE_REFERENCE_LISTING`` and the check prints the differing lines as well,
``-`` for the recorded and ``+`` for the rebuilt, up to 20 a section. The
listing serves only if its header and summary lines are those of the
committed digest, and the check fails otherwise.

At a release
------------

Once the run of record has routed the block, write the digest and the
versions from its database, in that checkout::

   make base_digest

Commit ``eco/base_layers.digest`` with the release records, and
``tools/base_versions.txt`` in a commit of its own. Keep
``build/pnm_echo/base/base_layers.lst`` with the release's build folder, to
name the differing lines of a later mismatch. Until release 1.3 writes it,
no digest is committed, and ``make check_base`` fails on the missing file.

What the digest leaves out
--------------------------

- The layouts of the cells and SRAMs are not read. An instance is known by
  its master's name, so a change to the kit's cell layout, the run-time LEF
  views or the GDS merge would pass. The kit's version is not recorded.
- Signal wiring on met1 to met4, signal pins on other layers than met5,
  rows, tracks, blockages and the logical connections of the supply pins
  are not in the digest, since a metal-only change may rebuild them or they
  draw no mask of the base.
- Supply nets are found by signal type. A supply net typed as a signal
  would have its shapes left out of ``power_grid``, though its met5 and via4
  shapes would still count.
- An instance renamed in place fails the check although its masks are the
  same.
- The version file holds the line that each tool prints of its version. Two
  builds that print the same line are taken as the same tool.

The mask record
---------------

The digest knows each instance by its master's name and reads no cell
layout. The mask record holds the masks below mcon themselves, so that a
change to a cell's own layout (a newer kit, one cell's li1 redrawn) or to
the GDS merge fails too. It is ``eco/base_masks.record``, written from the
GDS of the block by ``scripts/mask_record.py``, and it says in its first
lines that it is generated and not to be edited.

Every layer of the GDS below mcon is taken: the wells, diff and tap, poly,
licon1, li1 with its pin and label datatypes, npc, the implants and
threshold layers, and the marker, boundary and OPC layers. The layers of the
cells and of the SRAMs are taken alike, since the merged GDS holds both.
Each layer is flattened through the hierarchy, merged, and clipped to tiles
of 200 x 200 um, counted from the lower-left corner of the die. A tile's
lines are its merged polygons, each as its points in dbu from its lowest
point, and its texts, each as orientation, point and string in the tile
that holds the point. They are sorted, and the record gives for each tile
the count of polygons and of texts and the SHA-256 of its lines. A line
for each layer gives its totals, and the header gives the block, dbu, die,
tile size and the kit's version, read from ``.config/nodeinfo.json`` of
the installed kit (the versions of open_pdks, its commit, and those of
sky130_fd_sc_hd and sky130_sram_macros). The record ends with the SHA-256
of its own lines, which the shell can rebuild::

   head -n -1 eco/base_masks.record | sha256sum

The header also lists the layers taken and those left out with the
reason. The script holds a table of every layer and datatype that it knows,
taken or left out, and a GDS with any other pair fails, so that no layer is
skipped unseen. On the GDS of release 1.3 (32 layers taken, 19 left out) the
record has 2,692 tile lines, and writing or checking it takes about a minute
on 8 processes.

==========================  ==============================================
Command                     Result
==========================  ==============================================
``make mask_record``        the record of ``MASK_GDS`` written to
                            ``MASK_RECORD``, only when the script ends well
``make check_masks``        the record of ``MASK_GDS`` rebuilt and
                            compared with ``MASK_RECORD``, and the kit's
                            recorded version with the installed one, logged
                            to ``MASK_LOG``
``make mask_record_test``   the check on copies of ``MASK_GDS`` and on
                            damaged records, each against its expected
                            verdict and reason, in ``MASK_TEST_DIR``
==========================  ==============================================

``MASK_GDS`` defaults to ``build/pnm_echo/pnm_echo.gds``, ``MASK_RECORD``
to ``eco/base_masks.record``, ``MASK_LOG`` to
``build/pnm_echo/masks/check_masks.log`` and ``MASK_TEST_DIR`` to
``build/pnm_echo/masks/test``. The rules are in ``scripts/masks.mk``.
Neither the GDS nor the record is a prerequisite, so a missing one fails
the check rather than starting the flow. To check a changed block, name
its GDS::

   make check_masks MASK_GDS=build/pnm_echo/metal_change/pnm_echo.gds

The check prints the header values, then each layer with its recorded and
rebuilt counts and ``same`` or ``differs``, every differing tile with its
area in um, and the kit's recorded and installed versions. The last line
is ``MASKS PASS`` or ``MASKS FAIL``, and make fails unless it is the PASS
line. The check fails on:

- a layer that differs in any tile, or a header value that differs,
- a layer taken in the record and not in the GDS, or the other way round,
- a layer and datatype of the GDS that the script does not know,
- a missing or unreadable GDS or record, a record line that is not parsed,
  a header or kit line missing, tiles that do not add up to their layer,
  or a record whose lines do not give its checksum,
- a kit version that differs from the recorded one or cannot be read.

A record that cannot be read or parsed is not compared, and the GDS is then
only read. A record that parses but fails its checksum is compared all the
same, so that the differing tile is named. The record names a differing
tile, not the shapes that differ; open both GDS files at that area to find
them.

Once the run of record has written its GDS, write the record in that
checkout with ``make mask_record`` and commit it with the release records.
The kit's version is the one installed when the record is written, so
write it where the GDS was built.

What the mask record leaves out
-------------------------------

- mcon, met1 to met4 and via to via3, which a metal-only change may
  redraw, and met5 and via4, which the change keeps and the digest holds.
  A change of these layers passes the record, and a GDS with a met1
  rectangle added passes it in the test.
- Shapes are merged, so a shape added inside another of its layer leaves
  the record the same. The li1 square of a new contact that lies inside its
  pin's li1 passes, and one that stands out of it fails on li1.
- The size, font and alignment of texts, the properties of shapes and
  cells, and cell names, since they draw no mask. A GDS with a cell
  flattened into the top passes.
- The kit's version is the one that it records of itself. A kit file
  changed without a new version would pass the version check, though a
  change of the cells it draws fails on their layers.

A change's inputs
-----------------

A metal-only change brings a patch of the RTL, model and bench, applied to
a copy of the sources, and a change list, both kept in this folder.
Release 1.4's change ECO1 was the first (``runs/eco1.rst``); its patch and
list stand in this folder at commit ``7c3a781``, which rebuilds release
1.4. Release 2.0 has that change in its RTL and is a new set of base
layers, so neither is kept here any more.

The change list holds one edit a line, with tab-separated fields:

===============================  ===========================================
Line                             Edit
===============================  ===========================================
``create_net NET``               a new signal net
``disconnect INST PIN``          the pin taken off its net
``connect INST PIN NET``         the pin put on the net; ``INST`` must be a
                                 spare or a pin that the list disconnected
===============================  ===========================================

Names are those of the routed database, with brackets escaped. Comments
start with ``#``. ``make metal_change CHANGE_LIST=...`` runs the change
stage with the list after the base check, ``make check_spares
SPARES_CHANGE_LIST=...`` checks the spares of the changed block against
it, ``make change_li1_nets`` lists the nets whose li1 the change alters and
``make change_paths CHANGE_OUT=... CHANGE_LIST=...`` reports the worst paths
through every pin that it connects.
