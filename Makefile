# ----------------------------------------------------------------------------
# Makefile : Tubingen-TM builds, flow stages and checks
# ----------------------------------------------------------------------------

include flow/settings.mk

PROJECT := $(CURDIR)
BUILD   := $(PROJECT)/build

.PHONY: all ci model pictures signoff tm_port tm_top FORCE
.DELETE_ON_ERROR:

all: tm_top

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
tm_port_RTL    = $(shell $(PYTHON) flow/scripts/rtl_files.py designs/tm_top.json tm_port)
tm_port_SDC    = $(PROJECT)/constraints/tm_port_flow.sdc
tm_port_MACROS = fakeregfile_128x64
tm_port_BLOCKS =
tm_port_LAYERS = M2-M5
tm_port_SCAN_EXCLUDE =
tm_port_SCAN_CHAINS  = clk_core:0-5
tm_port_ROUTED = $(BUILD)/tm_port/pnr/5_2_route.odb

tm_top_RTL     = $(shell $(PYTHON) flow/scripts/rtl_files.py designs/tm_top.json tm_top)
tm_top_SDC     = $(PROJECT)/constraints/tm_top_flow.sdc
tm_top_MACROS  = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
tm_top_BLOCKS  = $(BUILD)/tm_port/views
tm_top_VIEWS   = $(BUILD)/tm_port/views/tm_port.lef $(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/tm_port/views/tm_port_$(corner).lib)
tm_top_LAYERS  = M2-M7
tm_top_SCAN_EXCLUDE  = u_clkgen/counter*

tm_top_SCAN_CHAINS   = clk_reg:24-24 clk_core:25-49
# The top's final stage reads the result of the rounds on its routed
# database: repair, settle and slew (tm_top-repair, tm_top-settle and
# tm_top-slew, below). The ECO rounds tm_top-eco to tm_top-eco7
# repaired the routed top of the RTL of the freeze (run X3, commit aadf008)
# and are not part of the chain of the present RTL's layout.
tm_top_ROUTED  = $(BUILD)/tm_top/pnr/5_5_slew.odb

ABSTRACT_CORNERS = SS TT FF

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# Repair after the tree sees the slow and the fast corner together
# The hold margin covers the few ps by which flat timing reads hold inside a
# partition worse than the partition alone.
ROUTE_ENV    = CORNERS="SS FF" CLOCK_LAYERS=M4-M5 HOLD_MARGIN=5

# The top's divided clocks get the slow corner's latency up to their divider
# at the fast corner when both are loaded, so the top repairs hold in a
# session for each corner (flow/scripts/hold_repair.tcl). Its setup repair
# after global routing had run 25 minutes on scan_en's paths without
# finishing (run W), so it repairs functional paths only there.
tm_port_ROUTE_ENV =
tm_top_ROUTE_ENV  = HOLD_CORNERS="FF SS" GRT_SETUP_REPAIR=functional GRT_ADJUSTMENTS="M2 0.5 M3 0.35" \
                    REPAIR_DESIGN_ARGS="-slew_margin 20 -cap_margin 10"
HOLD_SCRIPTS      = flow/scripts/hold_sessions.tcl flow/scripts/hold_repair.tcl flow/scripts/core_latency.tcl

# The top's detailed routing took 2.5 hours at 8 threads (runs W and X) and
# runs alone on the machine, so it gets 14. The router's result depends on
# the thread count, which is therefore fixed here, for the ECO's routing too.
tm_top_drt_THREADS = 14
# The top's placement, clock tree and global routing also run alone, once
# the partition's views are written, and take 14 threads for the same reason.
tm_top_gpl_THREADS = 14
tm_top_dpl_THREADS = 14
tm_top_cts_THREADS = 14
tm_top_grt_THREADS = 14
tm_top_eco_THREADS = 14
tm_top_eco2_THREADS = 14

KIT       = $(FLOW_HOME)/platforms/asap7
KIT_LEFS  = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS   = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= /opt/eda/bin/python3

tm_port_LEFS = $(foreach macro,$(tm_port_MACROS),$(KIT)/lef/$(macro).lef)
tm_port_GDS  =
tm_top_LEFS  = $(foreach macro,$(tm_top_MACROS),$(KIT)/lef/$(macro).lef) $(BUILD)/tm_port/views/tm_port.lef
tm_top_GDS   = $(BUILD)/tm_port/final/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis in OpenROAD-flow-scripts
# ----------------------------------------------------------------------------
# $(1) level
define synthesis
$(BUILD)/$(1)/stamps/synth.hash: FORCE
	@$(PYTHON) flow/scripts/stamp.py $$@ $$($(1)_RTL) $$($(1)_SDC) flow/$(1)/config.mk flow/settings.mk \
	  -- "$(SYNTH_DONT_USE)" "$(SYNTH_VT)" "$($(1)_MACROS)"

