ANTENNA_GDS ?= build/flow/final.gds
ANTENNA_BUILD ?= build/checks/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The deck opens its report relative to its own folder, so every path given to it is absolute.
ANTENNA_DIR = $(abspath $(ANTENNA_BUILD))

.PHONY: antenna_deck check_antennas_case check_antennas_gds

# STRICT ANTENNA DECK
# The kit's deck lets a driver or diode protect a gate even where only a higher metal joins them, and
# sign-off reads the SRAM abstracts, which leave out the macro's own wire behind each input. This copy, made
# at run time from the kit's deck, counts a driver or diode only from the metal that joins it and reads the
# metal and gates inside the macros from the GDS.
antenna_deck:
	@mkdir -p $(ANTENNA_BUILD)
	@test -f $(ANTENNA_DECKS)/antenna.drc || { echo "FAIL antennas: no $(ANTENNA_DECKS)/antenna.drc"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	@test $$(grep -c '"d" => diode' $(ANTENNA_BUILD)/strict.drc) -gt 0 || { echo "FAIL antennas: the kit's deck no longer takes the edits"; exit 1; }

# One inverter whose input joins a long Metal3 wire must fail at a ratio of 249.0.
check_antennas_case: antenna_deck
	klayout -b -r tests/cases/antenna_long_wire.py -rd out=$(ANTENNA_BUILD)/long_wire.gds
	@rm -f $(ANTENNA_BUILD)/long_wire.lyrdb
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(ANTENNA_DIR)/long_wire.gds -rd topcell=antenna_long_wire \
		-rd report=$(ANTENNA_DIR)/long_wire.lyrdb > $(ANTENNA_BUILD)/long_wire.log 2>&1
	@echo "check_antennas_case: expecting a failure on tests/cases/antenna_long_wire.py"
	@! python3 tests/antenna/antenna_report.py $(ANTENNA_BUILD)/long_wire.lyrdb > $(ANTENNA_BUILD)/long_wire.rpt
	@grep -q '^FAIL Ant.b_Metal3 at .*: ratio 249.0' $(ANTENNA_BUILD)/long_wire.rpt \
		|| { echo "not the expected failure:"; cat $(ANTENNA_BUILD)/long_wire.rpt; exit 1; }
	@echo "check_antennas_case: failed as expected"

# The whole layout takes over half an hour.
check_antennas_gds: check_antennas_case
	@test -f $(ANTENNA_GDS) || { echo "FAIL antennas: no $(ANTENNA_GDS)"; exit 1; }
	@rm -f $(ANTENNA_BUILD)/layout.lyrdb
	klayout -b -r $(ANTENNA_BUILD)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
		-rd report=$(ANTENNA_DIR)/layout.lyrdb > $(ANTENNA_BUILD)/layout.log 2>&1
	python3 tests/antenna/antenna_report.py $(ANTENNA_BUILD)/layout.lyrdb > $(ANTENNA_BUILD)/layout.rpt; \
		status=$$?; cat $(ANTENNA_BUILD)/layout.rpt; exit $$status
