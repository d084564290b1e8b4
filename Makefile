# ============================================================================
# Makefile : prs_top build, flow stages and checks
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
SIGNOFF   ?= signoff

.PHONY: all
all: place

# ============================================================================
# Flow
# ============================================================================

RUN       ?= base
RUN_DIR    = build/flow/$(RUN)
RESULTS    = $(RUN_DIR)/results
REPORTS    = $(RUN_DIR)/reports
STAMPS     = $(RUN_DIR)/stamps
NUM_CORES  = 8

# The platform overwrites the design's DONT_USE_CELLS, so the list is given
# on the command line. ORFS runs serially, since its stage rules race under
# a parallel make. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(RUN_DIR) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(REPORTS) \
  LOG_DIR=$(CURDIR)/$(RUN_DIR)/logs \
  OBJECTS_DIR=$(CURDIR)/$(RUN_DIR)/objects \
  PRS_RTL_DIR=$(CURDIR)/$(RUN_DIR)/rtl \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)"

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes: its scripts and
# its own section of flow/config.mk. Removing its first result makes ORFS
# rebuild it and every later stage. Synthesis reads a copy of rtl/ taken
# then, so that edits during a run do not restart it.
SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) flow/synth.tcl flow/synth_macros.tcl flow/prs_top.sdc \
                   $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = flow/outline.tcl flow/scan_replace.tcl flow/floorplan.tcl \
                   flow/pin_order.txt flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     = flow/place_post.tcl flow/clock_gates.tcl flow/spares.tcl flow/spare_pool.tcl \
                   flow/scan_stitch.tcl
CTS_INPUTS       = flow/cts_pre.tcl flow/clock_branches.tcl flow/cts.tcl
ROUTE_INPUTS     =
REPAIR_INPUTS    = flow/repair.tcl flow/repair.sdc
SWAP_INPUTS      = flow/swap.tcl
SINKS_INPUTS     = flow/clock_sinks.tcl

SYNTH_SECTIONS     = Design "Libraries and corners" Synthesis
FLOORPLAN_SECTIONS = Floorplan
PLACE_SECTIONS     = Placement
CTS_SECTIONS       = "Clock tree"
ROUTE_SECTIONS     = Routing
REPAIR_SECTIONS    = Repair
SWAP_SECTIONS      =
SINKS_SECTIONS     =

SYNTH_FIRST     = 1_1_yosys_canonicalize.rtlil
FLOORPLAN_FIRST = 2_1_floorplan.odb
PLACE_FIRST     = 3_1_place_gp_skip_io.odb
CTS_FIRST       = 4_1_cts.odb
ROUTE_FIRST     = 5_1_grt.odb
REPAIR_FIRST    = 5_2_repair.odb
SWAP_FIRST      = 5_2_swap.odb
SINKS_FIRST     = 5_2_sinks.odb