$(BUILD)/$(1)/synth/1_synth.v: $(BUILD)/$(1)/stamps/synth.hash
	rm -rf $(BUILD)/$(1)/orfs
	$(MAKE) -C $(FLOW_HOME) --no-print-directory do-yosys-canonicalize do-yosys \
	  DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SYNTH_VT="$(SYNTH_VT)" MACROS="$($(1)_MACROS)" \
	  RTL_FILES="$$($(1)_RTL)" FLOW_SDC="$$($(1)_SDC)" NUM_CORES=$(THREADS)
	mkdir -p $$(@D)
	cp $(BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	cp $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $$(@D)/synth_stat.txt

$(1)-synth: $(BUILD)/$(1)/synth/1_synth.v
endef

# ----------------------------------------------------------------------------
# Own stages in OpenROAD
# ----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) input, $(4) output, $(5) script, $(6) further
# input files, $(7) further settings
define stage
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $($(1)_VIEWS)
	@$(PYTHON) flow/scripts/stamp.py $$@ $(5) $(6) flow/scripts/open.tcl $$($(1)_SDC) flow/settings.mk \
	  $($(1)_VIEWS) -- "$($(1)_MACROS)" "$($(1)_LAYERS)" "$($(1)_SCAN_EXCLUDE)" "$($(1)_SCAN_CHAINS)" $(7) "$(8)" \
	  $(if $($(1)_$(2)_THREADS),threads=$($(1)_$(2)_THREADS))

$(4): $(3) $(BUILD)/$(1)/stamps/$(2).hash
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $$(@D)
	$(8) LEVEL=$(1) STAGE=$(2) INPUT=$(3) OUTPUT=$$@ SDC=$$($(1)_SDC) MACROS="$($(1)_MACROS)" \
	  BLOCKS="$($(1)_BLOCKS)" LAYERS=$($(1)_LAYERS) REPORTS=$(BUILD)/$(1)/reports \
	  SCAN_EXCLUDE="$($(1)_SCAN_EXCLUDE)" SCAN_CHAINS="$($(1)_SCAN_CHAINS)" UNTIMED="$($(1)_UNTIMED)" \
	  DONT_USE="$(SYNTH_DONT_USE)" CORNER=SS FLOW_HOME=$(FLOW_HOME) PROJECT=$(PROJECT) \
	  $(if $(filter %.py,$(5)),$(OPENROAD) -python -exit $(5),$(OPENROAD) -exit -no_init -threads $(or $($(1)_$(2)_THREADS),$(THREADS)) $(5)) \
	  > $(BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1)

$(1)-$(2): $(4)
endef

# $(1) level
define level
$(eval $(call synthesis,$(1)))
$(eval $(call stage,$(1),floorplan,$(BUILD)/$(1)/synth/1_synth.v,$(BUILD)/$(1)/pnr/2_1_floorplan.odb,flow/$(1)/floorplan.tcl))
$(eval $(call stage,$(1),macros,$(BUILD)/$(1)/pnr/2_1_floorplan.odb,$(BUILD)/$(1)/pnr/2_2_macros.odb,flow/$(1)/macros.tcl,flow/scripts/placing.tcl))
$(eval $(call stage,$(1),pdn,$(BUILD)/$(1)/pnr/2_2_macros.odb,$(BUILD)/$(1)/pnr/2_3_pdn.odb,flow/$(1)/pdn.tcl))
$(eval $(call stage,$(1),taps,$(BUILD)/$(1)/pnr/2_3_pdn.odb,$(BUILD)/$(1)/pnr/2_4_taps.odb,flow/scripts/taps.tcl))
$(eval $(call stage,$(1),scan,$(BUILD)/$(1)/pnr/2_4_taps.odb,$(BUILD)/$(1)/pnr/2_5_scan.odb,flow/scripts/scan_swap.py))
$(eval $(call stage,$(1),gpl,$(BUILD)/$(1)/pnr/2_5_scan.odb,$(BUILD)/$(1)/pnr/3_1_gpl.odb,flow/scripts/global_place.tcl,flow/scripts/scan_stitch.tcl flow/scripts/placing.tcl $(wildcard flow/$(1)/global_place.tcl),"$($(1)_UNTIMED)"))
$(eval $(call stage,$(1),dpl,$(BUILD)/$(1)/pnr/3_1_gpl.odb,$(BUILD)/$(1)/pnr/3_2_place.odb,flow/scripts/detail_place.tcl,flow/scripts/placing.tcl))
$(eval $(call stage,$(1),report,$(BUILD)/$(1)/pnr/3_2_place.odb,$(BUILD)/$(1)/reports/timing.rpt,flow/scripts/report.tcl,flow/scripts/reporting.tcl))
$(eval $(call stage,$(1),cts,$(BUILD)/$(1)/pnr/3_2_place.odb,$(BUILD)/$(1)/pnr/4_cts.odb,flow/scripts/clock_tree.tcl,flow/$(1)/clock_tree.tcl flow/scripts/placing.tcl flow/scripts/reporting.tcl $(if $($(1)_ROUTE_ENV),$(HOLD_SCRIPTS)),,$(strip $(ROUTE_ENV) $($(1)_ROUTE_ENV))))
$(eval $(call stage,$(1),grt,$(BUILD)/$(1)/pnr/4_cts.odb,$(BUILD)/$(1)/pnr/5_1_grt.odb,flow/scripts/global_route.tcl,flow/scripts/reporting.tcl $(if $($(1)_ROUTE_ENV),$(HOLD_SCRIPTS)),,$(strip $(ROUTE_ENV) $($(1)_ROUTE_ENV)) CLOCK_TREE_BUILT=1))
$(eval $(call stage,$(1),drt,$(BUILD)/$(1)/pnr/5_1_grt.odb,$(BUILD)/$(1)/pnr/5_2_route.odb,flow/scripts/detail_route.tcl,,,$(ROUTE_ENV) CLOCK_TREE_BUILT=1))
$(eval $(call stage,$(1),final,$($(1)_ROUTED),$(BUILD)/$(1)/final/6_final.odb,flow/scripts/final.tcl,flow/scripts/reporting.tcl,,$(ROUTE_ENV) CLOCK_TREE_BUILT=1))
$(BUILD)/$(1)/final/6_final.gds: $(BUILD)/$(1)/final/6_final.odb $($(1)_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD)/$(1)/final/klayout.lyt \
	  --lef-files $(KIT_LEFS) $($(1)_LEFS) --reference-dir $(BUILD)/$(1)/final
	cd $(BUILD)/$(1)/final && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) \
	  -rd in_def=6_final.def -rd in_files="$(KIT_GDS) $($(1)_GDS)" -rd config_file= -rd seal_file= -rd layer_map= \
	  -rd out_file=$$@ -rd tech_file=klayout.lyt -rm $(FLOW_HOME)/util/def2stream.py \
	  > $(BUILD)/$(1)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1)
	test -s $$@ || (echo "no GDS written, see $(BUILD)/$(1)/logs/gds.log"; exit 1)
