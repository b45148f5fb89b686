# ==============================================================================
# eco.mk   Release 1.1 ECO on the release 1.0 database
# ==============================================================================

ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_FLOW     := $(ECO_DIR)/flow
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
ECO_TIME      = /usr/bin/time -f "$@ %e s %M kB" -a -o $(ECO_FLOW)/logs/runtime.txt

.PHONY: eco-src eco-synth eco-layout eco-views eco-signoff eco-ci-function

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The release 1.0 sources are copied and patched, and the copy's design
# description names the copy.
eco-src: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(wildcard rtl/*.sv rtl/models/*.sv tb/*) design.json $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json > $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

eco-synth: $(ECO_DIR)/synth/synth.v

$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/design.json flow/synth.tcl flow/clock_cells.v $(SETTINGS)
	@mkdir -p $(ECO_DIR)/synth/logs
	BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(wildcard $(ECO_SRC)/rtl/*.sv)" \
	    yosys -q -l $(ECO_DIR)/synth/logs/synth.log -c flow/synth.tcl

# ------------------------------------------------------------------------------
# ECO on the release 1.0 database
# ------------------------------------------------------------------------------

# Stages are redone when their scripts' content changes, as in the flow, and
# when the stage before them is newer.
ECO_STAMPS := $(ECO_DIR)/stamps

INPUTS_eco_netlist := eco/cone_extract.py eco/registers.txt eco/eco_netlist.tcl $(SETTINGS)
INPUTS_eco_place   := eco/eco_place.tcl $(SETTINGS)
INPUTS_eco_repair  := eco/eco_repair.tcl flow/constraints.tcl $(SDC) $(LAYOUT_SETTINGS)
INPUTS_eco_fill    := eco/eco_fill.tcl $(SETTINGS)
INPUTS_eco_route   := eco/eco_route.tcl eco/eco_route.py flow/global_route.tcl flow/detail_route.tcl $(LAYOUT_SETTINGS)
INPUTS_eco_reroute := eco/eco_reroute.tcl eco/eco_reroute_round.tcl eco/eco_reroute.py eco/eco_route.py \
                      $(LAYOUT_SETTINGS)
INPUTS_eco_finish  := $(INPUTS_finish)

$(ECO_STAMPS)/%.sha: FORCE
	@sh flow/stamp.sh $@ $(INPUTS_$*)

$(ECO_DIR)/cones.txt: $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/final.gds $(ECO_STAMPS)/eco_netlist.sha
	python3 eco/cone_extract.py $(ECO_DIR)/synth/synth.v $(BUILD_DIR)/final.v eco/registers.txt $@

ECO_ENV := ECO_FLOW=$(ECO_FLOW) ECO_START=$(BUILD_DIR)/final.odb ECO_CONES=$(ECO_DIR)/cones.txt \
           ECO_CHAINS=$(BUILD_DIR)/scan_chains_cts.txt

$(ECO_FLOW)/eco_netlist.odb: $(ECO_DIR)/cones.txt
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(ECO_ENV) $(ECO_TIME) $(ECO_OPENROAD) eco/eco_netlist.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_netlist.log

$(ECO_FLOW)/scan_chains_cts.txt: $(ECO_FLOW)/eco_netlist.odb ;

$(ECO_FLOW)/eco_placed.odb: $(ECO_FLOW)/eco_netlist.odb $(ECO_STAMPS)/eco_place.sha
	$(ECO_ENV) $(ECO_TIME) $(ECO_OPENROAD) eco/eco_place.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_place.log

# Hold of the new paths in func, then of the new scan links in shift
$(ECO_FLOW)/eco_repaired_shift.odb: $(ECO_FLOW)/eco_placed.odb $(ECO_STAMPS)/eco_repair.sha
	MODE=func $(ECO_ENV) $(ECO_TIME) $(ECO_OPENROAD) eco/eco_repair.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_repair_func.log
	MODE=shift $(ECO_ENV) $(ECO_TIME) $(ECO_OPENROAD) eco/eco_repair.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_repair_shift.log

$(ECO_FLOW)/eco_filled.odb: $(ECO_FLOW)/eco_repaired_shift.odb $(ECO_STAMPS)/eco_fill.sha
	$(ECO_ENV) $(ECO_TIME) $(ECO_OPENROAD) eco/eco_fill.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_fill.log

# Only the nets whose pins changed are routed; every other wire is held.
$(ECO_FLOW)/eco_routed.odb: $(ECO_FLOW)/eco_filled.odb $(ECO_STAMPS)/eco_route.sha
	ECO_IN=$(ECO_FLOW)/eco_filled.odb ECO_OUT=$@ ECO_NETS=$(ECO_FLOW)/nets_route.txt ECO_CELLS=$(ECO_FLOW)/cells_placed.txt \
	    $(ECO_TIME) $(ECO_OPENROAD) eco/eco_route.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_route.log

# The routed nets are repaired against the held nets around them, which the
# router then sees with every rule.
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco_routed.odb $(ECO_STAMPS)/eco_reroute.sha
	ECO_IN=$(ECO_FLOW)/eco_routed.odb ECO_OUT=$@ ECO_NETS=$(ECO_FLOW)/eco_routed_route/nets.txt \
	    ECO_SCRATCH=$(ECO_FLOW)/eco_routed_route/routed.odb \
	    $(ECO_TIME) $(ECO_OPENROAD) eco/eco_reroute.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_reroute.log

# The release 1.0 finish on the ECO's database: fill of the gaps left, the
# final checks, database, netlist, parasitics and GDS
$(ECO_FLOW)/final.gds: $(ECO_FLOW)/eco.odb $(ECO_STAMPS)/eco_finish.sha
	BUILD_DIR=$(ECO_FLOW) $(ECO_TIME) $(ECO_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/finish.log

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.gds ;

# ------------------------------------------------------------------------------
# Reports and views of the ECO's database
# ------------------------------------------------------------------------------

ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_FLOW)/reports/final_$(mode)_$(corner).txt))
ECO_VIEWS   := $(addprefix $(ECO_FLOW)/views/lifford_ord,.gds .v .spef .lef _slow.lib _typical.lib _fast.lib \
                   _func.sdc _shift.sdc _pins.txt)

eco-layout: $(ECO_FLOW)/final.gds $(ECO_REPORTS) $(ECO_FLOW)/final.png $(ECO_FLOW)/eco_change.png
eco-views: $(ECO_VIEWS)

$(ECO_FLOW)/reports/final_%.txt: $(ECO_FLOW)/final.gds $(STAMPS)/report.sha
	BUILD_DIR=$(ECO_FLOW) STAGE=final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	    $(ECO_TIME) $(ECO_OPENROAD) flow/report.tcl 2>&1 | tee $(ECO_FLOW)/logs/report_final_$*.log

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.gds $(STAMPS)/image.sha
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/layout_image.py -rd def_file=$(ECO_FLOW)/final.def \
	    -rd png_file=$@ -rd width=1200 -rd lefs="$(IMAGE_LEFS)"

# The change on the final database: added cells and the wires that differ
# from release 1.0's (doc/images/eco_1.1_change.png is a copy)
$(ECO_FLOW)/eco_change.png: $(ECO_FLOW)/final.gds eco/eco_image.py flow/routed_image.py eco/eco_route.py
	QT_QPA_PLATFORM=offscreen $(ECO_TIME) openroad -python -no_splash -threads 1 -exit eco/eco_image.py \
	    $(BUILD_DIR)/final.odb $(ECO_FLOW)/final.odb $(ECO_FLOW)/cells_added.txt $@ 1200 2>&1 | tee $(ECO_FLOW)/logs/eco_image.log

$(ECO_FLOW)/views/lifford_ord.gds $(ECO_FLOW)/views/lifford_ord.v $(ECO_FLOW)/views/lifford_ord.spef: $(ECO_FLOW)/views/lifford_ord.%: $(ECO_FLOW)/final.%
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_FLOW)/views/lifford_ord.lef: $(ECO_FLOW)/final.gds $(STAMPS)/views.sha
	BUILD_DIR=$(ECO_FLOW) VIEW=abstract $(ECO_TIME) $(ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/views_abstract.log

$(ECO_FLOW)/views/lifford_ord_%.lib: $(ECO_FLOW)/final.gds $(STAMPS)/views.sha
	BUILD_DIR=$(ECO_FLOW) VIEW=$* $(ECO_TIME) $(ECO_OPENROAD) flow/views.tcl 2>&1 | tee $(ECO_FLOW)/logs/views_$*.log

$(ECO_FLOW)/views/lifford_ord_%.sdc: $(ECO_FLOW)/final.gds $(STAMPS)/views.sha
	BUILD_DIR=$(ECO_FLOW) MODE=$* $(ECO_TIME) $(ECO_OPENROAD) flow/handoff_sdc.tcl 2>&1 | tee $(ECO_FLOW)/logs/handoff_sdc_$*.log

$(ECO_FLOW)/views/lifford_ord_pins.txt: $(ECO_FLOW)/final.gds $(STAMPS)/pins.sha
	BUILD_DIR=$(ECO_FLOW) $(ECO_OPENROAD) flow/pin_order.tcl 2>&1 | tee $(ECO_FLOW)/logs/pin_order.log

# ------------------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------------------

# The ECO's whole sign-off run and the project's checks on its database, with
# the ECO's own chain list, patched RTL and views. The checks are called with
# their inputs named, so that no stage of release 1.0 is remade for them.
ECO_SIGNOFF_OUT := build/signoff/eco
ECO_OWN         := check-scan check-xprop check-clocks report-hold check-cells check-handoff
ECO_JOBS        := eco-signoff-run $(addprefix eco-own-,$(ECO_OWN)) eco-own-check-floorplan-routed
ECO_CHECK_VARS  := CHECKS_DIR=$(ECO_DIR)/checks SCAN_NETLIST=$(ECO_FLOW)/final.v \
                   SCAN_CHAINS=$(ECO_FLOW)/scan_chains_cts.txt XPROP_RTL=$(ECO_SRC)/rtl \
                   TIMING_DIR=$(ECO_DIR)/checks-timing TIMING_DB=$(ECO_FLOW)/final.odb \
                   TIMING_REFERENCE_DB=$(BUILD_DIR)/placed.odb TIMING_TREE_DB=$(BUILD_DIR)/cts.odb \
                   TIMING_SPEF_SS=$(ECO_FLOW)/final.spef TIMING_SPEF_FF=$(ECO_FLOW)/final.spef \
                   HANDOFF_CHECK_DIR=$(ECO_DIR)/checks-handoff

.PHONY: eco-signoff-run $(addprefix eco-own-,$(ECO_OWN)) eco-own-check-floorplan-routed

eco-signoff: eco-layout eco-views
	$(MAKE) --no-print-directory -k -j $(words $(ECO_JOBS)) $(ECO_JOBS)

eco-signoff-run:
	@mkdir -p $(ECO_FLOW)/logs
	signoff run eco/lifford_ord_eco.toml --record -j $(THREADS) --out $(ECO_SIGNOFF_OUT) > $(ECO_FLOW)/logs/signoff.log 2>&1; \
	status=$$?; tail -40 $(ECO_FLOW)/logs/signoff.log; exit $$status

$(addprefix eco-own-,$(ECO_OWN)): eco-own-%:
	@HANDOFF_DIR=$(ECO_FLOW)/views $(MAKE) --no-print-directory $* $(ECO_CHECK_VARS) > $(ECO_FLOW)/logs/$*.log 2>&1; \
	status=$$?; echo "== eco $*"; cat $(ECO_FLOW)/logs/$*.log; [ $$status -eq 0 ] || echo "eco $* FAILED"; exit $$status

eco-own-check-floorplan-routed:
	@CHECK_DB=$(ECO_FLOW)/final.odb CHECK_CHAINS=$(ECO_FLOW)/scan_chains_cts.txt \
	    openroad -no_init -no_splash -exit checks/check_floorplan.tcl > $(ECO_FLOW)/logs/check_floorplan_routed.log 2>&1; \
	status=$$?; echo "== eco check-floorplan-routed"; cat $(ECO_FLOW)/logs/check_floorplan_routed.log; \
	[ $$status -eq 0 ] || echo "eco check-floorplan-routed FAILED"; exit $$status

# ------------------------------------------------------------------------------
# Continuous integration of the ECO's function
# ------------------------------------------------------------------------------

# The ECO's mutants took 52 min in CI beside its other checks, and run in the
# ECO's whole sign-off (make eco-signoff and make signoff) instead.
eco-ci-function: $(ECO_DIR)/design.json
	signoff run eco/lifford_ord_eco.toml --only lock,design,bench,coverage -j 4 --out build/signoff/eco-ci-function
