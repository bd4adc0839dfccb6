CHECKS_BUILD ?= build/checks

.PHONY: check_strip_place

# PLACEMENT AND LEGALIZATION OF THE STRIP CELLS
# The first run gives the heavy cell of PlaceRow's exercise 3 the weight of its neighbour and must fail on
# that case.
check_strip_place:
	@mkdir -p $(CHECKS_BUILD)
	@echo "check_strip_place: expecting a failure with tests/cases/strip_place_light_cell.tcl"
	@! tclsh tests/strip_place/run.tcl tests/cases/strip_place_light_cell.tcl > $(CHECKS_BUILD)/strip_place_light_cell.log 2>&1
	@grep '^FAIL place_row exercise_3: got 9 13, expected 9.5 13.5' $(CHECKS_BUILD)/strip_place_light_cell.log \
		|| { echo "not the expected failure:"; grep '^FAIL' $(CHECKS_BUILD)/strip_place_light_cell.log; exit 1; }
	tclsh tests/strip_place/run.tcl
