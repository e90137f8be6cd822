DESIGN := lairg_spd
DESIGN_JSON ?= design.json
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

BUILD_DIR := build/$(DESIGN)
PLATFORM_DIR := build/platform/asap7
STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
HANDOFF_DIR := $(BUILD_DIR)/handoff

export BUILD_DIR PLATFORM_DIR DESIGN_JSON THREADS FLOW_HOME SDC_FUNC SDC_SHIFT
export QT_QPA_PLATFORM = offscreen

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
KIT_LISTING = $(shell find $(FLOW_HOME)/platforms/asap7 -type f -printf '%s %p\n' | sort | sha256sum | cut -c1-16)
YOSYS_VERSION = $(shell yosys -V | tr -c 'a-zA-Z0-9.+\n' _)
OPENROAD_VERSION = $(shell openroad -version | tr -c 'a-zA-Z0-9.+\n' _)
KLAYOUT_VERSION = $(shell klayout -v | tr -c 'a-zA-Z0-9.+\n' _)

OPENROAD = openroad -no_splash -threads $(THREADS) -exit

.DELETE_ON_ERROR:
.PHONY: all ci signoff fourstate release synth floorplan pdn global-place place scan cts scan-order global-route detail-route final gds handoff ci-flow check-floorplan formal clean FORCE

all: gds

release: $(PLATFORM_DIR)/release.txt
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global-place: $(BUILD_DIR)/4_1_global.odb
place: $(BUILD_DIR)/4_place.odb
scan: $(BUILD_DIR)/4_2_scan.odb
cts: $(BUILD_DIR)/5_cts.odb
scan-order: $(BUILD_DIR)/5_2_scan_order.odb
global-route: $(BUILD_DIR)/6_1_global_route.odb
detail-route: $(BUILD_DIR)/6_2_route.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds
handoff: $(STAMP_DIR)/handoff

# checks on every landing
ci: ci-flow
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_function
	scripts/fourstate.sh build/checks/fourstate
	scripts/formal.sh build/formal
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_1_global.odb --out build/signoff/ci_early

# write data held at every edge where its macro writes, proved on the RTL, and the proof's mutant
formal:
	scripts/formal.sh build/formal

# four-state simulation of the RTL after reset
fourstate: $(PLATFORM_DIR)/release.txt
	scripts/fourstate.sh build/checks/fourstate

# the flow as far as global placement, with the floorplan check
ci-flow: $(BUILD_DIR)/4_1_global.odb
	CHECK_DB=$(BUILD_DIR)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# a stage is redone when the hash of its inputs changes, whatever the file dates say
$(STAMP_DIR)/release: FORCE
	@flow/stamp.sh $@ flow/setup_release.sh "kit=$(KIT_LISTING)"

$(PLATFORM_DIR)/release.txt: $(STAMP_DIR)/release
	@mkdir -p $(LOG_DIR)
	flow/setup_release.sh $(PLATFORM_DIR) > $(LOG_DIR)/0_release.log 2>&1
	cp $< $@

$(STAMP_DIR)/synth: FORCE $(PLATFORM_DIR)/release.txt
	@flow/stamp.sh $@ flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(PLATFORM_DIR)/release.txt "yosys=$(YOSYS_VERSION)"

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(LOG_DIR)
	yosys -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -30 $(LOG_DIR)/1_synth.log; exit 1; }

$(STAMP_DIR)/floorplan: FORCE $(BUILD_DIR)/1_synth.v
	@flow/stamp.sh $@ flow/floorplan.tcl flow/libraries.tcl $(BUILD_DIR)/1_synth.v "openroad=$(OPENROAD_VERSION)"

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1 || { tail -30 $(LOG_DIR)/2_floorplan.log; exit 1; }

$(STAMP_DIR)/pdn: FORCE $(BUILD_DIR)/2_floorplan.odb
	@flow/stamp.sh $@ flow/pdn.tcl flow/libraries.tcl $(BUILD_DIR)/2_floorplan.odb

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/pdn.tcl > $(LOG_DIR)/3_pdn.log 2>&1 || { tail -30 $(LOG_DIR)/3_pdn.log; exit 1; }

