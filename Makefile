PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_DIR
export FLOW_HOME
export WORK_HOME := $(BUILD_DIR)/flow
export PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
export NUM_CORES := 12

# The RTL file list is design.json's, once it exists.
DESIGN_FILES ?= $(if $(wildcard design.json),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export DESIGN_FILES

# The platform's config.mk sets DONT_USE_CELLS with '=', so the flop without a scan twin is barred here on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk DONT_USE_CELLS='$(DONT_USE_CELLS)'
RESULTS = $(WORK_HOME)/results/asap7/pme/base

.PHONY: platform restore_stamps synth floorplan global_place place place_report cts route gds check_floorplan clean_flow

platform: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef: flow/platform.py
	python3 flow/platform.py $(PLATFORM_DIR)

# Results are dated from the recorded keys of their inputs, before make or ORFS compares a date
# (scripts/stage_stamps.py). The lines marked + run under make -n too, so that a dry run shows what ORFS redoes.
restore_stamps:
	+python3 scripts/stage_stamps.py restore

synth: restore_stamps .WAIT platform
	+$(ORFS) synth
	python3 scripts/stage_stamps.py record synth
	grep -E 'Chip area|cells$$' $(WORK_HOME)/reports/asap7/pme/base/synth_stat.txt | head -3

floorplan: synth
	+$(ORFS) floorplan
	python3 scripts/stage_stamps.py record floorplan

global_place: floorplan
	+$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: floorplan
	+$(ORFS) place
	python3 scripts/stage_stamps.py record place
	$(MAKE) --no-print-directory place_report

place_report:
	openroad -exit -no_init -threads $(NUM_CORES) flow/report_place.tcl | tee $(WORK_HOME)/place_report.txt

check_floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

# The floorplan check must fail on a row planted in a macro halo, an M6 strap wider than its layer allows and an
# M5 strap beside a macro's halo.
check_floorplan_fault:
	mkdir -p $(FAULT_DIR)
	FAULT_IN=$(RESULTS)/3_3_place_gp.odb FAULT_OUT=$(FAULT_DIR)/halo_row.odb openroad -exit -no_init tests/cases/halo_row.tcl
	! CHECK_STAGE=global_place CHECK_ODB=$(FAULT_DIR)/halo_row.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(FAULT_DIR)/check_floorplan.log
	grep 'FAIL: no row in a macro halo' $(FAULT_DIR)/check_floorplan.log
	FAULT_IN=$(RESULTS)/3_3_place_gp.odb FAULT_OUT=$(FAULT_DIR)/grid_wide.odb openroad -exit -no_init tests/cases/grid_wide.tcl
	! CHECK_STAGE=global_place CHECK_ODB=$(FAULT_DIR)/grid_wide.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	  > $(FAULT_DIR)/check_grid_wide.log
	grep 'FAIL: supply straps on M5 to M7 in their width tables (1 not: VDD M6 1.500 um' $(FAULT_DIR)/check_grid_wide.log
	FAULT_IN=$(RESULTS)/3_3_place_gp.odb FAULT_OUT=$(FAULT_DIR)/strap_beside_macro.odb openroad -exit -no_init \
	  tests/cases/strap_beside_macro.tcl
	! CHECK_STAGE=global_place CHECK_ODB=$(FAULT_DIR)/strap_beside_macro.odb openroad -exit -no_init \
	  scripts/check_floorplan.tcl > $(FAULT_DIR)/check_strap_beside_macro.log
	grep 'FAIL: no M5 strap within 2.5 um outside a macro halo (1 found' $(FAULT_DIR)/check_strap_beside_macro.log

# The stage keys must fail on a flow script that no stage reads, planted in a copy of the sources.
check_stamps_fault:
	rm -rf $(FAULT_DIR)/stamps
	mkdir -p $(FAULT_DIR)/stamps/scripts
	cp -r Makefile design.json constraints flow rtl $(FAULT_DIR)/stamps/
	cp scripts/stage_stamps.py $(FAULT_DIR)/stamps/scripts/
	echo 'puts new' > $(FAULT_DIR)/stamps/flow/new.tcl
	! python3 $(FAULT_DIR)/stamps/scripts/stage_stamps.py keys > $(FAULT_DIR)/check_stamps.log 2>&1
	grep 'flow/new.tcl is an input of no stage' $(FAULT_DIR)/check_stamps.log

cts: place
	+$(ORFS) cts
	python3 scripts/stage_stamps.py record cts

route: cts .WAIT $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	python3 scripts/stage_stamps.py record grt

# The route stage fails on any violation that the router leaves, since such a block cannot sign off.
LOGS = $(WORK_HOME)/logs/asap7/pme/base

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route
	python3 scripts/route_clean.py $(LOGS)/5_2_route.log
	$(ORFS) do-5_3_fillcell
	python3 scripts/stage_stamps.py record drt

$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb
	$(MAKE) --no-print-directory eco
	python3 scripts/stage_stamps.py record eco

# ORFS merges the GDS again on every finish (its merge depends on a phony check), so finish runs only for a
# newer routed block.
gds: route .WAIT $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) finish
	python3 scripts/stage_stamps.py record finish

