FINAL_DB ?= build/flow/final.odb
FINAL_NETLIST ?= build/flow/final.v
FINAL_CHECKS_BUILD ?= build/checks_final
FINAL_GDS ?= build/flow/final.gds

.PHONY: own_checks_final

# OWN CHECKS ON THE FINAL DATABASE AND NETLIST
# Every check runs with its failing case first, even after another has failed, and the target fails if any did.
final_check = start=$$(date +%s); \
	if $(MAKE) --no-print-directory $(1); then result=PASS; else result=FAIL; failed="$$failed $(firstword $(1))"; fi; \
	echo "$$result own_checks_final $(firstword $(1)) in $$(($$(date +%s) - start)) s";

own_checks_final:
	@mkdir -p $(FINAL_CHECKS_BUILD)
	@failed=""; \
	$(call final_check,check_scan_shift_final FINAL_NETLIST=$(FINAL_NETLIST) SCAN_FINAL_BUILD=$(FINAL_CHECKS_BUILD)/scan_shift) \
	$(call final_check,check_four_state_netlist FINAL_NETLIST=$(FINAL_NETLIST) CHECKS_BUILD=$(FINAL_CHECKS_BUILD)) \
	$(call final_check,check_reset_netlist FINAL_NETLIST=$(FINAL_NETLIST) RESET_BUILD=$(FINAL_CHECKS_BUILD)/reset) \
	$(call final_check,check_clock CTS_DB=$(FINAL_DB) CLOCK_BUILD=$(FINAL_CHECKS_BUILD)/clock) \
	$(call final_check,check_floorplan PLACED_DB=$(FINAL_DB) CHECKS_BUILD=$(FINAL_CHECKS_BUILD)) \
	$(call final_check,check_antennas_gds ANTENNA_GDS=$(FINAL_GDS) ANTENNA_BUILD=$(FINAL_CHECKS_BUILD)/antenna) \
	if [ -n "$$failed" ]; then echo "FAIL own_checks_final:$$failed"; exit 1; fi; \
	echo "PASS own_checks_final: $(FINAL_DB) and $(FINAL_NETLIST)"

# OWN CHECKS ON REVISION B
# Revision B keeps A's netlist and scan chains, so the chain file is A's. The floorplan check first reads
# revision A's final database as B's and must fail on the north edge.
FINAL_DB_B ?= build/flow_b/final.odb
FINAL_NETLIST_B ?= build/flow_b/final.v
FINAL_CHECKS_BUILD_B ?= build/checks_final_b
FINAL_GDS_B ?= build/flow_b/final.gds

.PHONY: own_checks_final_b check_floorplan_b

check_floorplan_b:
	@mkdir -p $(FINAL_CHECKS_BUILD_B)
	@echo "check_floorplan_b: expecting a failure with revision A's database read as revision B"
	@! REVISION=b PLACED_DB=$(FINAL_DB) $(FLOORPLAN_CHECK) > $(FINAL_CHECKS_BUILD_B)/floorplan_revision_a.log 2>&1
	@grep '^FAIL north strip: core top 1580.04 um .* (planned 1523.34 and 1530.90)' $(FINAL_CHECKS_BUILD_B)/floorplan_revision_a.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(FINAL_CHECKS_BUILD_B)/floorplan_revision_a.log; exit 1; }
	$(MAKE) --no-print-directory check_floorplan REVISION=b PLACED_DB=$(FINAL_DB_B) CHECKS_BUILD=$(FINAL_CHECKS_BUILD_B)

own_checks_final_b:
	@mkdir -p $(FINAL_CHECKS_BUILD_B)
	@failed=""; \
	$(call final_check,check_scan_shift_final FINAL_NETLIST=$(FINAL_NETLIST_B) SCAN_FINAL_BUILD=$(FINAL_CHECKS_BUILD_B)/scan_shift) \
	$(call final_check,check_four_state_netlist FINAL_NETLIST=$(FINAL_NETLIST_B) CHECKS_BUILD=$(FINAL_CHECKS_BUILD_B)) \
	$(call final_check,check_reset_netlist FINAL_NETLIST=$(FINAL_NETLIST_B) RESET_BUILD=$(FINAL_CHECKS_BUILD_B)/reset) \
	$(call final_check,check_clock CTS_DB=$(FINAL_DB_B) CLOCK_BUILD=$(FINAL_CHECKS_BUILD_B)/clock) \
	$(call final_check,check_floorplan_b) \
	$(call final_check,check_antennas_gds ANTENNA_GDS=$(FINAL_GDS_B) ANTENNA_BUILD=$(FINAL_CHECKS_BUILD_B)/antenna) \
	if [ -n "$$failed" ]; then echo "FAIL own_checks_final_b:$$failed"; exit 1; fi; \
	echo "PASS own_checks_final_b: $(FINAL_DB_B) and $(FINAL_NETLIST_B)"
