THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MODES := func scan_shift bist
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/settings.tcl flow/common.tcl flow/wire_rc.tcl

export TOP RTL_FILES THREADS BUILD
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT := klayout

# A stage runs again only when the content of its inputs or the tool versions change. The stamp
# file is rewritten only then, so make compares its date with the stage's result.
define stamp
	@mkdir -p $(BUILD)/logs
	@{ $(YOSYS) -V; openroad -version; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGE TIME LIMITS
# Minutes, about four times each stage's usual duration at 8 threads. A stage that passes its limit is
# stopped and fails the build with its name.
LIMIT_synth := 20
LIMIT_floorplan := 10
LIMIT_pdn := 10
LIMIT_global_place := 15
LIMIT_place := 15
LIMIT_scan := 15
LIMIT_cts := 30
LIMIT_groute := 30
LIMIT_route := 180
LIMIT_eco := 240
LIMIT_final := 60
LIMIT_shrink := 60
LIMIT_antennas := 90
LIMIT_patch := 15
LIMIT_edit := 240
LIMIT_eco_functional := 600
limit = flow/stage_limit.sh $(1) $(LIMIT_$(1))

define check_modes
	for mode in $(MODES); do \
	    STAGE=$(1) MODE=$$mode $(OPENROAD) -log $(BUILD)/logs/$(1).$$mode.log flow/check_mode.tcl || exit 1; \
	done
endef

.PHONY: synth floorplan pdn global_place place scan cts groute route eco final views feed_points signoff clean-flow FORCE
.PHONY: revision_b views_b feed_points_b
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/settings.tcl flow/synth.tcl flow/abc.script)

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(call limit,synth) $(YOSYS) -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl

# FLOORPLAN AND POWER GRID
$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/floorplan.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call limit,floorplan) $(OPENROAD) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.stamp: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/pdn.tcl)

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call limit,pdn) $(OPENROAD) -log $(BUILD)/logs/pdn.log flow/pdn.tcl

# PLACEMENT
$(BUILD)/global_place.stamp: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/global_place.tcl flow/check_mode.tcl)

# Placement stops at a constraint problem in any mode, each checked in a session of its own.
$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	$(call limit,global_place) $(OPENROAD) -log $(BUILD)/logs/global_place.log flow/global_place.tcl
	$(call check_modes,global_place)

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/place.tcl flow/fanout.tcl flow/check_mode.tcl)

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call limit,place) $(OPENROAD) -log $(BUILD)/logs/place.log flow/place.tcl
	$(call check_modes,place)

# SCAN
$(BUILD)/scan.stamp: $(BUILD)/place.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/scan_stitch.tcl flow/check_mode.tcl)

$(BUILD)/scan.odb: $(BUILD)/scan.stamp
	$(call limit,scan) $(OPENROAD) -log $(BUILD)/logs/scan.log flow/scan_stitch.tcl
	$(call check_modes,scan)

# CLOCK TREE
$(BUILD)/cts.stamp: $(BUILD)/scan.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/cts.tcl flow/clock_trunk.tcl flow/cts_shift.tcl)

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call limit,cts) $(OPENROAD) -log $(BUILD)/logs/cts.log flow/cts.tcl

# ROUTING
$(BUILD)/groute.stamp: $(BUILD)/cts.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/global_route.tcl flow/sram_diodes.tcl flow/fanout.tcl)

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(call limit,groute) $(OPENROAD) -log $(BUILD)/logs/groute.log flow/global_route.tcl

$(BUILD)/route.stamp: $(BUILD)/groute.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/detail_route.tcl flow/sram_diodes.tcl)

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call limit,route) $(OPENROAD) -log $(BUILD)/logs/route.log flow/detail_route.tcl

# TIMING ECO ON THE ROUTED DATABASE
# Rounds of repair on the routed database, each on an extraction made as sign-off makes it, with unchanged
# cells locked and the touched nets routed again. The views come from its database.
$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/eco.tcl flow/sram_diodes.tcl flow/clock_rules.tcl flow/extract.tcl flow/fanout.tcl flow/clock_trunk.tcl)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call limit,eco) $(OPENROAD) -log $(BUILD)/logs/eco.log flow/eco.tcl