# $(call refresh,STAGE)
define refresh
	@mkdir -p $(STAMPS)
	@sum=$$( { cat $($(1)_INPUTS) /dev/null; \
	  for section in $($(1)_SECTIONS); do \
	    awk -v want="$$section" '/^# -----/ { rule = 1; next } \
	      rule && /^# / { name = substr($$0, 3); rule = 0; next } \
	      { rule = 0 } name == want' flow/config.mk; \
	  done; echo '$(DONT_USE)'; } | sha256sum | cut -c1-16 ); \
	if [ "$$sum" != "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] || [ ! -d $(RUN_DIR)/rtl ]; then \
	  echo "$(1) inputs changed, redoing the stage"; \
	  rm -f $(RESULTS)/$($(1)_FIRST); \
	  $(if $(filter SYNTH,$(1)),rm -rf $(RUN_DIR)/rtl; mkdir -p $(RUN_DIR)/rtl; cp -p rtl/*.sv $(RUN_DIR)/rtl/;) \
	  echo $$sum > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts grt route repair swap sinks finish

synth:
	$(call refresh,SYNTH)
	$(ORFS) synth

floorplan:
	$(call refresh,SYNTH)
	$(call refresh,FLOORPLAN)
	$(ORFS) floorplan
	$(call flow_checks,2_floorplan)

# Through global placement with the chains stitched, as CI runs it.
place:
	$(call refresh,SYNTH)
	$(call refresh,FLOORPLAN)
	$(call refresh,PLACE)
	$(ORFS) floorplan
	$(call flow_checks,2_floorplan)
	$(ORFS) 3_3_place_gp
	$(call flow_checks,3_3_place_gp)

cts: place
	$(call refresh,CTS)
	$(ORFS) cts

# Global route alone, to judge overflow and slack before detailed routing
grt: cts
	$(call refresh,ROUTE)
	$(ORFS) grt

# Detailed routing alone. Its database is kept as 5_2_detail.odb, because
# the swap stage writes its result over 5_2_route.odb for the fill and
# finish steps of ORFS. The copy takes the time of the route's log, which
# is written after the database, so that a later make does not take the
# swapped database for a new route.
route: grt
	$(ORFS) $(CURDIR)/$(RESULTS)/5_2_route.odb
	if [ ! -f $(RESULTS)/5_2_detail.odb ] || [ $(RUN_DIR)/logs/5_2_route.log -nt $(RESULTS)/5_2_detail.odb ]; then \
	  cp -p $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_detail.odb; \
	  touch -r $(RUN_DIR)/logs/5_2_route.log $(RESULTS)/5_2_detail.odb; \
	fi

# Timing and electrical repair on the routed database, then reroute
repair: route
	$(call refresh,REPAIR)
	if [ ! -f $(RESULTS)/5_2_repair.odb ] || [ $(RESULTS)/5_2_detail.odb -nt $(RESULTS)/5_2_repair.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=5_2_repair; \
	  [ $(RESULTS)/5_2_repair.odb -nt $(RESULTS)/5_2_detail.odb ] || { echo "repair: no new database"; exit 1; }; \
	fi

# Flavour swaps for the slew misses that repair leaves, on the repaired
# database; no cell moves and no wire changes
swap: repair
	$(call refresh,SWAP)
	if [ ! -f $(RESULTS)/5_2_swap.odb ] || [ $(RESULTS)/5_2_repair.odb -nt $(RESULTS)/5_2_swap.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/swap.tcl RUN_LOG_NAME_STEM=5_2_swap; \
	  [ $(RESULTS)/5_2_swap.odb -nt $(RESULTS)/5_2_repair.odb ] || { echo "swap: no new database"; exit 1; }; \
	  cp -p $(RESULTS)/5_2_swap.odb $(RESULTS)/5_2_route.odb; \
	fi

# Leaf buffers for flip-flops far from their clock driver, on the swapped
# database; only the nets at a new buffer are routed again
sinks: swap
	$(call refresh,SINKS)
	if [ ! -f $(RESULTS)/5_2_sinks.odb ] || [ $(RESULTS)/5_2_swap.odb -nt $(RESULTS)/5_2_sinks.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_sinks.tcl RUN_LOG_NAME_STEM=5_2_sinks; \
	  [ $(RESULTS)/5_2_sinks.odb -nt $(RESULTS)/5_2_swap.odb ] || { echo "sinks: no new database"; exit 1; }; \
	  cp -p $(RESULTS)/5_2_sinks.odb $(RESULTS)/5_2_route.odb; \
	fi

finish: sinks
	$(ORFS) finish

# The swap stage must stop where no flavour mends a miss within its bounds:
# on a repaired database that has a slew miss, a hold floor of 500 ps
# leaves no flavour. Run 021's repaired database has one.
.PHONY: swap-test
swap-test:
	test -f $(RESULTS)/5_2_repair.odb || { echo "swap-test: no repaired database in $(RESULTS)"; exit 1; }
	rm -rf build/swap_test
	mkdir -p build/swap_test/results build/swap_test/logs
	for file in 5_2_repair.odb 5_2_repair.spef 5_1_grt.sdc; do ln -s $(CURDIR)/$(RESULTS)/$$file build/swap_test/results/; done
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/swap.tcl RUN_LOG_NAME_STEM=swap_test PRS_REPAIR_HOLD_MARGIN=500 \
	  RESULTS_DIR=$(CURDIR)/build/swap_test/results LOG_DIR=$(CURDIR)/build/swap_test/logs
	grep -q "swap: no flavour" build/swap_test/logs/swap_test.log
	test ! -f build/swap_test/results/5_2_swap.odb
	@echo "swap-test: the stage stopped on a miss that it could not mend"

# Net names that clash with instance names, which simulators reject. Run
# 006 needed it on its final database, and later trees name their nets apart.
.PHONY: rename-nets
rename-nets:
	RENAME_DATABASE=$(RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init flow/rename_nets.tcl

# ============================================================================
# Checks
# ============================================================================

# Each mode's constraints are read in a session of their own. A passed
# report newer than the database it read is kept.
# $(call flow_checks,STAGE)
define flow_checks
	for mode in func shift; do \
	  report=$(REPORTS)/checks_$(1)_$$mode.txt; \
	  if [ $$report -nt $(RESULTS)/$(1).odb ] && grep -q "CHECKS PASS" $$report; then continue; fi; \
	  CHECK_DATABASE=$(CURDIR)/$(RESULTS)/$(1).odb CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_REPORT=$(CURDIR)/$(REPORTS)/checks_$(1)_$$mode.txt \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_$(1)_$$mode \
	  || exit 1; \
	done
endef

.PHONY: check-floorplan check-floorplan-test early image

check-floorplan:
	CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_NETLIST_DATABASE=$(RESULTS)/2_floorplan.odb \
	  CHECK_SETTINGS=flow/config.mk CHECK_POOL=flow/spare_pool.tcl \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

# The check must reject settings with a wider halo and routing up to M9,
# and a pool with a spare unfixed, an input untied and a flip-flop moved
# behind a clock gate.
CHECK_TEST = build/check_floorplan_test

check-floorplan-test:
	! CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_NETLIST_DATABASE=$(RESULTS)/2_floorplan.odb \
	  CHECK_SETTINGS=tests/cases/floorplan_bad_settings.mk CHECK_POOL=flow/spare_pool.tcl \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl
	mkdir -p $(CHECK_TEST)
	CHECK_DATABASE=$(RESULTS)/3_3_place_gp.odb CHECK_NETLIST_DATABASE=$(RESULTS)/2_floorplan.odb \
	  CHECK_SETTINGS=flow/config.mk CHECK_POOL=flow/spare_pool.tcl CHECK_EDIT=tests/cases/spare_faults.tcl \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl > $(CHECK_TEST)/spare_faults.log 2>&1; \
	status=$$?; cat $(CHECK_TEST)/spare_faults.log; test $$status -eq 1
	for fault in "is not fixed" "untied" "is not on an ungated clock" "spare pool holds"; do \
	  grep -q "FAIL .*$$fault" $(CHECK_TEST)/spare_faults.log || { echo "check-floorplan-test: '$$fault' not found"; exit 1; }; \
	done

early:
	$(SIGNOFF) run signoff/prs_top.toml --early $(RESULTS)/3_3_place_gp.odb

# Picture of a stage, without the power grid. Fill and decap cells are left
# out of the picture's DEF, and metals above IMAGE_TOP_LAYER are hidden.
IMAGE_STAGE     ?= 6_final
IMAGE_FILE      ?= doc/layout.png
IMAGE_TOP_LAYER ?= M1

image:
	printf '%s\n' 'read_db $(RESULTS)/$(IMAGE_STAGE).odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match FILLER* [[$$inst getMaster] getName]] || [string match DECAP* [[$$inst getMaster] getName]]} {' \
	  '    odb::dbInst_destroy $$inst' \
	  '  }' \
	  '}' \
	  'write_def $(RESULTS)/$(IMAGE_STAGE)_image.def' > $(RUN_DIR)/write_def.tcl
	$(OPENROAD) -exit -no_splash -no_init $(RUN_DIR)/write_def.tcl
	IMAGE_DEF=$(RESULTS)/$(IMAGE_STAGE)_image.def IMAGE_FILE=$(IMAGE_FILE) IMAGE_TOP_LAYER=$(IMAGE_TOP_LAYER) \
	  FLOW_HOME=$(FLOW_HOME) klayout -zz -r flow/image.py

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

SCAN_NETLIST       ?= $(RESULTS)/6_final.v
FOUR_STATE_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: scan-shift scan-shift-test four-state four-state-test

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

# A clock gate on chain 2 loses scan_en and scan_in[5] is left open. The
# check must fail on both.
scan-shift-test:
	mkdir -p build/scan_sim
	FLOW_HOME=$(FLOW_HOME) FAULT_NETLIST=$(SCAN_NETLIST) FAULT_OUTPUT=build/scan_sim/scan_faults.v \
	  $(OPENROAD) -exit -no_splash -no_init tests/cases/scan_shift_faults.tcl
	if scripts/scan_shift.sh build/scan_sim/scan_faults.v > build/scan_sim/scan_faults.log; then \
	  cat build/scan_sim/scan_faults.log; echo "scan-shift-test: the faults were not found"; exit 1; \
	fi
	cat build/scan_sim/scan_faults.log
	grep -q '^scan_chains: FAIL chain 5 ' build/scan_sim/scan_faults.log
	grep -q '^2 .*FAIL$$' build/scan_sim/scan_faults.log

four-state:
	scripts/four_state.sh $(FOUR_STATE_NETLIST)

# The s_axil_bvalid register loses its reset. The check must report it.
four-state-test:
	mkdir -p build/four_state
	FLOW_HOME=$(FLOW_HOME) FAULT_NETLIST=$(FOUR_STATE_NETLIST) FAULT_OUTPUT=build/four_state/no_reset.v \
	  $(OPENROAD) -exit -no_splash -no_init tests/cases/four_state_no_reset.tcl
	if scripts/four_state.sh build/four_state/no_reset.v > build/four_state/no_reset.log; then \
	  cat build/four_state/no_reset.log; echo "four-state-test: the register without reset was not found"; exit 1; \
	fi
	cat build/four_state/no_reset.log
	grep -q '^s_axil_bvalid .*FAIL$$' build/four_state/no_reset.log

# ----------------------------------------------------------------------------
# Core reset probe
# ----------------------------------------------------------------------------

PROBE_OUT   = build/reset_probe
PROBE_FAULT = tests/reset_probe/job2_row_rule.patch

.PHONY: reset-probe reset-probe-test

reset-probe:
	tests/reset_probe/run.sh rtl $(PROBE_OUT)/head

# Job 2 loses its rule for row -1 and reads the word of the last stripe or
# of power-up. The probe must find stored means that differ (status 1), not
# merely fail to run (status 2).
reset-probe-test:
	rm -rf $(PROBE_OUT)/fault_rtl
	mkdir -p $(PROBE_OUT)
	cp -rp rtl $(PROBE_OUT)/fault_rtl
	patch -d $(PROBE_OUT)/fault_rtl -p2 -s --fuzz=0 --no-backup-if-mismatch < $(PROBE_FAULT)
	tests/reset_probe/run.sh $(PROBE_OUT)/fault_rtl $(PROBE_OUT)/fault > $(PROBE_OUT)/fault.log 2>&1; \
	status=$$?; cat $(PROBE_OUT)/fault.log; test $$status -eq 1
	grep -q '^  FAIL stored means differ$$' $(PROBE_OUT)/fault.log

# ----------------------------------------------------------------------------
# RTL comparison with release 1.0
# ----------------------------------------------------------------------------

COMPARE_OUT      = build/rtl_compare
COMPARE_RELEASED = 4f17c2d
COMPARE_FAULT    = tests/rtl_compare/late_stage4_enable.patch

.PHONY: rtl-compare rtl-compare-test

rtl-compare:
	tests/rtl_compare/run.sh $(COMPARE_RELEASED) rtl $(COMPARE_OUT)/head

# The mask refiner's fourth stage loads one cycle late. The comparison must
# find a port that differs (status 1), not merely fail to run (status 2).
rtl-compare-test:
	rm -rf $(COMPARE_OUT)/fault_rtl
	mkdir -p $(COMPARE_OUT)
	cp -rp rtl $(COMPARE_OUT)/fault_rtl
	patch -d $(COMPARE_OUT)/fault_rtl -p2 -s --fuzz=0 --no-backup-if-mismatch < $(COMPARE_FAULT)
	tests/rtl_compare/run.sh $(COMPARE_RELEASED) $(COMPARE_OUT)/fault_rtl $(COMPARE_OUT)/fault taps9_seed1 \
	  > $(COMPARE_OUT)/fault.log 2>&1; \
	status=$$?; cat $(COMPARE_OUT)/fault.log; test $$status -eq 1
	grep -q '^  DIFFERENCE cycle [0-9]* ([a-z]*): m_axis_tdata ' $(COMPARE_OUT)/fault.log

# ----------------------------------------------------------------------------
# Clock tree and cells
# ----------------------------------------------------------------------------

FINAL_DB     = $(RESULTS)/6_final.odb
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
CHECK_OUT    = build/clock_check

# Sign-off power by tree level, cell class and threshold, and flip-flop
# activity by unit, from a sign-off run's own power report and activity.
# The test must see both stop on a run folder without them.
POWER_RUN ?= build/signoff/prs_top-$(RUN)

.PHONY: power-breakdown power-breakdown-test
power-breakdown:
	POWER_DATABASE=$(POWER_RUN)/layout/final.odb POWER_RUN=$(POWER_RUN) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) scripts/power_breakdown.tcl
	POWER_RUN=$(POWER_RUN) python3 scripts/flop_activity.py

power-breakdown-test:
	! POWER_DATABASE=$(POWER_RUN)/layout/final.odb POWER_RUN=build/no_such_run FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init scripts/power_breakdown.tcl
	! POWER_RUN=build/no_such_run python3 scripts/flop_activity.py

# Clock network power by tree level, an estimate for changes to the tree
# before routing. The test must see it stop on a database it can't read.
CLOCK_POWER_STAGE ?= 4_cts

.PHONY: clock-power clock-power-test
clock-power:
	PRS_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CLOCK_POWER_DATABASE=$(RESULTS)/$(CLOCK_POWER_STAGE).odb \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) scripts/clock_power.tcl

clock-power-test:
	! PRS_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CLOCK_POWER_DATABASE=$(RESULTS)/no_such_stage.odb \
	  $(OPENROAD) -exit -no_splash -no_init scripts/clock_power.tcl

.PHONY: check-clock-tree check-clock-tree-test check-port-hold check-port-hold-test check-cells check-cells-test

# Limits are judged at the slow corner, the fast corner is reported.
check-clock-tree:
	mkdir -p $(CHECK_OUT)
	status=0; \
	for corner in slow fast; do \
	  CHECK_DATABASE=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECK_OUT) \
	  timeout 3600 $(OPENROAD) -exit -no_splash -no_init scripts/check_clock_tree.tcl || status=1; \
	done; \
	exit $$status

# A chain of buffers ahead of one flip-flop must break its insertion and skew.
check-clock-tree-test:
	mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(FINAL_DB) CHECK_OUTPUT=$(CHECK_OUT) CHECK_EDIT=tests/cases/clock_tree_late_flop.tcl \
	  timeout 3600 $(OPENROAD) -exit -no_splash -no_init scripts/check_clock_tree.tcl \
	  > $(CHECK_OUT)/late_flop.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/late_flop.log; test $$status -eq 1
	flop=$$(sed -n 's/^clock_tree_late_flop: .* ahead of //p' $(CHECK_OUT)/late_flop.log); \
	  test -n "$$flop" && \
	  grep 'FAIL clk insertion' $(CHECK_OUT)/late_flop.log | grep -qF "at $$flop" && \
	  grep 'FAIL clk skew' $(CHECK_OUT)/late_flop.log | grep -qF "to $$flop"

# Port hold against neighbours at either end of the clock window, both corners
check-port-hold:
	mkdir -p $(CHECK_OUT)
	status=0; \
	for corner in slow fast; do \
	  CHECK_DATABASE=$(FINAL_DB) CHECK_CORNER=$$corner CHECK_OUTPUT=$(CHECK_OUT) \
	  timeout 3600 $(OPENROAD) -exit -no_splash -no_init scripts/check_port_hold.tcl || status=1; \
	done; \
	exit $$status

# A window of 150 to 470 ps must break input and output hold.
check-port-hold-test:
	mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(FINAL_DB) CHECK_CORNER=fast CHECK_OUTPUT=$(CHECK_OUT) CHECK_WINDOW="150 470" \
	  timeout 3600 $(OPENROAD) -exit -no_splash -no_init scripts/check_port_hold.tcl \
	  > $(CHECK_OUT)/wide_window.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/wide_window.log; test $$status -eq 1
	awk '$$1 == "inputs" && $$4 > 0 { found = 1 } END { exit !found }' $(CHECK_OUT)/wide_window.log
	awk '$$1 == "outputs" && $$4 > 0 { found = 1 } END { exit !found }' $(CHECK_OUT)/wide_window.log

check-cells:
	CHECK_DATABASE=$(FINAL_DB) CHECK_NETLIST_DATABASE=$(FLOORPLAN_DB) \
	  timeout 600 $(OPENROAD) -exit -no_splash -no_init scripts/check_cells.tcl

# SLVT twins swapped in until 40% of the cells are SLVT
check-cells-test:
	mkdir -p $(CHECK_OUT)
	CHECK_DATABASE=$(FINAL_DB) CHECK_NETLIST_DATABASE=$(FLOORPLAN_DB) \
	  CHECK_EDIT=tests/cases/cells_slvt_swap.tcl \
	  timeout 600 $(OPENROAD) -exit -no_splash -no_init scripts/check_cells.tcl \
	  > $(CHECK_OUT)/slvt_swap.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/slvt_swap.log; test $$status -eq 1
	grep -q 'FAIL SLVT share, final' $(CHECK_OUT)/slvt_swap.log

# ----------------------------------------------------------------------------
# Threshold paths
# ----------------------------------------------------------------------------

# Worst SS setup paths into u_blend/target, from each u_blend/mean_shift
# flip-flop and into u_regs/rd_value, from a sign-off run of the changed
# revision with its own database and extraction.
SLACK_RUN    ?= build/signoff/prs_top-eco
SLACK_OUT     = build/threshold_slack
SLACK_REPORTS = $(SLACK_OUT)/$(notdir $(patsubst %/,%,$(SLACK_RUN)))
SLACK_TEST    = $(SLACK_OUT)/test
# The register map of the metal-only change names the spares that hold
# u_blend/mean_shift. Leave it empty for an all-layer run.
SLACK_MAP    ?= $(wildcard build/flow/eco/results/eco_registers.txt)

.PHONY: threshold-slack threshold-slack-test

threshold-slack:
	@rm -rf $(SLACK_REPORTS)
	@mkdir -p $(SLACK_REPORTS)
	@SLACK_RUN=$(SLACK_RUN) SLACK_REPORTS=$(SLACK_REPORTS) SLACK_MAP=$(SLACK_MAP) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init scripts/threshold_paths.tcl > $(SLACK_REPORTS)/paths.log 2>&1 \
	  || { tail -3 $(SLACK_REPORTS)/paths.log; exit 1; }
	@python3 scripts/threshold_slack.py $(SLACK_REPORTS) $(notdir $(patsubst %/,%,$(SLACK_RUN)))

# A run folder whose SS extraction is missing must be refused, never
# extracted again.
threshold-slack-test:
	rm -rf $(SLACK_TEST)
	mkdir -p $(SLACK_TEST)/no_spef
	ln -s $(abspath $(SLACK_RUN))/layout $(SLACK_TEST)/no_spef/layout
	if $(MAKE) --no-print-directory threshold-slack SLACK_RUN=$(SLACK_TEST)/no_spef > $(SLACK_TEST)/no_spef.log 2>&1; then \
	  cat $(SLACK_TEST)/no_spef.log; echo "threshold-slack-test: the run without SS.spef passed"; exit 1; \
	fi
	cat $(SLACK_TEST)/no_spef.log
	grep -q '^threshold_slack: FAIL no parasitics/SS.spef in ' $(SLACK_TEST)/no_spef.log

# ============================================================================
# Hand-off views
# ============================================================================

# Every view is taken from the final database of RUN. Each session runs
# alone, because every one of them loads the full database.
VIEW_DIR = build/views/$(RUN)
VIEW_LOG = $(VIEW_DIR)/logs
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) PRS_ROOT=$(CURDIR) VIEW_DATABASE=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR)
VIEW_TCL = $(OPENROAD) -exit -no_splash -no_init -threads 2

