# Cowberry-EMIP build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: FORCE

YOSYS ?= yosys
# Yosys 0.69 runs opt_clean on a pool of threads, and one CI run stopped in synthesis
# with a segmentation fault: a worker thread failed a log_assert, and the error message
# recursed until the stack ran out (seen in a core dump once in 32 runs here). One
# thread gives the same netlist, byte for byte, in the same time (2 min 52 s).
export YOSYS_MAX_THREADS ?= 1
OPENROAD ?= openroad
PYTHON ?= python3

# Implementation flow
#
# Each stage runs one script and leaves its result in $(BUILD). A stage is rebuilt
# when the content of its inputs changes: the sha256 of every input is kept in a
# .inputs file beside the result, and that file is rewritten only when a sum differs.

BUILD ?= build/emip
THREADS ?= 4

# Global route may leave a few overflows to the detailed router (ROUTE_ALLOW_OVERFLOW=0
# stops the stage on any). Repair runs on the global route (grt_repair.tcl). The ECO on
# the routed database repairs locally (ECO_REPAIR=2, flow/eco_local.tcl): cells sized in
# place, buffers and hold delay cells beside the pins they serve, so that no old net is
# drawn on a new course. Its general repair on extracted parasitics (ECO_REPAIR=1) made
# run r15g worse: its reroute drew new nets across the bank pairs round their ends, up
# to 1 pF each, and setup went from -3.80 to -6.42 ns. ECO_REPAIR=0 keeps the routed
# database as it is, with its fill and connections only. With ECO_REPAIR=2 the touch-up
# and the last hold repair follow, each on the extraction of the reroute before it.
export ROUTE_ALLOW_OVERFLOW ?= 1
export ECO_REPAIR ?= 2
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
CTS_INPUTS := flow/cts.tcl flow/parasitics.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc flow/constraints/shift.sdc $(BUILD)/3_scan.odb
GRT_INPUTS := flow/grt.tcl flow/routing.tcl flow/bank_edges.tcl flow/parasitics.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/4_cts.odb
GRT_REPAIR_INPUTS := flow/grt_repair.tcl flow/clock_sinks.tcl flow/routing.tcl flow/parasitics.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_1_grt.odb
ANTENNA_INPUTS := flow/antenna.tcl flow/routing.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_1_repair.odb
ROUTE_INPUTS := flow/route.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_2_antenna.odb
ECO_INPUTS := flow/eco.tcl flow/eco_common.tcl flow/eco_local.tcl flow/shift_hold.tcl flow/constraints/shift.sdc flow/clock_sinks.tcl flow/eco_antenna.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_route.odb
TOUCHUP_INPUTS := flow/eco_touchup.tcl flow/eco_common.tcl flow/eco_local.tcl flow/shift_hold.tcl flow/constraints/shift.sdc flow/clock_sinks.tcl flow/eco_antenna.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_3_eco.odb
HOLD_INPUTS := flow/eco_hold.tcl flow/eco_common.tcl flow/eco_local.tcl flow/shift_hold.tcl flow/constraints/shift.sdc flow/eco_antenna.tcl flow/routing.tcl flow/parasitics.tcl flow/extract.tcl flow/layer_rc.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(BUILD)/5_4_touchup.odb
FINAL_INPUTS := flow/final.tcl flow/stream.py $(FLOW_SHARED) $(BUILD)/5_5_hold.odb

.PHONY: scan-replace spares scan cts grt grt-repair antenna route eco touchup hold final
scan-replace: $(BUILD)/2_scan.odb
spares: $(BUILD)/3_spares.odb
scan: $(BUILD)/3_scan.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
grt-repair: $(BUILD)/5_1_repair.odb
antenna: $(BUILD)/5_2_antenna.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
touchup: $(BUILD)/5_4_touchup.odb
hold: $(BUILD)/5_5_hold.odb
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

