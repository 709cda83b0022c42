export DESIGN_NAME     = bpu_top
export DESIGN_NICKNAME = bpu_top
export PLATFORM        = asap7

# SOURCES
TOP_RTL               ?= $(FLOW_ROOT)/rtl
export VERILOG_FILES   = $(sort $(wildcard $(TOP_RTL)/*.v))
export SDC_FILE        = $(FLOW_ROOT)/constraints/bpu_top.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# MACROS
# The partition is hardened, so synthesis keeps it as a black box and the
# later stages read its abstract and timing model.
export SYNTH_BLACKBOXES = bpu_bank
MACRO_DIR              = $(FLOW_HOME)/platforms/asap7
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export ASAP7_USE_VT    = LVT SLVT
export SYNTH_SCRIPT    = $(FLOW_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS      = -noabc
export ADDER_MAP_FILE  =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/bpu_top/canonicalize.tcl
