ECO1, the first metal-only change
=================================

ECO1 is release 1.4's functional change, made in mcon and met1 to met4 on
release 1.3's base layers and signed off as the level ``pnm_echo_eco1``
(``doc/plan.rst``, section First metal-only change). ``LEAK`` resets to 3,
and status flag bit 5 reports an error or a lost reply since the last
status (Interface specification, sections Outbound and Registers). The
patch of sources, model and bench is ``eco/eco1.patch`` and the change list
``eco/eco1_change.tsv``. The figures below come from the change stage and
the own checks of the release 1.4 run of record
(``runs/signoff_release14.rst``), unless a line names another run.

Patch and reference
-------------------

``make eco1_sources`` copies ``rtl``, ``model``, ``tb`` and ``design.json``
into ``build/pnm_echo_eco1/src``, applies the patch, writes the cases with
the patched model and points the copy's design description at its own
files. The base sources stay as they are, and the base's bench still passes
on them (the release 1.4 run of record of ``pnm_echo``).

The patched RTL takes the layout's form. ``u_host.leak[0]`` keeps its
register, reset 0 and hold path and holds the inverse of ``LEAK`` bit 0, and
the new register ``u_host.reply_lost`` is clocked by the free core clock,
because its spare flop is on an ungated leaf. It is set while an error
reply waits in the slot or the link flushes, and kept until a status reply
is written. Bit 21 of the outbound word, bit 5 of a status reply's flags,
is the flag while a status reply (reply word bit 30 clear) is in the slot.
The base's reply register bit 21 is a register that holds 0, kept by
synthesis because every register of the text is kept. It stays in the
layout with its own hold and scan loads, and the patched synthesis, which
no longer reads it, drops it. ``make eco1_synth`` synthesizes the patched
RTL with the base's script (33,234 cells against 33,280). That netlist is
the reference of the sign-off's equiv check and the source of the cones,
and none of its cells is placed.

Change list
-----------

The list maps the cones by hand onto two ``core_clk`` groups beside the
host interface, 68 edits on 24 nets. Distances are between placement
points on the base.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Joins (distance)
   * - ``spare_56_inv_0``
     - ``LEAK`` bit 0 as a write loads it, inverted
     - ``net18789`` (the FIFO word bit), into ``_49920_`` B2 (60 um)
   * - ``spare_56_inv_1``
     - ``LEAK`` bit 0 for the capture unit
     - ``u_host.leak[0]`` (52 um), into ``max_length12998`` (408 um)
   * - ``spare_56_buf``
     - link flush towards ``spare_47``
     - ``_29440_`` (47 um), to ``spare_47_nor_1`` (264 um)
   * - ``spare_47_nor_0``
     - status reply written
     - ``_00807_`` from ``_29559_`` (136 um), ``u_host.reply_word[30]`` (83 um)
   * - ``spare_47_nand_0``
     - no status reply written
     - ``_01090_`` from ``_29842_`` (125 um)
   * - ``spare_47_nand_1``
     - no error waiting
     - ``u_host.reply_valid`` (166 um), ``u_host.reply_word[30]`` (85 um)
   * - ``spare_47_inv_0``
     - error waiting
     - within the group
   * - ``spare_47_nor_1``
     - neither flush nor error
     - within the group
   * - ``spare_47_inv_1``
     - set term
     - within the group
   * - ``spare_47_ao``
     - next flag: set, or kept
     - within the group
   * - ``spare_47_rflop``
     - the flag
     - ``net15931`` from ``load_slew16745`` (96 um), the host interface's reset
   * - ``spare_47_mux``
     - bit 21 of a status reply
     - ``u_host.reply_word[30]`` (81 um), into ``_30236_`` A1 (63 um)

The flag's flop keeps ``SCD`` from ``u_extract.u_divider.remainder[13]``,
its ``SCE``, its ``Q`` to the next element of its chain and its leaf
``core_clk_leaf_590_net``. The mux's ``A1`` stays on the group's tie low.
``_30236_`` A1 leaves ``u_host.reply_word[21]``, which keeps its hold and
scan loads.

The first trial of the list, made into the build folder and judged with
``signoff run signoff/pnm_echo_eco1.toml --only equiv,rtl,frozen`` and its
own ``--out``, passed equiv and rtl, and failed frozen on li1 alone with 16
changes, which passed once those 16 nets were excepted. That list took the
flush straight from ``_29440_``, an ``or2_0``, 299 um to ``spare_47``. The sign-off's
electrical check then failed on that gate (``_29440_/X 2.213 ns (at most
1.497)``, ``86.3 fF (at most 57.69)``, at ss_100C_1v60 in both modes), and
its setup slack read 0.224 ns against the base's 0.579 ns. The list now
drives that wire from ``spare_56_buf``, and the next trial passed the
electrical check with 0.578 ns of setup slack, and equiv again. Its route
differs, so the frozen check's list of li1 changes became the 20 nets
below.

