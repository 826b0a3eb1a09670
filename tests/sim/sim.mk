# ----------------------------------------------------------------------------
# sim.mk : reset and scan simulations of the gate-level netlists
# ----------------------------------------------------------------------------

BUILD ?= build

SIM_OUT      := $(BUILD)/xsim
SIM_OPENROAD := openroad -exit -no_init -no_splash

# Netlists under test. The final netlists, which signoff writes to
# build/signoff/<level>/layout/final.v, can be given instead.
XSIM_TILE_NETLIST ?= $(BUILD)/scu_tile/synth.v
XSIM_TOP_NETLIST  ?= $(BUILD)/scu/synth.v
SCAN_TILE_DB      ?= $(BUILD)/scu_tile/place.odb
SCAN_TOP_DB       ?= $(BUILD)/scu/place.odb
SCAN_TILE_NETLIST ?= $(SIM_OUT)/stitched/scu_tile.v
SCAN_TOP_NETLIST  ?= $(SIM_OUT)/stitched/scu.v

.PHONY: xsim-tile xsim-top xsim-bad scan-tile scan-top scan-bad

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
xsim-tile: $(XSIM_TILE_NETLIST)
	python3 tests/sim/xsim.py tile --tile $(XSIM_TILE_NETLIST) --out $(SIM_OUT)/tile

xsim-top: $(XSIM_TILE_NETLIST) $(XSIM_TOP_NETLIST)
	python3 tests/sim/xsim.py top --tile $(XSIM_TILE_NETLIST) --top $(XSIM_TOP_NETLIST) --out $(SIM_OUT)/top

# ----------------------------------------------------------------------------
# Scan chain trace and shift simulation
# ----------------------------------------------------------------------------
$(SIM_OUT)/stitched/scu_tile.v: $(SCAN_TILE_DB) tests/sim/write_netlist.tcl
	@mkdir -p $(@D)
	env DATABASE=$< NETLIST=$@ $(SIM_OPENROAD) tests/sim/write_netlist.tcl > $(@D)/scu_tile.log 2>&1 \
	  || { cat $(@D)/scu_tile.log; echo "FAILED: no netlist from $<"; exit 1; }

$(SIM_OUT)/stitched/scu.v: $(SCAN_TOP_DB) tests/sim/write_netlist.tcl
	@mkdir -p $(@D)
	env DATABASE=$< NETLIST=$@ $(SIM_OPENROAD) tests/sim/write_netlist.tcl > $(@D)/scu.log 2>&1 \
	  || { cat $(@D)/scu.log; echo "FAILED: no netlist from $<"; exit 1; }

scan-tile: $(SCAN_TILE_NETLIST)
	python3 tests/sim/scan.py tile --tile $(SCAN_TILE_NETLIST) --out $(SIM_OUT)/scan_tile

scan-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)
	python3 tests/sim/scan.py top --tile $(SCAN_TILE_NETLIST) --top $(SCAN_TOP_NETLIST) --out $(SIM_OUT)/scan_top

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each damaged copy must fail, and fail with the message given
SIM_BAD := $(SIM_OUT)/bad

# $(1) run name, $(2) command, $(3) pattern that the failure must print
define expect_failure
	@mkdir -p $(SIM_BAD)
	@echo '$(2)'
	@if $(2) > $(SIM_BAD)/$(1).log 2>&1; then \
	  cat $(SIM_BAD)/$(1).log; echo "FAILED: $(1) passed a damaged netlist"; exit 1; \
	fi
	@if ! grep -m1 -E '$(3)' $(SIM_BAD)/$(1).log; then \
	  cat $(SIM_BAD)/$(1).log; echo "FAILED: $(1) failed for another reason"; exit 1; \
	fi
	@echo "$(1): the damaged netlist was rejected as expected"
endef

BAD_XSIM_TILE := python3 tests/sim/xsim.py tile --tile $(SIM_BAD)/scu_tile_reset.v --out $(SIM_BAD)/xsim_tile
BAD_XSIM_TOP  := python3 tests/sim/xsim.py top --tile $(XSIM_TILE_NETLIST) --top $(SIM_BAD)/scu_reset.v \
                 --out $(SIM_BAD)/xsim_top
BAD_SCAN_SI   := python3 tests/sim/scan.py tile --tile $(SIM_BAD)/scu_tile_si.v --out $(SIM_BAD)/scan_tile_si
BAD_SCAN_SE   := python3 tests/sim/scan.py tile --tile $(SIM_BAD)/scu_tile_se.v --out $(SIM_BAD)/scan_tile_se

xsim-bad: $(XSIM_TILE_NETLIST) $(XSIM_TOP_NETLIST)
	python3 tests/sim/damage.py reset tests/cases/xsim_reset_removed.toml tile \
	  --netlist $(XSIM_TILE_NETLIST) --out $(SIM_BAD)/scu_tile_reset.v
	$(call expect_failure,xsim_tile_reset,$(BAD_XSIM_TILE),^XSIM unknown .* sum_o_valid )
	python3 tests/sim/damage.py reset tests/cases/xsim_reset_removed.toml top \
	  --netlist $(XSIM_TOP_NETLIST) --tile $(XSIM_TILE_NETLIST) --out $(SIM_BAD)/scu_reset.v
	$(call expect_failure,xsim_top_reset,$(BAD_XSIM_TOP),^XSIM unknown .* din_ready )

# A moved scan input is caught by the trace, a scan enable tied low only by
# the shift
scan-bad: $(SCAN_TILE_NETLIST)
	python3 tests/sim/damage.py scan-input tests/cases/scan_si_moved.toml tile \
	  --netlist $(SCAN_TILE_NETLIST) --out $(SIM_BAD)/scu_tile_si.v
	$(call expect_failure,scan_tile_si,$(BAD_SCAN_SI),^FAIL scan scu_tile: chain 0 forks after )
	python3 tests/sim/damage.py scan-enable tests/cases/scan_se_tied.toml tile \
	  --netlist $(SCAN_TILE_NETLIST) --out $(SIM_BAD)/scu_tile_se.v
	$(call expect_failure,scan_tile_se,$(BAD_SCAN_SE),^chain 1: [0-9]+ of [0-9]+ bits wrong)
