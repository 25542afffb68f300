# PHYSICAL FLOW THROUGH PLACEMENT
GSE_DESIGN ?= design.json
GSE_BUILD ?= build/gse
OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF_CONFIG ?= signoff/gse.toml
export GSE_DESIGN GSE_BUILD

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := constraints/gse.func.sdc constraints/grade.tcl
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GSE_DESIGN))
OPENROAD_RUN = $(OPENROAD) -no_init -threads 4 -exit

# A stage reruns when the content of its inputs changes. Its stamp holds their checksums and is rewritten only then.
define stamp
@mkdir -p $(GSE_BUILD)/logs
@md5sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(GSE_BUILD)/synth.md5: flow-always
	$(call stamp,$(GSE_DESIGN) $(RTL_FILES) flow/synth.tcl flow/settings.tcl)
$(GSE_BUILD)/synth.v: $(GSE_BUILD)/synth.md5
	$(YOSYS) -c flow/synth.tcl > $(GSE_BUILD)/logs/synth.log 2>&1 || (tail -20 $(GSE_BUILD)/logs/synth.log; exit 1)

$(GSE_BUILD)/floorplan.md5: $(GSE_BUILD)/synth.v flow-always
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON))
$(GSE_BUILD)/macros.md5: $(GSE_BUILD)/floorplan.odb flow-always
	$(call stamp,$< flow/macros.tcl $(FLOW_COMMON))
$(GSE_BUILD)/pins.md5: $(GSE_BUILD)/macros.odb flow-always
	$(call stamp,$< flow/pins.tcl $(FLOW_COMMON))
