RTL change of release 3.2
=========================

Release 3.2 changes the RTL of release 3.1 (commit ``f87e8af``) in
``reset_ctrl.sv`` and ``reset_sync.sv`` alone, for scan mode alone. Its
reason is the abstract check's failure on release 3.1's views
(``abstract_check.rst``, section Release 3.1)::

   compare: shift_ss_100C_1v60 host_rst_n         setup  top    8.420  block    8.536  difference  -0.116 over 0.050 ns
   PORT SLACKS FAIL (1 port slacks apart by more than 0.050 ns or not compared)

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Test that failed before
   * - ``host_port_open`` samples ``u_host_own``'s own second stage, not
       its scan bypass
     - ``d82f6ce``
     - the abstract check on release 3.1's views
   * - ``u_core_seen`` and ``u_host_seen`` take the caught resets from
       ``u_core_catch`` and ``u_host_catch``'s own second stages
     - ``e605d4b``
     - ``make check_reset_ends`` on the second layout of ``d82f6ce``

Cause
-----

``reset_sync`` passes its reset port straight to its output in scan mode,
so that the raw ports drive the reset pins during test. Release 3.1's
``host_port_open`` samples ``u_host_own``'s output on ``host_clk``, which
in scan mode is ``host_rst_n`` itself: the reset port became the data
input of a register, a setup arc under the resets' ``set_max_delay``, and
the worst ``host_rst_n`` path in ``shift``. The block's timing model
carries that arc 0.116 ns more pessimistically than the block times it at
ss_100C_1v60 in shift. ``reset_sync`` now also gives its second stage
alone (``sync_rst_n``), and ``host_port_open`` samples that. In functional
mode the bypass selects the same stage, so nothing changes there.

The layouts of that first change were checked with a timing query of the
routed block under the shift constraints, which became ``make
check_reset_ends`` (part of ``make check_routed``). Both reset ports still
reached one data input each, the first stage of ``u_core_seen`` and
``u_host_seen``, which sample the caught resets as data. Release 3.0's and
3.1's RTL have these two arcs too (read from the RTL; the check was not run
on their layouts). On the second layout of ``d82f6ce``'s RTL (pilot32-2 in
``runs.rst``)::

   check_reset_ends: FAIL: core_rst_n reaches the data pin u_reset.u_core_seen.meta$_DFF_PN0_/D in shift, slack 6.908 ns
   check_reset_ends: core_rst_n in shift: 440 endpoints, by pin: RESET_B 428 SET_B 11 D 1
   check_reset_ends: FAIL: host_rst_n reaches the data pin u_reset.u_host_seen.meta$_DFF_PN0_/D in shift, slack 8.784 ns
   check_reset_ends: host_rst_n in shift: 105 endpoints, by pin: SET_B 4 RESET_B 100 D 1
   RESET ENDS FAIL

The second change takes those two from the catch synchronizers' own
stages in the same way, and the catch instances' bypass outputs are left
open. In scan mode the reset ports now reach asynchronous set and reset
pins alone.

On the run of record of release 3.2 (``signoff_release32.rst``) ``make
check_reset_ends`` passes (``core_rst_n``: 428 ``RESET_B`` and 11
``SET_B``; ``host_rst_n``: 100 ``RESET_B``, 4 ``SET_B`` and one antenna
diode), and the abstract check passes with ``host_rst_n`` at 8.872 ns on
both sides in shift at ss_100C_1v60.

Functional mode unchanged
-------------------------

``make equivalence_rtl`` proves release 3.1's RTL (``f87e8af``) equal to
the routed netlist with ``scan_en`` and ``scan_mode`` held low, and with
``scan_mode`` left free it finds the difference, as it must. Both ran on
the main checkout's build whose DEF the run of record repeats, 4 threads
(the checker's own lines are in ``tools/equivalence_rtl_release32.txt``)::

   equivalence_rtl: EQUIVALENT, f87e8af's RTL and .../equivalence_routed/in/net.v with scan_mode low
   equivalence_rtl: NOT EQUIVALENT, f87e8af's RTL and .../equivalence_routed/in/net.v with scan_mode free

With ``scan_mode`` free the checker names the data inputs of the three
changed registers, ``u_reset.host_port_open``, ``u_reset.u_core_seen.meta``
and ``u_reset.u_host_seen.meta``, among the points where the designs part.

The proof compares from the reset onward, as the routed equivalence check
does (``tools/README.rst``). The locked bench passes in the sign-off, and
so do the port-edge bench with its FIFO edge check (``make port_edge``,
both runs BENCH PASS on ``e605d4b``'s RTL) and the four-state reset runs on
the RTL and the routed netlist.
