# ----------------------------------------------------------------------------
# Makefile : Neepawa-SCU implementation flow
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:

BUILD    := build
THREADS  := 8
FLOW_HOME ?= /opt/orfs/flow

export TMPDIR    := /tmp
export FLOW_HOME

YOSYS    := yosys -q
OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF  := signoff

.PHONY: all FORCE
all: tile-place

FORCE:

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------
# Each stage depends on a list of its inputs' hashes, which is rewritten only
# when a hash changes, so a touched file with the same content rebuilds nothing.
# A stage's settings from a make file, if any ($(2)), join the list as a line.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	$(if $(2),@echo 'settings: $(2)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool into a log, print its time, and show the log's end on failure
define run_logged
	@mkdir -p $(dir $(1))
	@echo '[$(notdir $(basename $(1)))] $(2)'
	@start=$$(date +%s); \
	if ! $(2) > $(1) 2>&1; then \
	  tail -n 40 $(1); echo 'FAILED: $(2) (log $(1))'; exit 1; \
	fi; \
	echo "[$(notdir $(basename $(1)))] done in $$(( $$(date +%s) - start )) s, log $(1)"
endef

# Abstract and one timing view a session: $(1) prefix, $(2) stage, $(3) folder
define write_views
	$(foreach view,lef ss ff tt,$(call run_logged,$($(1)_OUT)/logs/$(3)_$(view).log,env $($(1)_ENV) VIEW=$(view) VIEW_STAGE=$(2) VIEW_FOLDER=$(3) $(OPENROAD) flow/common/views.tcl)
)
endef

# ----------------------------------------------------------------------------
# Level flow: synthesis, floorplan, power grid, placement, views
# ----------------------------------------------------------------------------
SYNTH_SCRIPTS     := flow/common/kit.tcl flow/common/synth.tcl
FLOORPLAN_SCRIPTS := flow/common/kit.tcl flow/common/load.tcl flow/common/floorplan.tcl \
                     flow/common/scan.tcl flow/common/pins.tcl flow/common/supplies.tcl \
                     flow/common/report.tcl
PDN_SCRIPTS       := flow/common/kit.tcl flow/common/load.tcl flow/common/pdn.tcl \
                     flow/common/supplies.tcl
PLACE_SCRIPTS     := flow/common/kit.tcl flow/common/load.tcl flow/common/place.tcl \
                     flow/common/scan.tcl flow/common/pins.tcl \
                     flow/common/report.tcl
CTS_SCRIPTS       := flow/common/kit.tcl flow/common/load.tcl flow/common/cts.tcl \
                     flow/common/report.tcl
GRT_SCRIPTS       := flow/common/kit.tcl flow/common/load.tcl flow/common/global_route.tcl \
                     flow/common/report.tcl
ROUTE_SCRIPTS     := flow/common/kit.tcl flow/common/load.tcl flow/common/route.tcl
ECO_SCRIPTS       := flow/common/kit.tcl flow/common/load.tcl flow/common/eco.tcl \
                     flow/common/reroute.tcl flow/common/extract.tcl flow/common/report.tcl
FINAL_SCRIPTS     := flow/common/kit.tcl flow/common/load.tcl flow/common/final.tcl \
                     flow/common/report.tcl
VIEW_SCRIPTS      := flow/common/kit.tcl flow/common/load.tcl flow/common/views.tcl

