# ----------------------------------------------------------------------------
# top.mk : scu stages, included by the Makefile
# ----------------------------------------------------------------------------

TOP_RTL := rtl/scu_pkg.sv rtl/scu_sync.sv rtl/scu_clock_gate.sv rtl/scu_sram.sv \
           rtl/scu_cdc.sv rtl/scu_ahb.sv rtl/scu_sponge.sv rtl/scu_challenge.sv \
           rtl/scu_join.sv rtl/scu_feeder.sv rtl/scu_sequencer.sv rtl/scu_ingress.sv \
           rtl/scu_egress.sv rtl/scu.sv

# The tiles enter as hard macros from the tile level's views
TILE_VIEWS ?= $(BUILD)/scu_tile/views
TOP_MACROS := $(TILE_VIEWS)/scu_tile.lef $(TILE_VIEWS)/scu_tile_ss.lib $(TILE_VIEWS)/scu_tile_ff.lib

TOP_OUT      ?= $(BUILD)/scu
TOP_THREADS  := 4
TOP_ENV      := LEVEL_DIR=flow/top BUILD_DIR=$(TOP_OUT) THREADS=$(TOP_THREADS) TILE_VIEWS=$(TILE_VIEWS)
TOP_OPENROAD := openroad -exit -no_init -no_splash -threads $(TOP_THREADS)
TOP_COMMON   := flow/common/kit.tcl flow/common/load.tcl flow/top/design.tcl flow/top/settings.tcl $(TOP_MACROS)
TOP_SDC      := flow/top/scu_func.sdc flow/top/scu_shift.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-image top-early top-check-reports top-views
top-synth:     $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/floorplan.odb
top-pdn:       $(TOP_OUT)/pdn.odb
top-place:     $(TOP_OUT)/place.odb
top-report:    $(TOP_OUT)/reports/place_regions.rpt
top-image:     $(TOP_OUT)/place.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(TOP_OUT)/synth.inputs: FORCE
	$(call record_inputs,$(TOP_RTL) flow/common/synth.tcl $(TOP_COMMON))

$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.inputs
	$(call run_logged,$(TOP_OUT)/logs/synth.log,env $(TOP_ENV) RTL_FILES="$(TOP_RTL)" $(YOSYS) -c flow/common/synth.tcl)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
TOP_FLOORPLAN := flow/common/floorplan.tcl flow/common/scan.tcl flow/common/pins.tcl \
                 flow/common/supplies.tcl flow/top/floorplan.tcl flow/top/macros.tcl \
                 flow/top/regions.tcl flow/top/pins.tcl

$(TOP_OUT)/floorplan.inputs: $(TOP_OUT)/synth.v FORCE
	$(call record_inputs,$< $(TOP_FLOORPLAN) $(TOP_COMMON))

$(TOP_OUT)/floorplan.odb: $(TOP_OUT)/floorplan.inputs
	$(call run_logged,$(TOP_OUT)/logs/floorplan.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/common/floorplan.tcl)

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
$(TOP_OUT)/pdn.inputs: $(TOP_OUT)/floorplan.odb FORCE
	$(call record_inputs,$< flow/common/pdn.tcl flow/common/supplies.tcl flow/top/pdn.tcl $(TOP_COMMON))

$(TOP_OUT)/pdn.odb: $(TOP_OUT)/pdn.inputs
	$(call run_logged,$(TOP_OUT)/logs/pdn.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/common/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement and reports
# ----------------------------------------------------------------------------
$(TOP_OUT)/place.inputs: $(TOP_OUT)/pdn.odb FORCE
	$(call record_inputs,$< flow/top/place.tcl flow/common/report.tcl flow/common/scan.tcl \
	  flow/common/pins.tcl $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.inputs
	$(call run_logged,$(TOP_OUT)/logs/place.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl)

$(TOP_OUT)/reports/place_regions.rpt: $(TOP_OUT)/place.odb flow/top/report.tcl
	$(call run_logged,$(TOP_OUT)/logs/report.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/top/report.tcl)

top-check-reports: $(TOP_OUT)/place.odb
	python3 flow/common/check_reports.py $(TOP_OUT)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(TOP_OUT)/place.png: $(TOP_OUT)/place.odb flow/top/image.tcl flow/top/image.py
	$(call run_logged,$(TOP_OUT)/logs/image_shapes.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/top/image.tcl)
	$(call run_logged,$(TOP_OUT)/logs/image.log,klayout -zz -r flow/top/image.py \
	  -rd shapes=$(TOP_OUT)/place_shapes.txt -rd width=900 -rd out=$@)

# ----------------------------------------------------------------------------
# Sign-off before routing
# ----------------------------------------------------------------------------
top-early: $(TOP_OUT)/place.odb
	$(SIGNOFF) run signoff/scu.toml --early $(TOP_OUT)/place.odb

top-views:
	@echo "FAILED: $@ is not part of the flow yet"; exit 1
