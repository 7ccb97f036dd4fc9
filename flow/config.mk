# eldfell-pce synthesis settings

# Design
export DESIGN_NAME     = eldfell_pce
export DESIGN_NICKNAME = eldfell_pce
export PLATFORM        = asap7
export VERILOG_FILES  ?= $(RTL_FILES)
export SDC_FILE       ?= $(PROJECT_ROOT)/constraints/eldfell_pce_1250.func.sdc

# Slow corner, LVT first so that flops and buffers are LVT, SLVT for the later Vt plan
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Fast arithmetic at 20,000 cells and more: no fixed adder cells, one mapping by ABC
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ABC_CLOCK_PERIOD_IN_PS = 800

# Flat synthesis; the replicas of adv and the reset copies carry keep attributes
export SYNTH_HIERARCHICAL = 0
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl

# Each tie pair of the revision field keeps its own TIEHI and TIELO cell
export SYNTH_KEEP_MODULES = pce_tie_pair

# Delay-line memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The memory has no layout of its own
export GDS_ALLOW_EMPTY = fakeregfile_128x64
