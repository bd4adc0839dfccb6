RESET_BUILD ?= build/reset
RESET_SEEDS ?= 1 2 3 4
# A patched copy's design file points the bench at the copy's sources and case files.
RESET_DESIGN ?= design.json
FINAL_NETLIST ?= build/flow/final.v
RESET_CHECK := tclsh tests/reset/run.tcl -design $(RESET_DESIGN) -seeds "$(RESET_SEEDS)"
RESET_FAILURE = '^FAIL reset $(1) seed [0-9]*: ERROR edge [0-9]*: in reset at edge E+2: bf_ready 1'

.PHONY: check_reset check_reset_netlist

# RESET FROM RANDOM START STATES
# The first run removes the reset of bf_ready in a copy of the RTL and must fail on bf_ready high in reset.
check_reset:
	@mkdir -p $(RESET_BUILD)
	@echo "check_reset: expecting a failure without the reset of bf_ready"
	@! tclsh tests/reset/run.tcl -seeds 1 -build $(RESET_BUILD) -drop_reset mcc_input.v:bf_ready \
		> $(RESET_BUILD)/rtl_dropped_reset.log 2>&1
	@grep $(call RESET_FAILURE,rtl_dropped_reset) $(RESET_BUILD)/rtl_dropped_reset.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(RESET_BUILD)/rtl_dropped_reset.log; exit 1; }
	$(RESET_CHECK) -build $(RESET_BUILD)

# The first run ties the reset pin of bf_ready high in a copy of the netlist and must fail the same way.
check_reset_netlist:
	@mkdir -p $(RESET_BUILD)
	@echo "check_reset_netlist: expecting a failure with the reset pin of bf_ready tied high in a copy of $(FINAL_NETLIST)"
	@! tclsh tests/reset/run.tcl -design $(RESET_DESIGN) -seeds 1 -build $(RESET_BUILD) -netlist $(FINAL_NETLIST) -drop_reset bf_ready \
		> $(RESET_BUILD)/netlist_dropped_reset.log 2>&1
	@grep $(call RESET_FAILURE,netlist_dropped_reset) $(RESET_BUILD)/netlist_dropped_reset.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(RESET_BUILD)/netlist_dropped_reset.log; exit 1; }
	$(RESET_CHECK) -build $(RESET_BUILD) -netlist $(FINAL_NETLIST)
