CHECKS_BUILD ?= build/checks
PLACED_DB ?= build/flow/global_place.odb
FINAL_NETLIST ?= build/flow/final.v
FLOORPLAN_CHECK := openroad -exit -no_init -no_splash -threads 4 tests/floorplan/check_floorplan.tcl

.PHONY: check_floorplan check_four_state check_four_state_netlist

# FLOORPLAN AND SCAN TARGETS
# The first run turns one macro through a settings override and must fail on its orientation. The second
# plans the specification's first estimate of 30,000 cells and must fail on the size.
check_floorplan:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check_floorplan: expecting a failure with tests/cases/floorplan_bad_orientation.tcl"
	@! PLACED_DB=$(PLACED_DB) SETTINGS_OVERRIDE=tests/cases/floorplan_bad_orientation.tcl \
		$(FLOORPLAN_CHECK) > $(CHECKS_BUILD)/floorplan_bad_orientation.log 2>&1
	@grep '^FAIL macro orientation: u_corr0_1 is MX in macro_places' $(CHECKS_BUILD)/floorplan_bad_orientation.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(CHECKS_BUILD)/floorplan_bad_orientation.log; exit 1; }
	@echo "check_floorplan: expecting a failure with tests/cases/floorplan_small_plan.tcl"
	@! PLACED_DB=$(PLACED_DB) SETTINGS_OVERRIDE=tests/cases/floorplan_small_plan.tcl \
		$(FLOORPLAN_CHECK) > $(CHECKS_BUILD)/floorplan_small_plan.log 2>&1
	@grep '^FAIL size: .* planned 30000' $(CHECKS_BUILD)/floorplan_small_plan.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(CHECKS_BUILD)/floorplan_small_plan.log; exit 1; }
	PLACED_DB=$(PLACED_DB) $(FLOORPLAN_CHECK)

# FOUR-STATE SIMULATION
# The first run removes the reset of fp_tag in a copy of the RTL and must fail on fp_tag.
check_four_state:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check_four_state: expecting a failure without the reset of fp_tag"
	@! tclsh tests/four_state/run.tcl -drop_reset mcc_output.v:fp_tag > $(CHECKS_BUILD)/four_state_dropped_reset.log 2>&1
	@grep '^FAIL four-state .*fp_tag' $(CHECKS_BUILD)/four_state_dropped_reset.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(CHECKS_BUILD)/four_state_dropped_reset.log; exit 1; }
	tclsh tests/four_state/run.tcl

# The first run ties the reset pins of fp_tag high in a copy of the netlist and must fail on fp_tag. The
# netlist then runs with the bench's memory models and with the kit's.
check_four_state_netlist:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check_four_state_netlist: expecting a failure with the reset pins of fp_tag tied high in a copy of $(FINAL_NETLIST)"
	@! tclsh tests/four_state/run.tcl -netlist $(FINAL_NETLIST) -build $(CHECKS_BUILD)/four_state -drop_reset fp_tag \
		> $(CHECKS_BUILD)/four_state_netlist_dropped_reset.log 2>&1
	@grep '^FAIL four-state func: unknown after reset: fp_tag' $(CHECKS_BUILD)/four_state_netlist_dropped_reset.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(CHECKS_BUILD)/four_state_netlist_dropped_reset.log; exit 1; }
	tclsh tests/four_state/run.tcl -netlist $(FINAL_NETLIST) -build $(CHECKS_BUILD)/four_state
	tclsh tests/four_state/run.tcl -netlist $(FINAL_NETLIST) -build $(CHECKS_BUILD)/four_state -memories kit