$(BUILD)/5_1_repair.inputs: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$(GRT_REPAIR_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_1_repair.odb: $(BUILD)/5_1_repair.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_1_repair.log flow/grt_repair.tcl

$(BUILD)/5_2_antenna.inputs: FORCE $(BUILD)/5_1_repair.odb
	$(call stamp,$(ANTENNA_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_2_antenna.odb: $(BUILD)/5_2_antenna.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_2_antenna.log flow/antenna.tcl

$(BUILD)/5_route.inputs: FORCE $(BUILD)/5_2_antenna.odb
	$(call stamp,$(ROUTE_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/5_route.odb: $(BUILD)/5_route.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_route.log flow/route.tcl

$(BUILD)/5_3_eco.inputs: FORCE $(BUILD)/5_route.odb
	$(call stamp,$(ECO_INPUTS),echo "$$($(OPENROAD_VERSION)) ECO_REPAIR=$(ECO_REPAIR)")

$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_3_eco.log flow/eco.tcl

$(BUILD)/5_4_touchup.inputs: FORCE $(BUILD)/5_3_eco.odb
	$(call stamp,$(TOUCHUP_INPUTS),echo "$$($(OPENROAD_VERSION)) ECO_REPAIR=$(ECO_REPAIR)")

$(BUILD)/5_4_touchup.odb: $(BUILD)/5_4_touchup.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_4_touchup.log flow/eco_touchup.tcl

$(BUILD)/5_5_hold.inputs: FORCE $(BUILD)/5_4_touchup.odb
	$(call stamp,$(HOLD_INPUTS),echo "$$($(OPENROAD_VERSION)) ECO_REPAIR=$(ECO_REPAIR)")

$(BUILD)/5_5_hold.odb: $(BUILD)/5_5_hold.inputs
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/logs/5_5_hold.log flow/eco_hold.tcl

$(BUILD)/6_final.inputs: FORCE $(BUILD)/5_5_hold.odb
	$(call stamp,$(FINAL_INPUTS),$(OPENROAD_VERSION))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(BUILD)/6_final.inputs
	FINAL_FROM=$(abspath $(BUILD))/5_5_hold.odb $(OPENROAD) -no_init -exit -threads $(THREADS) \
		-log $(BUILD)/logs/6_final.log flow/final.tcl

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

# Proofs of the mutant survivors
# Each proof reads rtl/ and a mutated copy under build/formal/rtl, which its patch in
# formal/mutants makes from the original and which takes the suffix _mutant. The task
# "case" of each proof reads the bad copy under build/formal/case instead, made by a
# patch in tests/cases, and must fail.
FORMAL := build/formal
PROOFS := sequencer_reads turn_value weight_read matrix_busy token_kill token_writes token_steps token_reads token_lane final_clean

# $(call mutant_copy,source,patch,module to rename or nothing)
define mutant_copy
	@mkdir -p $(@D)
	cp $(1) $@
	patch -s $@ $(2)
	$(if $(3),sed -i 's/^module $(3) /module $(3)_mutant /' $@)
endef

$(FORMAL)/rtl/emip_sequencer_30.v: rtl/emip_sequencer.v formal/mutants/30_turn_value.patch
	$(call mutant_copy,$<,formal/mutants/30_turn_value.patch,emip_sequencer)

$(FORMAL)/rtl/emip_sram_64x64_108.v: rtl/emip_sram_64x64.v formal/mutants/108_weight_read_enable.patch
	$(call mutant_copy,$<,formal/mutants/108_weight_read_enable.patch,emip_sram_64x64)

$(FORMAL)/rtl/emip_matrix_11.v: rtl/emip_matrix.v formal/mutants/11_matrix_busy.patch
	$(call mutant_copy,$<,formal/mutants/11_matrix_busy.patch,emip_matrix)

$(FORMAL)/rtl/emip_sequencer_92.v: rtl/emip_sequencer.v formal/mutants/92_token_kill.patch
	$(call mutant_copy,$<,formal/mutants/92_token_kill.patch,emip_sequencer)

$(FORMAL)/case/emip_sequencer_92.v: rtl/emip_sequencer.v tests/cases/proof_token_on_kill.patch
	$(call mutant_copy,$<,tests/cases/proof_token_on_kill.patch,emip_sequencer)

$(FORMAL)/case/emip_sequencer.v: rtl/emip_sequencer.v tests/cases/proof_late_weight_read.patch
	$(call mutant_copy,$<,tests/cases/proof_late_weight_read.patch,)

$(FORMAL)/case/emip_sequencer_30.v: rtl/emip_sequencer.v tests/cases/proof_history_address.patch
	$(call mutant_copy,$<,tests/cases/proof_history_address.patch,emip_sequencer)

$(FORMAL)/case/emip_sram_64x64_108.v: rtl/emip_sram_64x64.v tests/cases/proof_lost_weight_write.patch
	$(call mutant_copy,$<,tests/cases/proof_lost_weight_write.patch,emip_sram_64x64)

$(FORMAL)/case/emip_matrix_11.v: rtl/emip_matrix.v tests/cases/proof_swapped_write_groups.patch
	$(call mutant_copy,$<,tests/cases/proof_swapped_write_groups.patch,emip_matrix)

$(FORMAL)/rtl/emip_error_97.v: rtl/emip_error.v formal/mutants/97_final_clean.patch
	$(call mutant_copy,$<,formal/mutants/97_final_clean.patch,emip_error)

$(FORMAL)/case/emip_error_97.v: rtl/emip_error.v tests/cases/proof_stale_finish_coil.patch
	$(call mutant_copy,$<,tests/cases/proof_stale_finish_coil.patch,emip_error)

# The bank proof of mutant 92 puts the original matrix under the mutant's name, and its
# bad case one that initializes copy B.
$(FORMAL)/rtl/emip_matrix_92.v: rtl/emip_matrix.v
	@mkdir -p $(@D)
	sed 's/^module emip_matrix /module emip_matrix_mutant /' $< > $@

$(FORMAL)/case/emip_matrix_92.v: rtl/emip_matrix.v tests/cases/proof_init_wrong_copy.patch
	$(call mutant_copy,$<,tests/cases/proof_init_wrong_copy.patch,emip_matrix)

# The read-path and lane proofs of mutant 92 put the original vector banks, lane and gain
# unit under the mutant's names. The bad case of the step proof patches both sequencers.
$(FORMAL)/rtl/emip_lane_92.v: rtl/emip_lane.v
	@mkdir -p $(@D)
	sed 's/^module emip_lane /module emip_lane_mutant /' $< > $@

$(FORMAL)/rtl/emip_gain_92.v: rtl/emip_gain.v
	@mkdir -p $(@D)
	sed 's/^module emip_gain /module emip_gain_mutant /' $< > $@

$(FORMAL)/rtl/emip_vectors_92.v: rtl/emip_vectors.v
	@mkdir -p $(@D)
	sed 's/^module emip_vectors /module emip_vectors_mutant /' $< > $@

$(FORMAL)/case/emip_vectors_92.v: rtl/emip_vectors.v tests/cases/proof_vector_clock_short.patch
	$(call mutant_copy,$<,tests/cases/proof_vector_clock_short.patch,emip_vectors)

$(FORMAL)/case/emip_gain_92.v: rtl/emip_gain.v tests/cases/proof_kill_runs_reciprocal.patch
	$(call mutant_copy,$<,tests/cases/proof_kill_runs_reciprocal.patch,emip_gain)

$(FORMAL)/case/steps/emip_sequencer.v: rtl/emip_sequencer.v tests/cases/proof_late_count.patch
	$(call mutant_copy,$<,tests/cases/proof_late_count.patch,)

$(FORMAL)/case/steps/emip_sequencer_92.v: $(FORMAL)/case/steps/emip_sequencer.v formal/mutants/92_token_kill.patch
	$(call mutant_copy,$<,formal/mutants/92_token_kill.patch,emip_sequencer)

# W1 and every other macro of the weight banks stay original.
$(FORMAL)/rtl/emip_weights_108.v: rtl/emip_weights.v
	@mkdir -p $(@D)
	sed 's/^module emip_weights /module emip_weights_mutant /; s/emip_sram_64x64 u_wgt0/emip_sram_64x64_mutant u_wgt0/' $< > $@

# The pairs files depend on this Makefile too, because it holds their skip lists.
$(FORMAL)/turn_value_pairs.svh: formal/pairs.py rtl/emip_sequencer.v Makefile
	@mkdir -p $(@D)
	$(PYTHON) formal/pairs.py rtl/emip_sequencer.v --skip turn_value_q --outputs > $@

# Mutant 92 changes the controls of the lane, the gain unit and the bank writes, so
# the sequencer proof leaves those out.
TOKEN_KILL_SKIP := tok_valid,conj_q,diag_q,scale_enable_q,wb_load_q,wb_select_q,pi_add_q,pi_finish_q,align_re_q,align_im_q,matrix_re_q,matrix_im_q,group_re_q,group_im_q,hold_staged_q,scale_up_staged_q,pi_wide_seen_q,turn_start_q,turn_value_q,upper_conj_q,upper_diag_q,lane_enable,align,source_matrix,matrix_group,conj,diag,scale_enable,wb_load,wb_select,pi_add,pi_finish,vec_write_self,vec_write_other,mat_write_w,mat_write_s,gain_capture_u,gain_row_done,gain_hold,upper_conj,upper_diag

$(FORMAL)/token_kill_pairs.svh: formal/pairs.py rtl/emip_sequencer.v Makefile
	@mkdir -p $(@D)
	$(PYTHON) formal/pairs.py rtl/emip_sequencer.v --outputs --skip $(TOKEN_KILL_SKIP) > $@

$(FORMAL)/token_lane_pairs.svh: formal/pairs.py rtl/emip_sequencer.v Makefile
	@mkdir -p $(@D)
	$(PYTHON) formal/pairs.py rtl/emip_sequencer.v --outputs --skip $(TOKEN_KILL_SKIP) \
		--gold u_gold.u_sequencer --gate u_gate.u_sequencer > $@

$(FORMAL)/final_clean_pairs.svh: formal/pairs.py rtl/emip_error.v Makefile
	@mkdir -p $(@D)
	$(PYTHON) formal/pairs.py rtl/emip_error.v --skip final_clean_q --outputs > $@

$(FORMAL)/weight_read_pairs.svh: formal/pairs.py rtl/emip_weights.v rtl/emip_sram_64x64.v Makefile
	@mkdir -p $(@D)
	{ $(PYTHON) formal/pairs.py rtl/emip_weights.v --skip pass_word_q,host_data_q; \
	  for bank in u_wgt0 u_wgt1; do \
	    $(PYTHON) formal/pairs.py rtl/emip_sram_64x64.v --gold u_gold.$$bank --gate u_gate.$$bank --skip rdata_q; \
	  done; } > $@

PROOF_FILES_sequencer_reads := formal/sequencer_reads.sby formal/sequencer_reads.sv formal/sequencer_inputs.svh rtl/emip_sequencer.v
PROOF_FILES_turn_value := formal/turn_value.sby formal/turn_value.sv formal/sequencer_inputs.svh formal/sequencer_pair.svh $(FORMAL)/turn_value_pairs.svh \
	$(FORMAL)/rtl/emip_sequencer_30.v
PROOF_FILES_weight_read := formal/weight_read.sby formal/weight_read.sv $(FORMAL)/weight_read_pairs.svh \
	$(FORMAL)/rtl/emip_sram_64x64_108.v $(FORMAL)/rtl/emip_weights_108.v formal/models/sram_free.v \
	formal/models/free_values.v
PROOF_FILES_matrix_busy := formal/matrix_busy.sby formal/matrix_busy.sv $(FORMAL)/rtl/emip_matrix_11.v \
	formal/models/sram_free.v formal/models/free_values.v
PROOF_FILES_token_kill := formal/token_kill.sby formal/token_kill.sv formal/sequencer_inputs.svh formal/sequencer_pair.svh $(FORMAL)/token_kill_pairs.svh \
	$(FORMAL)/rtl/emip_sequencer_92.v
CASE_FILES_sequencer_reads := $(FORMAL)/case/emip_sequencer.v
CASE_FILES_turn_value := $(FORMAL)/case/emip_sequencer_30.v
CASE_FILES_weight_read := $(FORMAL)/case/emip_sram_64x64_108.v
CASE_FILES_matrix_busy := $(FORMAL)/case/emip_matrix_11.v
CASE_FILES_token_kill := $(FORMAL)/case/emip_sequencer_92.v

PROOF_FILES_token_writes := formal/token_writes.sby formal/token_writes.sv $(FORMAL)/token_kill_pairs.svh \
	$(FORMAL)/rtl/emip_sequencer_92.v $(FORMAL)/rtl/emip_matrix_92.v formal/models/sram_free.v \
	formal/models/free_values.v formal/models/clock_toggle.v
CASE_FILES_token_writes := $(FORMAL)/case/emip_matrix_92.v

PROOF_FILES_token_steps := formal/token_steps.sby formal/token_steps.sv formal/sequencer_inputs.svh formal/sequencer_pair.svh formal/token_steps.svh \
	$(FORMAL)/token_kill_pairs.svh $(FORMAL)/rtl/emip_sequencer_92.v
CASE_FILES_token_steps := $(FORMAL)/case/steps/emip_sequencer.v $(FORMAL)/case/steps/emip_sequencer_92.v

PROOF_FILES_token_reads := formal/token_reads.sby formal/token_reads.sv formal/token_reads_copy.svh \
	formal/token_facts.svh formal/token_steps.svh $(FORMAL)/token_lane_pairs.svh \
	$(FORMAL)/rtl/emip_sequencer_92.v $(FORMAL)/rtl/emip_vectors_92.v formal/models/sram_read_free.v \
	formal/models/free_values.v formal/models/clock_toggle.v
CASE_FILES_token_reads := $(FORMAL)/case/emip_vectors_92.v

PROOF_FILES_token_lane := formal/token_lane.sby formal/token_lane.sv formal/token_lane_copy.svh \
	formal/token_facts.svh formal/token_steps.svh $(FORMAL)/token_lane_pairs.svh \
	$(FORMAL)/rtl/emip_sequencer_92.v $(FORMAL)/rtl/emip_lane_92.v $(FORMAL)/rtl/emip_gain_92.v \
	formal/models/cmul_free.v formal/models/arith_free.v formal/models/free_values.v \
	formal/models/clock_toggle.v
CASE_FILES_token_lane := $(FORMAL)/case/emip_gain_92.v

PROOF_FILES_final_clean := formal/final_clean.sby formal/final_clean.sv $(FORMAL)/final_clean_pairs.svh \
	$(FORMAL)/rtl/emip_error_97.v formal/models/arith_free.v formal/models/free_values.v formal/models/clock_toggle.v
CASE_FILES_final_clean := $(FORMAL)/case/emip_error_97.v

# A proof passes only on PASS: FAIL, UNKNOWN, ERROR and TIMEOUT all stop make.
$(FORMAL)/%/proof.status: $$(PROOF_FILES_$$*)
	cd formal && sby -f -d ../$(FORMAL)/$*/proof $*.sby proof > /dev/null || true
	@status=$$(cat $(FORMAL)/$*/proof/status 2>/dev/null | cut -d' ' -f1); \
	grep -h "summary: \(Elapsed clock\|engine_\|successful\|failed\)" $(FORMAL)/$*/proof/logfile.txt 2>/dev/null | sed 's/^SBY [0-9:]* //'; \
	if [ "$$status" = PASS ]; then echo "$*: PASS"; echo PASS > $@; \
	else echo "$*: $${status:-no status}, see $(FORMAL)/$*/proof/logfile.txt"; exit 1; fi

.PHONY: proofs proof-cases proof-reach
proofs: $(foreach proof,$(PROOFS),$(FORMAL)/$(proof)/proof.status)

# Each proof on its bad copy, where it must end in FAIL
proof-cases: $(foreach proof,$(PROOFS),$(PROOF_FILES_$(proof)) $(CASE_FILES_$(proof)))
	@failed=0; for proof in $(PROOFS); do \
		( cd formal && sby -f -d ../$(FORMAL)/$$proof/case $$proof.sby case > /dev/null ); \
		status=$$(cut -d' ' -f1 $(FORMAL)/$$proof/case/status 2>/dev/null); \
		if [ "$$status" = FAIL ]; then echo "$$proof failed its bad case, as it must"; \
		else echo "$$proof gave $${status:-no status} on its bad case"; failed=1; fi; \
	done; exit $$failed

# The bank writes of mutant 92 alone, the longest proof (about 11 min): the proof, which
# must end in PASS, and its bad case, which must end in FAIL
.PHONY: proof-token-writes
proof-token-writes: $(PROOF_FILES_token_writes) $(CASE_FILES_token_writes)
	@failed=0; for task in proof case; do \
		( cd formal && sby -f -d ../$(FORMAL)/token_writes/$$task token_writes.sby $$task > /dev/null ); \
		status=$$(cut -d' ' -f1 $(FORMAL)/token_writes/$$task/status 2>/dev/null); \
		grep -h "summary: Elapsed clock" $(FORMAL)/token_writes/$$task/logfile.txt 2>/dev/null | sed 's/^SBY [0-9:]* //'; \
		echo "token_writes $$task: $${status:-no status}"; \
		if [ "$$task" = proof ] && [ "$$status" != PASS ]; then failed=1; fi; \
		if [ "$$task" = case ] && [ "$$status" != FAIL ]; then failed=1; fi; \
	done; exit $$failed

# The cycles in which the weight and matrix proofs compare words, reached by a trace at
# a watched address and with words other than zero. The same covers on the macro model
# whose free values read_slang ties to zero must fail.
proof-reach: $(PROOF_FILES_weight_read) $(PROOF_FILES_matrix_busy) tests/cases/proof_tied_free_values.v
	@failed=0; for proof in weight_read matrix_busy; do \
		for task in reach reach_tied; do \
			( cd formal && sby -f -d ../$(FORMAL)/$$proof/$$task $$proof.sby $$task > /dev/null ); \
			status=$$(cut -d' ' -f1 $(FORMAL)/$$proof/$$task/status 2>/dev/null); \
			grep -h "summary: Elapsed clock" $(FORMAL)/$$proof/$$task/logfile.txt 2>/dev/null | sed 's/^SBY [0-9:]* //'; \
			echo "$$proof $$task: $${status:-no status} on its cover statements"; \
			if [ "$$task" = reach ] && [ "$$status" != PASS ]; then failed=1; fi; \
			if [ "$$task" = reach_tied ] && [ "$$status" != FAIL ]; then failed=1; fi; \
		done; \
	done; exit $$failed

# Token sweep of mutant 92: a step abandoned by an echo sample or a restart at every
# cycle of the abandonable window, then whole steps and predictions, on the original
# RTL and on the mutated copy side by side with every output compared
.PHONY: token-sweep token-sweep-case
token-sweep:
	scripts/token_sweep.sh formal/mutants/92_token_kill.patch build/token_sweep

# The sweep on a copy that also swaps the matrix copies on an abandon, where it must fail
token-sweep-case:
	@scripts/token_sweep.sh tests/cases/token_sweep_swapped_copy.patch build/token_sweep_case \
		+first=200 +last=400 +stride=100; \
	status=$$?; if [ $$status -eq 1 ]; then echo "token_sweep failed the bad case, as it must"; \
	else echo "token_sweep gave status $$status on the bad case"; exit 1; fi

# A metal-only ECO on revision A's final database, from spare cells. Revision A's database
# is an input by content, so this target never rebuilds revision A.
REVISION_A ?= build/emip
REVB_INPUTS := flow/eco_revb.tcl flow/routing.tcl flow/extract.tcl $(FLOW_SHARED) flow/constraints/func.sdc $(REVISION_A)/6_final.odb
REVB_ANTENNA_INPUTS := flow/eco_revb_antenna.tcl flow/routing.tcl $(FLOW_SHARED) $(REVB)/5_3_eco.odb $(REVISION_A)/6_final.odb
REVB_FINAL_INPUTS := flow/final.tcl flow/stream.py $(FLOW_SHARED) $(REVB)/5_4_antenna.odb

.PHONY: revb
revb: $(REVB)/6_final.gds

$(REVB)/5_3_eco.inputs: FORCE
	@test -f $(REVISION_A)/6_final.odb || { echo "no revision A database $(REVISION_A)/6_final.odb"; exit 1; }
	$(call stamp,$(REVB_INPUTS),$(OPENROAD_VERSION))

$(REVB)/5_3_eco.odb $(REVB)/eco_revb.rpt &: $(REVB)/5_3_eco.inputs
	BUILD_DIR=$(abspath $(REVB)) REVISION_A_DIR=$(abspath $(REVISION_A)) $(OPENROAD) -no_init -exit \
		-threads $(THREADS) -log $(REVB)/logs/5_3_eco.log flow/eco_revb.tcl

# Nets that the ECO wired again without a logical change and that then break the antenna
# rule go back to revision A's wiring, in a session of their own (eco_revb_antenna.tcl).
$(REVB)/5_4_antenna.inputs: FORCE $(REVB)/5_3_eco.odb
	$(call stamp,$(REVB_ANTENNA_INPUTS),$(OPENROAD_VERSION))

$(REVB)/5_4_antenna.odb: $(REVB)/5_4_antenna.inputs
	BUILD_DIR=$(abspath $(REVB)) REVISION_A_DIR=$(abspath $(REVISION_A)) $(OPENROAD) -no_init -exit \
		-threads $(THREADS) -log $(REVB)/logs/5_4_antenna.log flow/eco_revb_antenna.tcl

$(REVB)/6_final.inputs: FORCE $(REVB)/5_4_antenna.odb
	$(call stamp,$(REVB_FINAL_INPUTS),$(OPENROAD_VERSION))

$(REVB)/6_final.odb $(REVB)/6_final.def $(REVB)/6_final.v $(REVB)/6_final.gds &: $(REVB)/6_final.inputs
	BUILD_DIR=$(abspath $(REVB)) FINAL_FROM=$(abspath $(REVB))/5_4_antenna.odb $(OPENROAD) -no_init -exit \
		-threads $(THREADS) -log $(REVB)/logs/6_final.log flow/final.tcl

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
# Revision A's whole run reads build/emip (signoff/emip.toml), then its own checks follow.
# Revision B is then built by the ECO on that database and signed off on its own
# (signoff/emip_revb.toml), with the checks of the base layers and the spares.
# Each revision's hand-off views are built and checked too, since the views' bad cases
# read revision A's views (a clean checkout has none before). The own checks run with -k,
# so that one that fails does not keep the rest from running; the target still fails if
# any of them does.
.PHONY: signoff signoff-a signoff-b
signoff: signoff-a signoff-b

signoff-a: $(BUILD)/6_final.gds $(BUILD)/6_final.odb
	@test "$(abspath $(BUILD))" = "$(abspath build/emip)" || { echo "signoff reads build/emip; run it with BUILD=build/emip"; exit 1; }
	@failed=0; \
	signoff run signoff/emip.toml -j $(THREADS) --out build/signoff/emip || failed=1; \
	scripts/fourstate.sh build/fourstate || failed=1; \
	$(MAKE) --no-print-directory views || failed=1; \
	$(MAKE) --no-print-directory -k checks check-cases check-views compare-views || failed=1; \
	exit $$failed

signoff-b: $(BUILD)/6_final.odb
	@failed=0; \
	$(MAKE) --no-print-directory revb-synth revb || exit 1; \
	signoff run signoff/emip_revb.toml -j $(THREADS) --out build/signoff/emip_revb || failed=1; \
	$(MAKE) --no-print-directory -k checks-revb check-cases-revb || failed=1; \
	$(MAKE) --no-print-directory REVISION=B views || failed=1; \
	$(MAKE) --no-print-directory -k REVISION=B check-views compare-views || failed=1; \
	exit $$failed