$(1)-gds: $(BUILD)/$(1)/final/6_final.gds
$(1): $(1)-report
endef

$(eval $(call level,tm_port))
$(eval $(call level,tm_top))

# ----------------------------------------------------------------------------
# Top ECO
# ----------------------------------------------------------------------------
# Setup, slew and hold repair on the routed top, then detailed routing of the
# nets that changed (flow/scripts/eco.tcl). The partition is signed off as
# routed, so its final stage keeps reading 5_2_route.odb.
ECO_SCRIPTS = flow/scripts/eco_extract.tcl flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
              flow/scripts/core_latency.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_relocate.tcl \
              flow/scripts/eco_plan.tcl constraints/tm_top_func.sdc constraints/tm_top_shift.sdc

# Clock slew is judged at TT by sign-off (at most 60 ps); the flow read run
# X2's worst clock pin there as sign-off did (67.1 ps), and repairs to 56
# with copies of the slow nets' drivers. The input margin makes up for the
# reconvergence pessimism that the flow takes back on input paths
# (flow/scripts/eco_timing.tcl), and the setup margin for estimated wires.
# The top's routing session routes every signal net but the clocks again
# (ECO_ROUTE=all, see flow/scripts/eco_route.tcl). The header-out slices of
# ports 0 and 1 move first to 96 x 16 um boxes (port, lower left x and y,
# width, height) that fill the free north-east corner above the east header
# SRAM's halo, spread evenly over their rows (21% of each box's area at the
# move, 20 to 33% per 5 um bin after the setup session, in a trial on run
# X2's global routes), with a leaf clock buffer per 20 registers on branch
# buffers of their own
# (flow/scripts/eco_relocate.tcl), and the hold sessions count the divided
# clocks' inputs 30 ps earlier, as the shift mode does from clk_core
# (flow/scripts/eco_timing.tcl). The ECO's slew and capacitance repair keeps
# more margin than the global routing stage's: after run X2F2's routing
# session sign-off read 329.2 ps at SS on scan-enable pins of the merge unit
# (limit 320 ps), 28% above the 256 ps that a margin of 20% aims at.
ECO_ENV = RELOCATE_BOXES="0 440 249 96 16 1 440 232 96 17" RELOCATE_GROUP=20 \
          ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" \
          CLOCK_SLEW_CORNER=TT CLOCK_SLEW_TARGET=56 CLOCK_SLEW_CELL=BUFx12_ASAP7_75t_L \
          INPUT_MARGIN=17 SETUP_MARGIN=10 DIVIDED_HOLD_MARGIN=30 ECO_ROUTE=all

$(eval $(call stage,tm_top,eco,$(BUILD)/tm_top/pnr/5_2_route.odb,$(BUILD)/tm_top/pnr/5_3_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO_ENV)) CLOCK_TREE_BUILT=1))

# A second round (tm_top-eco2) on the routed result of the first, with the
# extracted wires of every net: setup at SS, then hold at FF and SS, on
# global routes made afresh, and every signal net but the clocks routed
# again. Run X3A's sign-off read setup -89.6 ps at SS on the relocated
# slice of port 1 (122 endpoints), where the first round's setup session,
# with the new nets estimated, had read +11.5 ps: a select register of the
# header-out unit reaches some 200 multiplexers across the box through a
# chain of ten BUFx16f from repair_design (runs/top_eco_stage.rst, sections
# 12 and 13). Its session logs take the place of the first round's.
ECO2_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
           INPUT_MARGIN=17 SETUP_MARGIN=10 DIVIDED_HOLD_MARGIN=30 ECO_ROUTE=all

$(eval $(call stage,tm_top,eco2,$(BUILD)/tm_top/pnr/5_3_eco.odb,$(BUILD)/tm_top/pnr/5_4_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO2_ENV)) CLOCK_TREE_BUILT=1))

