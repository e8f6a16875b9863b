# ----------------------------------------------------------------------------
# Makefile : levels routed above their layers, no cell list handed on
# ----------------------------------------------------------------------------

tm_port_LAYERS = M2-M7
tm_top_LAYERS  = M2-M9