$(STAMP_DIR)/global: FORCE $(BUILD_DIR)/3_pdn.odb
	@flow/stamp.sh $@ flow/global_place.tcl flow/scan_replace.tcl flow/libraries.tcl $(BUILD_DIR)/3_pdn.odb $(SDC_FUNC) $(SDC_SHIFT)

$(BUILD_DIR)/4_1_global.odb: $(STAMP_DIR)/global
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/global_place.tcl > $(LOG_DIR)/4_1_global.log 2>&1 || { tail -30 $(LOG_DIR)/4_1_global.log; exit 1; }

$(STAMP_DIR)/place: FORCE $(BUILD_DIR)/4_1_global.odb
	@flow/stamp.sh $@ flow/place.tcl flow/libraries.tcl $(BUILD_DIR)/4_1_global.odb $(SDC_FUNC)

$(BUILD_DIR)/4_place.odb: $(STAMP_DIR)/place
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/place.tcl > $(LOG_DIR)/4_place.log 2>&1 || { tail -30 $(LOG_DIR)/4_place.log; exit 1; }

$(STAMP_DIR)/scan: FORCE $(BUILD_DIR)/4_place.odb
	@flow/stamp.sh $@ flow/scan_stitch.tcl flow/corners.tcl $(BUILD_DIR)/4_place.odb $(SDC_FUNC)

$(BUILD_DIR)/4_2_scan.odb: $(STAMP_DIR)/scan
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scan_stitch.tcl > $(LOG_DIR)/4_2_scan.log 2>&1 || { tail -30 $(LOG_DIR)/4_2_scan.log; exit 1; }

$(STAMP_DIR)/cts: FORCE $(BUILD_DIR)/4_2_scan.odb
	@flow/stamp.sh $@ flow/cts.tcl flow/corners.tcl $(BUILD_DIR)/4_2_scan.odb $(SDC_FUNC)

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/cts.tcl > $(LOG_DIR)/5_cts.log 2>&1 || { tail -30 $(LOG_DIR)/5_cts.log; exit 1; }
	CHECK_DB=$@ $(OPENROAD) scripts/check_clock_taps.tcl > $(LOG_DIR)/5_cts_taps.log 2>&1 || { tail -30 $(LOG_DIR)/5_cts_taps.log; exit 1; }

# scan chains ordered on the tree, so that consecutive flops share a leaf buffer
$(STAMP_DIR)/scan_order: FORCE $(BUILD_DIR)/5_cts.odb
	@flow/stamp.sh $@ flow/scan_order.tcl scripts/check_scan_order.tcl flow/corners.tcl $(BUILD_DIR)/5_cts.odb $(SDC_FUNC)

$(BUILD_DIR)/5_2_scan_order.odb: $(STAMP_DIR)/scan_order
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/scan_order.tcl > $(LOG_DIR)/5_2_scan_order.log 2>&1 || { tail -30 $(LOG_DIR)/5_2_scan_order.log; exit 1; }

$(STAMP_DIR)/global_route: FORCE $(BUILD_DIR)/5_2_scan_order.odb
	@flow/stamp.sh $@ flow/global_route.tcl flow/corners.tcl $(BUILD_DIR)/5_2_scan_order.odb $(SDC_FUNC)

$(BUILD_DIR)/6_1_global_route.odb: $(STAMP_DIR)/global_route
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/global_route.tcl > $(LOG_DIR)/6_1_global_route.log 2>&1 || { tail -30 $(LOG_DIR)/6_1_global_route.log; exit 1; }

$(STAMP_DIR)/detail_route: FORCE $(BUILD_DIR)/6_1_global_route.odb
	@flow/stamp.sh $@ flow/detail_route.tcl flow/parasitics.tcl flow/corners.tcl $(BUILD_DIR)/6_1_global_route.odb $(SDC_FUNC)

$(BUILD_DIR)/6_2_route.odb: $(STAMP_DIR)/detail_route
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) flow/detail_route.tcl > $(LOG_DIR)/6_2_route.log 2>&1 || { tail -30 $(LOG_DIR)/6_2_route.log; exit 1; }