# A third round (tm_top-eco3) on the routed result of the second. Run X3B's
# sign-off read setup -53.1 ps at SS on the core reset's fan-out into the
# relocated header slices, -30.7 ps into u_release/ready_half and -27.0 ps
# from hdr1_ready: the second round's hold session at FF, which sees the
# fast corner's setup only, had put hold buffers on the reset register's
# output and on the hdr1_ready input after its setup session had closed
# those paths. This round removes the hold buffers that lie on paths that
# miss setup at SS (UNBUFFER_HOLD), and its hold sessions leave alone the
# nets with less than SETUP_GUARD ps of setup slack at SS after the setup
# session (flow/scripts/eco_repair.tcl). Sign-off read hold -3.4 ps at FF
# from scan_in[15] into u_port3, where the repair sessions had read +4.6 ps,
# and -2.7 ps in shift on u_merge's spare lines, where the second round's
# hold session had left +5.0 ps before routing: the hold margin is raised.
# The project's flat clock report read clk_half's skew at 123.0 ps (limit
# 100 ps): its sinks that arrive more than 85 ps before the latest move
# behind a BUFx4, two where they need more than 25 ps (CLOCK_SKEW, clock,
# skew and one buffer's delay in ps; flow/scripts/eco_timing.tcl). Every
# repair session now reads the extracted wires again after global routing
# has put its estimates in their place (flow/scripts/eco_repair.tcl).
ECO3_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
           INPUT_MARGIN=17 SETUP_MARGIN=15 DIVIDED_HOLD_MARGIN=30 ECO_ROUTE=all \
           UNBUFFER_HOLD=1 SETUP_GUARD=50 HOLD_MARGIN=$(ECO3_HOLD_MARGIN) \
           CLOCK_SKEW="clk_half 85 25" CLOCK_SKEW_CELL=BUFx4_ASAP7_75t_R
ECO3_HOLD_MARGIN = 10
tm_top_eco3_THREADS = 14

$(eval $(call stage,tm_top,eco3,$(BUILD)/tm_top/pnr/5_4_eco.odb,$(BUILD)/tm_top/pnr/5_5_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO3_ENV)) CLOCK_TREE_BUILT=1))

# A fourth round (tm_top-eco4) on the routed result of the third (run X3C).
# Its routed top read setup -48.6 ps at SS on paths through long-wire
# buffers that the third round's setup session had put in with their nets
# estimated (+15.5 ps there), hold down to -10.0 ps at FF on 74 merge-unit
# registers whose clock came later through the new delay buffers than
# estimated, and clk_half's flat skew at 114.1 ps: the sinks of two-stage
# moves came up to 591 ps, and port 1's beat registers were the earliest at
# 477.4 ps. The setup margin covers the estimates, and a second stage is
# taken only past 40 ps. Run X3C's sign-off read clock slew 67.9 ps at TT
# (limit 60 ps) on 79 pins behind its BUFx4 delay buffers: the delay
# buffers are BUFx8, the tree's leaf cell, the third round's ones too.
ECO4_ENV = $(subst BUFx4_ASAP7_75t_R,BUFx8_ASAP7_75t_L,$(subst SETUP_MARGIN=15,SETUP_MARGIN=25,$(subst "clk_half 85 25","clk_half 85 40",$(ECO3_ENV))))
tm_top_eco4_THREADS = 14

$(eval $(call stage,tm_top,eco4,$(BUILD)/tm_top/pnr/5_5_eco.odb,$(BUILD)/tm_top/pnr/5_6_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO4_ENV)) CLOCK_TREE_BUILT=1))

# A fifth round (tm_top-eco5) on the routed result of the fourth (run X3D).
# Sign-off read setup -43.3 and -30.3 ps at SS from scan_in[34] and
# scan_in[21] over the die to their chains' first registers, which the flow
# constraints did not time at the core rate (they now carry the func mode's
# 500 ps), -7.1 ps from hdr1_ready, hold -11.2 ps at FF on merge-unit scan
# inputs behind the fourth round's clock delay buffers, and one pin 3.5 ps
# over the slew limit. The project's flat timing read -58.8 ps into the
# partitions' ingress units, which the partition's view does not show: the
# input buffers ahead of the partitions' control inputs become BUFx6f
# (flow/scripts/eco_timing.tcl). The clock is left as it is, and only the
# nets that the repair changed are routed again, so that the others keep the
# extracted wires that the sessions read: every wire routed again (the
# earlier rounds) moved the worst path by 20 ps or more.
ECO5_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
           INPUT_MARGIN=17 SETUP_MARGIN=25 DIVIDED_HOLD_MARGIN=30 \
           UNBUFFER_HOLD=1 SETUP_GUARD=50 HOLD_MARGIN=10 \
           PARTITION_INPUTS="ing*_sop ing*_eop ing*_valid ing*_error ing*_empty* ing*_queue* BUFx6f_ASAP7_75t_L"
tm_top_eco5_THREADS = 14

$(eval $(call stage,tm_top,eco5,$(BUILD)/tm_top/pnr/5_6_eco.odb,$(BUILD)/tm_top/pnr/5_7_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO5_ENV)) CLOCK_TREE_BUILT=1))

