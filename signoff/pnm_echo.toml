# PNM echo locator, sign-off configuration
include = ["signoff/pnm_echo.limits.toml", "signoff/pnm_echo.sources.toml"]
design = "design.json"
# The routed block holds nine SRAMs and 40,000 cells; the tools get twice
# their stock time
patience = 2

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 3.0's targets: core_clk at 90 MHz (11.111 ns, under the limits'
# 12.5 ns), and on the locked bench's workload at that period the block at
# most 84.0 mW and its clock network at most 14.0 mW (release 2.2's netlist
# scaled to 90 MHz draws about 79.64 and 12.37 mW)
[[goal]]
figure = "period_ns"
max = 11.111

[[goal]]
figure = "clock_power_mw"
max = 14.0

[[goal]]
figure = "power_mw"
max = 84.0

[files]
synth = "build/pnm_echo/synth/pnm_echo.v"
def = "build/pnm_echo/11_eco.def"
gds = "build/pnm_echo/pnm_echo.gds"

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
to = ["u_port_out.pkt_out_data", "u_port_out.pkt_out_last", "u_port_out.offered_last"]
reason = "FIFO words written on core_clk and read on host_clk only at read pointers below the write pointer that came through u_fifo_out.u_wr_gray_sync, so a word is stable while it is read"

# The same testbench with checks bound to the clock gate and SRAM cells: every
# gated clock is quiet while the block is idle, and no SRAM is selected in
# scan mode. The main bench may not reach inside the design, so these stand
# in a bench of their own, which a release does not count.
[[extra_bench]]
top = "pnm_echo_tb"
files = ["tb/port_checks.sv", "tb/unit_checks.sv", "tb/pnm_echo_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=both_reset +case=phases"]

# Runs that judge the packet port at the job end and at host resets between
# host_clk edges, with the FIFO edge check bound. The bench drives its inputs
# at the clock edges, as the edge check needs, which the main bench does not.
[[extra_bench]]
top = "port_edge_tb"
files = ["tb/port_checks.sv", "tb/edge_checks.sv", "tb/port_edge_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=status_sweep", "+test=host_reset_edge"]

# Faults that a test must catch, each planted in a copy of the project. A
# seed table entry of the reciprocal one above the specification's changes
# the reports of the reciprocal case, which the shortfirst run plays. The
# fetch wait left out of the core reset keeps the extraction from fetching
# after a core reset that fell in a wait; the core reset sweep, with every
# register starting at zero as the sign-off's bench starts, stops at the
# watchdog after such a reset. From unknown values the first job would stop
# before any reset, so the message names the reset.
[[fault]]
patch = "tests/faults/seed_20_plus_1.patch"
fails = "bench:run/test=case,case=shortfirst,then=reciprocal"

[[fault]]
patch = "tests/faults/fetch_wait_no_reset.patch"
command = "make core_reset_sweep SWEEP_RUN=SIM_RUN_ZERO"
says = "after core reset"