$(GSE_BUILD)/pdn.md5: $(GSE_BUILD)/pins.odb flow-always
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON))
$(GSE_BUILD)/scan.md5: $(GSE_BUILD)/pdn.odb flow-always
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON))
$(GSE_BUILD)/global_place.md5: $(GSE_BUILD)/scan.odb flow-always
	$(call stamp,$< flow/global_place.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/place.md5: $(GSE_BUILD)/global_place.odb flow-always
	$(call stamp,$< flow/place.tcl flow/picture.py $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/cts.md5: $(GSE_BUILD)/place.odb flow-always
	$(call stamp,$< flow/cts.tcl flow/trunk_guides.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/balance.md5: $(GSE_BUILD)/cts.odb flow-always
	$(call stamp,$< flow/balance.tcl flow/trunk_guides.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/groute.md5: $(GSE_BUILD)/balance.odb flow-always
	$(call stamp,$< flow/groute.tcl flow/pin_keepout.tcl flow/trunk_guides.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/droute.md5: $(GSE_BUILD)/groute.odb flow-always
	$(call stamp,$< flow/droute.tcl flow/trunk_guides.tcl $(FLOW_COMMON))
$(GSE_BUILD)/eco.md5: $(GSE_BUILD)/droute.odb flow-always
	$(call stamp,$< flow/eco.tcl flow/trunk_guides.tcl flow/parasitics.tcl flow/extract.tcl $(FLOW_COMMON) $(FLOW_SDC))
$(GSE_BUILD)/reroute.md5: $(GSE_BUILD)/eco.odb flow-always
	$(call stamp,$< flow/reroute.tcl flow/trunk_guides.tcl $(GSE_BUILD)/reports/eco_drc.rpt $(FLOW_COMMON))
$(GSE_BUILD)/final.md5: $(GSE_BUILD)/reroute.odb flow-always
	$(call stamp,$< flow/final.tcl flow/pin_keepout.tcl flow/parasitics.tcl flow/extract.tcl flow/gds.py flow/picture.py $(FLOW_COMMON) $(FLOW_SDC))

# OpenROAD reads its script as it goes, so each run takes a copy that later edits cannot reach.
$(GSE_BUILD)/%.odb: $(GSE_BUILD)/%.md5
	cp flow/$*.tcl $(GSE_BUILD)/logs/$*.tcl
	$(OPENROAD_RUN) $(GSE_BUILD)/logs/$*.tcl > $(GSE_BUILD)/logs/$*.log 2>&1 || (tail -20 $(GSE_BUILD)/logs/$*.log; exit 1)

.PRECIOUS: $(GSE_BUILD)/%.odb $(GSE_BUILD)/%.md5
.PHONY: flow-always synth floorplan macros pins pdn scan global_place place cts balance groute droute eco reroute final ci-flow check-floorplan check-floorplan-selftest
flow-always:

synth: $(GSE_BUILD)/synth.v
floorplan macros pins pdn scan global_place place cts balance groute droute eco reroute final: %: $(GSE_BUILD)/%.odb

# The final stage on the detailed route itself, with the ECO and reroute stages left out, in a build folder of its own.
# It serves when the ECO stage has not finished; `signoff run signoff/gse.toml -D build=$(GSE_BUILD)-noeco` then judges it.
NOECO_BUILD := $(GSE_BUILD)-noeco
.PHONY: final-without-eco congestion-map floorplan-picture
final-without-eco: $(GSE_BUILD)/droute.odb
	mkdir -p $(NOECO_BUILD)/logs $(NOECO_BUILD)/reports
	ln -sfn $(abspath $(GSE_BUILD))/droute.odb $(NOECO_BUILD)/reroute.odb
	ln -sfn $(abspath $(GSE_BUILD))/synth.v $(NOECO_BUILD)/synth.v
	cp flow/final.tcl $(NOECO_BUILD)/logs/final.tcl
	GSE_BUILD=$(NOECO_BUILD) $(OPENROAD_RUN) $(NOECO_BUILD)/logs/final.tcl > $(NOECO_BUILD)/logs/final.log 2>&1 || \
	    (tail -20 $(NOECO_BUILD)/logs/final.log; exit 1)

# CI
# Synthesis through global placement, the early sign-off on the placed database, and the floorplan check.
ci-flow: $(GSE_BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(GSE_BUILD)/global_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-selftest

check-floorplan: $(GSE_BUILD)/global_place.odb
	CHECK_ODB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a database with a write-combine macro turned to face the die edge, on one with a plain
# flop that is no synchronizer stage, and on the 40% outline of the eighth pass.
check-floorplan-selftest: $(GSE_BUILD)/global_place.odb
	@if CHECK_ODB=$< CHECK_EDIT=tests/cases/floorplan_wcb_facing_west.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(GSE_BUILD)/logs/check_floorplan_selftest.log 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL macro orientation" $(GSE_BUILD)/logs/check_floorplan_selftest.log || \
	    (echo "check_floorplan failed for another reason"; tail -20 $(GSE_BUILD)/logs/check_floorplan_selftest.log; exit 1)
	@echo "check_floorplan rejects the bad case"
	@if CHECK_ODB=$< CHECK_EDIT=tests/cases/floorplan_plain_flop.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(GSE_BUILD)/logs/check_floorplan_plain_flop.log 2>&1; then \
	    echo "check_floorplan passed a plain flop that is no synchronizer stage"; exit 1; fi
	@grep -q "plain_flop_case is a DFFHQNx1_ASAP7_75t_L, not a scan flop, and no synchronizer stage" \
	    $(GSE_BUILD)/logs/check_floorplan_plain_flop.log || \
	    (echo "check_floorplan failed for another reason"; tail -20 $(GSE_BUILD)/logs/check_floorplan_plain_flop.log; exit 1)
	@echo "check_floorplan rejects a plain flop outside the synchronizers"
	@if CHECK_ODB=$< CHECK_EDIT=tests/cases/floorplan_old_outline.tcl $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(GSE_BUILD)/logs/check_floorplan_old_outline.log 2>&1; then \
	    echo "check_floorplan passed the 40% outline"; exit 1; fi
	@grep -Eq "starting utilization 0\.[0-4][0-9]*, planned 0\.52" $(GSE_BUILD)/logs/check_floorplan_old_outline.log || \
	    (echo "check_floorplan failed for another reason"; tail -20 $(GSE_BUILD)/logs/check_floorplan_old_outline.log; exit 1)
	@echo "check_floorplan rejects the 40% outline"

# The global route's overflow, binned and shaded over the die and the macros' outlines
congestion-map: $(GSE_BUILD)/groute.odb
	$(PYTHON_EXE) flow/congestion_map.py $(GSE_BUILD)/reports/groute_congestion.rpt $(GSE_BUILD)/reports/macros.txt \
	    $(GSE_BUILD)/reports/floorplan.txt $(GSE_BUILD)/reports/groute_congestion.png

# The floorplan drawn small: macros, the units' regions by their registers, and the clock trunk to the taps
floorplan-picture: $(GSE_BUILD)/balance.odb
	PICTURE_ODB=$< PICTURE_DATA=$(GSE_BUILD)/reports/floorplan_picture.txt $(OPENROAD_RUN) flow/floorplan_dump.tcl \
	    > $(GSE_BUILD)/logs/floorplan_picture.log 2>&1 || (tail -20 $(GSE_BUILD)/logs/floorplan_picture.log; exit 1)
	$(PYTHON_EXE) flow/floorplan_picture.py $(GSE_BUILD)/reports/floorplan_picture.txt \
	    $(GSE_BUILD)/reports/floorplan_picture.png
