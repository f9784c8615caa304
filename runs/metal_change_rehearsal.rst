Rehearsal of the metal-only change
==================================

The change stage (``flow/metal_change.tcl``, ``make metal_change``) was
tried once on a scratch copy of release 1.3's routed block, with a change
that keeps the function. Nothing of this run is released: its database,
DEF, GDS and sign-off folder stay in the build folder.

Run
---

``make metal_change_rehearsal``, in the clean clone of commit ``b86acff``
that made the first release 1.3 run of record (its routed DEF is byte for
byte the final run of record's), copies the
routed database, DEF and spare list of ``build/pnm_echo`` into
``build/pnm_echo/rehearsal/base``, runs the change stage on that copy with
the list ``tests/cases/metal_change/rehearsal.tsv``, and judges the result
with ``signoff run tests/cases/metal_change/rehearsal.toml --only
routing,antenna,equiv,frozen`` and its own ``--out``. The scratch
configuration reads the changed DEF and GDS, and its ``[frozen]`` table
keeps ``base_layers``, ``pins`` and ``outline`` against the base's DEF, and
the layers li1, via4 and met5. The base was that run's routed block
(``signoff_release13.rst``).

The list puts one spare inverter pair into one net of each domain:

=========  ==========  ===========================  ================================
Domain     Group       Net                          Loads moved behind the pair
=========  ==========  ===========================  ================================
core_clk   spare_8     ``u_capture.stage[3][10]``   ``D`` and ``SCD`` of
                                                    ``u_capture.stage[4][10]``
host_clk   spare_72    ``u_fifo_in.mem[3][5]``      ``_35725_`` ``A2``, ``_31390_``
                                                    ``A2``, ``SCD`` of
                                                    ``u_fifo_in.mem[2][7]``
=========  ==========  ===========================  ================================

What the stage did
------------------

The stage first compared the copy's base layers with the committed digest
(``BASE LAYERS PASS``), then made the 26 edits of the list on 8 nets, held
the other 45,757 signal nets as fixed wires, routed the 8 touched nets
again on met1 to met4 with antennas mended by metal alone, and compared
every instance with the base::

   metal_change: 26 edits on 8 nets
   metal_change: 45757 nets held
   metal_change: antennas mended by jumpers, router options '-bridge_antennas'
   metal_change: 0 touched nets break an antenna rule after the route
   metal_change: 125151 instances as in the base
   metal_change: rerouted spare_72_inv_0_y, 21.9 um
   metal_change: rerouted spare_72_inv_1_y, 185.9 um
   metal_change: rerouted spare_72_lo, 57.3 um
   metal_change: rerouted spare_8_inv_0_y, 13.6 um
   metal_change: rerouted spare_8_inv_1_y, 33.5 um
   metal_change: rerouted spare_8_lo, 52.6 um
   metal_change: rerouted u_capture.stage\[3\]\[10\], 31.8 um
   metal_change: rerouted u_fifo_in.mem\[3\]\[5\], 83.2 um
   metal_change: 8 nets rerouted in 6.4 s

The tie nets ``spare_8_lo`` and ``spare_72_lo`` count among the rerouted
nets, since the two inverters of each group left them. No spare diode was
needed. The DEF comparison (``scripts/compare_wiring.py``) found every
component, pin and supply net equal and no untouched net changed
(``WIRING PASS``). The stage's own timing on extracted wires kept the
base's worst slacks: setup 0.549 ns (``core_clk``) and 1.900 ns
(``host_clk``) at ss_100C_1v60, hold 0.093 ns and 0.096 ns at
ff_n40C_1v95; the pair's own endpoints met with 0.916 ns of setup and
0.246 ns of hold (``u_capture.stage[4][10]`` ``D``) and 1.250 ns and
0.394 ns (``u_fifo_in.mem[2][7]`` ``SCD``).

Sign-off checks
---------------

===========  =======  ==========================================================
Check        Verdict  Items
===========  =======  ==========================================================
routing      PASS     6 of 6, router violations 0
antenna      PASS     1 of 1
equiv        PASS     6 of 6, with ``scan_en`` = 0, scan outputs not compared
frozen       FAIL     5 of 6: base_layers, pins, outline, via4 and met5 with 0
                      changes; li1 with 8 changes
===========  =======  ==========================================================

Figures of the frozen check: ``cells_added`` 0, ``cells_removed`` 0,
``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 8. The li1 item::

   fail layer/li1: 8 changes: spare_72_inv_0_y (L1M1_PR new at 1847.59 1617.89),
     spare_72_inv_1_y (L1M1_PR new at 1865.53 1617.55), spare_72_lo (L1M1_PR new
     at 1850.81 1619.93), spare_8_inv_0_y (L1M1_PR new at 1787.79 24.99),
     spare_8_inv_1_y (L1M1_PR new at 1770.31 15.13) and 3 more

Each change is a new contact (``L1M1_PR``) where a rewired pin is reached,
and the check counts the contact's li1 square as a change of li1. A
standard cell's pin is its own li1, so whether the li1 mask changes
depends on whether that square lies inside the pin. The own check
``scripts/check_li1_landings.tcl``, which the rehearsal target runs after
the sign-off run, found every contact of the touched nets inside the li1
of the pins that it lands on::

   check_li1_landings: 8 nets, 63 contact landings, 0 outside the pins' li1
   LI1 LANDINGS PASS

On a copy with ``spare_8_inv_1`` moved by one site (``LANDING_MOVE``), it
failed::

   check_li1_landings: spare_8_inv_0_y: L1M1_PR at (1796990, 20570) reaches outside the li1 of its pins
   check_li1_landings: spare_8_inv_1_y: L1M1_PR at (1797450, 19550) reaches outside the li1 of its pins
   LI1 LANDINGS FAIL

So the li1 item fails on shapes that leave the li1 mask as it is, by this
reading. The rehearsal is recorded as failing the frozen check on li1, and
a release that makes a metal-only change must either show the sign-off
command's li1 item passing or list it as open with this reason; the own
check stands beside it, not in its place. The contact layer itself (mcon)
and met1 to met4 change, as a metal-only change must.

Failures on bad inputs
----------------------

These ran on the main checkout's build of the same flow, whose routed DEF
and spare list are byte for byte those of the run of record.

* ``make metal_change_refusals`` ran the stage on 15 lists that it must
  refuse, each naming the message it must stop with: a connection on a
  pin that is on a net, a second driver, an empty list, an existing net,
  fields split by spaces, an input left floating, an unknown instance, a
  net with no load, a move, an unknown net, a connection to a cell that
  is neither a spare nor on a rewired net, an unknown pin, a resize, a
  supply pin and an unknown operation. ``refusals: 15 of 15 lists refused
  as expected``, ``REFUSALS PASS``.
* With a base whose fill cell ``FILLER_0_0`` was moved by one site (the
  base check's ``move_fill`` copy), the stage stopped at its base check,
  before any edit::

     check_base: FAIL: section instances differs in 1 of 84 tiles
     BASE LAYERS FAIL
     make: *** [Makefile:119: metal_change] Error 2

* ``compare_wiring.py`` with ``u_fifo_in.mem[3][5]`` left out of the
  touched list found it changed, and with a missing DEF could not read
  it; both end in ``WIRING FAIL``::

     compare_wiring: untouched net changed: u_fifo_in.mem\[3\]\[5\]
     compare_wiring: 7 nets rerouted, 1 untouched nets changed
     WIRING FAIL

Not done
--------

The rehearsal ran only the four checks named above. DRC, LVS, timing at
every corner and mode, power, the scan shift and the own checks were not
run on the changed layout. Antennas were mended by metal alone; the stage's
path that moves a spare diode onto a net (``CHANGE_ANTENNA_REPAIR=diodes``)
was not reached, since no touched net broke a rule, and is untested. A
change that needs a new net between groups, or a spare flop, was not
tried.

On release 2.1's base
---------------------

``make metal_change_rehearsal`` in the main checkout, on the build whose
routed DEF release 2.1's run of record repeated byte for byte
(``signoff_release21.rst``), 8 threads. With release 1.3's list the stage
ran and routed, but the equivalence check failed on three registers
(``u_fifo_in.mem[4][14]``, ``u_host.tbl_wdata[10]``,
``u_host.threshold[10]``): the list named two unnamed gates of release
1.3's netlist, ``_35725_`` and ``_31390_``, as the loads of
``u_fifo_in.mem[3][5]``, and here those names are other cells, while the
word bit's loads are ``_35695_``, ``_31344_`` and the scan input of
``u_fifo_in.mem[0][13]``. Its host_clk group ``spare_72`` is also a
core_clk group here, 1.1 mm away. The list was written again for release
2.1 (``tests/cases/metal_change/rehearsal.tsv``): the nearest group of
each register's domain (``spare_19``, core_clk, 93 um from
``u_capture.stage[3][10]``; ``spare_67``, host_clk, 32 um from the word
bit) and every load of the routed DEF. With it::

   routing      PASS     6 of 6
   antenna      PASS     1 of 1
   equiv        PASS     6 of 6, with scan_en = 0, scan outputs not compared
   frozen       FAIL     5 of 6: li1 with 8 changes, the contacts' li1
                         squares on the touched nets
   check_li1_landings: 8 nets, 63 contact landings, 0 outside the pins' li1
   LI1 LANDINGS PASS

The base layer check before the stage passed, and the stage's wiring
comparison ended in ``WIRING PASS``; the frozen check's figures read 0
cells added, removed, resized or moved and 8 nets rerouted. The outcome is release 1.3's: the
frozen check's li1 item fails on the contacts' squares, and the own
landing check passes. A new base needs a new list; the list names cells
and nets of one routed netlist.

Release 2.2
-----------

``make metal_change_rehearsal`` in the main checkout, on the build whose
routed DEF (``95587c6c``) release 2.2's run of record repeated byte for
byte (``signoff_release22.rst``), 4 threads, with congestion allowed as the
flow still runs. The list was written for this base by ``make
rehearsal_list`` (its header names the DEF by hash): ``spare_29``
(core_clk, 113 um) before the two loads of ``u_capture.stage[3][10]`` and
``spare_75`` (host_clk, 63 um) before the three of
``u_fifo_in.mem[3][5]``::

   routing      PASS     6 of 6
   antenna      PASS     1 of 1
   equiv        PASS     6 of 6: 6,777 registers' next states, 531 macro
                         inputs, with scan_en = 0
   frozen       FAIL     5 of 6: li1 with 8 changes, the contacts' li1
                         squares on the touched nets
   check_li1_landings: 8 nets, 63 contact landings, 0 outside the pins' li1
   LI1 LANDINGS PASS

The base layer check before the stage passed (``BASE LAYERS PASS`` against
the committed digest of release 2.2), and the wiring comparison read 8
nets rerouted, 0 untouched nets changed, ``WIRING PASS``. The frozen
check's li1 item fails on the contacts' squares as in releases 1.3 and
2.1, and the own landing check passes; the target therefore ends with
status 2, as before.

Release 3.0
-----------

``make metal_change_rehearsal`` on the clean-clone build whose routed DEF
(``453cd9c6``) release 3.0's run of record repeats byte for byte
(``signoff_release30.rst``), 4 threads, with congestion allowed. The list
was written for this base by ``make rehearsal_list``: ``spare_29``
(core_clk, 111 um) before the two loads of ``u_capture.stage[3][10]`` and
``spare_67`` (host_clk, 57 um) before the three of
``u_fifo_in.mem[3][5]``. The base layer check passed against release 3.0's
digest, the change rerouted 8 nets in 5.3 s, and the wiring comparison
read 0 untouched nets changed, ``WIRING PASS``. The sign-off's routing,
antenna and equivalence checks passed; the frozen check's li1 item failed
on 8 changes at the new contacts, as in the releases before, and
``LI1 LANDINGS PASS``. The target ends with status 2, as before.
