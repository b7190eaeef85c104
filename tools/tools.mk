# ======================================================================
# tools.mk
# Tool paths and the commands that call them
# ======================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------

SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
SIM_EXE   ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# gatesyn runs tools/synth.tcl on SYNTH_TOP, SYNTH_SOURCES, SYNTH_SDC,
# SYNTH_MACRO_LIBS and SYNTH_BLACKBOXES, into SYNTH_OUT_DIR
SYNTH_CMD = TMPDIR=/tmp PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl

# ----------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------

# laypnr takes OpenROAD's command line and scripts; the stock flow runs
# on it through OPENROAD_EXE
PNR_CMD = $(PNR_EXE) -no_init -no_splash -exit

# laypnr's tree builder trades skew for setup unless -max_skew bounds it;
# CTS_MAX_SKEW comes from the level's configuration
CTS_TOOL_ARGS = -max_skew $(CTS_MAX_SKEW)

# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

# poppy compiles and runs a bench in one call; exit 1 on $error or a
# failed assertion
SIM_CMD = $(SIM_EXE) sim

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# eqcheck proves EQUIV_NETLIST against the RTL of EQUIV_TOP, with the
# synthesis stages as hints; see tools/equiv.sh
EQUIV_CMD = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) PLATFORM_DIR=$(PLATFORM_DIR) $(TOOLS_DIR)/equiv.sh

# Summary lines of the tools' logs that the Makefile prints after a step:
# synthesis's size and timing estimate with its threshold mix, and the
# routed repair's slack before and after each round of the timing ECO
SYNTH_SUMMARY = FLOW-040\|Threshold mix
ECO_SUMMARY   = RCX-091[012]
