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

# Environment and command of a top stage on $(1) threads. Each stage's
# thread count is fixed, so that its result repeats.
top_env      = LEVEL_DIR=flow/top BUILD_DIR=$(TOP_OUT) THREADS=$(1) TILE_VIEWS=$(TILE_VIEWS)
top_openroad = openroad -exit -no_init -no_splash -threads $(1)

TOP_THREADS  := 4
TOP_ENV      := $(call top_env,$(TOP_THREADS))
TOP_OPENROAD := $(call top_openroad,$(TOP_THREADS))
TOP_COMMON   := flow/common/kit.tcl flow/common/load.tcl flow/top/design.tcl flow/top/settings.tcl \
                flow/top/hooks.tcl $(TOP_MACROS)
# The stages read the functional constraints alone; the shift mode's are
# read by sign-off and the own checks, so an edit of them rebuilds no stage.
TOP_SDC      := flow/top/scu_func.sdc

.PHONY: top-synth top-floorplan top-pdn top-place top-report top-image top-early top-check-reports
top-synth:     $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/floorplan.odb
top-pdn:       $(TOP_OUT)/pdn.odb
top-place:     $(TOP_OUT)/place.odb
top-report:    $(TOP_OUT)/reports/place_regions.rpt
top-image:     $(TOP_OUT)/place.png

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Synthesis reads the design's settings and the tiles' slow view alone
$(TOP_OUT)/synth.inputs: FORCE
	$(call record_inputs,$(TOP_RTL) $(SYNTH_SCRIPTS) flow/top/design.tcl $(TOP_MACROS))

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
	  flow/top/scan_order.tcl flow/common/pins.tcl $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/place.odb: $(TOP_OUT)/place.inputs
	$(call run_logged,$(TOP_OUT)/logs/place.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/top/place.tcl)

$(TOP_OUT)/reports/place_regions.rpt: $(TOP_OUT)/place.odb flow/top/report.tcl
	$(call run_logged,$(TOP_OUT)/logs/report.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/top/report.tcl)

top-check-reports: $(TOP_OUT)/place.odb
	python3 flow/common/check_reports.py $(TOP_OUT)

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
# Routing runs on eight threads, since it starts when the tile is done.
# Detailed routing and the ECO stage, which routes again, run on twelve,
# since they are the longest stages and little else can run beside them.
# Their thread counts are fixed, so that their results repeat.
# The route stage's layout serves only the ECO stage (flow/top/eco.tcl),
# which extracts it, mends timing on those parasitics, takes every signal
# wire off and routes the whole layout again from the guides, with its own
# pass cap. Its router's first pass gives every net its wires; the later
# passes only clear violations, which the ECO stage's router meets afresh.
# In run 27 the route stage's eight passes took 2 h 11 min at twelve
# threads (the first about half an hour) and left 31 violations, all
# rerouted by the ECO stage. So the route stage stops early. ROUTE_PASSES
# is the router's last pass, counted from 0 (run 27's 8 made nine passes),
# so 1 stops it after its second pass.
TOP_ROUTE_PASSES    := 1
TOP_ROUTE_ENV       := $(call top_env,8)
TOP_ROUTE_OPENROAD  := $(call top_openroad,8)
TOP_DETAIL_ENV      := $(call top_env,12)
TOP_DETAIL_OPENROAD := $(call top_openroad,12)

