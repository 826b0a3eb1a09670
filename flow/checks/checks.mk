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
CHECK_TOP_PLACE_ODB ?= $(BUILD)/scu/place.odb

CHECK_STA      := sta -no_init -no_splash -exit
CHECK_OPENROAD := openroad -exit -no_init -no_splash -threads 1

.PHONY: check-flat-timing check-skew check-physical check-pins-top check-own-bad check-judge-bad \
        check-floorplan-top check-floorplan-top-bad

# ----------------------------------------------------------------------------
# Physical
# ----------------------------------------------------------------------------
check-physical:
	env TILE_ODB=$(CHECK_TILE_ODB) TILE_FLOORPLAN_ODB=$(CHECK_TILE_FLOORPLAN_ODB) TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/check_physical.tcl

check-pins-top:
	env TOP_ODB=$(CHECK_TOP_ODB) $(CHECK_OPENROAD) flow/checks/check_pins_top.tcl

# The placed top and the routed one, each run even when the other fails
check-floorplan-top:
	@status=0; \
	for entry in $(CHECK_TOP_PLACE_ODB):0 $(CHECK_TOP_ODB):1; do \
	  echo "env TOP_ODB=$${entry%:*} TOP_ROUTED=$${entry##*:} $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl"; \
	  env TOP_ODB=$${entry%:*} TOP_ROUTED=$${entry##*:} $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing and skew
# ----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner writes a table, which the
# judge reads. Setup is judged at SS, hold at SS and FF, skew at every corner.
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

check-own-bad: check-judge-bad $(CHECK_BAD)/flat/func_ss.tsv $(CHECK_BAD)/flat/func_ff.tsv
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
	  '^FAIL hop sum_r0_c1_c0 setup' '^FAIL hop cmd_r1_c2_c3 hold func FF' \
	  '^FAIL hop cmd_r0_c0_c1 hold func SS' '^PASS hop cmd_r0_c0_c1 hold func FF')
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
	@echo "check-own-bad: every bad input failed as expected"

# The top's floorplan check on the placed top, with one kind of fault in each case
CHECK_TOP_PLACED := TOP_ODB=$(CHECK_TOP_PLACE_ODB) TOP_ROUTED=0

check-floorplan-top-bad:
	$(call check_rejects,top floorplan with a cell in the keep-out,\
	  env $(CHECK_TOP_PLACED) FAULTS=tests/cases/top_cell_in_keepout.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl,\
	  $(CHECK_BAD)/floorplan_top_cell.log,\
	  '^FAIL keep-out: 1 faults' '^ +instance [^ ]+ .BUF[^ ]+. at .20\.000 20\.000 ')
	$(call check_rejects,top floorplan with ports off their edges,\
	  env $(CHECK_TOP_PLACED) FAULTS=tests/cases/top_port_misplaced.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl,\
	  $(CHECK_BAD)/floorplan_top_ports.log,\
	  '^FAIL port sides: 2 faults' '^ +irq at .* is not on the west edge' \
	  '^ +dout_last at .* is not east of the keep-out' '^ +pin dout_last M5 shape at')
	$(call check_rejects,top floorplan with a mirrored tile,\
	  env $(CHECK_TOP_PLACED) FAULTS=tests/cases/top_tile_rotated.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl,\
	  $(CHECK_BAD)/floorplan_top_tile.log,\
	  '^FAIL tiles: 1 faults' '^ +u_tile_r1c2 in MY. planned R0')
	$(call check_rejects,top floorplan with wires on M8,\
	  env $(CHECK_TOP_PLACED) FAULTS=tests/cases/top_wire_above_m7.tcl \
	  $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl,\
	  $(CHECK_BAD)/floorplan_top_wire.log,\
	  '^FAIL routing layers: 2 faults' '^ +hresp via up to M8 .*limit M7' \
	  '^ +irq wire on M8 .*limit M7' '^FAIL keep-out: 1 faults' '^ +hresp via up to M8 at .9\.973 ')
	$(call check_rejects,top floorplan without a database,\
	  env TOP_ODB=$(CHECK_BAD)/absent.odb TOP_ROUTED=1 $(CHECK_OPENROAD) flow/checks/check_floorplan_top.tcl,\
	  $(CHECK_BAD)/floorplan_top_absent.log,\
	  '^FAIL floorplan top: .*absent.odb is missing')
	@echo "check-floorplan-top-bad: every bad input failed as expected"

# The judge alone, on tables written by hand
check-judge-bad:
	$(call check_rejects,flat judge on a cut table,\
	  python3 flow/checks/flat_judge.py skew tests/cases/flat_cut_table.tsv,\
	  $(CHECK_BAD)/flat_cut.log,\
	  '^FAIL flat skew: .*flat_cut_table.tsv is incomplete')
	$(call check_rejects,flat judge on a hold miss at SS alone,\
	  python3 flow/checks/flat_judge.py timing tests/cases/flat_hold_ss_only_ss.tsv tests/cases/flat_hold_ss_only_ff.tsv,\
	  $(CHECK_BAD)/flat_hold_ss.log,\
	  '^FAIL flat hold func SS: worst -12.4 ps' '^FAIL hop cmd_r0_c0_c1 hold func SS: -12.4 ps' \
	  '^PASS flat hold func FF' '^PASS hop cmd_r0_c0_c1 hold func FF' '^flat timing: 2 FAIL lines')
	$(call check_rejects,flat judge on an SS table without hold,\
	  python3 flow/checks/flat_judge.py timing tests/cases/flat_ss_without_hold.tsv,\
	  $(CHECK_BAD)/flat_ss_without_hold.log,\
	  '^FAIL flat hold func SS: no worst path' '^FAIL hop cmd_r0_c0_c1 hold func SS: no path' \
	  '^flat timing: 21 FAIL lines')
	@echo "check-judge-bad: every bad table failed as expected"