# A sixth round (tm_top-eco6) on the routed result of the fifth (run X3E),
# with the same settings. In run X3E's repair view the paths from hdr1_ready
# had +0.3 ps: the fifth round's setup session had removed the hold buffer
# at that port, and its hold session at FF had put another there, since the
# setup guard left nets driven by input ports out. With GUARD_PORTS=1 the
# guard takes in the input ports' nets, and the setup session removes every
# hold buffer on a path with less setup slack than the guard
# (flow/scripts/eco_repair.tcl). Its result, run X3F, missed setup by
# 8.1 ps at SS on the core reset's paths into header slice 1, whose nets
# its setup session had changed and the router had made longer, where run
# X3E met setup by 1.0 ps: the final stage reads run X3E's database, and
# this stage is not part of the chain.
ECO6_ENV = $(ECO5_ENV) GUARD_PORTS=1
tm_top_eco6_THREADS = 14

$(eval $(call stage,tm_top,eco6,$(BUILD)/tm_top/pnr/5_7_eco.odb,$(BUILD)/tm_top/pnr/5_8_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO6_ENV)) CLOCK_TREE_BUILT=1))

# A seventh round (tm_top-eco7) on the routed result of the fifth (run X3E).
# Flat timing read -15.6 ps from hdr1_ready (against +1.0 ps at the level's
# sign-off), whose paths all pass the fifth round's hold buffer at the port
# (36 ps at SS, 15 ps at FF). The setup session takes off only the hold
# buffers that an input port drives on paths with less than the guard's
# 50 ps of setup slack and repairs nothing else (run X3F lost 8 ps where
# its repair had upsized a buffer), and the hold sessions repair hold away
# from the guarded nets, the input ports' among them.
ECO7_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
           INPUT_MARGIN=17 SETUP_MARGIN=25 DIVIDED_HOLD_MARGIN=30 \
           UNBUFFER_HOLD=1 SETUP_GUARD=50 HOLD_MARGIN=10 \
           GUARD_PORTS=1 UNBUFFER_PORTS_ONLY=1 ECO_SETUP_REPAIR=0
tm_top_eco7_THREADS = 14

$(eval $(call stage,tm_top,eco7,$(BUILD)/tm_top/pnr/5_7_eco.odb,$(BUILD)/tm_top/pnr/5_9_eco.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(ECO7_ENV)) CLOCK_TREE_BUILT=1))

# The repair round of the present RTL's layout (tm_top-repair), on the
# routed top. Run Y's sign-off read hold -35.2 ps at FF on 1,277 endpoints
# (worst from the sch_deq inputs into the scheduler interfaces' clk_qtr
# registers, which the hold sessions count 30 ps earlier, as above), clock
# slew 65.2 ps at TT on nine of the merge unit's clock pins, slew up to
# 368.8 ps on ten data pins of the merge unit (limit 320 ps) and output
# setup -0.5 ps at hdr0_segment[7]. The round repairs clock slew at TT,
# slew, capacitance and setup at SS, then hold at FF and SS, with the
# settings of the rounds above that kept the extracted wires of the nets it
# did not change. Before setup, clk_half's earliest sinks move behind a
# BUFx8 (CLOCK_SKEW, eco_timing.tcl): on run Z2's routed top, extracted as
# the sessions extract it, with run L's sign-off files for the partition,
# the clock report read clk_half from 464.3 to 566.9 ps at SS (skew 102.7
# ps), the earliest sinks behind copies of the merge unit's gates whose
# leaves the tree's estimates had not found early. 348 sinks behind 107
# drivers lie more than 90 ps before the latest. Every signal net is then routed again from its global
# route (ECO_ROUTE=all): on run Y, routing only the changed nets stopped
# with DRT-1231 (no access point) on a flip-flop's scan pin after 42.3
# minutes, and each such stop costs a whole routing pass.
#
# The round also times the top as sign-off does (SIGNOFF_PLAN: each mode's
# sign-off constraints at SS, TT and FF, flow/scripts/eco_plan.tcl) and
# takes the endpoints under 5 ps of setup or hold slack there, wherever
# they lie on this layout. On its input, each setup endpoint gets the
# margin that brings sign-off's view to its target when the setup session
# repairs its own view to its margin, so only where the two views part
# (the 100 with the largest margins, each a timing search of its own).
# Then, after the hold sessions, timed again with the changed nets
# estimated: each hold endpoint gets delay buffers at its pin until the
# session's hold slack there has risen by the miss, at most six, unless its
# setup slack at SS would not bear them. Run Z4's sign-off read setup -30.4
# ps and hold to -15.9 ps at endpoints that every repair session had read
# as met; its closing round had named run Z2's endpoints instead (run
# records, run Z4).
PLAN_ENV   = SIGNOFF_PLAN="func constraints/tm_top_func.sdc shift constraints/tm_top_shift.sdc" \
             PLAN_CORNERS="SS TT FF" PLAN_JOBS=3 PLAN_SETUP_TARGET=5 PLAN_HOLD_TARGET=5 \
             PLAN_GATE_STAGE=25 PLAN_SETUP_KEEP=10 PLAN_NEAR=160 PLAN_HOLD_BUFFERS=6 PLAN_SETUP_LIMIT=100 \
             HOLD_PIN_CELL=BUFx2_ASAP7_75t_R
