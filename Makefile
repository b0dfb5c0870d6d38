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
GRT_INPUTS := flow/grt.tcl flow/bank_edges.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/4_cts.odb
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
# Revision A's views come from $(BUILD), revision B's from build/revb. The target reads the
# final database and GDS as they stand and never rebuilds a stage, so run `make final` first.
REVISION ?= A
ifeq ($(REVISION),B)
VIEWS_FROM ?= build/revb
VIEWS ?= build/views/revb
else
VIEWS_FROM ?= $(BUILD)
VIEWS ?= build/views
endif
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_ENV = BUILD_DIR=$(abspath $(VIEWS_FROM)) VIEWS_DIR=$(abspath $(VIEWS))

.PHONY: views check-views check-views-case compare-views
views:
	@for file in 6_final.odb 6_final.gds; do \
		test -f $(VIEWS_FROM)/$$file || { echo "views: no $(VIEWS_FROM)/$$file"; exit 2; }; \
	done
	@mkdir -p $(VIEWS)/logs
	cp $(VIEWS_FROM)/6_final.gds $(VIEWS)/emip_top.gds
	for corner in $(VIEW_CORNERS); do \
		$(VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) \
			-log $(VIEWS)/logs/$$corner.log flow/views.tcl || exit 1; \
	done
	for mode in $(VIEW_MODES); do \
		$(VIEW_ENV) VIEW_MODE=$$mode $(OPENROAD) -no_init -exit -threads $(THREADS) \
			-log $(VIEWS)/logs/sdc_$$mode.log flow/view_sdc.tcl || exit 1; \
	done