# FINAL DATABASE, NETLIST AND GDS
# FINAL_STAGE=route takes the views from the routed database, without the ECO.
FINAL_STAGE ?= eco
export FINAL_STAGE

$(BUILD)/final.stamp: $(BUILD)/$(FINAL_STAGE).odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/final.tcl flow/extract.tcl flow/stream.py)

$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(call limit,final) $(OPENROAD) -log $(BUILD)/logs/final.log flow/final.tcl
	$(call limit,final) $(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(BUILD)/final.def -rd gds_file=$(BUILD)/final.part.gds \
		-rd top=$(TOP) > $(BUILD)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/logs/stream.log; exit 1; }
	mv $(BUILD)/final.part.gds $@

# REVISION B
# Revision B is made from revision A's final database by a script of its own, in a build folder of its own.
# A's ECO and final stages then run unchanged on B's routed database.
B_BUILD := build/flow_b

revision_b: $(B_BUILD)/final.gds

$(B_BUILD)/shrink.stamp: $(BUILD)/final.gds FORCE
	@mkdir -p $(B_BUILD)/logs
	$(call stamp,$(BUILD)/final.odb $(FLOW_FILES) $(SDC_FILES) flow/revision_b.tcl flow/strip_place.tcl)

$(B_BUILD)/shrink.odb: $(B_BUILD)/shrink.stamp
	BUILD=$(B_BUILD) START_DB=$(BUILD)/final.odb $(call limit,shrink) $(OPENROAD) -log $(B_BUILD)/logs/shrink.log flow/revision_b.tcl

$(B_BUILD)/route.stamp: $(B_BUILD)/shrink.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/antennas.tcl flow/sram_diodes.tcl flow/clock_rules.tcl)

$(B_BUILD)/route.odb: $(B_BUILD)/route.stamp
	BUILD=$(B_BUILD) ANTENNA_STAGE=shrink $(call limit,antennas) $(OPENROAD) -log $(B_BUILD)/logs/route.log flow/antennas.tcl

$(B_BUILD)/eco.stamp: $(B_BUILD)/route.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/eco.tcl flow/sram_diodes.tcl flow/clock_rules.tcl flow/extract.tcl flow/fanout.tcl flow/clock_trunk.tcl)

$(B_BUILD)/eco.odb: $(B_BUILD)/eco.stamp
	BUILD=$(B_BUILD) $(call limit,eco) $(OPENROAD) -log $(B_BUILD)/logs/eco.log flow/eco.tcl

$(B_BUILD)/final.stamp: $(B_BUILD)/eco.odb FORCE
	$(call stamp,$< $(FLOW_FILES) $(SDC_FILES) flow/final.tcl flow/extract.tcl flow/stream.py)