# REPAIR AFTER ROUTING
# Repair from extracted parasitics, then detailed routing of every net again. The routed database that the
# later stages read is the repaired one.

.PHONY: eco eco_extract eco_repair eco_route

eco:
	$(MAKE) --no-print-directory eco_extract
	$(MAKE) --no-print-directory eco_repair
	$(MAKE) --no-print-directory eco_route

eco_extract:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract

eco_repair:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco_repair

# The route after repair lays every net again from its global route (flow/eco_route.tcl says why).
eco_route:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	if grep -q 'every net unrouted' $(LOGS)/5_5_eco_route.log; then python3 scripts/route_clean.py $(LOGS)/5_5_eco_route.log; fi
	cp $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_eco_route.sdc $(RESULTS)/5_route.sdc

# HAND-OFF VIEWS
# Timing views are written one corner and mode a session, each from 6_final.spef, which is extracted at one corner
# only. The SDCs of the hand-off count their port budgets from the clock arrival figures of the functional sessions.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
SHIFT_SDC = $(PROJECT_DIR)/constraints/pme_shift.sdc
ABSTRACT_LEF ?= $(HANDOFF_DIR)/pme.lef
ABSTRACT_NETLIST ?= $(HANDOFF_DIR)/pme.v

.PHONY: handoff check_views check_views_fault check_abstract check_abstract_fault

handoff: gds
	mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff.tcl HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_DIR) SHIFT_SDC=$(SHIFT_SDC) RUN_LOG_NAME_STEM=handoff_$${corner}_$$mode || exit 1; \
	done; done
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/handoff_sdc.tcl HANDOFF_DIR=$(HANDOFF_DIR) RUN_LOG_NAME_STEM=handoff_sdc
	cp $(RESULTS)/6_final.gds $(HANDOFF_DIR)/pme.gds
	cp $(RESULTS)/6_final.spef $(HANDOFF_DIR)/pme.spef
	cp flow/platform.py $(HANDOFF_DIR)/

check_views:
	for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_views.tcl HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	    HANDOFF_DIR=$(HANDOFF_DIR) SHIFT_SDC=$(SHIFT_SDC) RUN_LOG_NAME_STEM=check_views_$${corner}_$$mode || exit 1; \
	done; done

# The view check must fail on the fast shift view given as the slow one.
check_views_fault:
	mkdir -p $(FAULT_DIR)/views
	cp $(HANDOFF_DIR)/pme_shift_fast.lib $(FAULT_DIR)/views/pme_shift_slow.lib
	! $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_views.tcl HANDOFF_CORNER=SS HANDOFF_MODE=shift \
	  HANDOFF_DIR=$(FAULT_DIR)/views SHIFT_SDC=$(SHIFT_SDC) RUN_LOG_NAME_STEM=check_views_fault > $(FAULT_DIR)/check_views.log
	grep '^FAIL: at SS the view differs from the block without derates on clk_core to scan_out\[0\]' $(FAULT_DIR)/check_views.log

check_abstract:
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_NETLIST=$(ABSTRACT_NETLIST) python3 scripts/check_abstract.py

