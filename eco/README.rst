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