Change stage
------------

``make eco1`` runs the change stage on ``build/pnm_echo`` into
``build/pnm_echo_eco1``. It first compared the base with the committed
digest (``BASE LAYERS PASS``), then made the list's connections, held the
45,748 other nets as fixed wires and routed the 24 touched nets on met1 to
met4::

   metal_change: 68 edits on 24 nets
   metal_change: 45748 nets held
   metal_change: antennas mended by jumpers, router options '-bridge_antennas'
   metal_change: 0 touched nets break an antenna rule after the route
   metal_change: 125151 instances as in the base
   metal_change: 24 nets rerouted in 4.1 s
   compare_wiring: 24 nets rerouted, 0 untouched nets changed
   WIRING PASS

No spare diode was needed. The rerouted nets, with their routed length:

=============================  ========  =============================  ========
Net                            Length    Net                            Length
=============================  ========  =============================  ========
``_00684_``                    67.1 um   ``eco1_status_write``          18.7 um
``_00807_``                    173.1 um  ``eco1_status_written_n``      9.3 um
``_01090_``                    362.3 um  ``net15931``                   732.9 um
``eco1_error_waiting``         14.5 um   ``net18789``                   384.4 um
``eco1_error_waiting_n``       5.1 um    ``spare_47_hi``                10.8 um
``eco1_flag_next``             6.6 um    ``spare_47_lo``                34.2 um
``eco1_flag_set``              12.5 um   ``spare_47_rflop_q``           59.6 um
``eco1_flag_set_n``            14.3 um   ``spare_56_lo``                52.7 um
``eco1_leak0_load_n``          61.1 um   ``u_host.leak[0]``             73.6 um
``eco1_leak0_value``           449.0 um  ``u_host.reply_valid``         362.4 um
``eco1_link_flush``            301.6 um  ``u_host.reply_word[21]``      52.5 um
``eco1_status_bit5``           87.8 um   ``u_host.reply_word[30]``      207.2 um
=============================  ========  =============================  ========

The stage then wrote the DEF, the database, the routed netlist and the GDS
of the changed block, and ``make eco1`` writes its hand-off views from
them into ``build/pnm_echo_eco1/views``.

Timing of the new paths
-----------------------

``make eco1_paths`` times the worst setup and hold path through each of the
34 pins that the list connects, on the sign-off run's layout and
parasitics, in both modes at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func
     - ss_100C_1v60
     - 2.367, ``scan_mode`` to the flag's ``RESET_B`` (recovery)
     - 1.140, the flag's own feedback
   * - func
     - ff_n40C_1v95
     - 6.610
     - 0.298, the flag's own feedback
   * - shift
     - ss_100C_1v60
     - 2.367
     - 1.140
   * - shift
     - ff_n40C_1v95
     - 6.610
     - 0.298

The worst functional setup path through the change is 5.921 ns, from
``u_fifo_out.u_rd_gray_sync.q[3]`` through the FIFO's full test and the
status write term into the flag. These figures are from the run named
below them in ``runs/signoff_release14.rst``.

Frozen check
------------

The ``[frozen]`` table of ``signoff/pnm_echo_eco1.toml`` starts at release
1.3's routed DEF. Without its exception (a scratch copy of the
configuration, ``--only frozen``, ``make eco1_frozen_without``), the check
fails on li1 alone::

   FAIL  frozen       8 of 9 items passed, 72 s
           fail layer/li1: 20 changes: _00684_ (L1M1_PR new at 1493.39 1342.49), _01090_ (L1M1_PR new at 1522.37 1195.61), eco1_error_waiting (L1M1_PR new at 1517.77 1079.33), eco1_error_waiting_n (L1M1_PR new at 1520.07 1080.69), eco1_flag_next (L1M1_PR new at 1518.69 1075.93) and 15 more

The check prints five nets. ``scripts/li1_changes.py`` (``make
eco1_li1_changes``) lists every net
whose li1 shapes (contacts and li1 wires) the changed DEF adds or removes,
where no net of the other DEF has the shape, and it gives exactly 20:

.. code-block:: text

   _00684_ _01090_ eco1_error_waiting eco1_error_waiting_n eco1_flag_next
   eco1_flag_set eco1_flag_set_n eco1_leak0_load_n eco1_leak0_value
   eco1_link_flush eco1_status_bit5 eco1_status_write eco1_status_written_n
   net15931 spare_47_lo spare_47_rflop_q spare_56_lo u_host.reply_valid
   u_host.reply_word[21] u_host.reply_word[30]

