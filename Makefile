# Cowberry-EMIP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

# Implementation flow
#
# Each stage runs one script and leaves its result in $(BUILD). A stage is rebuilt
# when the content of its inputs changes: the sha256 of every input is kept in a
# .inputs file beside the result, and that file is rewritten only when a sum differs.

BUILD ?= build/emip
THREADS ?= 4
export BUILD_DIR := $(abspath $(BUILD))
export THREADS

RTL_SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
	grep -v '^\s*\(#\|$$\)' rtl/files.f 2>/dev/null)
export RTL_FILES := $(abspath $(RTL_SOURCES))

FLOW_SHARED := flow/settings.tcl
SYNTH_INPUTS := flow/synth.tcl $(FLOW_SHARED) $(RTL_SOURCES)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/1_synth.v $(BUILD)/1_synth.keep
PDN_INPUTS := flow/pdn.tcl $(FLOW_SHARED) $(BUILD)/2_scan.odb
PLACE_INPUTS := flow/place.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/2_pdn.odb
REPAIR_INPUTS := flow/repair.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/3_place.odb

# Content stamp: $(call stamp,inputs,tool version command)
define stamp
	@mkdir -p $(@D)/logs
	@{ $(2) 2>&1 | head -1; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

YOSYS_VERSION := $(YOSYS) -V
OPENROAD_VERSION := $(OPENROAD) -version

.PHONY: synth floorplan pdn place repair
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
repair: $(BUILD)/3_repair.odb

$(BUILD)/1_synth.inputs: FORCE
	@test -n "$(RTL_SOURCES)" || { echo "no RTL file list in design.json or rtl/files.f"; exit 1; }
	$(call stamp,$(SYNTH_INPUTS),$(YOSYS_VERSION))

$(BUILD)/1_synth.v $(BUILD)/1_synth.keep &: $(BUILD)/1_synth.inputs
	$(YOSYS) -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.inputs: FORCE $(BUILD)/1_synth.v
	$(call stamp,$(FLOORPLAN_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/2_floorplan.log flow/floorplan.tcl

$(BUILD)/2_pdn.inputs: FORCE $(BUILD)/2_scan.odb
	$(call stamp,$(PDN_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/2_pdn.log flow/pdn.tcl

$(BUILD)/3_place.inputs: FORCE $(BUILD)/2_pdn.odb
	$(call stamp,$(PLACE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_place.odb: $(BUILD)/3_place.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/3_place.log flow/place.tcl

$(BUILD)/3_repair.inputs: FORCE $(BUILD)/3_place.odb
	$(call stamp,$(REPAIR_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_repair.odb: $(BUILD)/3_repair.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/3_repair.log flow/repair.tcl

# Floorplan check
# The placed design against the floorplan targets, and the check itself against a bad case.
.PHONY: check-floorplan check-floorplan-case
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The check exits with 1 when a target is missed and with 2 when it can't run.
check-floorplan-case: $(BUILD)/3_place.odb
	@CHECK_CASE=tests/cases/floorplan_flipped_macro.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; \
	status=$$?; if [ $$status -eq 1 ]; then echo "check_floorplan failed the bad case, as it must"; \
	else echo "check_floorplan gave status $$status on the bad case"; exit 1; fi

# Back end
#
# Flops become scan flops before the grid is built. Spares, chains, tree, routing and
# the final views follow the setup repair, each stage stamped like those above.

SCAN_REPLACE_INPUTS := flow/scan_replace.tcl $(FLOW_SHARED) $(BUILD)/2_floorplan.odb
SPARES_INPUTS := flow/spares.tcl $(FLOW_SHARED) $(BUILD)/3_repair.odb
SCAN_INPUTS := flow/scan.tcl $(FLOW_SHARED) $(BUILD)/3_spares.odb
CTS_INPUTS := flow/cts.tcl $(FLOW_SHARED) flow/constraints/func.sdc flow/constraints/shift.sdc $(BUILD)/3_scan.odb
GRT_INPUTS := flow/grt.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/4_cts.odb
ANTENNA_INPUTS := flow/antenna.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_1_grt.odb
ROUTE_INPUTS := flow/route.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_2_antenna.odb
ECO_INPUTS := flow/eco.tcl flow/extract.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_route.odb
FINAL_INPUTS := flow/final.tcl flow/stream.py $(FLOW_SHARED) $(BUILD)/5_3_eco.odb

.PHONY: scan-replace spares scan cts grt antenna route eco final
scan-replace: $(BUILD)/2_scan.odb
spares: $(BUILD)/3_spares.odb
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
antenna: $(BUILD)/5_2_antenna.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.gds

$(BUILD)/2_scan.inputs: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(SCAN_REPLACE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/2_scan.log flow/scan_replace.tcl

$(BUILD)/3_spares.inputs: FORCE $(BUILD)/3_repair.odb
	$(call stamp,$(SPARES_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_spares.odb: $(BUILD)/3_spares.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/3_spares.log flow/spares.tcl

$(BUILD)/3_scan.inputs: FORCE $(BUILD)/3_spares.odb
	$(call stamp,$(SCAN_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/3_scan.log flow/scan.tcl

$(BUILD)/4_cts.inputs: FORCE $(BUILD)/3_scan.odb
	$(call stamp,$(CTS_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/4_cts.log flow/cts.tcl

$(BUILD)/5_1_grt.inputs: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$(GRT_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_1_grt.odb: $(BUILD)/5_1_grt.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_1_grt.log flow/grt.tcl

$(BUILD)/5_2_antenna.inputs: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$(ANTENNA_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_2_antenna.odb: $(BUILD)/5_2_antenna.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_2_antenna.log flow/antenna.tcl

$(BUILD)/5_route.inputs: FORCE $(BUILD)/5_2_antenna.odb
	$(call stamp,$(ROUTE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_route.odb: $(BUILD)/5_route.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_route.log flow/route.tcl

$(BUILD)/5_3_eco.inputs: FORCE $(BUILD)/5_route.odb
	$(call stamp,$(ECO_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_3_eco.log flow/eco.tcl

$(BUILD)/6_final.inputs: FORCE $(BUILD)/5_3_eco.odb
	$(call stamp,$(FINAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/6_final.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/6_final.log flow/final.tcl

# Block views
# Liberty and SPEF at each corner, one session a corner; LEF, netlist and SDC with the slow one.
VIEWS ?= build/views
.PHONY: views
views: $(BUILD)/6_final.odb
	@mkdir -p $(VIEWS)/logs
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) $(OPENROAD) -no_init -exit -threads $(THREADS) \
			-log $(VIEWS)/logs/$$corner.log flow/views.tcl || exit 1; \
	done

# Own checks of the final layout
# Each exits with 1 when a target is missed and with 2 when it can't run.
CHECK_MODES := func shift
CHECK_CORNERS := slow typ fast
.PHONY: check-scan check-spares check-clock check-hook-slack checks check-cases
check-scan: $(BUILD)/6_final.v
	THREADS=$(THREADS) scripts/scan_flush.sh $(BUILD)/6_final.v $(BUILD)/3_scan.chains.rpt $(BUILD)/scan_flush

check-spares: $(BUILD)/6_final.odb
	$(OPENROAD) -no_init -exit scripts/check_spares.tcl

check-clock: $(BUILD)/6_final.odb
	@failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) \
			scripts/check_clock.tcl | grep -v '^\[' || failed=1; \
	done; done; exit $$failed

check-hook-slack: $(BUILD)/6_final.odb
	$(OPENROAD) -no_init -exit -threads $(THREADS) scripts/check_hook_slack.tcl

checks: check-floorplan check-scan check-spares check-clock check-hook-slack

# Each check against its bad case, where it must fail with 1
define expect_failure
	@status=0; $(1) > $(BUILD)/logs/case_$(2).log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2) failed its bad case, as it must"; \
	else echo "$(2) gave status $$status on its bad case, see $(BUILD)/logs/case_$(2).log"; exit 1; fi
endef

check-cases: check-floorplan-case
	$(call expect_failure,SCAN_CASE=tests/cases/scan_cut_link.sed THREADS=$(THREADS) scripts/scan_flush.sh \
		$(BUILD)/6_final.v $(BUILD)/3_scan.chains.rpt $(BUILD)/scan_flush_case,scan_flush)
	$(call expect_failure,CHECK_CASE=tests/cases/spares_missing_cluster.tcl $(OPENROAD) -no_init -exit \
		scripts/check_spares.tcl,check_spares)
	$(call expect_failure,CHECK_SDC=tests/cases/clock_tight_transition.sdc $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_clock.tcl,check_clock)
	$(call expect_failure,CHECK_CASE=tests/cases/hook_slow_cells.tcl $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_hook_slack.tcl,check_hook_slack)

# Revision B
# A metal-only ECO on revision A's final database, from spare cells. Revision A's database
# is an input by content, so this target never rebuilds revision A.
REVISION_A ?= build/emip
REVB ?= build/revb
REVB_INPUTS := flow/eco_revb.tcl flow/extract.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(REVISION_A)/6_final.odb
REVB_FINAL_INPUTS := flow/final.tcl flow/stream.py $(FLOW_SHARED) $(REVB)/5_3_eco.odb

.PHONY: revb
revb: $(REVB)/6_final.gds

$(REVB)/5_3_eco.inputs: FORCE
	@test -f $(REVISION_A)/6_final.odb || { echo "no revision A database $(REVISION_A)/6_final.odb"; exit 1; }
	$(call stamp,$(REVB_INPUTS),$(OPENROAD_VERSION))

$(REVB)/5_3_eco.odb $(REVB)/eco_revb.rpt &: $(REVB)/5_3_eco.inputs
	BUILD_DIR=$(abspath $(REVB)) REVISION_A_DIR=$(abspath $(REVISION_A)) $(OPENROAD) -no_init -exit \
		-threads $(THREADS) -log $(REVB)/logs/5_3_eco.log flow/eco_revb.tcl

$(REVB)/6_final.inputs: FORCE $(REVB)/5_3_eco.odb
	$(call stamp,$(REVB_FINAL_INPUTS),$(OPENROAD_VERSION))

$(REVB)/6_final.odb $(REVB)/6_final.def $(REVB)/6_final.v $(REVB)/6_final.gds &: $(REVB)/6_final.inputs
	BUILD_DIR=$(abspath $(REVB)) $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(REVB)/logs/6_final.log flow/final.tcl

# Own checks of revision B
# Base layers against revision A, spare use and spare coverage of both revisions.
.PHONY: checks-revb check-xor check-spare-use check-spare-coverage check-cases-revb
check-xor: $(REVB)/6_final.gds
	$(PYTHON_EXE) scripts/xor_base_layers.py --threads $(THREADS) $(REVISION_A)/6_final.gds $(REVB)/6_final.gds

check-spare-use: $(REVB)/6_final.v
	$(PYTHON) scripts/check_spare_use.py $(REVISION_A)/6_final.v $(REVB)/6_final.v

check-spare-coverage: $(REVB)/6_final.odb
	@failed=0; for database in $(REVISION_A)/6_final.odb $(REVB)/6_final.odb; do \
		CHECK_DB=$$database $(OPENROAD) -no_init -exit scripts/spare_coverage.tcl || failed=1; \
	done; exit $$failed

checks-revb: check-xor check-spare-use check-spare-coverage

check-cases-revb: $(REVB)/6_final.gds $(REVB)/6_final.v
	@mkdir -p $(REVB)/cases $(BUILD)/logs
	$(PYTHON_EXE) tests/cases/xor_shifted_activ.py $(REVB)/6_final.gds $(REVB)/cases/shifted_activ.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/xor_base_layers.py --threads $(THREADS) \
		$(REVISION_A)/6_final.gds $(REVB)/cases/shifted_activ.gds,xor_base_layers)
	sed -E -f tests/cases/spare_use_overrun.sed $(REVISION_A)/6_final.v > $(REVB)/cases/spare_use_overrun.v
	$(call expect_failure,$(PYTHON) scripts/check_spare_use.py $(REVISION_A)/6_final.v \
		$(REVB)/cases/spare_use_overrun.v,check_spare_use)
	$(call expect_failure,CHECK_DB=$(REVB)/6_final.odb CHECK_CASE=tests/cases/spares_missing_cluster.tcl \
		$(OPENROAD) -no_init -exit scripts/spare_coverage.tcl,spare_coverage)

# Sign-off
# The whole run reads build/emip (signoff/emip.toml), then the project's own checks follow.
.PHONY: signoff
signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.odb
	@test "$(abspath $(BUILD))" = "$(abspath build/emip)" || { echo "signoff reads build/emip; run it with BUILD=build/emip"; exit 1; }
	@failed=0; \
	signoff run signoff/emip.toml -j $(THREADS) || failed=1; \
	scripts/fourstate.sh build/fourstate || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	exit $$failed
