# Tool commands and versions

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
EQUIV_VERSION := eqcheck 0.14.0

# Synthesis reads its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# Synthesis only warns on an SDC line that it cannot run, so its log fails on that
SYNTH_LOG_ERRORS = SDC-002

# Place and route runs a Tcl script of OpenROAD commands and stops at its end
PNR_RUN = laypnr -exit

# Wire estimates of every layout stage follow the kit's extraction rules,
# through a command of the place-and-route tool's own
export PNR_ESTIMATES = tools/estimates.tcl

# Repair on the routed wires, in a command of the place-and-route tool's own,
# which the routed repair stage calls
export PNR_ROUTED_REPAIR = tools/routed_repair.tcl

# Option of the detailed router that lists nets to route first and to give
# way last; the flow puts the clock nets there
export ROUTE_FIRST_OPTION = -first_nets

# Option of the detailed router that cures antennas with metal bridges alone
# and adds no cell; the metal-only change routes with it
export ROUTE_ANTENNA_OPTION = -bridge_antennas

# Option of the detailed router that leaves antennas as they are routed, for
# a change whose antennas spare diodes mend
export ROUTE_NO_ANTENNA_OPTION = -skip_antennas


# Pictures need the open tool, built with its GUI
IMAGE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -gui

# Equivalence against the RTL of netlist $(2) (layout database or Verilog),
# worked on in $(BUILD)/equivalence_$(1)
EQUIV_RUN = bash tools/equivalence.sh $(1) $(2)

# Equivalence of commit $(1)'s RTL against netlist copy $(2) in functional
# mode, or with scan_mode left free when $(3) is 'free'
EQUIV_RTL_RUN = bash tools/equivalence_rtl.sh $(1) $(2) $(3)

# Simulation runs four-state, from unknown values, and exits 1 on $error or
# $fatal. Cell models are the kit's functional ones, with the SRAM's own model.
SIM_CELLS = -DFUNCTIONAL $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
            $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
            $(KIT)/sky130_sram_macros/verilog/$(SRAM).v
SIM_SEED ?= 1

# RTL run of sources $(1) with top $(2)
SIM_RUN = poppy sim $(SIM_CELLS) $(1) --top $(2) --seed $(SIM_SEED)

# The same with every register starting at 0, as the sign-off's bench starts
SIM_RUN_ZERO = poppy sim --x-initial 0 $(SIM_CELLS) $(1) --top $(2) --seed $(SIM_SEED)

# Netlist run of sources $(1) with top $(2), without timing. Each flop model
# gets one unit of delay, so that a flop behind a clock buffer or gate never
# takes the new value of a flop ahead of it at the same edge.
SIM_NETLIST_RUN = poppy sim $(SIM_CELLS) -DUNIT_DELAY=\#1 -DNETLIST -nospecify $(1) --top $(2) --seed $(SIM_SEED)

# GDS merge in the layout viewer's Python module
GDS_RUN = $(PYTHON_EXE) -u

# Versions of the tools that build the base layers of a release, one line of
# step and version for each. make base_digest writes them beside the digest,
# and make check_base compares them with those installed.
BASE_VERSIONS ?= tools/base_versions.txt
BASE_VERSIONS_RUN = synthesis=$$(gatesyn --version | sed -n 1p) && \
  layout=$$(laypnr -version | sed -n 1p) && \
  views=$$(echo 'puts [info patchlevel]' | tclsh) && \
  printf '%s\t%s\n' synthesis "$$synthesis" place_and_route "$$layout" run_time_views "tclsh $$views"

.PHONY: base_versions
base_versions:
	{ echo '# Tools of the base layers, written by make base_versions'; $(BASE_VERSIONS_RUN); } > $(BASE_VERSIONS).new
	mv $(BASE_VERSIONS).new $(BASE_VERSIONS)
