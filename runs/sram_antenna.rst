SRAM antenna areas
==================

The run-time LEF of ``sky130_sram_2kbyte_1rw1r_32x512_8`` gives each input
pin the gate area that its net reaches inside the macro, and each output pin
the source and drain area that drives it. ``flow/sram_antenna.tcl`` computes
both from the kit's SPICE netlist of the macro
(``sky130_sram_macros/spice/sky130_sram_2kbyte_1rw1r_32x512_8.spice``) and
writes them to ``build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.tsv``.
``flow/macro_views.tcl`` then adds an ``ANTENNAGATEAREA`` line to every input
and an ``ANTENNADIFFAREA`` line to every output of the LEF copy. Both run under
``make macros``, which rebuilds the table when the script or the kit's
netlist or LEF changes. The kit's LEF has no antenna values at all, and the
copy used to give every input 0.06 um2 and the outputs nothing.

Figures
-------

Every bit of a bus has the same figures. Areas are in um2.

============  =========  =========  =====  =========  =========  ================================================
Pin           Direction  Gate area  Gates  Diffusion  Terminals  Devices reached
============  =========  =========  =====  =========  =========  ================================================
din0[31:0]    input      0.6000     2      --         --         D of the data flip-flop (p 3/0.15, n 1/0.15)
addr0[8:0]    input      0.6000     2      --         --         D of the row or column address flip-flop
addr1[8:0]    input      0.6000     2      --         --         D of the row or column address flip-flop
wmask0[3:0]   input      0.6000     2      --         --         D of the write-mask flip-flop
csb0, csb1    input      0.6000     2      --         --         D of the control flip-flop
web0          input      0.6000     2      --         --         D of the control flip-flop
clk0, clk1    input      0.2220     2      --         --         first inverter of the clock driver
                                                                 (p 1.12/0.15, n 0.36/0.15)
dout0[31:0]   output     --         --     0.4775     2          output inverter of the sense amplifier
                                                                 (p 1.26, n 0.65)
dout1[31:0]   output     --         --     0.4775     2          output inverter of the sense amplifier
============  =========  =========  =====  =========  =========  ================================================

W and L are in um. Every flip-flop input is the same cell,
``sky130_fd_bd_sram__openram_dff``, so all data, address, mask and select
pins carry 0.6 um2, ten times the value used before. The clocks reach only
the driver in the control logic, because the flip-flops are clocked from its
buffered output. No input reaches a source or drain, and no output reaches a
gate.

Method
------

The script reads every subcircuit of the netlist and follows each pin's net
down the hierarchy. A transistor whose gate is on the net adds W times L
times its multiplier. A transistor whose drain or source is on the net adds
that terminal's diffusion. The walk stops there, so nothing behind a channel
is counted. Names are compared without case, as SPICE does, because the
netlist relies on it (``row_addr_dff`` declares ``clk`` and wires ``CLK``).

The device lines carry W, L and m but no AD or AS. The AD and AS values in
the netlist stand only in comments of the memory compiler's device
templates. Each source or drain is therefore taken as W times 0.25 um, the
minimum source and drain length of rule poly.7 in the kit's DRC deck. Real
regions are longer, so the figure errs low, and a low diffusion area never
relaxes the check. For the sense amplifier, the cell behind every output,
Magic's extraction of the kit's layout (``mag/sky130_fd_bd_sram__openram_sense_amp.mag``)
gives 0.1885 um2 for the n-type and 0.3654 um2 for the p-type terminal on
``DOUT``, 0.5539 um2 in all against the 0.4775 um2 estimate. The same
extraction of the flip-flop gives the W and L of the netlist on ``D`` (3 and
1 by 0.15 um).

The script stops with exit status 1 and writes no table when a LEF pin is
not a port of the netlist's top subcircuit, a port is not a LEF pin, an input
reaches no gate, an output reaches no source or drain, a transistor lacks W
or L, a parameter or element is not understood, or a subcircuit is missing.
``macro_views.tcl`` stops when a LEF pin has no row in the table or a row
names no LEF pin.

A flattened walk of the whole netlist, written separately for this record
and not kept, gave the same figure for each of the 123 pins.

The pins need no ``ANTENNAMODEL`` line. Without it the router files the gate
areas under OXIDE1, the only oxide model of the technology LEF, and the
router's view of ``addr0[0]``, ``clk0`` and ``dout0[0]`` showed 0.6, 0.222
and 0.4775 um2 with or without the line.

Effect on the antenna check
---------------------------

The router's antenna check was run on a copy of the routed design
(``11_eco.def``) as the flow had built it before this change, once with the
old LEF copy (0.06 um2 on the inputs) and once with the new one::

   net1612, u_coef.u_sram/addr0[3], met4 partial side-area ratio
     0.06 um2:  2864.27 against 2956.40 required
     0.6 um2:    286.43 against 2956.40 required
   _00006_, u_coef.u_sram/dout0[5], met4 side-area ratio required
     no diffusion:     400.00
     0.4775 um2:      2791.00

The address net had been within 4% of its limit with the old value, and now
lies at a tenth of it. The output net now gets the larger allowance that the
technology LEF gives a net with diffusion. Both runs found zero net and zero
pin violations over the whole design.

The sign-off command reads the technology and cell LEFs of the OpenROAD
flow's sky130hd platform, not the kit's, and its check finds violations on
this design where the router's finds none. The antenna rules of the two
technology LEFs are the same, and the cause of the difference was not looked
into. OpenROAD's ``check_antennas`` with the platform's LEFs, on the same copy
of the routed design, found 16 violations with the old SRAM view and 5 with
the new one. The 11 that went were all at SRAM inputs (``addr0``, ``addr1``,
``din0``, ``csb0`` and ``csb1``). The 5 that stay are at flip-flop and buffer
inputs, with the same ratios in both runs (worst ``net6716`` at
``load_slew10777/A``, 3332.27 against 3130.28 on met4). ``signoff run
signoff/pnm_echo.toml --only antenna``, run once into its own folder with the
new view, reported the same 5 nets and none at an SRAM pin.

Bad inputs
----------

Each bad input went through ``make macros`` with ``MACROS`` pointed at a
scratch folder, and for the netlists ``SRAM_KIT_SPICE`` at a changed copy.
Every run stopped with exit status 1 from the script and 2 from make, and
left no view behind::

   sram_antenna: error: pin addr0[8] of the LEF is no port of sky130_sram_2kbyte_1rw1r_32x512_8 in the netlist
   sram_antenna: error: input addr0[8] reaches no gate
   sram_antenna: error: line 23836: sky130_fd_pr__nfet_01v8 without w
   macro_views: error: no antenna areas for pin clk1 in build/sram_antenna/bad/short2/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.tsv

The first copy had ``addr0[8]`` taken out of the top subcircuit's ports, the
second had it wired to an open net, the third had the width removed from the
flip-flop's n-type input transistor, and the fourth was a table without the
row of ``clk1``. Make deleted the half-written Liberty copy of the fourth.

Not covered
-----------

The LEF gives no ``ANTENNAPARTIALMETALAREA`` for the wiring inside the macro
from each pin to its gates, so the check sees only the wiring outside it.
Antenna repair was not rerun with the new figures for this record. With a
gate area ten times larger, it is expected to place fewer diodes on the nets
into the SRAMs than before.