# The abstract check must fail on a pin shape planted above M7, and on a port whose pin was taken out.
check_abstract_fault:
	mkdir -p $(FAULT_DIR)
	python3 tests/cases/abstract_m8.py $(ABSTRACT_LEF) $(FAULT_DIR)/abstract_m8.lef
	! ABSTRACT_LEF=$(FAULT_DIR)/abstract_m8.lef ABSTRACT_NETLIST=$(ABSTRACT_NETLIST) python3 scripts/check_abstract.py \
	  > $(FAULT_DIR)/check_abstract_m8.log
	grep '^FAIL: layers above M7 in the abstract: ' $(FAULT_DIR)/check_abstract_m8.log
	sed '/^  PIN cmd_req_valid$$/,/^  END cmd_req_valid$$/d' $(ABSTRACT_LEF) > $(FAULT_DIR)/abstract_unpinned.lef
	! ABSTRACT_LEF=$(FAULT_DIR)/abstract_unpinned.lef ABSTRACT_NETLIST=$(ABSTRACT_NETLIST) python3 scripts/check_abstract.py \
	  > $(FAULT_DIR)/check_abstract_pin.log
	grep '^FAIL: netlist port bits without a pin in the abstract: 1 of .* (cmd_req_valid)' $(FAULT_DIR)/check_abstract_pin.log

clean_flow:
	rm -rf $(WORK_HOME)

# A stage alone, without make's dependencies, to restart from the stage that changed (orfs-do-cts)
orfs-%:
	$(ORFS) $*

# CHECKS
SIGNOFF = signoff run signoff/pme.toml

.PHONY: model function early ci signoff

model:
	$(MAKE) -C model all

# The mutant runs are most of the test command's time, so they take ten jobs beside the flow, whose global
# placement keeps few threads busy.
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage -j 10 --out build/signoff/function

