# ==============================================================================
# timing.mk   Clock, hold-buffer and cell checks of the layout
# ==============================================================================

TIMING_FLOW_DIR     ?= $(if $(BUILD_DIR),$(BUILD_DIR),build/flow)
TIMING_DIR          := build/checks-timing
TIMING_DB           ?= $(TIMING_FLOW_DIR)/final.odb
TIMING_REFERENCE_DB ?= $(TIMING_FLOW_DIR)/placed.odb
TIMING_TREE_DB      ?= $(TIMING_FLOW_DIR)/cts.odb
TIMING_SPEF_SS      ?=
TIMING_SPEF_FF      ?=
TIMING_CLOCK_RUNS   := SS-func SS-shift FF-func FF-shift

# Each session runs on one thread, and check-clocks and report-hold run two
# at a time.
TIMING_OPENROAD     := openroad -no_init -no_splash -threads 1 -exit
TIMING_CLOCK_LOGS   := $(foreach run,$(TIMING_CLOCK_RUNS),$(TIMING_DIR)/logs/check_clocks_$(run).log)
TIMING_HOLD_MODES   := func shift
TIMING_HOLD_LOGS    := $(foreach mode,$(TIMING_HOLD_MODES),$(TIMING_DIR)/logs/report_hold_$(mode).log)

.PHONY: check-clocks check-clocks-faults report-hold report-hold-faults check-cells check-cells-faults report-generation-copy timing-force

timing-force:

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-clocks:
	@mkdir -p $(TIMING_DIR)/logs
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 $(TIMING_CLOCK_LOGS) || status=1; \
	for log in $(TIMING_CLOCK_LOGS); do grep -v '^\[' $$log; echo; done; exit $$status

$(TIMING_DIR)/logs/check_clocks_%.log: timing-force
	@corner=$(word 1,$(subst -, ,$*)); mode=$(word 2,$(subst -, ,$*)); \
	CHECK_DB=$(TIMING_DB) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SPEF=$(TIMING_SPEF_$(word 1,$(subst -, ,$*))) \
	    $(TIMING_OPENROAD) checks/check_clocks.tcl > $@ 2>&1

report-hold:
	@mkdir -p $(TIMING_DIR)/logs
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j 2 $(TIMING_HOLD_LOGS) || status=1; \
	for log in $(TIMING_HOLD_LOGS); do grep -v '^\[' $$log; echo; done; exit $$status

$(TIMING_DIR)/logs/report_hold_%.log: timing-force
	@CHECK_DB=$(TIMING_DB) CHECK_REFERENCE_DB=$(TIMING_REFERENCE_DB) CHECK_SPEF=$(TIMING_SPEF_FF) CHECK_MODE=$* \
	    CHECK_HOLD_LIST=$(TIMING_DIR)/hold_buffers_$*.txt $(TIMING_OPENROAD) checks/report_hold_buffers.tcl > $@ 2>&1

check-cells:
	@mkdir -p $(TIMING_DIR)/logs
	@CHECK_DB=$(TIMING_DB) $(TIMING_OPENROAD) checks/check_cells.tcl > $(TIMING_DIR)/logs/check_cells.log 2>&1; \
	status=$$?; grep -v '^\[' $(TIMING_DIR)/logs/check_cells.log; exit $$status

# The routed paths of the generation copy at SS, against their window with
# the real clock arrivals. A report, with no limit of its own.
report-generation-copy:
	@mkdir -p $(TIMING_DIR)/logs
	@CHECK_DB=$(TIMING_DB) CHECK_SPEF=$(or $(TIMING_SPEF_SS),$(TIMING_FLOW_DIR)/final.spef) $(TIMING_OPENROAD) \
	    checks/report_generation_copy.tcl > $(TIMING_DIR)/logs/report_generation_copy.log 2>&1; \
	status=$$?; grep -v '^\[' $(TIMING_DIR)/logs/report_generation_copy.log; exit $$status

# ------------------------------------------------------------------------------
# Fault runs
# ------------------------------------------------------------------------------

# A fault run fails when its check passes a bad input, or when the log lacks
# one of the failures that the bad input was made for.
define timing_expect_failure
	@if $(2) > $(TIMING_DIR)/logs/$(1).log 2>&1; then \
	    echo "$(1): the check passed a bad input"; exit 1; fi
	@for pattern in $(3); do \
	    grep -q -e "$$pattern" $(TIMING_DIR)/logs/$(1).log || { echo "$(1): '$$pattern' not reported"; exit 1; }; done
	@grep -h -e '^FAIL' $(TIMING_DIR)/logs/$(1).log | sed 's/^/$(1): /'
endef

# A SPEF that annotates one net of the design
TIMING_ONE_NET_SPEF := $(TIMING_DIR)/faults/one_net.spef