REPAIR_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
             CLOCK_SLEW_CORNER=TT CLOCK_SLEW_TARGET=56 CLOCK_SLEW_CELL=BUFx12_ASAP7_75t_L \
             INPUT_MARGIN=17 SETUP_MARGIN=25 DIVIDED_HOLD_MARGIN=30 \
             UNBUFFER_HOLD=1 SETUP_GUARD=50 HOLD_MARGIN=10 GUARD_PORTS=1 ECO_ROUTE=all \
             CLOCK_SKEW="clk_half 90 25" CLOCK_SKEW_CELL=BUFx8_ASAP7_75t_L $(PLAN_ENV)
tm_top_repair_THREADS = 14

$(eval $(call stage,tm_top,repair,$(BUILD)/tm_top/pnr/5_2_route.odb,$(BUILD)/tm_top/pnr/5_3_repair.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(REPAIR_ENV)) CLOCK_TREE_BUILT=1))

# The settling round (tm_top-settle), on the repair round's result: the
# same sign-off view and the plan's repairs alone (PLAN_ONLY), each only
# where the plan has endpoints for it, and only the nets that change routed
# again. The repair round's routing moves every net that its sessions had
# read on their estimates or earlier wires; this round takes what that
# left. Here a clock gate whose enable misses setup is delayed as a whole
# instead (PLAN_GATES), by two BUFx8 where it misses by more than one
# buffer's 25 ps: run Z4's setup misses were from a partition's cl_beat
# registers into the enables of the merge unit's gate copies, whose clock
# pins the tree brings about 100 ps before those registers' (flat clock
# report, run Z3). The plan is read again after the gates move, for the
# hold pins. With no endpoint under its targets the round changes nothing
# and routes nothing.
SETTLE_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
             INPUT_MARGIN=17 SETUP_MARGIN=25 CLOCK_SKEW_CELL=BUFx8_ASAP7_75t_L \
             PLAN_ONLY=1 PLAN_GATES=1 $(PLAN_ENV)
tm_top_settle_THREADS = 14

$(eval $(call stage,tm_top,settle,$(BUILD)/tm_top/pnr/5_3_repair.odb,$(BUILD)/tm_top/pnr/5_4_settle.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(SETTLE_ENV)) CLOCK_TREE_BUILT=1))

# The closing round of run Z3 (tm_top-close_z2), on run Z2's repaired top,
# from what run Z2's sign-off and the project's flat checks read on it (run
# records, run Z2). Its endpoints, pins and times are those of run Z2's
# layout, so it is not part of the chain; the repair and settling rounds
# above read theirs from the layout at hand (SIGNOFF_PLAN). It ran in the
# chain up to commit f917de6:
# - Skew. The flat clock report read clk_core from 460.8 to 565.7 ps at SS:
#   the tree brings u_port1's clock pin at 297.7 ps, 40 to 50 ps before the
#   other partitions' pins (337.7 to 348.3 ps), and the top's earliest
#   clk_core register comes at 462.0 ps. u_port1's pin goes behind a BUFx12
#   (CLOCK_PIN_DELAYS), and the top's clk_core sinks that the session reads
#   before 463 ps behind a BUFx8 (CLOCK_EARLY): the session names the clock
#   clk_core_tree and, with its source latency from core_latency.tcl, read
#   the top's clk_core sinks about 6 ps earlier than the flat report (456
#   against 462 ps for the earliest), so 448 sinks on about 25 nets. clk_half
#   read 466.4 to 570.0 ps: its sinks more than 95 ps before the latest
#   move (CLOCK_SKEW). The partitions' latest launching registers of
#   clk_core to clk_half paths came at 560.4 ps, and 57 clock pins of the
#   merge unit's gate copies before 463 ps: those copies are delayed as a
#   whole (CLOCK_GATE_EARLY).
# - Clock slew: 60.4 ps at TT on three clock pins that the round's session
#   read at 58.8 ps; the target goes from 56 to 54 ps.
# - Setup: -12.9 ps at hdr0_data[20] and -0.8 ps into
#   g_hdr_slice[3].skid_free, which the setup session read above its margin:
#   their paths get that much more margin (SETUP_ENDPOINTS).
# - Hold: the misses that sign-off and flat timing read at the tile's inputs
#   into the partitions' scan inputs and elsewhere (flat timing up to -18.2
#   ps at FF, sign-off -11.6 ps), which the hold sessions read as met, get
#   delay buffers at the pin (HOLD_PINS): three for a miss beyond 14 ps,
#   two beyond 7 ps, one below.
# The hold buffers of the repair round stay (no UNBUFFER_HOLD), and only the
# nets that change are routed again.
CLOSE_Z2_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
            CLOCK_SLEW_CORNER=TT CLOCK_SLEW_TARGET=54 CLOCK_SLEW_CELL=BUFx12_ASAP7_75t_L \
            INPUT_MARGIN=17 SETUP_MARGIN=25 DIVIDED_HOLD_MARGIN=30 \
            SETUP_GUARD=50 HOLD_MARGIN=10 GUARD_PORTS=1 \
            CLOCK_SKEW="clk_half 95 25" CLOCK_EARLY="clk_core_tree 463 25" CLOCK_GATE_EARLY="clk_half 463" \
            CLOCK_SKEW_CELL=BUFx8_ASAP7_75t_L CLOCK_PIN_DELAYS="u_port1/clk_core 1" CLOCK_PIN_CELL=BUFx12_ASAP7_75t_L \
            SETUP_ENDPOINTS="hdr0_data[20] 20 g_hdr_slice[3].skid_free\$$$$_SDFFE_PP1P_/D 10" \
            HOLD_PIN_CELL=BUFx2_ASAP7_75t_R \
            HOLD_PINS="u_port3/scan_in[0] 3 u_port3/scan_in[1] 2 u_port3/scan_in[2] 3 u_port3/scan_in[3] 2 \
                       u_port3/scan_in[4] 3 u_port0/scan_in[0] 1 u_port2/scan_in[0] 1 u_port2/half_phase 1 \
                       u_merge/mw_addr[1]\$$$$_DFF_P_/SI 2 u_schedif1/deq_valid_qtr\$$$$_SDFF_PN0_/D 2 \
                       g_hdr_slice[0].skid[143]\$$$$_DFFE_PP_/SI 1"
