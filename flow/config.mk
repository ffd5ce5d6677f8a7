export DESIGN_NAME = mug
export PLATFORM = asap7

export SDC_FILE = $(MUG_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis at the slow corner
# ABC given SLVT as well made almost half of a multiplier array SLVT. Without it, repair_timing swaps SLVT in only where a path needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Units stay separate, so that registers copied for fanout survive and keep their module names.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map and ABC's own pass leave multiply and round stages far slower than the clock.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Register arrays are split by element and every flop keeps its RTL name, for the equivalence check.
export SYNTH_CANONICALIZE_TCL = $(MUG_ROOT)/flow/register_names.tcl