check-clocks-faults:
	@mkdir -p $(TIMING_DIR)/logs $(TIMING_DIR)/faults
	CHECK_BASE_DB=$(TIMING_TREE_DB) CHECK_FAULT_DB=$(TIMING_DIR)/faults/clock_faults.odb \
	    $(TIMING_OPENROAD) tests/cases/clock_faults.tcl > $(TIMING_DIR)/logs/clock_faults.log 2>&1
	$(call timing_expect_failure,clocks_bad_corner,CHECK_CORNER=TT $(TIMING_OPENROAD) checks/check_clocks.tcl,'neither SS nor FF')
	$(call timing_expect_failure,clocks_missing_db,CHECK_DB=$(TIMING_DIR)/faults/missing.odb $(TIMING_OPENROAD) checks/check_clocks.tcl,'is missing')
	$(call timing_expect_failure,clocks_no_tree,CHECK_DB=$(TIMING_FLOW_DIR)/placed.odb $(TIMING_OPENROAD) checks/check_clocks.tcl,'no clock tree')
	@printf '*SPEF "IEEE 1481-1998"\n*DESIGN "lifford_ord"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n' > $(TIMING_ONE_NET_SPEF)
	@printf '*D_NET w_up 0\n*CONN\n*P w_up O\n*END\n' >> $(TIMING_ONE_NET_SPEF)
	$(call timing_expect_failure,clocks_one_net_spef,CHECK_DB=$(TIMING_FLOW_DIR)/placed.odb CHECK_SPEF=$(TIMING_ONE_NET_SPEF) $(TIMING_OPENROAD) checks/check_clocks.tcl,'without parasitics')
	$(call timing_expect_failure,clocks_planted,CHECK_DB=$(TIMING_DIR)/faults/clock_faults.odb $(TIMING_OPENROAD) checks/check_clocks.tcl,\
	    'fclk: insertion .* at u_ingress.in_data\[0\]_reg/CLK' 'fclk: skew .* and u_ingress.in_data\[0\]_reg/CLK' '^FAIL  slew' 'neither a sink nor a tree cell' 'on no clock tree' 'without exactly their own clock' 'cclk: no sink found')

# The table lines of the planted runs, one count for each cause
TIMING_HOLD_PLANTED := '^lclk and cclk  *500 ' '^SRAM pins  *600 ' '^scan chains  *700 ' \
    '^west inputs  *20 ' '^east inputs  *30 ' '^south inputs  *40 ' \
    '^west outputs  *50 ' '^east outputs  *60 ' '^south outputs  *70 ' \
    '^gated subtrees  *80 ' '^one subtree  *90 ' '^no timed path  *1 ' \
    'of the standard-cell area' 'are not buffers' 'on no timed path'

report-hold-faults:
	@mkdir -p $(TIMING_DIR)/logs $(TIMING_DIR)/faults
	CHECK_BASE_DB=$(TIMING_FLOW_DIR)/placed.odb CHECK_FAULT_DB=$(TIMING_DIR)/faults/hold_faults.odb \
	    $(TIMING_OPENROAD) tests/cases/hold_faults.tcl > $(TIMING_DIR)/logs/hold_faults.log 2>&1
	$(call timing_expect_failure,hold_missing_reference,CHECK_DB=$(TIMING_DIR)/faults/hold_faults.odb CHECK_REFERENCE_DB=$(TIMING_DIR)/faults/missing.odb \
	    $(TIMING_OPENROAD) checks/report_hold_buffers.tcl,'is missing')
	$(call timing_expect_failure,hold_planted,CHECK_DB=$(TIMING_DIR)/faults/hold_faults.odb CHECK_REFERENCE_DB=$(TIMING_REFERENCE_DB) \
	    CHECK_HOLD_LIST=$(TIMING_DIR)/faults/hold_buffers.txt $(TIMING_OPENROAD) checks/report_hold_buffers.tcl,$(TIMING_HOLD_PLANTED))
	$(call timing_expect_failure,hold_planted_shift,CHECK_DB=$(TIMING_DIR)/faults/hold_faults.odb CHECK_REFERENCE_DB=$(TIMING_REFERENCE_DB) \
	    CHECK_MODE=shift CHECK_HOLD_LIST=$(TIMING_DIR)/faults/hold_buffers_shift.txt $(TIMING_OPENROAD) checks/report_hold_buffers.tcl,$(TIMING_HOLD_PLANTED))
	$(call timing_expect_failure,hold_none,CHECK_DB=$(TIMING_FLOW_DIR)/placed.odb CHECK_REFERENCE_DB=$(TIMING_FLOW_DIR)/pdn.odb \
	    CHECK_HOLD_LIST=$(TIMING_DIR)/faults/hold_buffers_none.txt $(TIMING_OPENROAD) checks/report_hold_buffers.tcl,'no hold buffers')
	cp $(TIMING_DIR)/faults/hold_faults.odb $(TIMING_DIR)/faults/hold_reference.odb
	$(call timing_expect_failure,hold_wrong_reference,CHECK_DB=$(TIMING_DIR)/faults/hold_faults.odb CHECK_REFERENCE_DB=$(TIMING_DIR)/faults/hold_reference.odb \
	    CHECK_HOLD_LIST=$(TIMING_DIR)/faults/hold_buffers_wrong.txt $(TIMING_OPENROAD) checks/report_hold_buffers.tcl,'are in the reference')

check-cells-faults:
	@mkdir -p $(TIMING_DIR)/logs $(TIMING_DIR)/faults
	CHECK_BASE_DB=$(TIMING_FLOW_DIR)/placed.odb $(TIMING_OPENROAD) tests/cases/cell_faults.tcl > $(TIMING_DIR)/logs/cell_faults.log 2>&1
	$(call timing_expect_failure,cells_missing_db,CHECK_DB=$(TIMING_DIR)/faults/missing.odb $(TIMING_OPENROAD) checks/check_cells.tcl,'is missing')
	$(call timing_expect_failure,cells_sparse,CHECK_DB=$(TIMING_DIR)/faults/cells_sparse.odb $(TIMING_OPENROAD) checks/check_cells.tcl,'^FAIL  utilization')
	$(call timing_expect_failure,cells_dense,CHECK_DB=$(TIMING_DIR)/faults/cells_dense.odb $(TIMING_OPENROAD) checks/check_cells.tcl,\
	    '^FAIL  SLVT' '^FAIL  utilization' 'no known threshold voltage')