$(B_BUILD)/final.gds: $(B_BUILD)/final.stamp
	BUILD=$(B_BUILD) FINAL_STAGE=eco $(call limit,final) $(OPENROAD) -log $(B_BUILD)/logs/final.log flow/final.tcl
	$(call limit,final) $(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(B_BUILD)/final.def -rd gds_file=$(B_BUILD)/final.part.gds \
		-rd top=$(TOP) > $(B_BUILD)/logs/stream.log 2>&1 || { tail -20 $(B_BUILD)/logs/stream.log; exit 1; }
	mv $(B_BUILD)/final.part.gds $@

# RELEASE 1.1: FUNCTIONAL ECO 1
# The patch in eco/ is applied to a copy of the sources, whose design file then names the copy's files and
# whose case files come from the patched model. The patched RTL is synthesized with the flow's own script,
# and flow/functional_eco.tcl carries the difference into each revision's final database, each in a build
# folder of its own. A's ECO and final stages then run unchanged on the patched routed database.
ECO1_SRC := build/eco1/src
ECO1_SYNTH := build/eco1/synth
ECO1_A := build/flow_eco1
ECO1_B := build/flow_b_eco1

# The copy is synthesized by this Makefile again, which then leaves out these rules, since its synth.v
# is the same file as the ECO's.
ifndef ECO1_COPY
ECO1_SOURCES := eco/eco1.patch $(DESIGN_JSON) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv) \
	$(wildcard tests/cases/*) flow/eco_source.py

.PHONY: eco1_source eco1 eco1_a eco1_b
eco1_source: $(ECO1_SRC)/design.json
eco1: eco1_a eco1_b
eco1_a: $(ECO1_A)/final.gds
eco1_b: $(ECO1_B)/final.gds

build/eco1/source.stamp: FORCE
	@mkdir -p build/eco1
	@sha256sum $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/design.json: build/eco1/source.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r $(DESIGN_JSON) rtl model tb tests $(ECO1_SRC)/
	patch -s -p1 -d $(ECO1_SRC) < eco/eco1.patch
	cd $(ECO1_SRC) && python3 model/make_cases.py > ../cases.log
	python3 flow/eco_source.py $(ECO1_SRC)

$(ECO1_SYNTH)/synth.v: $(ECO1_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO1_SRC)/design.json BUILD=$(ECO1_SYNTH) ECO1_COPY=1

$(ECO1_SYNTH)/synth.dump: $(ECO1_SYNTH)/synth.v flow/netlist_dump.tcl flow/synth_dump.tcl
	BUILD=$(ECO1_SYNTH) SYNTH_NETLIST=$< DUMP_OUT=$@.part $(call limit,patch) $(OPENROAD) \
		-log $(ECO1_SYNTH)/logs/dump.log flow/synth_dump.tcl
	mv $@.part $@

# functional_eco_revision: build folder, build folder of the revision's release 1.0, the revision's own
# settings of the edit stage (a Tcl file, or nothing)
define functional_eco_revision
$(1)/edit.stamp: $(2)/final.gds $(ECO1_SYNTH)/synth.dump FORCE
	@mkdir -p $(1)/logs
	$$(call stamp,$(2)/final.odb $(ECO1_SYNTH)/synth.dump $(FLOW_FILES) $(SDC_FILES) flow/functional_eco.tcl flow/clock_rules.tcl flow/eco_patch.py flow/wire_map.py flow/netlist_dump.tcl $(3))

$(1)/edit.odb: $(1)/edit.stamp
	BUILD=$(1) START_DB=$(2)/final.odb NEW_NETLIST_DUMP=$(ECO1_SYNTH)/synth.dump ECO_NAME=eco1 ECO_SETTINGS=$(3) \
		$$(call limit,edit) $(OPENROAD) -log $(1)/logs/edit.log flow/functional_eco.tcl

$(1)/route.stamp: $(1)/edit.odb FORCE
	$$(call stamp,$$< $(FLOW_FILES) $(SDC_FILES) flow/antennas.tcl flow/sram_diodes.tcl flow/clock_rules.tcl)

$(1)/route.odb: $(1)/route.stamp
	BUILD=$(1) ANTENNA_STAGE=edit $$(call limit,antennas) $(OPENROAD) -log $(1)/logs/route.log flow/antennas.tcl

$(1)/eco.stamp: $(1)/route.odb FORCE
	$$(call stamp,$$< $(FLOW_FILES) $(SDC_FILES) flow/eco.tcl flow/sram_diodes.tcl flow/clock_rules.tcl flow/extract.tcl flow/fanout.tcl flow/clock_trunk.tcl)

$(1)/eco.odb: $(1)/eco.stamp
	BUILD=$(1) RELEASE_DB=$(2)/final.odb $$(call limit,eco_functional) $(OPENROAD) -log $(1)/logs/eco.log flow/eco.tcl

$(1)/final.stamp: $(1)/eco.odb FORCE
	$$(call stamp,$$< $(FLOW_FILES) $(SDC_FILES) flow/final.tcl flow/extract.tcl flow/stream.py)

$(1)/final.gds: $(1)/final.stamp
	BUILD=$(1) FINAL_STAGE=eco $$(call limit,final) $(OPENROAD) -log $(1)/logs/final.log flow/final.tcl
	$$(call limit,final) $(KLAYOUT) -zz -r flow/stream.py -rd def_file=$(1)/final.def -rd gds_file=$(1)/final.part.gds \
		-rd top=$(TOP) > $(1)/logs/stream.log 2>&1 || { tail -20 $(1)/logs/stream.log; exit 1; }
	mv $(1)/final.part.gds $$@
endef

$(eval $(call functional_eco_revision,$(ECO1_A),$(BUILD),flow/eco1_a.tcl))
$(eval $(call functional_eco_revision,$(ECO1_B),$(B_BUILD),flow/eco1_b.tcl))
endif

# HAND-OFF VIEWS
# For each revision: abstract, a timing model for each mode and corner, the constraints of each mode, and the
# final netlist, parasitics and GDS under the design's name, with revision B's count of moved cells.
VIEW_CORNERS := slow fast

define build_views
	@mkdir -p $(1)/views
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	    BUILD=$(1) MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(1)/logs/views.$$mode.$$corner.log flow/views.tcl || exit 1; \
	done; done
	cp $(1)/final.gds $(1)/views/$(TOP).gds
	cp $(1)/final.v $(1)/views/$(TOP).v
	for corner in $(VIEW_CORNERS); do cp $(1)/final.$$corner.spef $(1)/views/$(TOP).$$corner.spef; done
endef

# Release 1.0.1: revisions A and B. The ECO databases have their own target, so that neither revision's
# views wait for a release 1.1 stage.
.PHONY: views_a views_eco
views: views_a views_b

views_a: $(BUILD)/final.gds
	$(call build_views,$(BUILD))

# Release 1.1: the views of both ECO databases, each with its cells moved against its release 1.0 start.
views_eco: $(ECO1_A)/final.gds $(ECO1_B)/final.gds
	$(call build_views,$(ECO1_A))
	START_DB=$(BUILD)/final.odb FINAL_DB=$(ECO1_A)/final.odb REPORT=$(ECO1_A)/views/$(TOP).moved_cells.rpt \
		$(OPENROAD) -log $(ECO1_A)/logs/moved_cells.log flow/moved_cells.tcl
	$(call build_views,$(ECO1_B))
	START_DB=$(B_BUILD)/final.odb FINAL_DB=$(ECO1_B)/final.odb REPORT=$(ECO1_B)/views/$(TOP).moved_cells.rpt \
		$(OPENROAD) -log $(ECO1_B)/logs/moved_cells.log flow/moved_cells.tcl

views_b: $(B_BUILD)/final.gds
	$(call build_views,$(B_BUILD))
	START_DB=$(BUILD)/final.odb FINAL_DB=$(B_BUILD)/final.odb REPORT=$(B_BUILD)/views/$(TOP).moved_cells.rpt \
		$(OPENROAD) -log $(B_BUILD)/logs/moved_cells.log flow/moved_cells.tcl

# SIGN-OFF
# The grid's feed points for the drop analysis are written into the sign-off configuration.
feed_points: $(BUILD)/pdn.odb
	$(OPENROAD) -log $(BUILD)/logs/feed_points.log flow/feed_points.tcl

# Revision B's grid ends on the new edge, so its feed points come from its own routed database.
feed_points_b: $(B_BUILD)/route.odb
	FEED_DB=$(B_BUILD)/route.odb FEED_OUT=signoff/feed_points_b.toml $(OPENROAD) -log $(B_BUILD)/logs/feed_points.log flow/feed_points.tcl

# Everything that changed is rebuilt up to the GDS of both revisions, then the sign-off command and the own
# checks run on the final files of each. Every part runs even when another fails, each revision's result is
# kept in its build folder, and the target fails if any part did. With make -j2, revision A is signed off
# while B is built. The sign-off runs take a lock, so that only one runs at a time and each renews its own
# rows of runs/signoff.csv when SIGNOFF_ARGS=--record.
SIGNOFF_ARGS ?=
SIGNOFF_LOCK := build/signoff.lock

.PHONY: signoff_a signoff_b signoff_eco signoff_eco_a signoff_eco_b release release_eco

# A release run compares its figures with runs/signoff.csv and refuses to write it, so the record comes from
# make signoff SIGNOFF_ARGS=--record first. Release 1.0.1 and release 1.1 each have a target of their own.
release_runs = @status=0; \
	for config in $(1); do \
	    flock $(SIGNOFF_LOCK) signoff run signoff/$$config.toml -j $(THREADS) --release || status=1; \
	done; \
	exit $$status

release: $(BUILD)/final.gds $(B_BUILD)/final.gds
	$(call release_runs,bistre_mcc bistre_mcc_b)

release_eco: $(ECO1_A)/final.gds $(ECO1_B)/final.gds
	$(call release_runs,bistre_mcc_eco1 bistre_mcc_b_eco1)

signoff: signoff_a signoff_b signoff_eco_a signoff_eco_b
	@cat $(BUILD)/signoff.result $(B_BUILD)/signoff.result $(ECO1_A)/signoff.result $(ECO1_B)/signoff.result
	@! grep -q FAIL $(BUILD)/signoff.result $(B_BUILD)/signoff.result $(ECO1_A)/signoff.result $(ECO1_B)/signoff.result

# Release 1.1 alone: the ECO configurations of both revisions.
signoff_eco: signoff_eco_a signoff_eco_b
	@cat $(ECO1_A)/signoff.result $(ECO1_B)/signoff.result
	@! grep -q FAIL $(ECO1_A)/signoff.result $(ECO1_B)/signoff.result

# The ECO adds 1,801 cells to the plan's 48,300 and removes 9. Its own checks run the patched bench.
ECO1_PLANNED_CELLS := 50100

signoff_eco_a: $(ECO1_A)/final.gds
	@status=PASS; \
	flock $(SIGNOFF_LOCK) signoff run signoff/bistre_mcc_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=FAIL; \
	echo "$$status signoff bistre_mcc_eco1" > $(ECO1_A)/signoff.result; \
	$(MAKE) --no-print-directory own_checks_final FINAL_DB=$(ECO1_A)/final.odb FINAL_NETLIST=$(ECO1_A)/final.v FINAL_GDS=$(ECO1_A)/final.gds \
	    FINAL_CHECKS_BUILD=build/checks_eco1 RESET_DESIGN=$(ECO1_SRC)/design.json PLANNED_CELLS=$(ECO1_PLANNED_CELLS) && echo "PASS own_checks_final $(ECO1_A)" >> $(ECO1_A)/signoff.result \
	    || echo "FAIL own_checks_final $(ECO1_A)" >> $(ECO1_A)/signoff.result

signoff_eco_b: $(ECO1_B)/final.gds
	@status=PASS; \
	flock $(SIGNOFF_LOCK) signoff run signoff/bistre_mcc_b_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=FAIL; \
	echo "$$status signoff bistre_mcc_b_eco1" > $(ECO1_B)/signoff.result; \
	$(MAKE) --no-print-directory own_checks_final_b FINAL_DB_B=$(ECO1_B)/final.odb FINAL_NETLIST_B=$(ECO1_B)/final.v FINAL_GDS_B=$(ECO1_B)/final.gds \
	    FINAL_CHECKS_BUILD_B=build/checks_eco1_b RESET_DESIGN=$(ECO1_SRC)/design.json PLANNED_CELLS=$(ECO1_PLANNED_CELLS) && echo "PASS own_checks_final_b $(ECO1_B)" >> $(ECO1_B)/signoff.result \
	    || echo "FAIL own_checks_final_b $(ECO1_B)" >> $(ECO1_B)/signoff.result

signoff_a: $(BUILD)/final.gds
	@status=PASS; \
	flock $(SIGNOFF_LOCK) signoff run signoff/bistre_mcc.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=FAIL; \
	echo "$$status signoff bistre_mcc" > $(BUILD)/signoff.result; \
	$(MAKE) --no-print-directory own_checks_final && echo "PASS own_checks_final" >> $(BUILD)/signoff.result \
	    || echo "FAIL own_checks_final" >> $(BUILD)/signoff.result

signoff_b: $(B_BUILD)/final.gds
	@status=PASS; \
	flock $(SIGNOFF_LOCK) signoff run signoff/bistre_mcc_b.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=FAIL; \
	echo "$$status signoff bistre_mcc_b" > $(B_BUILD)/signoff.result; \
	$(MAKE) --no-print-directory own_checks_final_b && echo "PASS own_checks_final_b" >> $(B_BUILD)/signoff.result \
	    || echo "FAIL own_checks_final_b" >> $(B_BUILD)/signoff.result

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/synth.v $(BUILD)/scan_chains.txt $(BUILD)/reports $(BUILD)/logs

# OWN CHECKS
include tests/checks.mk
include tests/scan_shift/scan.mk
include tests/clock/clock.mk
include tests/reset/reset.mk
include tests/signoff.mk
include tests/strip_place/strip_place.mk
include tests/antenna/antenna.mk
