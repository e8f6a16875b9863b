# ----------------------------------------------------------------------------
# settings.mk : flow settings shared by both levels
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools and machine
# ----------------------------------------------------------------------------
FLOW_HOME  ?= /opt/orfs/flow
OPENROAD   ?= openroad
PYTHON     ?= python3
THREADS    ?= 8

# ----------------------------------------------------------------------------
# Synthesis and repair
# ----------------------------------------------------------------------------
# The platform bars SDF* and ICG* and overwrites any design setting, so the
# list goes on the command line. DFFHQx4 is barred because it has no scan
# twin. The placement stages apply the same list.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# The first threshold voltage gives the flip-flops and clock buffers. SLVT is
# left to timing repair, which is held to the specification's 25% share; with
# it in synthesis, 31% of the partition's cells came out SLVT.
SYNTH_VT       = LVT RVT