$(STAMP_DIR)/final: FORCE $(BUILD_DIR)/6_2_route.odb
	@flow/stamp.sh $@ flow/eco.tcl flow/eco_report.tcl flow/parasitics.tcl flow/corners.tcl $(BUILD_DIR)/6_2_route.odb $(SDC_FUNC) $(SDC_SHIFT)

# ECO rounds on the routed database, each a session of its own, then timed one corner a session as the sign-off
# times them, at SS, TT and FF in both modes. Round 0 repairs slew and clock pins, rounds 0 and 1 balance the
# tree within the setup slack of the paths it delays and repair setup, and hold is mended from round 2 on the
# tree that is routed, once any setup miss that routing left is mended, until no endpoint is under its floor.
# A round's own routing can leave a new endpoint under the floor beside the pins it buffered, so up to
# four hold rounds run. The endpoints that the last round leaves under the floor are written down, and one under
# zero stops the stage.
$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	@mkdir -p $(LOG_DIR)
	@rm -f $(BUILD_DIR)/6_3_eco_*.reroute
	@for round in 0 1 2 3 4 5; do \
		echo "ECO round $$round"; \
		for attempt in 1 2 3; do \
			ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl > $(LOG_DIR)/6_3_eco_$$round.log 2>&1 && break; \
			cp $(LOG_DIR)/6_3_eco_$$round.log $(LOG_DIR)/6_3_eco_$${round}_attempt_$$attempt.log; \
			if [ $$attempt -eq 3 ] || ! grep -q "DRT-1231" $(LOG_DIR)/6_3_eco_$$round.log; then tail -30 $(LOG_DIR)/6_3_eco_$$round.log; exit 1; fi; \
			grep "^eco: DRT-1231" $(LOG_DIR)/6_3_eco_$$round.log; \
		done; \
		grep "^eco: [0-9]* hold cells\|endpoints under their floor" $(LOG_DIR)/6_3_eco_$$round.log; \
		stage=6_3_eco_$$round; \
		for corner in SS TT FF; do \
			for mode in func shift; do \
				log=$(LOG_DIR)/$${stage}_$$corner$$( [ $$mode = shift ] && echo _shift ).log; \
				ECO_STAGE=$$stage ECO_CORNER=$$corner ECO_MODE=$$mode $(OPENROAD) flow/eco_report.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
			done; \
		done; \
		for report in timing clocks paths hold; do \
			cat $(BUILD_DIR)/reports/$${stage}_SS_$$report.txt $(BUILD_DIR)/reports/$${stage}_TT_$$report.txt \
			    $(BUILD_DIR)/reports/$${stage}_FF_$$report.txt > $(BUILD_DIR)/reports/$${stage}_$$report.txt || exit 1; \
		done; \
		for report in timing hold; do \
			cat $(BUILD_DIR)/reports/$${stage}_SS_shift_$$report.txt $(BUILD_DIR)/reports/$${stage}_TT_shift_$$report.txt \
			    $(BUILD_DIR)/reports/$${stage}_FF_shift_$$report.txt >> $(BUILD_DIR)/reports/$${stage}_$$report.txt || exit 1; \
		done; \
		cat $(BUILD_DIR)/reports/$${stage}_timing.txt; \
		cut -d' ' -f1 $(BUILD_DIR)/reports/$${stage}_hold.txt | sort -u | wc -l > $(BUILD_DIR)/$$stage.misses; \
		last=$$round; \
		[ $$round -ge 2 ] && [ "$$(cat $(BUILD_DIR)/$$stage.misses)" -eq 0 ] && break; \
	done; \
	echo "ECO final from round $$last"; \
	for corner in SS TT FF; do \
		for mode in func shift; do \
			suffix=$$( [ $$mode = shift ] && echo _shift ); \
			sed "s/^/$$corner $$mode /" $(BUILD_DIR)/reports/6_3_eco_$${last}_$$corner$${suffix}_hold.txt || exit 1; \
		done; \
	done > $(BUILD_DIR)/reports/6_final_hold_floor.txt; \
	echo "endpoints under the hold floor after the last round: $$(wc -l < $(BUILD_DIR)/reports/6_final_hold_floor.txt)"; \
	cat $(BUILD_DIR)/reports/6_final_hold_floor.txt; \
	awk 'NF != 5 || $$4 !~ /^-?[0-9.]+$$/ { print "unparsed: " $$0; bad = 1 } $$4 < 0 { print "under zero: " $$0; bad = 1 } END { exit bad }' \
	    $(BUILD_DIR)/reports/6_final_hold_floor.txt || exit 1; \
	for view in odb def spef; do cp $(BUILD_DIR)/6_3_eco_$$last.$$view $(BUILD_DIR)/6_final.$$view; done; \
	for report in timing.txt clocks.txt paths.txt; do cp $(BUILD_DIR)/reports/6_3_eco_$${last}_$$report $(BUILD_DIR)/reports/6_final_$$report; done; \
	cp $(BUILD_DIR)/reports/6_3_eco_$$last.png $(BUILD_DIR)/reports/6_final.png