VIEWS = $(VIEW_DIR)/prs_top.gds $(VIEW_DIR)/prs_top.lef $(VIEW_DIR)/prs_top.v \
        $(VIEW_DIR)/prs_top_SS.lib $(VIEW_DIR)/prs_top_FF.lib \
        $(VIEW_DIR)/prs_top_SS.spef $(VIEW_DIR)/prs_top_FF.spef $(VIEW_DIR)/prs_top_TT.spef \
        $(VIEW_DIR)/prs_top_func.sdc $(VIEW_DIR)/prs_top_shift.sdc

.PHONY: views
.NOTPARALLEL: views
views: $(VIEWS)

$(VIEW_DIR)/prs_top.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/prs_top.lef $(VIEW_DIR)/prs_top.v &: $(FINAL_DB) flow/view_abstract.tcl
	mkdir -p $(VIEW_LOG)
	$(VIEW_ENV) $(VIEW_TCL) flow/view_abstract.tcl > $(VIEW_LOG)/abstract.log 2>&1 \
	  || { tail -20 $(VIEW_LOG)/abstract.log; rm -f $(VIEW_DIR)/prs_top.lef $(VIEW_DIR)/prs_top.v; exit 1; }

$(VIEW_DIR)/prs_top_SS.spef $(VIEW_DIR)/prs_top_FF.spef $(VIEW_DIR)/prs_top_TT.spef &: $(FINAL_DB) flow/view_extract.tcl
	mkdir -p $(VIEW_LOG)
	$(VIEW_ENV) $(VIEW_TCL) flow/view_extract.tcl > $(VIEW_LOG)/extract.log 2>&1 \
	  || { tail -20 $(VIEW_LOG)/extract.log; rm -f $(VIEW_DIR)/prs_top_*.spef; exit 1; }