# Views read back and compared with flat timing
# Each exits with 1 when a view misses and with 2 when it can't run.
check-views:
	@set -o pipefail; worst=0; \
	for run in $(foreach corner,$(VIEW_CORNERS),$(corner):func) slow:shift; do \
		status=0; VIEWS_DIR=$(abspath $(VIEWS)) CHECK_CORNER=$${run%:*} CHECK_MODE=$${run#*:} $(OPENROAD) \
			-no_init -exit -threads $(THREADS) scripts/check_views.tcl | grep -v '^\[' || status=$$?; \
		if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; \
	status=0; $(PYTHON_EXE) scripts/check_views.py $(VIEWS) || status=$$?; \
	if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	exit $$worst

compare-views:
	@set -o pipefail; worst=0; \
	for corner in $(VIEW_CORNERS); do \
		status=0; VIEWS_DIR=$(abspath $(VIEWS)) CHECK_CORNER=$$corner $(OPENROAD) -no_init -exit -threads $(THREADS) \
			scripts/compare_views.tcl | grep -v '^\[' || status=$$?; \
		if [ $$status -gt $$worst ]; then worst=$$status; fi; \
	done; \
	exit $$worst

check-views-case:
	@mkdir -p $(BUILD)/logs
	$(call expect_failure,VIEWS_DIR=$(abspath $(VIEWS)) CHECK_CASE=tests/cases/views_renamed_pin.sed $(OPENROAD) \
		-no_init -exit -threads $(THREADS) scripts/check_views.tcl,check_views)
	$(call expect_failure,$(PYTHON_EXE) scripts/check_views.py $(VIEWS) --case tests/cases/views_renamed_pin.sed,check_views_gds)
	$(call expect_failure,VIEWS_DIR=$(abspath $(VIEWS)) CHECK_CASE=tests/cases/views_shifted_setup.sed $(OPENROAD) \
		-no_init -exit -threads $(THREADS) scripts/compare_views.tcl,compare_views)

# Own checks of the final layout
# Each exits with 1 when a target is missed and with 2 when it can't run.
CHECK_MODES := func shift
CHECK_CORNERS := slow typ fast
.PHONY: check-scan check-spares check-clock check-hook-slack checks check-cases
check-scan: $(BUILD)/6_final.v
	THREADS=$(THREADS) scripts/scan_flush.sh $(BUILD)/6_final.v $(BUILD)/3_scan.chains.rpt $(BUILD)/scan_flush

check-spares: $(BUILD)/6_final.odb
	$(OPENROAD) -no_init -exit scripts/check_spares.tcl

# The session's own status decides, not that of the filter behind it.
check-clock: $(BUILD)/6_final.odb
	@set -o pipefail; failed=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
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

check-cases: check-floorplan-case check-views-case
	$(call expect_failure,SCAN_CASE=tests/cases/scan_cut_link.sed THREADS=$(THREADS) scripts/scan_flush.sh \
		$(BUILD)/6_final.v $(BUILD)/3_scan.chains.rpt $(BUILD)/scan_flush_case,scan_flush)
	$(call expect_failure,CHECK_CASE=tests/cases/spares_missing_cluster.tcl $(OPENROAD) -no_init -exit \
		scripts/check_spares.tcl,check_spares)
	$(call expect_failure,CHECK_BUDGETS=tests/cases/clock_tight_insertion.tcl $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_clock.tcl,check_clock_insertion)
	$(call expect_failure,CHECK_BUDGETS=tests/cases/clock_tight_skew.tcl $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_clock.tcl,check_clock_skew)
	$(call expect_failure,CHECK_BUDGETS=tests/cases/clock_tight_slew.tcl $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_clock.tcl,check_clock_slew)
	$(call expect_failure,CHECK_CASE=tests/cases/hook_slow_cells.tcl $(OPENROAD) -no_init -exit \
		-threads $(THREADS) scripts/check_hook_slack.tcl,check_hook_slack)

# Revision B
# Revision B's RTL and testbench are revision A's with the patches of eco/ applied to a
# copy in build/revb. A patch that does not apply exactly fails the target. The copy is
# synthesized with the same script, for the equivalence check of revision B.
REVB ?= build/revb
REVB_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
REVB_TB_PATCHES := $(sort $(wildcard eco/tb/*.patch))
REVB_RTL_FILES := $(addprefix $(REVB)/,$(RTL_SOURCES))
REVB_SYNTH_INPUTS := flow/synth.tcl $(FLOW_SHARED) $(REVB_RTL_FILES)

.PHONY: revb-rtl revb-synth revb-cases
revb-rtl: $(REVB)/patched.stamp
revb-synth: $(REVB)/1_synth.v

$(REVB)/patched.stamp: $(RTL_SOURCES) tb/emip_tb.sv $(REVB_RTL_PATCHES) $(REVB_TB_PATCHES)
	rm -rf $(REVB)/rtl $(REVB)/tb
	mkdir -p $(REVB)/rtl $(REVB)/tb
	cp $(RTL_SOURCES) $(REVB)/rtl/
	cp tb/emip_tb.sv $(REVB)/tb/
	@for patch in $(REVB_RTL_PATCHES) $(REVB_TB_PATCHES); do \
		echo "applying $$patch"; \
		patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet \
			-p1 -d $(REVB) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

$(REVB)/1_synth.inputs: FORCE $(REVB)/patched.stamp
	$(call stamp,$(REVB_SYNTH_INPUTS),$(YOSYS_VERSION))

$(REVB)/1_synth.v $(REVB)/1_synth.keep &: $(REVB)/1_synth.inputs
	BUILD_DIR=$(abspath $(REVB)) RTL_FILES="$(abspath $(REVB_RTL_FILES))" \
		$(YOSYS) -q -l $(REVB)/logs/1_synth.log -c flow/synth.tcl

# A patch whose context no longer matches revision A must stop revb-rtl.
.PHONY: revb-rtl-case
revb-rtl-case:
	@mkdir -p $(REVB)
	@status=0; $(MAKE) --no-print-directory revb-rtl REVB=$(REVB)/stale_case \
		REVB_RTL_PATCHES=tests/cases/eco_stale_patch.patch REVB_TB_PATCHES= \
		> $(REVB)/stale_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ]; then echo "revb-rtl stopped at the stale patch, as it must"; \
	else echo "revb-rtl applied the stale patch, see $(REVB)/stale_case.log"; exit 1; fi

# The committed revision B cases must equal what the model writes for them.
revb-cases:
	$(PYTHON) model/gen_cases.py --revision B --check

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