$(STAMP_DIR)/gds: FORCE $(BUILD_DIR)/6_final.odb
	@flow/stamp.sh $@ flow/gds.py $(BUILD_DIR)/6_final.def "klayout=$(KLAYOUT_VERSION)"

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds
	klayout -b -r flow/gds.py > $(LOG_DIR)/6_final_gds.log 2>&1 || { tail -30 $(LOG_DIR)/6_final_gds.log; exit 1; }

# hand-off views: one session for each corner, so that no view takes another corner's delays
$(STAMP_DIR)/handoff_inputs: FORCE $(BUILD_DIR)/6_final.gds
	@flow/stamp.sh $@ flow/handoff.tcl flow/handoff_session.tcl flow/handoff_transitions.tcl flow/handoff_corner.tcl flow/setup_release.sh $(PLATFORM_DIR)/release.txt $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT) "openroad=$(OPENROAD_VERSION)"

$(STAMP_DIR)/handoff: $(STAMP_DIR)/handoff_inputs
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	$(OPENROAD) flow/handoff.tcl > $(LOG_DIR)/7_handoff.log 2>&1 || { tail -30 $(LOG_DIR)/7_handoff.log; exit 1; }
	for corner in SS TT FF; do \
		HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_transitions.tcl > $(LOG_DIR)/7_handoff_transitions_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/7_handoff_transitions_$$corner.log; exit 1; }; \
		HANDOFF_CORNER=$$corner $(OPENROAD) flow/handoff_corner.tcl > $(LOG_DIR)/7_handoff_$$corner.log 2>&1 || { tail -30 $(LOG_DIR)/7_handoff_$$corner.log; exit 1; }; \
	done
	cp $(BUILD_DIR)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT) flow/setup_release.sh $(HANDOFF_DIR)/
	touch $@

clean:
	rm -rf $(BUILD_DIR) $(PLATFORM_DIR)

FORCE:

# whole sign-off from a clean checkout: every stage to GDS and the hand-off views, the sign-off
# command, then the project's own checks; each check runs even when an earlier one fails
SIGNOFF_OUT := build/signoff/$(DESIGN)
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: gds handoff
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	scripts/fourstate.sh build/checks/fourstate || status=1; \
	scripts/scan_shift.sh $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/reports/scan_chains.txt build/checks/scan_shift || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb DRC_MARKERS=$(SIGNOFF_OUT)/drc/violations.txt \
	    $(OPENROAD) scripts/check_sram_pin_markers.tcl || status=1; \
	for corner in SS TT FF; do \
		CHECK_DB=$(BUILD_DIR)/6_final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
		CHECK_LIBERTY=$(HANDOFF_DIR)/lairg_spd_$$corner.lib CHECK_TRANSITIONS=$(HANDOFF_DIR)/lairg_spd_transitions_$$corner.sdc \
		$(OPENROAD) scripts/compare_port_timing.tcl || status=1; \
	done; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_slvt.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_clock_taps.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) scripts/check_scan_order.tcl || status=1; \
	CHECK_DB=$(BUILD_DIR)/6_final.odb SPEF_SS=$(SIGNOFF_OUT)/parasitics/SS.spef SPEF_TT=$(SIGNOFF_OUT)/parasitics/TT.spef \
	    SPEF_FF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	    $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	scripts/check_withdrawn_shape.sh $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/1_synth.v $(HANDOFF_DIR)/* constraints/func.sdc constraints/shift.sdc || status=1; \
	exit $$status
