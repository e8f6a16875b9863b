# ----------------------------------------------------------------------------
# config.mk : tm_top synthesis settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

export DESIGN_NAME        = tm_top
export DESIGN_NICKNAME    = tm_top
export PLATFORM           = asap7

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

# The partition is hardened on its own and stays a black box here
export SYNTH_BLACKBOXES   = tm_port

export ADDITIONAL_LEFS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Mapping for speed at the slow corner
export CORNER             = WC
export ASAP7_USE_VT       = $(SYNTH_VT)
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# Keep the units apart so that paths read by module name
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
