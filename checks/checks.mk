# ----------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks
# ----------------------------------------------------------------------------

CHECKS         = $(PROJECT)/checks
CHECKS_BUILD   = $(BUILD)/checks
CHECKS_THREADS = 4
CHECKS_LIMIT   = timeout 3600
CHECKS_CORNERS = SS FF
CHECKS_MODES   = func shift
CHECKS_MACROS  = $(sort $(tm_port_MACROS) $(tm_top_MACROS))

.PHONY: checks checks-four-state checks-four-state-netlist checks-scan-shift checks-clocks \
  checks-flat-timing checks-slvt checks-ir checks-views checks-cases

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# By default the checks read what signoff wrote for each level: the final
# netlist and the extracted parasitics of each corner. CHECKS_SOURCE names a
# flow database instead (3_2_place, 6_final), whose netlist is written out
# and whose parasitics are estimated from placement.
CHECKS_SOURCE ?= signoff

ifeq ($(CHECKS_SOURCE),signoff)
checks_netlist        = $(BUILD)/signoff/$(1)/layout/final.v
checks_spef           = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
CHECKS_LEVEL_REPORTS  = tm_port=$(BUILD)/signoff/tm_port/report.json tm_top=$(BUILD)/signoff/tm_top/report.json
CHECKS_TREE_BUILT     = 1
else
checks_database       = $(BUILD)/$(1)/$(if $(filter 6_%,$(CHECKS_SOURCE)),final,pnr)/$(CHECKS_SOURCE).odb
checks_netlist        = $(CHECKS_BUILD)/$(CHECKS_SOURCE)/$(1).v
checks_spef           = $(CHECKS_BUILD)/$(CHECKS_SOURCE)/$(1).spef
CHECKS_LEVEL_REPORTS  =
CHECKS_TREE_BUILT     = $(if $(filter 2_% 3_%,$(CHECKS_SOURCE)),0,1)
endif

# The views of a database are written again whenever the database is newer
checks-views:
ifneq ($(CHECKS_SOURCE),signoff)
	@mkdir -p $(CHECKS_BUILD)/$(CHECKS_SOURCE)
	@for level in tm_port tm_top; do \
	  database=$(BUILD)/$$level/$(if $(filter 6_%,$(CHECKS_SOURCE)),final,pnr)/$(CHECKS_SOURCE).odb; \
	  views=$(CHECKS_BUILD)/$(CHECKS_SOURCE)/$$level; \
	  if [ ! -e $$database ]; then echo "checks: missing $$database"; exit 1; fi; \
	  if [ $$views.spef -nt $$database ]; then continue; fi; \
	  echo "checks: views of $$database"; \
	  libraries=; \
	  if [ $$level = tm_top ]; then libraries=$(BUILD)/tm_port/views/tm_port_SS.lib; fi; \
	  INPUT=$$database NETLIST=$$views.v SPEF=$$views.spef FLOW_HOME=$(FLOW_HOME) \
	    MACROS="$(CHECKS_MACROS)" BLOCK_LIBS="$$libraries" \
	    $(CHECKS_LIMIT) $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS)/level_views.tcl \
	    > $$views.log 2>&1 || { tail -20 $$views.log; rm -f $$views.spef; exit 1; }; \
	done
endif

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs even when one before it fails.
checks:
	@status=0; \
	for check in four-state scan-shift clocks flat-timing slvt ir; do \
	  $(MAKE) --no-print-directory checks-$$check || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
checks-four-state:
	$(PYTHON) $(CHECKS)/four_state.py --design designs/tm_top.json --build $(CHECKS_BUILD)/four_state_rtl

checks-four-state-netlist:
	$(PYTHON) $(CHECKS)/four_state.py --design designs/tm_top.json --build $(CHECKS_BUILD)/four_state_netlist \
	  --netlist $(BUILD)/tm_top/synth/1_synth.v --netlist $(BUILD)/tm_port/synth/1_synth.v

# ----------------------------------------------------------------------------
# Scan shift, the partition alone and the tile with its four copies
# ----------------------------------------------------------------------------
checks-scan-shift: checks-views
	THREADS=$(CHECKS_THREADS) $(PYTHON) $(CHECKS)/scan_shift.py --design designs/tm_port.json \
	  --build $(CHECKS_BUILD)/scan_tm_port --netlist $(call checks_netlist,tm_port)
	THREADS=$(CHECKS_THREADS) $(PYTHON) $(CHECKS)/scan_shift.py --design designs/tm_top.json \
	  --build $(CHECKS_BUILD)/scan_tm_top --netlist $(call checks_netlist,tm_top) \
	  --netlist $(call checks_netlist,tm_port)

# ----------------------------------------------------------------------------
# Flat sessions in OpenSTA
# ----------------------------------------------------------------------------
# $(1) corner
checks_flat = FLOW_HOME=$(FLOW_HOME) TOP=tm_top PARTITION=tm_port MACROS="$(CHECKS_MACROS)" \
  NETLISTS="$(call checks_netlist,tm_port) $(call checks_netlist,tm_top)" \
  SPEF_TOP=$(call checks_spef,tm_top,$(1)) SPEF_PARTITION=$(call checks_spef,tm_port,$(1)) \
  CORNER=$(1) CLOCK_TREE_BUILT=$(CHECKS_TREE_BUILT) REPORT_DIR=$(CHECKS_BUILD)/reports

checks-clocks: checks-views
	@mkdir -p $(CHECKS_BUILD)/reports
	@status=0; \
	for corner in $(CHECKS_CORNERS); do \
	  $(call checks_flat,$$corner) SDC=constraints/tm_top_func.sdc \
	    $(CHECKS_LIMIT) sta -no_init -exit $(CHECKS)/clock_report.tcl \
	    > $(CHECKS_BUILD)/reports/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -E "^(  |Insertion|Clock|Worst|clock_report|Error)" $(CHECKS_BUILD)/reports/clock_report_$$corner.log; \
	done; \
	exit $$status

checks-flat-timing: checks-views
	@mkdir -p $(CHECKS_BUILD)/reports
	@status=0; \
	printf "%-6s %-3s %9s %11s %9s %11s\n" mode corner setup_ps setup_tns hold_ps hold_tns; \
	for mode in $(CHECKS_MODES); do \
	  for corner in $(CHECKS_CORNERS); do \
	    $(call checks_flat,$$corner) MODE=$$mode SDC=constraints/tm_top_$$mode.sdc \
	      LEVEL_REPORTS="$(CHECKS_LEVEL_REPORTS)" \
	      $(CHECKS_LIMIT) sta -no_init -exit $(CHECKS)/flat_timing.tcl \
	      > $(CHECKS_BUILD)/reports/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E "^($$mode |  level|flat_timing|Error)" $(CHECKS_BUILD)/reports/flat_$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share and IR drop
# ----------------------------------------------------------------------------
checks-slvt: checks-views
	$(PYTHON) $(CHECKS)/slvt_share.py tm_port=$(call checks_netlist,tm_port) tm_top=$(call checks_netlist,tm_top)

checks-ir:
	$(PYTHON) $(CHECKS)/ir_sum.py tm_port=$(BUILD)/signoff/tm_port/report.json tm_top=$(BUILD)/signoff/tm_top/report.json

# ----------------------------------------------------------------------------
# Bad inputs, each of which must fail its check
# ----------------------------------------------------------------------------
checks-cases:
	$(PYTHON) -m pytest -q tests/cases/checks
