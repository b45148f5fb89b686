# ==============================================================================
# Makefile   Implementation flow of lifford_ord
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/flow
RTL_FILES ?= $(wildcard rtl/*.sv)
THREADS   := 8

export FLOW_HOME BUILD_DIR RTL_FILES THREADS
export TMPDIR := /tmp

YOSYS    := yosys -q -l
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIME      = /usr/bin/time -f "$@ %e s %M kB" -a -o $(BUILD_DIR)/logs/runtime.txt
SDC      := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/sram.tcl
LAYOUT_SETTINGS := $(SETTINGS) flow/settings_layout.tcl

.PHONY: synth floorplan pdn place cts route eco finish views ir signoff model clean ci ci-function ci-flow \
        check-floorplan check-floorplan-faults check-floorplan-routed check-floorplan-routed-faults pin-order check-handoff check-handoff-faults

# Each stage after placement is reported in both modes at both corners.
stage_reports = $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD_DIR)/reports/$(1)_$(mode)_$(corner).txt))

synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
place:     $(BUILD_DIR)/reports/timing_func.txt $(BUILD_DIR)/reports/timing_shift.txt $(BUILD_DIR)/placed.png
cts:       $(call stage_reports,cts)
route:     $(call stage_reports,grouted) $(call stage_reports,routed)
eco:       $(call stage_reports,eco)
finish:    $(call stage_reports,final) $(BUILD_DIR)/final.png $(BUILD_DIR)/routed.png $(BUILD_DIR)/clock_tree.png

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that flow/stamp.sh rewrites only then.
STAMPS := $(BUILD_DIR)/stamps

INPUTS_synth     := $(RTL_FILES) flow/synth.tcl flow/clock_cells.v $(SETTINGS)
INPUTS_floorplan := flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS)
INPUTS_pdn       := flow/pdn.tcl $(SETTINGS)
INPUTS_place     := flow/place.tcl flow/scan_stitch.tcl flow/fanout_tree.tcl flow/constraints.tcl $(SDC) $(SETTINGS)
INPUTS_timing    := flow/timing.tcl flow/constraints.tcl $(SDC) $(SETTINGS)
INPUTS_image     := flow/layout_image.py
INPUTS_cts       := flow/cts.tcl flow/scan_reorder.tcl flow/scan_repair.tcl flow/cts_shift_hold.tcl flow/south_hold.tcl flow/clock_tree.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_groute    := flow/global_route.tcl flow/clock_tree.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_droute    := flow/detail_route.tcl $(LAYOUT_SETTINGS)
INPUTS_eco       := flow/eco.tcl flow/clock_tree.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_finish    := flow/finish.tcl flow/stream_gds.py $(LAYOUT_SETTINGS)
INPUTS_report    := flow/report.tcl flow/clock_tree.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_views     := flow/views.tcl flow/handoff_sdc.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_pins      := flow/pin_order.tcl $(SETTINGS)
INPUTS_ir        := flow/ir.tcl flow/constraints.tcl signoff/lifford_ord.toml signoff/lifford_ord.limits.toml $(SDC) $(SETTINGS)

$(STAMPS)/%.sha: FORCE
	@sh flow/stamp.sh $@ $(INPUTS_$*)

FORCE:

$(BUILD_DIR)/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(BUILD_DIR)/logs
	$(TIME) $(YOSYS) $(BUILD_DIR)/logs/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(STAMPS)/floorplan.sha
	$(TIME) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb $(STAMPS)/pdn.sha
	$(TIME) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/pdn.odb $(STAMPS)/place.sha
	$(TIME) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/place.log

$(BUILD_DIR)/reports/timing_%.txt: $(BUILD_DIR)/placed.odb $(STAMPS)/timing.sha
	MODE=$* $(TIME) $(OPENROAD) flow/timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/timing_$*.log

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS   := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeregfile_128x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb $(STAMPS)/image.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/placed.def \
	    -rd png_file=$@ -rd width=1200 -rd lefs="$(IMAGE_LEFS)"

# The functional repair comes first. The scan chains are then ordered along
# the clock tree, their links repaired, and hold is repaired in shift. The
# south outputs get their hold repair last, with the fast corner alone.
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/placed.odb $(STAMPS)/cts.sha
	$(TIME) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log
	$(TIME) $(OPENROAD) flow/scan_reorder.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan_reorder.log
	$(TIME) $(OPENROAD) flow/scan_repair.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan_repair.log
	$(TIME) $(OPENROAD) flow/cts_shift_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts_shift_hold.log
	MODE=func $(TIME) $(OPENROAD) flow/south_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/south_hold_func.log
	MODE=shift $(TIME) $(OPENROAD) flow/south_hold.tcl 2>&1 | tee $(BUILD_DIR)/logs/south_hold_shift.log

$(BUILD_DIR)/scan_chains_cts.txt: $(BUILD_DIR)/cts.odb ;

# Global routing stops on overflow, and detailed routing starts only from
# nearly met timing.
$(BUILD_DIR)/grouted.odb: $(BUILD_DIR)/cts.odb $(STAMPS)/groute.sha
	$(TIME) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/global_route.log

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/grouted.odb $(STAMPS)/droute.sha
	$(TIME) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/detail_route.log

$(BUILD_DIR)/routed.spef: $(BUILD_DIR)/routed.odb ;

# Vt swaps on the extracted routed design, which keep every wire. The
# functional pass comes first, then hold in shift.
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed.spef $(STAMPS)/eco.sha
	MODE=func $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_func.log
	MODE=shift $(TIME) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_shift.log

$(BUILD_DIR)/eco.spef: $(BUILD_DIR)/eco.odb ;

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco.odb $(STAMPS)/finish.sha
	$(TIME) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/logs/finish.log

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.gds ;

# Floorplan and clock-tree pictures of the final database, copied by hand to
# doc/images. KLayout draws them inside OpenROAD's Python, which reads the
# database, so Qt needs its offscreen platform.
PICTURE := openroad -python -no_splash -threads 1 -exit

$(BUILD_DIR)/routed.png: $(BUILD_DIR)/final.odb flow/routed_image.py
	QT_QPA_PLATFORM=offscreen $(TIME) $(PICTURE) flow/routed_image.py $< $@ 1200 2>&1 | tee $(BUILD_DIR)/logs/routed_image.log

$(BUILD_DIR)/clock_tree.png: $(BUILD_DIR)/final.odb flow/clock_tree_image.py flow/routed_image.py
	QT_QPA_PLATFORM=offscreen $(TIME) $(PICTURE) flow/clock_tree_image.py $< $@ 1200 2>&1 | tee $(BUILD_DIR)/logs/clock_tree_image.log

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.gds $(STAMPS)/image.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(BUILD_DIR)/final.def \
	    -rd png_file=$@ -rd width=1200 -rd lefs="$(IMAGE_LEFS)"

# ------------------------------------------------------------------------------
# Stage reports
# ------------------------------------------------------------------------------

# One session for each mode and corner, as sign-off times them
define stage_report_rule
$(BUILD_DIR)/reports/$(1)_%.txt: $(BUILD_DIR)/$(1).odb $(STAMPS)/report.sha
	STAGE=$(1) MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    $$(TIME) $$(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD_DIR)/logs/report_$(1)_$$*.log
endef
$(foreach stage,cts grouted routed eco final,$(eval $(call stage_report_rule,$(stage))))

# ------------------------------------------------------------------------------
# IR drop estimate
# ------------------------------------------------------------------------------

# Static drop of both rails on the final database, fed at the sign-off feed
# points. The target fails above the specification's limit, and its report is
# then removed so that the next make runs it again.
ir: $(BUILD_DIR)/reports/ir.txt

$(BUILD_DIR)/reports/ir.txt: $(BUILD_DIR)/final.odb $(STAMPS)/ir.sha
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	$(TIME) $(OPENROAD) flow/ir.tcl 2>&1 | tee $(BUILD_DIR)/logs/ir.log || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DIR := $(BUILD_DIR)/views
VIEWS    := $(addprefix $(VIEW_DIR)/lifford_ord,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib \
                _func.sdc _shift.sdc _pins.txt)

views: $(VIEWS)
pin-order: $(VIEW_DIR)/lifford_ord_pins.txt

$(VIEW_DIR)/lifford_ord.gds $(VIEW_DIR)/lifford_ord.v $(VIEW_DIR)/lifford_ord.spef: $(VIEW_DIR)/lifford_ord.%: $(BUILD_DIR)/final.%
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_DIR)/lifford_ord.lef: $(BUILD_DIR)/final.gds $(STAMPS)/views.sha
	VIEW=abstract $(TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_abstract.log

# One session for each corner
$(VIEW_DIR)/lifford_ord_%.lib: $(BUILD_DIR)/final.gds $(STAMPS)/views.sha
	VIEW=$* $(TIME) $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/views_$*.log

$(VIEW_DIR)/lifford_ord_%.sdc: $(BUILD_DIR)/final.gds $(STAMPS)/views.sha
	MODE=$* $(TIME) $(OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(BUILD_DIR)/logs/handoff_sdc_$*.log

$(VIEW_DIR)/lifford_ord_pins.txt: $(BUILD_DIR)/final.gds $(STAMPS)/pins.sha
	$(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(BUILD_DIR)/logs/pin_order.log

# The netlist, SPEF and SDC of each mode in plain OpenSTA, at SS and FF. The
# fault run adds a constraint on a missing port and must fail. Both read the
# views as they are and never start the flow, and a missing view fails.
HANDOFF_CHECK_DIR := build/checks-handoff
HANDOFF_STA       := sta -no_init -no_splash -threads 1 -exit checks/handoff_sta.tcl

check-handoff:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@status=0; for run in func-SS shift-SS func-FF shift-FF; do \
	    log=$(HANDOFF_CHECK_DIR)/handoff_sta_$$run.log; \
	    MODE=$${run%-*} CORNER=$${run#*-} $(HANDOFF_STA) > $$log 2>&1 || status=1; \
	    grep -E '^(ok|FAIL|worst|HANDOFF)' $$log; done; exit $$status

check-handoff-faults:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	cat $(VIEW_DIR)/lifford_ord_func.sdc tests/cases/handoff_missing_port.sdc > $(HANDOFF_CHECK_DIR)/missing_port.sdc
	@if MODE=func HANDOFF_SDC=$(HANDOFF_CHECK_DIR)/missing_port.sdc $(HANDOFF_STA) \
	    > $(HANDOFF_CHECK_DIR)/handoff_sta_faults.log 2>&1; then \
	    echo "check-handoff-faults: the check passed an SDC naming a missing port"; exit 1; fi
	@grep -q '^FAIL  SDC' $(HANDOFF_CHECK_DIR)/handoff_sta_faults.log || \
	    { echo "check-handoff-faults: the missing port was not reported"; exit 1; }
	@grep -E '^(FAIL|HANDOFF)' $(HANDOFF_CHECK_DIR)/handoff_sta_faults.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off run and the project's own checks on the final database,
# side by side, for each release. Every check runs, and the target fails when
# any of them fails.
SIGNOFF_OUT := build/signoff/full
SIGNOFF_OWN := check-scan check-xprop check-clocks report-hold check-cells report-generation-copy check-handoff check-floorplan-routed
SIGNOFF_JOBS := signoff-run $(addprefix signoff-own-,$(SIGNOFF_OWN))

.PHONY: signoff-run $(addprefix signoff-own-,$(SIGNOFF_OWN))

signoff: finish views
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_JOBS)) $(SIGNOFF_JOBS)

signoff-run:
	signoff run signoff/lifford_ord.toml --record -j $(THREADS) --out $(SIGNOFF_OUT) > $(BUILD_DIR)/logs/signoff.log 2>&1; \
	status=$$?; tail -40 $(BUILD_DIR)/logs/signoff.log; exit $$status

$(addprefix signoff-own-,$(SIGNOFF_OWN)): signoff-own-%:
	@$(MAKE) --no-print-directory $* TIMING_SPEF_SS=$(BUILD_DIR)/final.spef TIMING_SPEF_FF=$(BUILD_DIR)/final.spef \
	    > $(BUILD_DIR)/logs/$*.log 2>&1; \
	status=$$?; echo "== $*"; cat $(BUILD_DIR)/logs/$*.log; [ $$status -eq 0 ] || echo "$* FAILED"; exit $$status

# ------------------------------------------------------------------------------
# Other targets
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

include checks/checks.mk
include checks/timing.mk

check-floorplan: place
	openroad -no_init -no_splash -exit checks/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log

# The same check on a copy with planted faults must fail
check-floorplan-faults: place
	openroad -no_init -no_splash -exit tests/cases/floorplan_faults.tcl > $(BUILD_DIR)/logs/floorplan_faults.log 2>&1
	if CHECK_DB=$(BUILD_DIR)/faults/placed_faults.odb openroad -no_init -no_splash -exit checks/check_floorplan.tcl \
	    > $(BUILD_DIR)/logs/check_floorplan_faults.log 2>&1; then \
	    echo "check-floorplan-faults: the check passed a database with planted faults"; exit 1; fi
	grep -c '^FAIL' $(BUILD_DIR)/logs/check_floorplan_faults.log

# The same check on the final database, with the chains as the scan order left
# them (lockup latches included), and on a copy of it with planted faults
check-floorplan-routed: finish
	CHECK_DB=$(BUILD_DIR)/final.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains_cts.txt \
	    openroad -no_init -no_splash -exit checks/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan_routed.log

check-floorplan-routed-faults: finish
	openroad -no_init -no_splash -exit tests/cases/floorplan_routed_faults.tcl > $(BUILD_DIR)/logs/floorplan_routed_faults.log 2>&1
	if CHECK_DB=$(BUILD_DIR)/faults/final_faults.odb CHECK_CHAINS=$(BUILD_DIR)/scan_chains_cts.txt \
	    openroad -no_init -no_splash -exit checks/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_routed_faults.log 2>&1; then \
	    echo "check-floorplan-routed-faults: the check passed a database with planted faults"; exit 1; fi
	grep '^FAIL' $(BUILD_DIR)/logs/check_floorplan_routed_faults.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The bench and coverage run beside the flow, which ends at global placement.
# The mutants run in make signoff.
ci-function:
	signoff run signoff/lifford_ord.toml --only lock,design,bench,coverage -j 4 --out build/signoff/ci-function

ci-flow: check-floorplan check-floorplan-faults

ci:
	$(MAKE) -j 2 ci-function ci-flow
	signoff run signoff/lifford_ord.toml --early $(BUILD_DIR)/placed.odb -j 8 --out build/signoff/ci-early

clean:
	rm -rf $(BUILD_DIR)