# Layout streaming: the platform's layer table, with the LEFs that the DEF
# names, is written into the build folder for each level.
PYTHON_EXE   ?= python3
KIT_DIR      := $(FLOW_HOME)/platforms/asap7
KIT_LYT      := $(KIT_DIR)/KLayout/asap7.lyt
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_LEFS     := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
KIT_GDS      := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# $(1) target prefix, $(2) design, $(3) settings folder, $(4) RTL files,
# $(5) further inputs of every stage (views of hardened blocks, SRAMs)
define level_flow
$(1)_OUT := $(BUILD)/$(2)
$(1)_ENV := LEVEL_DIR=$(3) BUILD_DIR=$(BUILD)/$(2) THREADS=$(THREADS)
$(1)_SET := $(3)/design.tcl $(3)/settings.tcl $(5)
$(1)_SDC := $(wildcard $(3)/*.sdc)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-views
$(1)-synth:     $(BUILD)/$(2)/synth.v
$(1)-floorplan: $(BUILD)/$(2)/floorplan.odb
$(1)-pdn:       $(BUILD)/$(2)/pdn.odb
$(1)-place:     $(BUILD)/$(2)/place.odb
$(1)-views:     $(BUILD)/$(2)/views/$(2).lef

$(BUILD)/$(2)/synth.inputs: FORCE
	$$(call record_inputs,$(4) $(SYNTH_SCRIPTS) $(3)/design.tcl $(5))

$(BUILD)/$(2)/synth.v: $(BUILD)/$(2)/synth.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/synth.log,env $$($(1)_ENV) RTL_FILES="$(4)" $(YOSYS) -c flow/common/synth.tcl)

$(BUILD)/$(2)/floorplan.inputs: $(BUILD)/$(2)/synth.v FORCE
	$$(call record_inputs,$$< $(FLOORPLAN_SCRIPTS) $(3)/floorplan.tcl $$($(1)_SET))

$(BUILD)/$(2)/floorplan.odb: $(BUILD)/$(2)/floorplan.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/floorplan.log,env $$($(1)_ENV) $(OPENROAD) flow/common/floorplan.tcl)

$(BUILD)/$(2)/pdn.inputs: $(BUILD)/$(2)/floorplan.odb FORCE
	$$(call record_inputs,$$< $(PDN_SCRIPTS) $(3)/pdn.tcl $$($(1)_SET))

$(BUILD)/$(2)/pdn.odb: $(BUILD)/$(2)/pdn.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/pdn.log,env $$($(1)_ENV) $(OPENROAD) flow/common/pdn.tcl)

$(BUILD)/$(2)/place.inputs: $(BUILD)/$(2)/pdn.odb FORCE
	$$(call record_inputs,$$< $(PLACE_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/place.odb: $(BUILD)/$(2)/place.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/place.log,env $$($(1)_ENV) $(OPENROAD) flow/common/place.tcl)

$(BUILD)/$(2)/cts.inputs: $(BUILD)/$(2)/place.odb FORCE
	$$(call record_inputs,$$< $(CTS_SCRIPTS) $(wildcard $(3)/clock_tree.tcl) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/cts.odb: $(BUILD)/$(2)/cts.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/cts.log,env $$($(1)_ENV) $(OPENROAD) flow/common/cts.tcl)

$(BUILD)/$(2)/global_route.inputs: $(BUILD)/$(2)/cts.odb FORCE
	$$(call record_inputs,$$< $(GRT_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/global_route.odb: $(BUILD)/$(2)/global_route.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/global_route.log,env $$($(1)_ENV) $(OPENROAD) flow/common/global_route.tcl)

$(BUILD)/$(2)/route.inputs: $(BUILD)/$(2)/global_route.odb FORCE
	$$(call record_inputs,$$< $(ROUTE_SCRIPTS) $$($(1)_SET))

$(BUILD)/$(2)/route.odb: $(BUILD)/$(2)/route.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/route.log,env $$($(1)_ENV) $(OPENROAD) flow/common/route.tcl)

$(BUILD)/$(2)/eco.inputs: $(BUILD)/$(2)/route.odb FORCE
	$$(call record_inputs,$$< $(ECO_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/eco.odb: $(BUILD)/$(2)/eco.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/extract_route.log,env $$($(1)_ENV) CHECKPOINT=route $(OPENROAD) flow/common/extract.tcl)
	$$(call run_logged,$$($(1)_OUT)/logs/eco.log,env $$($(1)_ENV) $(OPENROAD) flow/common/eco.tcl)

$(BUILD)/$(2)/final.inputs: $(BUILD)/$(2)/eco.odb FORCE
	$$(call record_inputs,$$< $(FINAL_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/final.odb: $(BUILD)/$(2)/final.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/final.log,env $$($(1)_ENV) $(OPENROAD) flow/common/final.tcl)

$(BUILD)/$(2)/final.v $(BUILD)/$(2)/final.def $(BUILD)/$(2)/final.spef: $(BUILD)/$(2)/final.odb ;

$(BUILD)/$(2)/klayout.lyt: $(KIT_LYT) $(5)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) --output $$@ \
	  --lef-files $(KIT_TECH_LEF) $(KIT_LEFS) $$(filter %.lef,$(5)) --reference-dir $(BUILD)/$(2)

$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/klayout.lyt $$(filter %.gds,$(5))
	$$(call run_logged,$$($(1)_OUT)/logs/gds.log,env GDS_ALLOW_EMPTY='$$($(1)_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=$(2) -rd in_def=$(BUILD)/$(2)/final.def \
	  -rd in_files='$(KIT_GDS) $$(filter %.gds,$(5))' -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$(BUILD)/$(2)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

.PHONY: $(1)-cts $(1)-global-route $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts:   $(BUILD)/$(2)/cts.odb
$(1)-global-route: $(BUILD)/$(2)/global_route.odb
$(1)-eco:   $(BUILD)/$(2)/eco.odb
$(1)-route: $(BUILD)/$(2)/route.odb
$(1)-final: $(BUILD)/$(2)/final.odb
$(1)-gds:   $(BUILD)/$(2)/final.gds

# Views of the routed block feed the top's flow. Views of the placed block
# let the top's synthesis and early sign-off start before the tile is routed.
$(BUILD)/$(2)/views.inputs: $(BUILD)/$(2)/final.odb FORCE
	$$(call record_inputs,$$< $(VIEW_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

$(BUILD)/$(2)/views_place.inputs: $(BUILD)/$(2)/place.odb FORCE
	$$(call record_inputs,$$< $(VIEW_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

# Each timing view has a session of its own
$(BUILD)/$(2)/views/$(2).lef: $(BUILD)/$(2)/views.inputs
	$$(call write_views,$(1),final,views)

$(BUILD)/$(2)/views_place/$(2).lef: $(BUILD)/$(2)/views_place.inputs
	$$(call write_views,$(1),place,views_place)

.PHONY: $(1)-views-place
$(1)-views-place: $(BUILD)/$(2)/views_place/$(2).lef

.PHONY: $(1)-check-reports
$(1)-check-reports: $(BUILD)/$(2)/place.odb
	python3 flow/common/check_reports.py $$($(1)_OUT)

# The early sign-off judges the placed database, or the netlist of a level
# that sets $(1)_EARLY to it before this call
$(1)_EARLY ?= $(BUILD)/$(2)/place.odb

.PHONY: $(1)-early
$(1)-early: $$$$($(1)_EARLY)
	$(SIGNOFF) run -j $(THREADS) signoff/$(2).toml --early $$($(1)_EARLY)
endef

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
TILE_RTL := rtl/scu_pkg.sv rtl/scu_clock_gate.sv rtl/scu_montmul.sv \
            rtl/scu_lane.sv rtl/scu_hop_adder.sv rtl/scu_chain.sv rtl/scu_feedthrough.sv \
            rtl/scu_tile.sv

$(eval $(call level_flow,tile,scu_tile,flow/tile,$(TILE_RTL),))

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(BUILD)/scu_tile/place.odb
	env $(tile_ENV) $(OPENROAD) flow/check_floorplan.tcl

# The check must reject a placed tile with one north pin a track off its
# partner, and one with a scan input moved off its chain
BAD_FLOORPLAN_CASES := tile_misaligned_pin:pin_alignment tile_broken_chain:scan_chains

check-floorplan-bad: $(BUILD)/scu_tile/place.odb
	@for entry in $(BAD_FLOORPLAN_CASES); do \
	  case=$${entry%%:*}; check=$${entry##*:}; log=$(BUILD)/scu_tile/logs/check_floorplan_$$case.log; \
	  echo "env $(tile_ENV) FAULTS=tests/cases/$$case.tcl $(OPENROAD) flow/check_floorplan.tcl"; \
	  if env $(tile_ENV) FAULTS=tests/cases/$$case.tcl $(OPENROAD) flow/check_floorplan.tcl > $$log 2>&1; then \
	    cat $$log; echo "FAILED: check_floorplan passed $$case"; exit 1; \
	  fi; \
	  if ! grep -A1 "^FAIL $${check//_/ }" $$log; then \
	    cat $$log; echo "FAILED: check_floorplan failed $$case for another reason"; exit 1; \
	  fi; \
	  echo "check-floorplan-bad: $$case was rejected as expected"; \
	done

# Placed tile with the registers of each unit in their own colour
.PHONY: tile-picture
tile-picture: $(BUILD)/scu_tile/place.png

$(BUILD)/scu_tile/place.png: $(BUILD)/scu_tile/place.odb flow/common/picture.tcl flow/common/picture.py
	$(call run_logged,$(BUILD)/scu_tile/logs/picture.log,env $(tile_ENV) $(OPENROAD) flow/common/picture.tcl)
	klayout -zz -r flow/common/picture.py -rd units=$(BUILD)/scu_tile/place_units.txt -rd width=420 -rd out=$@

# Routed levels from their GDS, wires from M2 to M7
KIT_LYP := $(KIT_DIR)/KLayout/asap7.lyp

$(BUILD)/%/final.png: $(BUILD)/%/final.gds flow/common/gds_picture.py
	klayout -zz -r flow/common/gds_picture.py -rd gds=$< -rd layers=$(KIT_LYP) -rd out=$@ -rd width=$(if $(findstring scu_tile,$*),420,900)

.PHONY: tile-picture-route top-picture-route
tile-picture-route: $(BUILD)/scu_tile/final.png
top-picture-route:  $(BUILD)/scu/final.png

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
include flow/top/top.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level is built to GDS and signed off whole, the tile first since the
# top's run requires the tile's. The project's own checks follow. Each step
# runs even when an earlier one fails, and make reports every failure.
# SIGNOFF_ARGS go to each signoff run, such as --record, which writes the
# figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
include flow/checks/checks.mk
include tests/sim/sim.mk

# The simulations take the routed netlists and databases
SIGNOFF_FINAL := XSIM_TILE_NETLIST=$(BUILD)/scu_tile/final.v XSIM_TOP_NETLIST=$(BUILD)/scu/final.v \
                 SCAN_TILE_DB=$(BUILD)/scu_tile/final.odb SCAN_TOP_DB=$(BUILD)/scu/final.odb

SIGNOFF_OWN := check-floorplan check-floorplan-bad check-floorplan-top check-floorplan-top-bad \
               check-flat-timing check-skew check-physical check-pins-top check-own-bad \
               xsim-tile xsim-top xsim-bad scan-tile scan-top scan-bad

.PHONY: signoff signoff-tile signoff-top
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_FINAL) $(SIGNOFF_OWN) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level or an own check failed (see above)"; exit 1; fi; \
	echo "signoff: both levels run, own checks passed"

signoff-tile: tile-gds tile-views
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_ARGS) signoff/scu_tile.toml

signoff-top: top-gds
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_ARGS) signoff/scu.toml

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, parasitics and constraints of each level, in
# one folder for chip integration
HANDOFF := $(BUILD)/handoff

.PHONY: handoff
handoff: tile-gds tile-views top-gds top-views
	mkdir -p $(HANDOFF)/scu_tile $(HANDOFF)/scu
	cp $(BUILD)/scu_tile/final.gds $(BUILD)/scu_tile/final.v $(BUILD)/scu_tile/final.spef $(HANDOFF)/scu_tile/
	cp $(BUILD)/scu_tile/views/scu_tile.lef $(BUILD)/scu_tile/views/scu_tile_ss.lib \
	  $(BUILD)/scu_tile/views/scu_tile_ff.lib $(BUILD)/scu_tile/views/scu_tile_tt.lib $(HANDOFF)/scu_tile/
	cp flow/tile/scu_tile_func.sdc flow/tile/scu_tile_shift.sdc $(HANDOFF)/scu_tile/
	cp $(BUILD)/scu/final.gds $(BUILD)/scu/final.v $(BUILD)/scu/final.spef $(HANDOFF)/scu/
	cp $(BUILD)/scu/views/scu.lef $(BUILD)/scu/views/scu_ss.lib $(BUILD)/scu/views/scu_ff.lib \
	  $(BUILD)/scu/views/scu_tt.lib $(HANDOFF)/scu/
	cp flow/top/scu_func.sdc flow/top/scu_shift.sdc $(HANDOFF)/scu/

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------
.PHONY: unit
unit:
	@test -f tests/unit/run.sh || { echo "FAILED: tests/unit/run.sh is missing"; exit 1; }
	bash tests/unit/run.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Steps run side by side and each one's output is printed when it ends. The
# tile flow, its checks and both early sign-offs share one chain of targets.
# The top is judged on its netlist, since its placement alone takes longer
# than the whole of CI may, and its synthesis starts once the tile's views
# exist.
CI_TOP_EARLY := $(BUILD)/scu_ci/synth.v

# The tile flow, which the early runs and the floorplan check wait for, and
# the top's mutants are the longest steps, so they start first.
CI_STEPS := ci-lock ci-tile-reports ci-mutants-top ci-function-tile ci-function-top \
            ci-mutants-tile ci-coverage-tile ci-coverage-top ci-unit ci-model ci-floorplan \
            ci-tile-early ci-top-early

.PHONY: ci $(CI_STEPS)
ci:
	$(MAKE) --no-print-directory -k -j4 --output-sync=target $(CI_STEPS)
	@echo "ci: every step passed"

ci-lock:
	$(SIGNOFF) lock

ci-function-tile:
	$(SIGNOFF) run -j $(THREADS) signoff/scu_tile.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/scu_tile.function

ci-function-top:
	$(SIGNOFF) run -j $(THREADS) signoff/scu.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/scu.function

ci-mutants-tile:
	$(SIGNOFF) run -j $(THREADS) signoff/scu_tile.toml --only mutants \
	  --out $(BUILD)/signoff/scu_tile.mutants

ci-mutants-top:
	$(SIGNOFF) run -j $(THREADS) signoff/scu.toml --only mutants \
	  --out $(BUILD)/signoff/scu.mutants

ci-coverage-tile:
	$(SIGNOFF) run -j $(THREADS) signoff/scu_tile.toml --only coverage \
	  --out $(BUILD)/signoff/scu_tile.coverage

ci-coverage-top:
	$(SIGNOFF) run -j $(THREADS) signoff/scu.toml --only coverage \
	  --out $(BUILD)/signoff/scu.coverage

ci-unit: unit

ci-model:
	python3 -m pytest tests/ -q

ci-tile-reports: tile-check-reports

ci-floorplan: check-floorplan check-floorplan-bad

ci-tile-early: tile-early

# The top's early run takes the placed tile's views, so that CI needs no
# routed tile.
CI_TILE_VIEWS := $(BUILD)/scu_tile/views_place

ci-top-early: tile-views-place
	$(MAKE) --no-print-directory TOP_OUT=$(BUILD)/scu_ci TILE_VIEWS=$(CI_TILE_VIEWS) $(CI_TOP_EARLY)
	$(SIGNOFF) run -j $(THREADS) -D tile_views=$(CI_TILE_VIEWS) signoff/scu.toml --early $(CI_TOP_EARLY)