Every one is a contact that the change's routing put on a pin or took off
it: new ones on the spares' pins and on the pins that the router reached
again, removed ones on the tie nets and on ``_30236_`` A1. The landing
check (``scripts/check_li1_landings.tcl``) found all 127 contacts of the
24 touched nets inside the li1 of the pins they land on. The table names
the 20 nets one by one under ``except``, with that reason, and the check
then passes::

   PASS  frozen       10 of 10 items passed, 66 s
           note: layer/li1: frozen.except allows 20 changes

The change's own figures, goals of the configuration: 0 cells added,
removed, moved and resized, 24 nets rerouted.

Bad inputs
----------

The mask comparison (``make mask_record_test``, on copies of the changed
GDS against a record written from it, which equals the committed base
record since ``make check_masks`` passes on that GDS):

==============  ========  ==================================================
Case            Verdict   First failure
==============  ========  ==================================================
good            PASS
li1_added       FAIL      layer 67/20 li1.drawing differs in 1 of 108 tiles
cell_moved      FAIL      layer 64/5 nwell.label differs in 1 of 68 tiles
                          (18 layers differ)
missing_gds     FAIL      cannot read ... absent.gds: no such file
damaged_record  FAIL      its lines do not give the checksum of its end
                          line; the record was edited
==============  ========  ==================================================

The li1 rectangle is a 0.17 um square drawn in the top cell inside an
``inv_2``'s outline where it had no li1, and the moved cell is an ``inv_2``
shifted one site (0.46 um). The test also failed an unknown layer, an
unparsed record line, a missing header line, a missing layer and a kit
version that differs or cannot be read, and passed a copy with one cell
flattened and one with a met1 box added (``MASK RECORD TESTS PASS``).

The changed block's spare check on bad change lists (``make
eco1_spare_faults``):

.. list-table::
   :header-rows: 1

   * - List
     - Failure
   * - ``spare_47_nor_1``'s lines removed
     - ``FAIL: spare_47_nor_1 is not as the base left it, and the change
       list does not name it`` (4 failures)
   * - ``spare_47_xnor`` listed, left tied
     - ``FAIL: spare_47_xnor/A on net spare_47_lo, the change list connects
       it to eco1_flag_set`` (1 failure)

Spares after the change
-----------------------

The spare check with the change list passes (``SPARES PASS``): the 12
spares in use are connected as listed, and the other 1,233 are unused,
tied and in place. The reach of the complete groups is that of release
1.3 (141.2, 140.6 and 138.0 um). Without the spares in use, which the check
reports and does not judge, 84 ``core_clk`` registers are farther than
150 um from a ``core_clk`` group with no spare in use (worst 206.6 um,
``u_extract.rec_delay[6]``, from ``spare_75``), and 51 are farther than
150 um from an unused spare of each kind that the change took other than
the inverter (worst 180.1 um). The next change near the host interface
therefore finds ``spare_47`` half used and ``spare_56`` with its buffer and
inverters gone.

Bench, mutants and coverage
---------------------------

The patched bench keeps twelve runs. ECO1-A plays in ``+test=case
+case=threshold +then=leak``, and ECO1-B in ``+test=packets
+case=lostreply`` after the packet checks. Hand mutants of the new logic,
each run on scratch copies of the patched RTL, were all killed:

================================================  ======================================
Mutant                                            Killed by
================================================  ======================================
no error set term                                 errors, core, host and both reset,
                                                  packets
no flush set term                                 every run
clear on forming, not on writing                  packets (nine errors, then two status)
flag reset value 1                                core reset, packets
``LEAK`` reset 2                                  threshold and leak, backtoback, reload
``LEAK`` reset 0, 1, 4 to 7, and every wrong      the leak case
written value
bit 21 from the flag alone                        reload, errors, packets
================================================  ======================================

The sign-off's own mutants of the patched design (30 in all of the code,
20 in its control) and its coverage run in CI and in the run of record;
no line of the host interface is left uncovered.

Not run
-------

- No bench case sends a host reset while a status reply waits for room
  behind a full outbound FIFO.
- The reach without the used spares is reported, not judged against a
  limit.
- The mask record compares layers below mcon; the layers from mcon up are
  held by the routing and frozen checks alone, and via4 and met5 by the
  digest.
- The timing of the new paths is measured through the pins that the list
  connects; a path that the change lengthened without passing one of them
  (a load added to a held net's driver) is judged only by the sign-off's
  slack check.