tm_top_close_z2_THREADS = 10

$(eval $(call stage,tm_top,close_z2,$(BUILD)/tm_top/pnr/5_3_repair.odb,$(BUILD)/tm_top/pnr/5_4_close_z2.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(CLOSE_Z2_ENV)) CLOCK_TREE_BUILT=1))

# A second closing round (tm_top-close2), on run Z3's database, for the flat
# clock report alone: sign-off passed every timing and clock check on run
# Z3, but the report read clk_core from 459.1 ps (a top register) to 572.9
# ps (a register of u_port2, whose clock pin the first round's clock slew
# session had moved with u_port3's to a copy of their driver, about 10 ps
# later), skew 113.8 ps, and 72 clk_core to clk_half pairs over 100 ps,
# worst 107.4 ps from u_port2's cl_beat registers (566.5 ps) into gate
# copies' clock pins from 459.1 ps. The top's clk_core sinks that the
# session reads before 471 ps (about 476 ps in the flat report) and the
# gate copies whose clock pins arrive late before 469 ps move behind a
# BUFx8; clk_half's sinks more than 95 ps before its latest, as before.
# There is no clock slew session, so that no partition's clock pin moves.
# This stage is not in the chain of the final stage.
CLOSE2_ENV = ECO_DESIGN_ARGS="-slew_margin 30 -cap_margin 20" ECO_FRESH_ROUTES=1 \
             INPUT_MARGIN=17 SETUP_MARGIN=25 DIVIDED_HOLD_MARGIN=30 \
             SETUP_GUARD=50 HOLD_MARGIN=10 GUARD_PORTS=1 \
             CLOCK_SKEW="clk_half 95 25" CLOCK_EARLY="clk_core_tree 471 25" CLOCK_GATE_EARLY="clk_half 469" \
             CLOCK_SKEW_CELL=BUFx8_ASAP7_75t_L
tm_top_close2_THREADS = 8

$(eval $(call stage,tm_top,close2,$(BUILD)/tm_top/pnr/5_4_close_z2.odb,$(BUILD)/tm_top/pnr/5_5_close.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(CLOSE2_ENV)) CLOCK_TREE_BUILT=1))

# The slew round (tm_top-slew), the last stage of the chain, on the settling
# round's result: repair_design alone, on the extracted wires at SS, for the
# pins within 10% of the slew and capacitance limits (288 ps of 320 ps), and
# only the nets that it changes routed again. In the setup session of each
# round, repair_timing runs after repair_design and removes buffers
# (UnbufferMove), which can leave a long two-pin net over the slew limit:
# in run Z4's repair round the session ended with 3 pins over (slew
# violations 8 -> 3), place21032/A at 394.9 ps, place20374/A at 383.6 ps and
# place20407/A at 340.4 ps (placement estimates for the changed nets), each
# behind a removed BUFx3 about 110 um from either end of its net; after
# its hold sessions the count was 4. No session of a round repairs slew
# after those. A round that changes no net keeps its input and routes
# nothing (flow/scripts/eco.tcl).
SLEW_ENV = ECO_REPAIRS="design SS" ECO_DESIGN_ARGS="-slew_margin 10 -cap_margin 10" ECO_FRESH_ROUTES=1
tm_top_slew_THREADS = 14

$(eval $(call stage,tm_top,slew,$(BUILD)/tm_top/pnr/5_4_settle.odb,$(BUILD)/tm_top/pnr/5_5_slew.odb,flow/scripts/eco.tcl,$(ECO_SCRIPTS),,$(strip $(ROUTE_ENV) $(tm_top_ROUTE_ENV) $(SLEW_ENV)) CLOCK_TREE_BUILT=1))

