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
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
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
                     flow/common/report.tcl
VIEW_SCRIPTS      := flow/common/kit.tcl flow/common/load.tcl flow/common/views.tcl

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

$(BUILD)/$(2)/views.inputs: $(BUILD)/$(2)/place.odb FORCE
	$$(call record_inputs,$$< $(VIEW_SCRIPTS) $$($(1)_SDC) $$($(1)_SET))

# Each timing view has a session of its own
$(BUILD)/$(2)/views/$(2).lef: $(BUILD)/$(2)/views.inputs
	$$(call run_logged,$$($(1)_OUT)/logs/views_lef.log,env $$($(1)_ENV) VIEW=lef $(OPENROAD) flow/common/views.tcl)
	$$(call run_logged,$$($(1)_OUT)/logs/views_ss.log,env $$($(1)_ENV) VIEW=ss $(OPENROAD) flow/common/views.tcl)
	$$(call run_logged,$$($(1)_OUT)/logs/views_ff.log,env $$($(1)_ENV) VIEW=ff $(OPENROAD) flow/common/views.tcl)
	$$(call run_logged,$$($(1)_OUT)/logs/views_tt.log,env $$($(1)_ENV) VIEW=tt $(OPENROAD) flow/common/views.tcl)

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

# The check must reject a placed tile with one north pin a track off its partner
BAD_FLOORPLAN_LOG := $(BUILD)/scu_tile/logs/check_floorplan_bad.log

check-floorplan-bad: $(BUILD)/scu_tile/place.odb
	@echo 'env $(tile_ENV) FAULTS=tests/cases/tile_misaligned_pin.tcl $(OPENROAD) flow/check_floorplan.tcl'
	@if env $(tile_ENV) FAULTS=tests/cases/tile_misaligned_pin.tcl \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BAD_FLOORPLAN_LOG) 2>&1; then \
	  cat $(BAD_FLOORPLAN_LOG); echo "FAILED: check_floorplan passed a misaligned pin"; exit 1; \
	fi
	@if ! grep -A1 '^FAIL pin alignment' $(BAD_FLOORPLAN_LOG); then \
	  cat $(BAD_FLOORPLAN_LOG); echo "FAILED: check_floorplan failed for another reason"; exit 1; \
	fi
	@echo "check-floorplan-bad: the misaligned pin was rejected as expected"

# Placed tile with the registers of each unit in their own colour
.PHONY: tile-picture
tile-picture: $(BUILD)/scu_tile/place.png

$(BUILD)/scu_tile/place.png: $(BUILD)/scu_tile/place.odb flow/common/picture.tcl flow/common/picture.py
	$(call run_logged,$(BUILD)/scu_tile/logs/picture.log,env $(tile_ENV) $(OPENROAD) flow/common/picture.tcl)
	klayout -zz -r flow/common/picture.py -rd units=$(BUILD)/scu_tile/place_units.txt -rd width=420 -rd out=$@

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
ifneq ($(wildcard flow/top/top.mk),)
include flow/top/top.mk
else
TOP_TARGETS := top-synth top-floorplan top-pdn top-place top-views top-early
.PHONY: $(TOP_TARGETS)
$(TOP_TARGETS):
	@echo "FAILED: $@ needs flow/top/top.mk, which is not written yet"; exit 1
endif

# ----------------------------------------------------------------------------
# Stages not written yet
# ----------------------------------------------------------------------------
LATER_TARGETS := tile-cts tile-route tile-final tile-gds signoff
.PHONY: $(LATER_TARGETS)
$(LATER_TARGETS):
	@echo "FAILED: $@ is not part of the flow yet"; exit 1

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
CI_TOP_EARLY := $(BUILD)/scu/synth.v

# The tile flow, which the early runs and the floorplan check wait for, and
# the top's mutants are the longest steps, so they start first.
CI_STEPS := ci-lock ci-tile-reports ci-mutants-top ci-function-tile ci-function-top \
            ci-mutants-tile ci-unit ci-model ci-floorplan ci-tile-early ci-top-early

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

ci-unit: unit

ci-model:
	python3 -m pytest tests/ -q

ci-tile-reports: tile-check-reports

ci-floorplan: check-floorplan check-floorplan-bad

ci-tile-early: tile-early

ci-top-early: tile-views
	$(MAKE) --no-print-directory $(CI_TOP_EARLY)
	$(SIGNOFF) run -j $(THREADS) signoff/scu.toml --early $(CI_TOP_EARLY)
