# Design and kit settings of the flow

TOP := pnm_echo
BUILD ?= build/$(TOP)
THREADS ?= 8

# Seed of the global placer's random draws. The flow of record uses 1; other
# draws measure the spread of a placement setting, each in a build folder of
# its own (runs/overflow_release20.rst).
PLACE_SEED ?= 1

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# Views at the slow corner
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_KIT_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

# Fast corner for hold, extraction rules at maximum and minimum RC
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_MAX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_MIN_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# SRAM, whose kit views are copied and amended at run time
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_SPICE := $(KIT)/sky130_sram_macros/spice/$(SRAM).spice

# Clock gate that synthesis infers
CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_2

# Cell and SRAM layouts for the GDS
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/$(SRAM).gds
LAYER_TECH := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyt
