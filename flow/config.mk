export DESIGN_NAME = jalap_fec
export PLATFORM = sky130hd

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_DIR ?= $(PROJECT_ROOT)/build/flow/views
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# SRAM VIEWS
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
# The platform maps against the typical corner, which hides the slow
# corner's adder and mux depth from ABC
override export LIB_FILES = $(SLOW_LIB_FILES)

# The area script maps for delay. Without the adder map and the early ABC
# pass, adders are built from plain gates, which are faster at ss.
export ABC_CLOCK_PERIOD_IN_PS = 12500
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Units above the keep size stay whole, so that equal pipeline registers of
# different lanes are not merged into one flop across the die
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000

export NUM_CORES = 4