# Each mode is read on the final design and written out with every value
# resolved, then read back alone on the netlist.
$(VIEW_DIR)/prs_top_%.sdc: constraints/%.sdc constraints/ports.sdc /opt/signoff/sdc.tcl $(FINAL_DB) \
                           $(VIEW_DIR)/prs_top_SS.spef $(VIEW_DIR)/prs_top.v flow/view_sdc.tcl \
                           flow/view_sdc_read.tcl scripts/sta_load.tcl
	mkdir -p $(VIEW_LOG)
	$(VIEW_ENV) VIEW_MODE=$* CHECK_SPEF=$(VIEW_DIR)/prs_top_SS.spef \
	  $(VIEW_TCL) flow/view_sdc.tcl > $(VIEW_LOG)/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOG)/sdc_$*.log; rm -f $@; exit 1; }
	$(call sdc_read,$@,$(VIEW_LOG)/sdc_$*_read) || { rm -f $@; exit 1; }

# Any message of OpenSTA while it reads the file rejects it.
# $(call sdc_read,SDC,LOG)
define sdc_read
	$(VIEW_ENV) VIEW_SDC=$(1) sta -no_splash -exit flow/view_sdc_read.tcl > $(2).log 2>&1; \
	sed -n '/^view_sdc_read: reading/,$$p' $(2).log > $(2).txt; \
	cat $(2).txt; \
	if grep -qv '^view_sdc_read: ' $(2).txt || ! grep -q '^view_sdc_read: done' $(2).txt; then \
	  echo "views: FAIL $(1) does not read back alone"; false; \
	fi
