# ==============================================================================
# checks.mk   Scan shift and four-state reset checks
# ==============================================================================

CHECKS_DIR   := build/checks
SCAN_NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CHAINS  ?= $(BUILD_DIR)/scan_chains_cts.txt
XPROP_RTL    ?= rtl

.PHONY: check-scan check-scan-faults check-xprop check-xprop-faults

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# Netlist of a database of the flow, such as build/checks/placed.v
$(CHECKS_DIR)/%.v: $(BUILD_DIR)/%.odb
	@mkdir -p $(CHECKS_DIR)
	DATABASE=$< NETLIST=$@ openroad -no_init -no_splash -threads 2 -exit checks/scan_shift/write_netlist.tcl

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	checks/scan_shift/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan

# Each broken copy must fail on the chain that it breaks, in the column that
# shows the fault: mismatches (5), unknown bits (6) or flop errors (7).
SCAN_FAULTS := scan_cut:3:6 scan_cross:10:5 scan_cross:20:5 scan_order:31:7

check-scan-faults: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_faults
	if checks/scan_shift/scan_shift.sh $(SCAN_NETLIST) tests/cases/scan_chains_bad.txt \
	    $(CHECKS_DIR)/scan_faults/bad_list > $(CHECKS_DIR)/scan_faults/bad_list.log 2>&1; then \
	    echo "check-scan-faults: a bad chain list passed"; exit 1; \
	fi
	@echo "== bad_list"
	cat $(CHECKS_DIR)/scan_faults/bad_list.log
	grep -q "unparsed line" $(CHECKS_DIR)/scan_faults/bad_list.log
	tclsh tests/cases/scan_shift_faults.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_faults
	for fault in scan_cut scan_cross scan_order; do \
	    if checks/scan_shift/scan_shift.sh $(CHECKS_DIR)/scan_faults/$$fault.v $(SCAN_CHAINS) \
	        $(CHECKS_DIR)/scan_faults/$$fault > $(CHECKS_DIR)/scan_faults/$$fault.log 2>&1; then \
	        echo "check-scan-faults: $$fault passed"; exit 1; \
	    fi; \
	    echo "== $$fault"; \
	    awk 'NF == 7 && $$1 ~ /^[0-9]+$$/ && $$5 + $$6 + $$7 == 0 {next} {print}' $(CHECKS_DIR)/scan_faults/$$fault.log; \
	done
	for expected in $(SCAN_FAULTS); do \
	    IFS=: read -r fault chain column <<< "$$expected"; \
	    awk -v chain=$$chain -v column=$$column 'NF == 7 && $$1 == chain && $$column > 0 {found = 1} END {exit !found}' \
	        $(CHECKS_DIR)/scan_faults/$$fault.log \
	        || { echo "check-scan-faults: $$fault failed, but not on chain $$chain"; exit 1; }; \
	done
	@echo "check-scan-faults: the bad list and every broken netlist failed"

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

check-xprop:
	checks/xprop/xprop.sh $(XPROP_RTL) $(CHECKS_DIR)/xprop

# Each RTL copy must fail on the port behind its removed reset
XPROP_FAULTS := output_stage_reset:e_req_valid bvalid_reset:s_bvalid

check-xprop-faults:
	tclsh tests/cases/xprop_faults.tcl rtl $(CHECKS_DIR)/xprop_faults
	for expected in $(XPROP_FAULTS); do \
	    IFS=: read -r fault port <<< "$$expected"; \
	    copy=$(CHECKS_DIR)/xprop_faults/$$fault; \
	    if checks/xprop/xprop.sh $$copy/rtl $$copy > $$copy/xprop.log 2>&1; then \
	        echo "check-xprop-faults: $$fault passed"; exit 1; \
	    fi; \
	    echo "== $$fault"; \
	    awk '/^== / || /^case/ || /^output/ || $$5 > 0 || /XPROP/' $$copy/xprop.log; \
	    awk -v port=$$port '$$1 == port && $$5 > 0 {found = 1} END {exit !found}' $$copy/xprop.log \
	        || { echo "check-xprop-faults: $$fault failed, but $$port stayed known"; exit 1; }; \
	done
	@echo "check-xprop-faults: every RTL copy failed on its port"