# ----------------------------------------------------------------------------
# Abstract views
# ----------------------------------------------------------------------------
# Each corner is written in its own session, because with several corners
# loaded every view gets the slow clock-to-output. The views are written from
# an SDC without a driving cell, which would count into every arc.
#
# The top reads the views of the routed partition with extracted parasitics,
# in its flow and at sign-off. Views of the partition after its clock tree
# gave a clock latency above the routed partition's, and a top balanced to
# them would miss hold on the final views. The tile's own views, written the
# same way from the top's final database, are its hand-off LEF and Liberty.
# $(1) level, $(2) folder, $(3) database, $(4) settings
define level_views
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $($(1)_VIEWS)
	@$(PYTHON) flow/scripts/stamp.py $$@ flow/scripts/abstract.tcl flow/scripts/open.tcl $($(1)_SDC) \
	  $($(1)_VIEWS) -- "$(ABSTRACT_CORNERS)" "$(4)" "$($(1)_MACROS)" "$($(1)_LAYERS)"

$(BUILD)/$(1)/$(2)/$(1).lef: $(3) $(BUILD)/$(1)/stamps/$(2).hash
	mkdir -p $$(@D) $(BUILD)/$(1)/logs
	grep -v set_driving_cell $($(1)_SDC) > $$(@D)/$(1)_abstract.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  $(4) LEVEL=$(1) INPUT=$(3) OUTPUT=$$(@D) SDC=$$(@D)/$(1)_abstract.sdc MACROS="$($(1)_MACROS)" \
	    BLOCKS="$($(1)_BLOCKS)" LAYERS=$($(1)_LAYERS) DONT_USE="$(SYNTH_DONT_USE)" CORNER=$$$$corner \
	    FLOW_HOME=$(FLOW_HOME) PROJECT=$(PROJECT) \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) flow/scripts/abstract.tcl \
	    > $(BUILD)/$(1)/logs/$(2)_$$$$corner.log 2>&1 || exit 1; \
	done

$(foreach corner,$(ABSTRACT_CORNERS),$(BUILD)/$(1)/$(2)/$(1)_$(corner).lib): \
  $(BUILD)/$(1)/$(2)/$(1).lef
	test -e $$@

$(1)-views: $(BUILD)/$(1)/$(2)/$(1).lef
endef

$(eval $(call level_views,tm_port,views,$(BUILD)/tm_port/final/6_final.odb,CLOCK_TREE_BUILT=1 ROUTED=1))
$(eval $(call level_views,tm_top,views,$(BUILD)/tm_top/final/6_final.odb,CLOCK_TREE_BUILT=1 ROUTED=1))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
doc/tm_port_placed.png: $(BUILD)/tm_port/pnr/3_2_place.odb flow/scripts/picture.py
	INPUT=$< OUTPUT=$@ WIDTH=1000 $(OPENROAD) -python -exit flow/scripts/picture.py

doc/tm_top_placed.png: $(BUILD)/tm_top/pnr/3_2_place.odb $(BUILD)/tm_port/pnr/3_2_place.odb \
  flow/scripts/picture.py
	INPUT=$< PARTITION=$(word 2,$^) OUTPUT=$@ WIDTH=1200 $(OPENROAD) -python -exit flow/scripts/picture.py

pictures: doc/tm_port_placed.png doc/tm_top_placed.png

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
-include model/model.mk
include checks/checks.mk

# The bench's flush_rate run at 50 seeds for each FLUSH_DELAY and length
# distribution, outside CI: about 5 minutes on three cores with the build.
.PHONY: flush-sweep
flush-sweep:
	$(PYTHON) tb/flush_sweep.py --build $(BUILD)/flush_sweep --seeds 50 --jobs 3

# The test command: function at both levels, the partition through
# detailed placement with its floorplan and early sign-off checks, and the
# top's synthesis with its early sign-off checks. The mutants are drawn over
# the whole RTL at the top, which holds every partition module too.
ci:
	signoff run signoff/tm_port.toml --only lock,design,bench,coverage --out $(BUILD)/ci/tm_port
	signoff run signoff/tm_top.toml --only lock,design,bench,coverage --out $(BUILD)/ci/tm_top
	$(MAKE) checks-four-state
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/checks tests
	$(MAKE) tm_port-dpl tm_top-synth
	$(OPENROAD) -python -exit flow/checks/check_floorplan.py --level tm_port \
	  --odb $(BUILD)/tm_port/pnr/3_2_place.odb
	signoff run signoff/tm_port.toml --early $(BUILD)/tm_port/pnr/3_2_place.odb --out $(BUILD)/ci/tm_port_early
	signoff run signoff/tm_top.toml --early $(BUILD)/tm_top/synth/1_synth.v --out $(BUILD)/ci/tm_top_early
	signoff run signoff/tm_top.toml --only mutants -j 4 --out $(BUILD)/ci/tm_top_mutants

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the partition's run first because the top's run reads
# its verdict, then the project's own checks on what signoff wrote.
SIGNOFF_CORES = 8

signoff: tm_port-gds tm_port-views tm_top-gds tm_top-views
	@status=0; \
	signoff run signoff/tm_port.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tm_port || status=1; \
	signoff run signoff/tm_top.toml -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tm_top || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Routed levels from their GDS, drawn by KLayout
doc/%_routed.png: $(BUILD)/%/final/6_final.gds flow/scripts/layout_picture.py
	INPUT=$< LAYERS=$(KIT)/KLayout/asap7.lyp OUTPUT=$@ WIDTH=1200 \
	  $(PYTHON_EXE) flow/scripts/layout_picture.py

pictures: doc/tm_port_routed.png doc/tm_top_routed.png
