Clock gates: one level from the root
=====================================

The sign-off run on route-5 left the core tree at 4.353 ns of insertion
against the limit of 3.5 ns. Its latest sink sat behind two clock gates in
series: the transform unit gate ``u_cg_fft`` and a lane gate inside
``fft_ctrl``, each with a tree of its own. On the extracted wires of route-5
the path split as follows::

   core_clk_trunk_0/X (clkbuf_16)                            0.575
   core_clk_trunk_1/X (clkbuf_16)                            1.250
   clkbuf_leaf_1_core_clk_root/X (buf_4)                     1.770
   u_cg_fft.u_icg/GCLK (sdlclkp_4)                           2.287
   clkbuf_leaf_1__00579_/X, three levels                     2.895
   u_fft_ctrl.g_lane[1].g_on.u_cg.u_icg/GCLK (sdlclkp_4)     3.361
   lane tree, six levels, at u_mul_q[26]/CLK                 4.423

The unit gate and its tree cost 1.12 ns in front of the lane gate. The
synthesized netlist also held 21 gates that synthesis inferred from register
enables, each behind a unit gate, so every register behind them sat at the
second gate level too.

RTL change
----------

The lane gates and the peak-search gate of ``fft_ctrl`` and the input gate
of ``capture`` now take ``core_clk`` (port ``root_clk``) in place of their
unit's gated clock. Their enables imply the unit's own enable
(``lane_run`` and ``search_run`` need state ISSUE or DRAIN, which sets
``active``; ``accept`` is a term of ``active``), so each gated clock is the
same as before, cycle by cycle. Synthesis no longer infers clock gates, so
those registers keep their enables as multiplexers. Every register now sits
behind at most one gate.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Synthesized cells               33,152      33,289
Gate levels, most               2           1
Inferred clock gates            21          0
Bench runs (sign-off)           16 of 16    16 of 16
echo_cycles, workload run       24,690      24,690
==============================  ==========  ==========

The insertion that followed is recorded with the closure runs in
``closure.rst``.
