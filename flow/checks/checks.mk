# ----------------------------------------------------------------------------
# checks.mk : the project's own physical and timing checks
# ----------------------------------------------------------------------------

CHECK_OUT          ?= $(BUILD)/checks
# Each level's routed netlist and its extracted parasitics. ASAP7 has one set
# of RC rules, so one SPEF a level serves every corner.
CHECK_TOP_NETLIST  ?= $(BUILD)/scu/final.v
CHECK_TILE_NETLIST ?= $(BUILD)/scu_tile/final.v
CHECK_TOP_SPEF     ?= $(BUILD)/scu/final.spef
CHECK_TILE_SPEF    ?= $(BUILD)/scu_tile/final.spef
CHECK_TILE_ODB     ?= $(BUILD)/scu_tile/final.odb
CHECK_TILE_FLOORPLAN_ODB ?= $(BUILD)/scu_tile/floorplan.odb
CHECK_TOP_ODB      ?= $(BUILD)/scu/final.odb

CHECK_STA      := sta -no_init -no_splash -exit
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 1

.PHONY: check-flat-timing check-skew check-physical check-pins-top check-own-bad

# ----------------------------------------------------------------------------
# Physical
# ----------------------------------------------------------------------------
check-physical:
	env TILE_ODB=$(CHECK_TILE_ODB) TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/check_physical.tcl

check-pins-top:
	env TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/check_pins_top.tcl

# ----------------------------------------------------------------------------
# Flat timing and skew
# ----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner writes a table, which the
# judge reads. Setup is judged at SS and hold at FF, skew at every corner.
CHECK_TIMING_SESSIONS := func_ss func_ff shift_ss shift_ff
CHECK_SKEW_SESSIONS   := func_ss func_ff func_tt
CHECK_FLAT_SCRIPTS    := flow/checks/flat_timing.tcl flow/common/kit.tcl flow/top/scu_func.sdc flow/top/scu_shift.sdc

check_flat_mode   = $(word 1,$(subst _, ,$(1)))
check_flat_corner = $(word 2,$(subst _, ,$(1)))

# $(1) folder, $(2) faults file or nothing
define check_flat_rule
$(1)/%.tsv: $(CHECK_FLAT_SCRIPTS) $(2) $$(wildcard $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
            $(CHECK_TOP_SPEF) $(CHECK_TILE_SPEF))
	$$(call run_logged,$(1)/$$*.log,env MODE=$$(call check_flat_mode,$$*) CORNER=$$(call check_flat_corner,$$*) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF) TILE_SPEF=$(CHECK_TILE_SPEF) \
	  TABLE=$$@ $(if $(2),FAULTS=$(2)) $(CHECK_STA) flow/checks/flat_timing.tcl)
endef

$(eval $(call check_flat_rule,$(CHECK_OUT)/flat,))

check-flat-timing: $(CHECK_TIMING_SESSIONS:%=$(CHECK_OUT)/flat/%.tsv)
	python3 flow/checks/flat_judge.py timing $^

check-skew: $(CHECK_SKEW_SESSIONS:%=$(CHECK_OUT)/flat/%.tsv)
	python3 flow/checks/flat_judge.py skew $^

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each check runs on a bad input and must fail with the lines given.
# $(1) name, $(2) command, $(3) log, $(4) patterns (extended regular expressions)
define check_rejects
	@mkdir -p $(dir $(3))
	@echo '[$(1)] $(2)'
	@if $(2) > $(3) 2>&1; then \
	  cat $(3); echo "FAILED: $(1) passed a bad input"; exit 1; \
	fi
	@for pattern in $(4); do \
	  if ! grep -E -m1 "$$pattern" $(3); then \
	    tail -n 30 $(3); echo "FAILED: $(1) did not fail with '$$pattern' (log $(3))"; exit 1; \
	  fi; \
	done
endef

CHECK_BAD        := $(CHECK_OUT)/bad
CHECK_BAD_FAULTS := tests/cases/flat_slow_hop_late_tile.tcl

$(eval $(call check_flat_rule,$(CHECK_BAD)/flat,$(CHECK_BAD_FAULTS)))

check-own-bad: $(CHECK_BAD)/flat/func_ss.tsv $(CHECK_BAD)/flat/func_ff.tsv
	$(call check_rejects,physical over limits,\
	  env TILE_ODB=$(CHECK_TILE_ODB) TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) TOP_ODB=$(CHECK_TOP_ODB) FAULTS=tests/cases/physical_over_limits.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_physical.tcl,\
	  $(CHECK_BAD)/physical.log,\
	  '^FAIL tile utilization' '^FAIL SLVT share' '^FAIL channels: .*' '^ +channel r0c2-r0c3 is')
	$(call check_rejects,physical without a database,\
	  env TILE_ODB=$(CHECK_TILE_ODB) TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) TOP_ODB=$(CHECK_BAD)/absent.odb \
	  $(CHECK_OPENROAD) flow/checks/check_physical.tcl,\
	  $(CHECK_BAD)/physical_absent.log,\
	  '^FAIL physical: .*absent.odb is missing')
	$(call check_rejects,top pins one track off,\
	  env TOP_ODB=$(CHECK_TOP_ODB) FAULTS=tests/cases/top_misaligned_tile.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_pins_top.tcl,\
	  $(CHECK_BAD)/pins.log,\
	  '^FAIL pin alignment' 'u_tile_r1c1 east to u_tile_r1c2 west: 128 faults' \
	  'u_tile_r0c2 north to u_tile_r1c2 south: 195 faults')
	$(call check_rejects,top pins without a database,\
	  env TOP_ODB=$(CHECK_BAD)/absent.odb $(CHECK_OPENROAD) flow/checks/check_pins_top.tcl,\
	  $(CHECK_BAD)/pins_absent.log,\
	  '^FAIL pins: .*absent.odb is missing')
	$(call check_rejects,flat timing on a slow hop,\
	  python3 flow/checks/flat_judge.py timing $(CHECK_BAD)/flat/func_ss.tsv $(CHECK_BAD)/flat/func_ff.tsv,\
	  $(CHECK_BAD)/flat_timing.log,\
	  '^FAIL hop sum_r0_c1_c0 setup' '^FAIL hop cmd_r1_c2_c3 hold')
	$(call check_rejects,skew on a late tile,\
	  python3 flow/checks/flat_judge.py skew $(CHECK_BAD)/flat/func_ss.tsv $(CHECK_BAD)/flat/func_ff.tsv,\
	  $(CHECK_BAD)/skew.log,\
	  '^FAIL core_clk skew func SS' '^FAIL neighbour skew cmd_r1_c2_c3 func SS')
	$(call check_rejects,flat session without parasitics,\
	  env MODE=func CORNER=ss TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	  TOP_SPEF=$(CHECK_BAD)/absent.spef TILE_SPEF=$(CHECK_TILE_SPEF)/SS.spef TABLE=$(CHECK_BAD)/absent.tsv \
	  $(CHECK_STA) flow/checks/flat_timing.tcl,\
	  $(CHECK_BAD)/flat_absent.log,\
	  '^FAIL flat timing: .*absent.spef is missing')
	$(call check_rejects,flat judge on a cut table,\
	  python3 flow/checks/flat_judge.py skew tests/cases/flat_cut_table.tsv,\
	  $(CHECK_BAD)/flat_cut.log,\
	  '^FAIL flat skew: .*flat_cut_table.tsv is incomplete')
	@echo "check-own-bad: every bad input failed as expected"