$(TOP_OUT)/cts.inputs: $(TOP_OUT)/place.odb FORCE
	$(call record_inputs,$< flow/common/cts.tcl flow/common/report.tcl flow/top/clock_tree.tcl flow/top/clock_gates.tcl \
	  flow/common/scan.tcl flow/common/pins.tcl $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/cts.odb: $(TOP_OUT)/cts.inputs
	$(call run_logged,$(TOP_OUT)/logs/cts.log,env $(TOP_ENV) $(TOP_OPENROAD) flow/common/cts.tcl)

$(TOP_OUT)/global_route.inputs: $(TOP_OUT)/cts.odb FORCE
	$(call record_inputs,$< flow/common/global_route.tcl flow/common/report.tcl $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/global_route.odb: $(TOP_OUT)/global_route.inputs
	$(call run_logged,$(TOP_OUT)/logs/global_route.log,env $(TOP_ROUTE_ENV) $(TOP_ROUTE_OPENROAD) flow/common/global_route.tcl)

$(TOP_OUT)/route.inputs: $(TOP_OUT)/global_route.odb FORCE
	$(call record_inputs,$< flow/common/route.tcl $(TOP_COMMON),ROUTE_PASSES=$(TOP_ROUTE_PASSES))

$(TOP_OUT)/route.odb: $(TOP_OUT)/route.inputs
	$(call run_logged,$(TOP_OUT)/logs/route.log,env $(TOP_DETAIL_ENV) ROUTE_PASSES=$(TOP_ROUTE_PASSES) $(TOP_DETAIL_OPENROAD) flow/common/route.tcl)

$(TOP_OUT)/eco.inputs: $(TOP_OUT)/route.odb FORCE
	$(call record_inputs,$< flow/top/eco.tcl flow/common/reroute.tcl flow/common/extract.tcl flow/common/report.tcl \
	  $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/eco.odb: $(TOP_OUT)/eco.inputs
	$(call run_logged,$(TOP_OUT)/logs/extract_route.log,env $(TOP_ROUTE_ENV) CHECKPOINT=route $(TOP_ROUTE_OPENROAD) flow/common/extract.tcl)
	$(call run_logged,$(TOP_OUT)/logs/eco.log,env $(TOP_DETAIL_ENV) $(TOP_DETAIL_OPENROAD) flow/top/eco.tcl)

$(TOP_OUT)/final.inputs: $(TOP_OUT)/eco.odb FORCE
	$(call record_inputs,$< flow/common/final.tcl flow/common/report.tcl $(TOP_SDC) $(TOP_COMMON))

$(TOP_OUT)/final.odb: $(TOP_OUT)/final.inputs
	$(call run_logged,$(TOP_OUT)/logs/final.log,env $(TOP_ROUTE_ENV) $(TOP_ROUTE_OPENROAD) flow/common/final.tcl)

$(TOP_OUT)/final.v $(TOP_OUT)/final.def $(TOP_OUT)/final.spef: $(TOP_OUT)/final.odb ;

# The SRAMs have no layout in the kit and stay empty cells in the GDS
TOP_LEFS := $(KIT_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/scu_tile.lef
TILE_GDS := $(BUILD)/scu_tile/final.gds

$(TOP_OUT)/klayout.lyt: $(KIT_LYT) $(TOP_LEFS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_LYT) --output $@ \
	  --lef-files $(KIT_TECH_LEF) $(KIT_LEFS) $(TOP_LEFS) --reference-dir $(TOP_OUT)

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.odb $(TOP_OUT)/klayout.lyt $(TILE_GDS)
	$(call run_logged,$(TOP_OUT)/logs/gds.log,env GDS_ALLOW_EMPTY='fakeram_256x128' klayout -zz \
	  -rd design_name=scu -rd in_def=$(TOP_OUT)/final.def \
	  -rd in_files='$(KIT_GDS) $(TILE_GDS)' -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# The unit's own abstract and timing views, one corner a session
$(TOP_OUT)/views.inputs: $(TOP_OUT)/final.odb FORCE
	$(call record_inputs,$< flow/common/views.tcl $(TOP_SDC) $(TOP_COMMON))

top_OUT := $(TOP_OUT)
top_ENV := $(TOP_ENV)

$(TOP_OUT)/views/scu.lef: $(TOP_OUT)/views.inputs
	$(call write_views,top,final,views)

.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-views
top-eco: $(TOP_OUT)/eco.odb
top-views: $(TOP_OUT)/views/scu.lef
top-cts:   $(TOP_OUT)/cts.odb
top-global-route: $(TOP_OUT)/global_route.odb
top-route: $(TOP_OUT)/route.odb
top-final: $(TOP_OUT)/final.odb
top-gds:   $(TOP_OUT)/final.gds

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


# ----------------------------------------------------------------------------
# Where the detailed router's violations lie
# ----------------------------------------------------------------------------
# Markers of a violation report (by default the route stage's last) by type,
# floorplan part, RTL instance and 10 um bin. The route stage writes one
# report a pass (route_drc.rpt-N), which this reads while the stage runs.
TOP_DRC_REPORT ?= $(TOP_OUT)/reports/route_drc.rpt

.PHONY: top-drc-map top-drc-map-bad
top-drc-map: $(TOP_OUT)/global_route.odb
	env DB=$< REPORT=$(TOP_DRC_REPORT) $(call top_openroad,1) flow/top/drc_map.tcl

# It must stop on a report with a marker line it cannot read, and on one
# without markers
top-drc-map-bad: $(TOP_OUT)/global_route.odb
	$(call check_rejects,violation map on an unreadable marker,\
	  env DB=$< REPORT=tests/cases/drc_map_unparsed.rpt $(call top_openroad,1) flow/top/drc_map.tcl,\
	  $(BUILD)/checks/bad/drc_map_unparsed.log,\
	  'unparsed marker line')
	$(call check_rejects,violation map on an empty report,\
	  env DB=$< REPORT=/dev/null $(call top_openroad,1) flow/top/drc_map.tcl,\
	  $(BUILD)/checks/bad/drc_map_empty.log,\
	  'no marker in /dev/null')
