RTL changes of release 3.1
==========================

Release 3.1 changes the RTL of release 3.0 (commit ``57c5020``) in three
places. Each change has a failing test as its reason, run on release 3.0's
RTL before the change and passing after it.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit and files
     - Test that failed before
   * - abort word ``{0xEA, 24'hFF_FFFF}``
     - ``2cd46c8``, ``pkt_port_out.sv``
     - locked bench ``+test=core_reset +case=phases``
   * - busy and job number at the job-end word
     - ``01528a3``, ``host_if.sv``
     - ``port_edge_tb`` ``+test=status_sweep``
   * - FIFO enables on ``host_clk`` edges at a host reset
     - ``e6b9555``, ``reset_ctrl.sv``, ``pkt_port_in.sv``,
       ``pkt_port_out.sv``, ``pnm_echo.sv``
     - ``port_edge_tb`` ``+test=host_reset_edge`` with ``edge_checks.sv``
       bound

Each test passes after its change.

Abort word
----------

The locked bench expects the abort word ``{0xEA, 24'hFF_FFFF}``. On release
3.0's RTL its core-reset run fails where a core reset cuts report 3 after
two words (``signoff run --only bench``)::

   ERROR 456893.0 ns: pkt_out_last wrong at word 1 of a 3-word packet: ea000000 last
   ERROR 456893.0 ns: after the core reset expected the rest of the cut report or an abort word, got ea000000 last

The old word ``EA000000`` equals the third word of a whole echo report of
phase 0xEA00, so a host could not tell a cut report from a whole one. The
other outbound packets (job end, status, error) are one word long, so no
core reset cuts them; a report can be cut after its first word, where the
abort word's ``last`` already shows the cut, or after its second, where
only the word's value can. With
the new word all 16 runs of the locked bench pass. The model gives the word,
and its self-test fails on the old value (``python3 model/selftest.py --bad
abort``: ``abort EA000000, equal report words EA000000 EA000000``).

Status at the job end
---------------------

``host_if`` cleared ``busy`` and stepped ``job_number`` on ``job_done``,
which ``extract`` raises in the cycle after the job-end word is pushed. A
status request taken in the push cycle or the next formed its reply from
the old values, and the reply was written after the job-end word. The
status sweep of ``port_edge_tb`` (``make port_edge``) places requests
across 88 job ends; on release 3.0's RTL it stops at its 20th error, the
first::

   ERROR 1415213.3 ns: status reply a50f1000 received after the job-end word of job 16 reads busy 1 and job 16, expected busy 0 and job 17

The mended ``host_if`` clears ``busy`` and steps the number on the push of
the job-end word, and a reply formed in that cycle reads the new values.
The sweep then passes with 340 replies, 56 of them taken 0 to 2
``core_clk`` cycles after the push (26 in the push cycle). The other fields
of a reply were checked for the same lag: the table flags and bit 5 change
only on words or replies that the slot orders, bit 4 clears long before a
job end, and the snapshot flag has no outbound word to be ordered against.

Host reset between edges
------------------------

``u_host_own`` cleared ``pkt_in_ready``, ``drop`` and ``host_open`` at once,
and these steered the inbound FIFO's write step and stop, whose pointers and
storage only both resets clear. The outbound read step followed
``pkt_out_valid`` in the same way. With ``edge_checks.sv`` bound to both
FIFOs, the host reset run of ``port_edge_tb`` fails at its first reset on
release 3.0's RTL::

   ERROR: tb/edge_checks.sv:47: port_edge_tb.dut.u_fifo_in.u_edge_checks: write step wr_en & ~wr_full changed to 0 at 10973.8 ns, 0.5 ns after the last wr_clk edge

The mended port keeps its own copies of ready, valid and last, and its
tracking registers and the reset control's open flag take the host reset
from ``host_port_open``, which samples it on ``host_clk`` (design plan,
section Resets and crossings). The run then passes over 51 host resets at
twelve offsets of the ``host_clk`` period, 26 of them with an inbound word
on offer, each written whole as the interface specification now states.

The RTL of commit ``e6b9555`` passes the whole locked bench, the coverage
check with both extra benches (``signoff run --only coverage``, 54 s) and
``make port_edge``. The layout built from it is recorded in
``runs/signoff_release31.rst``.
