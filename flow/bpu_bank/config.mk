export DESIGN_NAME     = bpu_bank
export DESIGN_NICKNAME = bpu_bank
export PLATFORM        = asap7

# SOURCES
BANK_RTL              ?= $(FLOW_ROOT)/rtl
export VERILOG_FILES   = $(sort $(wildcard $(BANK_RTL)/*.v))
export SDC_FILE        = $(FLOW_ROOT)/constraints/bpu_bank.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# MACROS
MACRO_DIR              = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT    = LVT SLVT
export SYNTH_SCRIPT    = $(FLOW_ROOT)/flow/synth.tcl
# Flat synthesis keeps the RTL's register names (u_merge.data and so on).
# Kept modules gave 3,063 flops where the RTL has about 2,070.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS      = -noabc
# The stock adder map (FAx1, HAxp5) is slow at the SS corner.
export ADDER_MAP_FILE  =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