early: global_place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# CI stops at global placement and skips the flow's metric reports. The floorplan check then holds the rows
# to the macro halos, and leaves the cells to make check_floorplan on the legal placement. What CI judges there
# (constraints, taps, bands, pins, chains) does not rest on the placement's timing or routability, so CI places
# without either mode: 3 minutes in place of 20, which leaves the mutants' 20 minutes as the longest part.
ci:
	$(MAKE) --no-print-directory -j 2 function early SKIP_REPORT_METRICS=1 GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
	CHECK_STAGE=global_place CHECK_ODB=$(RESULTS)/3_3_place_gp.odb $(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check_floorplan_fault
	$(MAKE) --no-print-directory check_rc_fault
	$(MAKE) --no-print-directory check_route_fault
	$(MAKE) --no-print-directory line_faults

# One-line faults of the RTL, each planted in a copy under build/, must fail the bench cases written for them.
.PHONY: line_faults

line_faults:
	python3 tests/line_faults.py --work $(BUILD_DIR)/line_faults

# The project's own checks and the hand-off views run beside sign-off's checks, and any failure fails the target.
OWN_CHECKS = check_vt check_outline check_layers scan_shift four_state clock_report check_abstract check_views check_faults

.PHONY: signoff_command own_checks release

signoff: gds
	$(MAKE) --no-print-directory -j 2 signoff_command own_checks

signoff_command:
	$(SIGNOFF) -j 12 --record

# A release applies the release bars to the build of make signoff, once its runs/signoff.csv is committed. The
# command refuses --release and --record in one run.
RELEASE_OUT ?= build/signoff/release

release:
	$(SIGNOFF) -j 12 --release --out $(RELEASE_OUT)

own_checks: handoff
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# LAYOUT PICTURE
PICTURE_STAGE ?= 3_place
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: picture

picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(WORK_HOME)/$(PICTURE_STAGE).def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/$(PICTURE_STAGE).def runs/layout_$(PICTURE_STAGE).png

# PHYSICAL CHECKS
VT_ODB ?= $(RESULTS)/6_final.odb
OUTLINE_ODB ?= $(RESULTS)/2_floorplan.odb
LAYERS_GDS ?= $(RESULTS)/6_final.gds
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
FAULT_DIR ?= $(BUILD_DIR)/faults
OPENROAD = openroad -exit -no_init -threads 4

.PHONY: check_vt check_outline check_layers clock_report check_faults check_floorplan_fault check_stamps_fault check_rc_fault check_route_fault

check_vt:
	VT_ODB=$(VT_ODB) $(OPENROAD) scripts/check_vt.tcl

check_outline:
	OUTLINE_ODB=$(OUTLINE_ODB) $(OPENROAD) scripts/check_outline.tcl

check_layers:
	LAYERS_GDS=$(LAYERS_GDS) $(PYTHON_EXE) scripts/check_layers.py

clock_report:
	mkdir -p $(BUILD_DIR)/clock_report
	for corner in SS TT FF; do for mode in func shift; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	    CLOCK_LISTING=$(BUILD_DIR)/clock_report/$${corner}_$$mode.tsv $(OPENROAD) scripts/clock_report.tcl || exit 1; \
	done; done

# Each check must fail on its own bad input, for the reason planted.
check_faults:
	mkdir -p $(FAULT_DIR)
	FAULT_IN=$(RESULTS)/2_floorplan.odb FAULT_OUT=$(FAULT_DIR)/slvt.odb $(OPENROAD) tests/cases/slvt_swap.tcl
	! VT_ODB=$(FAULT_DIR)/slvt.odb $(OPENROAD) scripts/check_vt.tcl > $(FAULT_DIR)/check_vt.log
	grep 'FAIL: SLVT share' $(FAULT_DIR)/check_vt.log
	FAULT_IN=$(RESULTS)/2_floorplan.odb FAULT_OUT=$(FAULT_DIR)/skew.odb $(OPENROAD) tests/cases/outline_skew.tcl
	! OUTLINE_ODB=$(FAULT_DIR)/skew.odb $(OPENROAD) scripts/check_outline.tcl > $(FAULT_DIR)/check_outline.log
	grep 'FAIL: core aspect ratio' $(FAULT_DIR)/check_outline.log
	$(PYTHON_EXE) tests/cases/m8_box.py $(FAULT_DIR)/m8_box.gds
	! LAYERS_GDS=$(FAULT_DIR)/m8_box.gds $(PYTHON_EXE) scripts/check_layers.py > $(FAULT_DIR)/check_layers.log
	grep 'FAIL: 5 shapes' $(FAULT_DIR)/check_layers.log
	python3 tests/scan_break.py hold $(SCAN_NETLIST) $(RESULTS)/scan_chains.tsv $(FAULT_DIR)/scan_hold.v
	! python3 scripts/scan_shift.py $(FAULT_DIR)/scan_hold.v --chains $(RESULTS)/scan_chains.tsv --work $(FAULT_DIR)/scan_shift > $(FAULT_DIR)/scan_shift.log
	grep -q '^chain 14 .*FAIL' $(FAULT_DIR)/scan_shift.log
	! python3 scripts/four_state.py $(FOUR_STATE_NETLIST) --only gate --define FOUR_STATE_UNDRIVEN --work $(FAULT_DIR)/four_state > $(FAULT_DIR)/four_state.log
	grep -q 'inv_valid is z' $(FAULT_DIR)/four_state.log
	! RESET_LEAD=-400 CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=FF CLOCK_MODE=func \
	  $(OPENROAD) scripts/clock_report.tcl > $(FAULT_DIR)/reset_release.log
	grep -q 'FAIL: [0-9]* synchronizer pins released later' $(FAULT_DIR)/reset_release.log
	mkdir -p $(FAULT_DIR)/reorder/results/asap7/pme/base
	cp $(RESULTS)/4_1_cts_tree.odb $(FAULT_DIR)/reorder/results/asap7/pme/base/4_cts.odb
	cp $(RESULTS)/4_cts.sdc $(FAULT_DIR)/reorder/results/asap7/pme/base/4_cts.sdc
	cp $(RESULTS)/scan_chains_place.tsv $(FAULT_DIR)/reorder/results/asap7/pme/base/scan_chains.tsv
	sed '/^  port_buffer $$port scan_out_buffer/a\  set bad [[lindex $$flops 0] findITerm D]; $$bad disconnect; $$bad connect $$previous' \
	  flow/scan_reorder.tcl > $(FAULT_DIR)/scan_reorder_bad.tcl
	! $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/tests/cases/scan_reorder_run.tcl RUN_LOG_NAME_STEM=scan_reorder_fault \
	  WORK_HOME=$(FAULT_DIR)/reorder SCAN_REORDER=$(FAULT_DIR)/scan_reorder_bad.tcl
	grep -q 'FLW-0854' $(FAULT_DIR)/reorder/logs/asap7/pme/base/scan_reorder_fault.log
	$(MAKE) --no-print-directory check_rc_fault
	$(MAKE) --no-print-directory check_route_fault
	$(MAKE) --no-print-directory check_floorplan_fault
	$(MAKE) --no-print-directory check_stamps_fault
	$(MAKE) --no-print-directory check_abstract_fault
	$(MAKE) --no-print-directory check_views_fault

# The estimate calibration of global route stops on an RC file that lacks a layer (flow/estimate_rc.tcl).
check_rc_fault: platform
	mkdir -p $(FAULT_DIR)/rc_missing
	grep -v 'layer M5 ' $(PLATFORM_DIR)/setRC.tcl > $(FAULT_DIR)/rc_missing/setRC.tcl
	! RC_FILE=$(FAULT_DIR)/rc_missing/setRC.tcl $(OPENROAD) tests/cases/rc_missing.tcl > $(FAULT_DIR)/rc_missing.log
	grep -q 'FLW-0890' $(FAULT_DIR)/rc_missing.log

# The route check must fail on a router log that ends with violations.
check_route_fault:
	mkdir -p $(FAULT_DIR)
	! python3 scripts/route_clean.py tests/cases/route_unclean.log > $(FAULT_DIR)/route_clean.log 2>&1
	grep -q 'FAIL: the detailed route ended with 4 violations' $(FAULT_DIR)/route_clean.log

# SECOND ROUTE
# The detailed route of the build's global-route database again, by the flow's own step in a folder of its
# own, so that two routes of one database at one thread count can be compared iteration by iteration.
REPEAT_HOME = $(BUILD_DIR)/route_repeat
REPEAT_RESULTS = $(REPEAT_HOME)/results/asap7/pme/base

.PHONY: route_repeat

route_repeat:
	rm -rf $(REPEAT_HOME)
	mkdir -p $(REPEAT_RESULTS)
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(REPEAT_RESULTS)/
	$(ORFS) WORK_HOME=$(REPEAT_HOME) do-5_2_route
	python3 scripts/route_clean.py $(LOGS)/5_2_route.log
	python3 scripts/route_clean.py $(REPEAT_HOME)/logs/asap7/pme/base/5_2_route.log

# HOLD REPAIR BY CLASS
# The hold buffers of the repair after the tree by the pin that they feed, and the hold slack of the
# unrepaired tree database by class of path (flow/hold_classes.tcl).
.PHONY: hold_classes

hold_classes:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_classes.tcl HOLD_CLASSES=buffers RUN_LOG_NAME_STEM=hold_buffers
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/hold_classes.tcl HOLD_CLASSES=slack RUN_LOG_NAME_STEM=hold_slack

# The nets over the global route's slew limit before its repair, by class (flow/slew_classes.tcl), at the
# Liberty limit of 320 ps.
.PHONY: slew_classes

slew_classes:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/slew_classes.tcl SLEW_LIMIT=320 RUN_LOG_NAME_STEM=slew_classes

# ESTIMATE CALIBRATION
# The estimate from global routes against the extraction of the routed block of the same netlist, net by net
# (flow/estimate_calibration.tcl). CAL_SCALE = 1 measures the platform's layer capacitances.
CAL_DIR ?= $(BUILD_DIR)/calibration
CAL_SPEF ?= $(RESULTS)/5_4_eco_before.spef
CAL_SCALE ?= 1

.PHONY: calibrate_estimate

calibrate_estimate:
	mkdir -p $(CAL_DIR)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/estimate_calibration.tcl RUN_LOG_NAME_STEM=estimate_calibration \
	  CAL_DIR=$(CAL_DIR) CAL_SPEF=$(CAL_SPEF) CAL_SCALE=$(CAL_SCALE)
	python3 scripts/spef_compare.py $(CAL_DIR)/estimate_slow.spef $(CAL_SPEF) $(if $(CAL_NETS),--nets $(CAL_NETS))

# GATE-LEVEL SIMULATION
SCAN_NETLIST ?= $(RESULTS)/6_final.v
FOUR_STATE_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: scan_shift four_state

scan_shift: platform
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(RESULTS)/scan_chains.tsv

four_state: platform
	python3 scripts/four_state.py $(FOUR_STATE_NETLIST)