endef

# A written SDC that names a pin missing from the netlist must be rejected.
.PHONY: views-sdc-test
views-sdc-test: $(VIEW_DIR)/prs_top_func.sdc
	mkdir -p $(VIEW_DIR)/test
	awk '!done && /-reference_pin \[get_pins/ { sub(/\/CLK}/, "/CLKX}"); done = 1 } { print }' $< > $(VIEW_DIR)/test/func_bad_pin.sdc
	! grep -q CLKX $< && grep -q CLKX $(VIEW_DIR)/test/func_bad_pin.sdc
	if $(call sdc_read,$(VIEW_DIR)/test/func_bad_pin.sdc,$(VIEW_DIR)/test/func_bad_pin); then \
	  echo "views-sdc-test: the missing pin was not found"; exit 1; \
	fi

# The timing models are made without the driving cells, which
# write_timing_model would otherwise add into every arc from an input.
$(VIEW_DIR)/model/func.sdc: $(VIEW_DIR)/prs_top_func.sdc
	mkdir -p $(VIEW_DIR)/model
	awk '/^set_driving_cell/ { skip = 1 } skip { skip = /\\$$/; next } { print }' $< > $@
	! grep -q set_driving_cell $@

$(VIEW_DIR)/prs_top_%.lib: $(FINAL_DB) $(VIEW_DIR)/prs_top_%.spef $(VIEW_DIR)/model/func.sdc \
                           flow/view_model.tcl scripts/sta_load.tcl
	mkdir -p $(VIEW_LOG)
	$(VIEW_ENV) VIEW_CORNER=$(if $(filter SS,$*),slow,fast) VIEW_SDC=$(VIEW_DIR)/model/func.sdc \
	  CHECK_SPEF=$(VIEW_DIR)/prs_top_$*.spef \
	  $(VIEW_TCL) flow/view_model.tcl > $(VIEW_LOG)/model_$*.log 2>&1 \
	  || { tail -20 $(VIEW_LOG)/model_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

PIN_ORDER    = flow/pin_order.txt
PIN_DATABASE ?= $(FINAL_DB)
PIN_SCRIPT   = $(OPENROAD) -exit -no_splash -no_init scripts/pin_order.tcl

.PHONY: pin-order check-pin-order check-pin-order-test

# Written from the base revision only, whose pins the changed revision keeps
pin-order:
	PIN_DATABASE=$(PIN_DATABASE) PIN_ORDER_FILE=$(PIN_ORDER) PIN_ORDER_WRITE=1 \
	  PIN_ORDER_SOURCE="$(PIN_ORDER_SOURCE)" $(PIN_SCRIPT)

check-pin-order: $(VIEW_DIR)/prs_top.lef
	PIN_DATABASE=$(PIN_DATABASE) PIN_ABSTRACT=$(VIEW_DIR)/prs_top.lef PIN_ORDER_FILE=$(PIN_ORDER) $(PIN_SCRIPT)

# The first two pins of the west side swap places in a copy of the file.
# The check must name both, in the database and in the abstract.
PIN_TEST = build/views/pin_order_test

check-pin-order-test: $(VIEW_DIR)/prs_top.lef
	mkdir -p $(PIN_TEST)
	awk 'NR == FNR { if ($$1 == "west" && $$2 <= 2) name[$$2] = $$5; next } \
	  $$1 == "west" && $$2 == 1 { $$5 = name[2] } $$1 == "west" && $$2 == 2 { $$5 = name[1] } { print }' \
	  $(PIN_ORDER) $(PIN_ORDER) > $(PIN_TEST)/swapped.txt
	PIN_DATABASE=$(PIN_DATABASE) PIN_ABSTRACT=$(VIEW_DIR)/prs_top.lef PIN_ORDER_FILE=$(PIN_TEST)/swapped.txt \
	  $(PIN_SCRIPT) > $(PIN_TEST)/swapped.log 2>&1; \
	status=$$?; cat $(PIN_TEST)/swapped.log; test $$status -eq 1
	for name in $$(awk '$$1 == "west" && $$2 <= 2 { print $$5 }' $(PIN_ORDER)); do \
	  for source in database abstract; do \
	    grep -qF "FAIL $$source pin $$name is west" $(PIN_TEST)/swapped.log || exit 1; \
	  done; \
	done

# The values of doc/integration.rst section 1.4, read from RUN's models.
# The test shows the reader failing on a cut-off model and on one without
# its clock tree arcs.
MODEL_TEST = build/views/model_values_test

.PHONY: model-values model-values-test
model-values: $(VIEW_DIR)/prs_top_SS.lib $(VIEW_DIR)/prs_top_FF.lib
	python3 scripts/model_values.py $^ "Model values of the $(RUN) revision."

model-values-test: $(VIEW_DIR)/prs_top_SS.lib $(VIEW_DIR)/prs_top_FF.lib
	mkdir -p $(MODEL_TEST)
	head -c 20000 $(VIEW_DIR)/prs_top_SS.lib > $(MODEL_TEST)/cut.lib
	sed 's/max_clock_tree_path;/none;/' $(VIEW_DIR)/prs_top_SS.lib > $(MODEL_TEST)/no_tree.lib
	for bad in cut no_tree; do \
	  if python3 scripts/model_values.py $(MODEL_TEST)/$$bad.lib $(VIEW_DIR)/prs_top_FF.lib > /dev/null; then \
	    echo "model_values passed the bad model $$bad.lib"; exit 1; \
	  else echo "model_values failed on $$bad.lib, as it should"; fi; \
	done

# ============================================================================
# Sign-off
# ============================================================================

# Own checks as KEY=TARGET; a failing one must stand in signoff/pending.
OWN_CHECKS = scan_shift=scan-shift four_state=four-state \
             clock_tree=check-clock-tree port_hold=check-port-hold cells=check-cells

.PHONY: signoff own-checks

# From a clean checkout: every stage to GDS, the command and the own checks,
# then the same for the changed revision on the ECO's database
signoff: finish
	status=0; \
	$(SIGNOFF) run signoff/prs_top.toml || status=1; \
	scripts/own_checks.sh $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# Views of both revisions, each checked against the pin order file
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory views check-pin-order RUN=base
	$(MAKE) --no-print-directory views check-pin-order RUN=eco

own-checks:
	scripts/own_checks.sh $(OWN_CHECKS)

# ============================================================================
# Function: model, bench, mutants and coverage
# ============================================================================

SIGNOFF_OUT = build/signoff

.PHONY: model-test bench function ci

model-test:
	python3 model/test_model.py

bench:
	tb/run_bench.sh

function:
	$(SIGNOFF) run signoff/prs_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

# ============================================================================
# Functional change
# ============================================================================

# The change is applied to a copy, so that the base revision rebuilds as it
# was frozen. Context lines must match exactly (no fuzz), because a patch
# that is moved by fuzz onto changed code can compile and be wrong.
ECO_DIR   = build/eco
ECO_PATCH = eco/mean_threshold.patch

.PHONY: eco-patch eco-cases eco-bench eco-synth

eco-patch:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -rp rtl tb $(ECO_DIR)/
	patch -d $(ECO_DIR) -p1 -s --fuzz=0 --dry-run < $(ECO_PATCH) || \
	  { echo "eco-patch: FAIL $(ECO_PATCH) does not apply to rtl/ and tb/"; exit 1; }
	patch -d $(ECO_DIR) -p1 -s --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_json.py > $(ECO_DIR)/design.json

eco-cases:
	python3 tb/gen_eco_cases.py

# Every run of the changed revision, as CI runs the base bench. For the
# time of each run: DESIGN=$(ECO_DIR)/design.json tb/run_bench.sh
eco-bench: eco-patch
	$(SIGNOFF) run signoff/prs_top_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench

# The netlist that the ECO on the base database is proved against
eco-synth: RUN = eco
eco-synth: NUM_CORES = 4
eco-synth: eco-patch
	rm -rf $(RUN_DIR)/rtl
	mkdir -p $(RUN_DIR)/rtl
	cp -p $(ECO_DIR)/rtl/*.sv $(RUN_DIR)/rtl/
	rm -f $(RESULTS)/$(SYNTH_FIRST)
	$(ORFS) synth

# Gate netlist of the change's new logic. The detail test with its shift
# and sum is 19 levels deep, 770 ps in RVT and 465 ps in SLVT cells at the
# slow corner, so it is mapped to SLVT.
ECO_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                      $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz)

.PHONY: eco-delta eco-spare-delta eco eco-all-layer spare-trial

eco-delta:
	mkdir -p $(FLOW_DIR_ECO)/results $(FLOW_DIR_ECO)/logs
	test $(words $(ECO_LIBS)) -eq 4 || { echo "eco-delta: Liberty files missing"; exit 1; }
	PRS_ROOT=$(CURDIR) DONT_USE_CELLS="$(DONT_USE)" ECO_LIB_FILES="$(ECO_LIBS)" \
	  ECO_DELTA=$(FLOW_DIR_ECO)/results/eco_delta.blif ECO_DELTA_V=$(FLOW_DIR_ECO)/results/eco_delta.v \
	  yosys -q -l $(FLOW_DIR_ECO)/logs/eco_delta.log -c flow/eco_delta.tcl

# The same logic mapped onto the cell types of the targeted spare reserve
# alone, which is the netlist that the metal-only change takes from spares
SPARE_TYPES = $(shell tclsh flow/spare_types.tcl)
SPARE_DELTA = $(FLOW_DIR_ECO)/results/eco_spare_delta.blif

SPARE_BASE_DB ?= $(ECO_BASE)/results/6_final.odb

eco-spare-delta:
	mkdir -p $(FLOW_DIR_ECO)/results $(FLOW_DIR_ECO)/logs
	test $(words $(ECO_LIBS)) -eq 4 || { echo "eco-spare-delta: Liberty files missing"; exit 1; }
	test -n "$(SPARE_TYPES)" || { echo "eco-spare-delta: no spare types"; exit 1; }
	PRS_ROOT=$(CURDIR) DONT_USE_CELLS="$(DONT_USE)" ECO_LIB_FILES="$(ECO_LIBS)" ECO_SPARE_CELLS="$(SPARE_TYPES)" \
	  ECO_DELTA_SOURCES="eco/mean_delta.sv eco/mean_spare.sv" ECO_DELTA=$(SPARE_DELTA) \
	  ECO_DELTA_V=$(FLOW_DIR_ECO)/results/eco_spare_delta.v ECO_MAP_LOG=$(FLOW_DIR_ECO)/logs/eco_spare_delta.log \
	  ECO_SPARE_MODELS="prs_spare_shift prs_spare_test" ECO_BASE_DB=$(SPARE_BASE_DB) TMPDIR=/tmp \
	  $(OPENROAD) -exit -no_splash -no_init flow/eco_spare_map.tcl

# The change mapped onto the pool of RUN after the clock tree and timed at
# SS with placement estimates, before the base goes to routing
spare-trial: SPARE_BASE_DB = $(RESULTS)/4_cts.odb
spare-trial: eco-spare-delta
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/spare_trial.tcl RUN_LOG_NAME_STEM=spare_trial \
	  ECO_EDITS=$(CURDIR)/flow/eco_spare_edits.tcl ECO_DELTA=$(CURDIR)/$(SPARE_DELTA)

# The change on the routed base database, to GDS. The base database is
# copied in, so that the base run stays as it was. make signoff builds the
# all-layer change, which adds cells. The metal-only change (make eco)
# takes spare cells only, and its detailed route does not close yet.
FLOW_DIR_ECO = build/flow/eco
ECO_BASE    ?= build/flow/base

define eco_start
	test -f $(ECO_BASE)/results/6_final.odb || { echo "eco: no base database in $(ECO_BASE)"; exit 1; }
	cp -p $(ECO_BASE)/results/6_final.odb $(RESULTS)/eco_base.odb
	cp -p $(ECO_BASE)/results/6_final.sdc $(RESULTS)/eco_base.sdc
	cp -p $(ECO_BASE)/results/6_final.spef $(RESULTS)/eco_base.spef
	rm -f $(RESULTS)/5_route.odb
endef

define eco_finish
	test -f $(RESULTS)/5_route.odb || { echo "eco: no routed database"; exit 1; }
	cp -p $(RESULTS)/eco_base.sdc $(RESULTS)/5_route.sdc
	$(ORFS) do-finish
	$(ORFS) do-gds
endef

# make eco is make eco-route then make eco-finish. The second alone takes
# a routed change (results/5_route.odb of the first) to GDS and writes the
# reference, so that a change whose route ended need not be routed again.
.PHONY: eco-route eco-finish
eco: eco-route
	$(MAKE) --no-print-directory eco-finish

# The edits and their global route (eco_spare.tcl), then rounds of a
# detailed route of the changed nets alone with every other net held
# (eco_route.py) and its timing (eco_spare_check.tcl). A round whose
# rewired endpoints are all over the hold margin ends the loop; otherwise
# eco_spare.tcl puts spare delay cells ahead of them, and the next round
# routes those nets.
ECO_ROUNDS = 4
ECO_SPARE = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare.tcl \
  ECO_EDITS=$(CURDIR)/flow/eco_spare_edits.tcl ECO_DELTA=$(CURDIR)/$(SPARE_DELTA)

eco-route: RUN = eco
eco-route: eco-synth eco-spare-delta
	$(eco_start)
	rm -f $(RESULTS)/eco_global.odb $(RESULTS)/eco_hold_pins.txt
	$(ECO_SPARE) RUN_LOG_NAME_STEM=5_eco
	$(MAKE) --no-print-directory eco-detail

# The rounds of detailed route and timing alone, from the global route of
# eco_spare.tcl (results/eco_global.odb, the latest round's), so that a
# change whose edits have run need not make them again
.PHONY: eco-detail
eco-detail: RUN = eco
eco-detail:
	test -f $(RESULTS)/eco_global.odb || { echo "eco: no global route of the change"; exit 1; }
	rm -f $(RESULTS)/eco_routed.odb $(RESULTS)/5_route.odb $(RESULTS)/eco_released_*.txt
	round=1; while :; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.py RUN_LOG_NAME_STEM=5_eco_route_$$round \
	    ECO_ROUTE_IN=$(CURDIR)/$(RESULTS)/eco_global.odb ECO_ROUTE_NETS=$(CURDIR)/$(RESULTS)/eco_route_now.txt \
	    ECO_ROUTE_OUT=$(CURDIR)/$(RESULTS)/eco_routed.odb ECO_ROUTE_DRC=$(CURDIR)/$(REPORTS)/eco_drc_$$round.rpt \
	    ECO_ROUTE_RELEASED=$(CURDIR)/$(RESULTS)/eco_released_$$round.txt \
	    || exit 1; \
	  sort -u $(RESULTS)/eco_route_nets.txt $(RESULTS)/eco_released_$$round.txt > $(RESULTS)/eco_route_nets.tmp \
	    && mv $(RESULTS)/eco_route_nets.tmp $(RESULTS)/eco_route_nets.txt || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare_check.tcl RUN_LOG_NAME_STEM=5_eco_check_$$round || exit 1; \
	  if [ ! -s $(RESULTS)/eco_hold_pins.txt ]; then break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then \
	    echo "eco: rewired endpoints under the hold margin after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	  round=$$((round + 1)); \
	  cp $(RESULTS)/eco_hold_pins.txt $(RESULTS)/eco_hold_pins_$$round.txt; \
	  $(ECO_SPARE) RUN_LOG_NAME_STEM=5_eco_hold_$$round \
	    ECO_HOLD_PINS=$(CURDIR)/$(RESULTS)/eco_hold_pins_$$round.txt ECO_ROUND=$$round || exit 1; \
	done
	cp -p $(RESULTS)/eco_routed.odb $(RESULTS)/5_route.odb

# The route script must stop on a list that names a net missing from the
# database, and on one that names a net that still has its wires.
.PHONY: eco-route-test
eco-route-test: RUN = eco
eco-route-test:
	test -f $(RESULTS)/eco_global.odb || { echo "eco-route-test: no $(RESULTS)/eco_global.odb"; exit 1; }
	mkdir -p build/eco_route_test
	{ cat $(RESULTS)/eco_route_now.txt; echo no_such_net; } > build/eco_route_test/missing.txt
	{ cat $(RESULTS)/eco_route_now.txt; echo s_axil_aclk; } > build/eco_route_test/held.txt
	for case in missing held; do \
	  ECO_ROUTE_IN=$(RESULTS)/eco_global.odb ECO_ROUTE_NETS=build/eco_route_test/$$case.txt \
	  ECO_ROUTE_OUT=build/eco_route_test/$$case.odb ECO_ROUTE_DRC=build/eco_route_test/$$case.rpt \
	  ECO_ROUTE_RELEASED=build/eco_route_test/$$case.released NUM_CORES=2 \
	    $(OPENROAD) -python -threads 2 -exit -no_splash flow/eco_route.py > build/eco_route_test/$$case.log 2>&1; \
	  status=$$?; grep '^eco_route: ' build/eco_route_test/$$case.log; \
	  test $$status -eq 1 || { echo "eco-route-test: case $$case did not stop"; exit 1; }; \
	  test ! -f build/eco_route_test/$$case.odb || { echo "eco-route-test: case $$case wrote a database"; exit 1; }; \
	done
	grep -q 'FAIL 1 nets to route are not in the database, first no_such_net' build/eco_route_test/missing.log
	grep -q 'FAIL net s_axil_aclk to route still has a wire' build/eco_route_test/held.log

eco-finish: RUN = eco
eco-finish:
	$(eco_finish)
	$(MAKE) --no-print-directory eco-reference

# The changed RTL's netlist with the layout's register names: the memory
# words of sum1_column and sum2_column as the base synthesis merges them,
# and each new register under the name of the spare that the ECO gave it
# (results/eco_registers.txt). Only names change; it is the reference of
# the changed revision's equivalence. The test must see it stop on a
# register that the netlist lacks.
ECO_REFERENCE = $(FLOW_DIR_ECO)/results/eco_reference.v
REFERENCE_MAP ?= $(FLOW_DIR_ECO)/results/eco_registers.txt
.PHONY: eco-reference eco-reference-test
eco-reference:
	FLOW_HOME=$(FLOW_HOME) python3 eco/reference_names.py $(FLOW_DIR_ECO)/results/1_2_yosys.v \
	  $(ECO_BASE)/results/1_2_yosys.v $(REFERENCE_MAP) $(ECO_REFERENCE)

eco-reference-test:
	mkdir -p build/eco_reference_test
	{ cat $(REFERENCE_MAP); echo "u_regs/no_such_register[0] spare_general0_SDFHx1_0"; } > build/eco_reference_test/registers.txt
	! FLOW_HOME=$(FLOW_HOME) python3 eco/reference_names.py $(FLOW_DIR_ECO)/results/1_2_yosys.v \
	  $(ECO_BASE)/results/1_2_yosys.v build/eco_reference_test/registers.txt build/eco_reference_test/reference.v

eco-all-layer: RUN = eco
eco-all-layer: eco-synth eco-delta
	$(eco_start)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_EDITS=$(CURDIR)/flow/eco_edits.tcl ECO_DELTA=$(CURDIR)/$(RESULTS)/eco_delta.blif
	$(eco_finish)
	$(MAKE) --no-print-directory eco-reference REFERENCE_MAP=none

# The next states of u_blend low_sum_s6 in the changed revision, proved
# between its reference netlist and its layout's netlist by BDDs. The two
# syntheses build this unchanged sum in different adder structures, and
# sign-off's equivalence leaves bits of it undecided (signoff/pending). Bits
# 0 to 2 reach no output and are in neither netlist. The test must see it
# fail on a layout netlist in which low_sum_s6[6] and [7] trade names.
NEXT_STATE_OUT       = build/next_state
NEXT_STATE_REGISTERS = $(foreach b,3 4 5 6 7 8 9 10 11 12 13,'u_blend/low_sum_s6[$(b)]')

.PHONY: eco-next-state eco-next-state-test
eco-next-state:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/next_state_proof.py $(ECO_REFERENCE) \
	  $(FLOW_DIR_ECO)/results/6_final.v $(NEXT_STATE_OUT)/proof $(NEXT_STATE_REGISTERS)

eco-next-state-test:
	rm -rf $(NEXT_STATE_OUT)/test
	mkdir -p $(NEXT_STATE_OUT)/test
	sed -e 's/low_sum_s6\[6\]\$$_DFFE_PP_/SWAPPED_NAME/' -e 's/low_sum_s6\[7\]\$$_DFFE_PP_/low_sum_s6[6]$$_DFFE_PP_/' \
	  -e 's/SWAPPED_NAME/low_sum_s6[7]$$_DFFE_PP_/' $(FLOW_DIR_ECO)/results/6_final.v > $(NEXT_STATE_OUT)/test/swapped.v
	test $$(grep -c 'low_sum_s6\[[67]\]\$$_DFFE_PP_' $(NEXT_STATE_OUT)/test/swapped.v) -eq 2
	! FLOW_HOME=$(FLOW_HOME) python3 scripts/next_state_proof.py $(ECO_REFERENCE) $(NEXT_STATE_OUT)/test/swapped.v \
	  $(NEXT_STATE_OUT)/test 'u_blend/low_sum_s6[6]' 'u_blend/low_sum_s6[7]' > $(NEXT_STATE_OUT)/test/proof.log 2>&1
	cat $(NEXT_STATE_OUT)/test/proof.log
	grep -q '^next_state_proof: FAIL the next states differ' $(NEXT_STATE_OUT)/test/proof.log

# Spares used by type, the pool left by region, and the nets and layers
# that the change rewired, against the base database. The test must see it
# stop on a changed database that is missing.
.PHONY: spare-report spare-report-test
spare-report:
	REPORT_BASE=$(ECO_BASE)/results/6_final.odb REPORT_CHANGED=$(FLOW_DIR_ECO)/results/6_final.odb \
	  $(OPENROAD) -exit -no_splash -no_init scripts/spare_report.tcl

spare-report-test:
	! REPORT_BASE=$(ECO_BASE)/results/6_final.odb REPORT_CHANGED=$(FLOW_DIR_ECO)/results/no_such.odb \
	  $(OPENROAD) -exit -no_splash -no_init scripts/spare_report.tcl

# The changed revision's sign-off, and the own checks on its database with
# the base floorplan for the utilization at floorplan
.PHONY: signoff-eco signoff-eco-checks
signoff-eco: eco-all-layer
	$(MAKE) --no-print-directory signoff-eco-checks

signoff-eco-checks:
	status=0; \
	$(SIGNOFF) run signoff/prs_top_eco.toml || status=1; \
	RUN=eco FLOORPLAN_DB=$(ECO_BASE)/results/2_floorplan.odb OWN_CHECKS_DIR=build/own_checks_eco \
	  scripts/own_checks.sh $(addprefix eco_,$(OWN_CHECKS)) eco_next_state=eco-next-state || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks and the flow through placement share nothing, so
# they run side by side.
.PHONY: ci ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow

ci-function: model-test function eco-bench

ci-flow:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan check-floorplan-test ci-four-state early

# The four-state check on the synthesized netlist, with its failing case
.PHONY: ci-four-state
ci-four-state:
	$(MAKE) --no-print-directory four-state four-state-test FOUR_STATE_NETLIST=$(RESULTS)/1_2_yosys.v

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(RUN_DIR)
