# ----------------------------------------------------------------------------
# config.mk : tm_port synthesis settings for OpenROAD-flow-scripts
# ----------------------------------------------------------------------------

export DESIGN_NAME        = tm_port
export DESIGN_NICKNAME    = tm_port
export PLATFORM           = asap7

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND = slang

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
