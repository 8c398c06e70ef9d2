PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow

export PROJECT_DIR
export FLOW_HOME
export WORK_HOME := $(BUILD_DIR)/flow
export PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
export NUM_CORES := 8

# The RTL file list is design.json's, once it exists.
DESIGN_FILES ?= $(if $(wildcard design.json),$(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export DESIGN_FILES

# The platform's config.mk sets DONT_USE_CELLS with '=', so the flop without a scan twin is barred here on the command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk DONT_USE_CELLS='$(DONT_USE_CELLS)'
RESULTS = $(WORK_HOME)/results/asap7/pme/base

.PHONY: platform synth floorplan place place_report cts route gds check_floorplan clean_flow

platform: $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef: flow/platform.py
	python3 flow/platform.py $(PLATFORM_DIR)

synth: platform
	$(ORFS) synth
	grep -E 'Chip area|cells$$' $(WORK_HOME)/reports/asap7/pme/base/synth_stat.txt | head -3

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place_report

place_report:
	openroad -exit -no_init -threads $(NUM_CORES) flow/report_place.tcl | tee $(WORK_HOME)/place_report.txt

check_floorplan:
	openroad -exit -no_init scripts/check_floorplan.tcl

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

gds: route
	$(ORFS) finish

clean_flow:
	rm -rf $(WORK_HOME)

# CHECKS
SIGNOFF = signoff run signoff/pme.toml

.PHONY: model function early ci signoff

model:
	$(MAKE) -C model all

function:
	$(SIGNOFF) --only lock,design,bench,mutants -j 6 --out build/signoff/function

early: place
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out build/signoff/early

ci:
	$(MAKE) --no-print-directory -j 2 function early
	$(MAKE) --no-print-directory check_floorplan

signoff: gds
	$(SIGNOFF)

# LAYOUT PICTURE
PICTURE_STAGE ?= 3_place
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: picture

picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_DEF=$(WORK_HOME)/$(PICTURE_STAGE).def openroad -exit -no_init scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(WORK_HOME)/$(PICTURE_STAGE).def runs/layout_$(PICTURE_STAGE).png
