# PNM echo locator, first metal-only change (release 1.4), sign-off configuration
# The changed block of release 1.3's base, judged against the patched sources
# and their synthesized netlist
include = ["signoff/pnm_echo_eco1.limits.toml", "signoff/pnm_echo.sources.toml"]
design = "build/pnm_echo_eco1/src/design.json"
# The routed block holds nine SRAMs and 40,000 cells; the tools get twice
# their stock time
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/pnm_echo_eco1/synth/pnm_echo.v"
def = "build/pnm_echo_eco1/12_metal_change.def"
gds = "build/pnm_echo_eco1/pnm_echo.gds"

# Release 1.3's routed block as rebuilt and matched to its digest. The change
# rewires spares from mcon to met4, so every cell and the layers below and
# above those stay as they are.
[frozen]
start = "build/pnm_echo/11_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["li1", "via4", "met5"]
reason = "a metal-only change rewires spares on the base layers of release 1.3 from the contact layer to met4, and leaves every placed cell, the clock tree, the pins, via4 and met5 as they are; the nets under except differ in li1 only by contacts that the change's routing put on or took off its pins, each of which the li1 landing check (scripts/check_li1_landings.tcl, make eco1_base_checks) finds inside the li1 of the pin it lands on, so the li1 mask is the base's; the base mask record (make check_masks) compares the li1 of the changed GDS with the base's"
except = [
    "_00684_",
    "_01090_",
    "eco1_error_waiting",
    "eco1_error_waiting_n",
    "eco1_flag_next",
    "eco1_flag_set",
    "eco1_flag_set_n",
    "eco1_leak0_load_n",
    "eco1_leak0_value",
    "eco1_link_flush",
    "eco1_status_bit5",
    "eco1_status_write",
    "eco1_status_written_n",
    "net15931",
    "spare_47_lo",
    "spare_47_rflop_q",
    "spare_56_lo",
    "u_host.reply_valid",
    "u_host.reply_word\\[21\\]",
    "u_host.reply_word\\[30\\]",
]

# Goals of the change: nothing added, removed, moved or resized, and the
# count of rerouted nets recorded
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The RTL ties scan_out low; the layout swaps every flop for a scan flop and
# stitches the chains, so the chains are compared with the scan enable off
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, by the scan swap and stitch stages of the layout flow"

# The kit's view has no antenna figures; this run-time copy of the LEF adds
# each pin's gate or diffusion area, taken from the macro's own netlist.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*/addr0[*]", "*/addr1[*]", "*/wmask0[*]"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, where its tables stop, which no cell of the library can drive; each is driven from a buffer at the pin and held to the 1.5 ns limit of the constraints, since an SDC limit binds the whole design, not single pins"

# Ports that the specification's limits leave open: the test ports in both
# modes, the stream and packet ports in shift mode, and the drivers of the
# clock and reset inputs
[[timing.port]]
name = "scan_in*"
input_pct = [0, 25]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 25]
load_ff = 10

[[timing.port]]
name = "dmd_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_e*"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = "scan_mode"
driver = "sky130_fd_sc_hd__buf_4"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_in.rd_gray", "u_fifo_in.wr_gray", "u_fifo_out.rd_gray", "u_fifo_out.wr_gray"]
reason = "FIFO pointers in Gray code, so one bit changes per step; each crosses through its own sync_2ff (u_rd_gray_sync, u_wr_gray_sync) into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_req", "u_reset.core_ack", "u_reset.host_req", "u_reset.host_ack"]
reason = "flush request and acknowledge of the reset handshake, single registered levels, each through a sync_2ff in the receiving domain; a request rises only after the previous acknowledge has fallen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset.u_core_catch.stage", "u_reset.u_core_both.stage", "u_reset.u_host_both.stage"]
reason = "asynchronous core reset, asserted at once and released through reset_sync in each domain; u_core_both and u_host_both take it ORed with host_rst_n"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["host_rst_n"]
to = ["u_reset.u_host_catch.stage", "u_reset.u_host_own.stage", "u_reset.u_host_both.stage", "u_reset.u_core_both.stage"]
reason = "asynchronous host reset, asserted at once and released through reset_sync in each domain; u_core_both and u_host_both take it ORed with core_rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_in.mem"]
reason = "FIFO words written on host_clk and read on core_clk only at read pointers below the write pointer that came through u_fifo_in.u_wr_gray_sync, so a word is stable while it is read"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_out.mem"]
to = ["u_port_out.pkt_out_data", "u_port_out.pkt_out_last"]
reason = "FIFO words written on core_clk and read on host_clk only at read pointers below the write pointer that came through u_fifo_out.u_wr_gray_sync, so a word is stable while it is read"

# The same testbench with checks bound to the clock gate and SRAM cells: every
# gated clock is quiet while the block is idle, and no SRAM is selected in
# scan mode. The main bench may not reach inside the design, so these stand
# in a bench of their own, which a release does not count.
[[extra_bench]]
top = "pnm_echo_tb"
files = ["build/pnm_echo_eco1/src/tb/port_checks.sv", "build/pnm_echo_eco1/src/tb/unit_checks.sv", "build/pnm_echo_eco1/src/tb/pnm_echo_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=both_reset +case=phases +cases=build/pnm_echo_eco1/src/tests/cases"]
