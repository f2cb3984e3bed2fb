SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

# the derivative at eight banks builds by the same rules in a folder of its
# own, from its own design files and sign-off configurations
VARIANT ?= base
ifeq ($(VARIANT),b8)
BUILD := build/b8
SLICE_DESIGN := designs/tre_slice_b8.json
TOP_DESIGN := design_b8.json
SIGNOFF_NAME := _b8
else
BUILD := build
SLICE_DESIGN := designs/tre_slice.json
TOP_DESIGN := design.json
SIGNOFF_NAME :=
endif

SLICE := $(BUILD)/tre_slice
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLICE_DESIGN)"))["files"]))')
PACKAGE := $(firstword $(SLICE_RTL))
SLICE_SDC := sdc/tre_slice.sdc
FLOW_COMMON := flow/settings.tcl flow/checks.tcl
SLICE_COMMON := $(FLOW_COMMON) flow/slice/settings.tcl flow/slice/open.tcl $(SLICE_SDC)
TOOLS := $(BUILD)/tools.key

# each stage hangs on a key that holds the hashes of its inputs and is
# rewritten only when one changes, so new file dates alone rebuild nothing
define stage_key
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# run a tool into its log, show the log's tail on failure, and time the stage
define run_logged
	@start=$$(date +%s); \
	if ! $(1) > $(2) 2>&1; then tail -40 $(2); echo "failed: $(2)"; exit 1; fi; \
	echo "$(notdir $(2)): $$(( $$(date +%s) - start )) s" | tee -a $(dir $(2))stage_times.txt
endef

slice_openroad = $(call run_logged,BUILD_DIR=$(SLICE) openroad -exit -no_init $(1),$(SLICE)/$(2).log)

.DELETE_ON_ERROR:
.PHONY: all slice-synth slice-floorplan slice-pdn slice-gpl slice-place slice-check ci-flow clean-slice FORCE
FORCE:

all: slice-place

$(TOOLS): FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { yosys -V; openroad -version; echo $(FLOW_HOME); } > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# synthesis
$(SLICE)/synth.key: $(SLICE_RTL) flow/synth.tcl flow/settings.tcl $(SLICE_DESIGN) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/synth.v: $(SLICE)/synth.key
	@rm -f $@
	$(call run_logged,SYNTH_TOP=tre_slice SYNTH_FILES="$(SLICE_RTL)" SYNTH_OUT=$@.new yosys -c flow/synth.tcl,$(SLICE)/synth.log)
	@mv $@.new $@
	@cat $(SLICE)/synth_counts.txt

slice-synth: $(SLICE)/synth.v

# floorplan, scan flops, macros, pins and taps
$(SLICE)/floorplan.key: $(SLICE)/synth.v flow/slice/floorplan.tcl flow/scan_swap.tcl $(SLICE_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.key
	@rm -f $@
	$(call slice_openroad,flow/slice/floorplan.tcl,floorplan)

slice-floorplan: $(SLICE)/floorplan.odb

# power grid
$(SLICE)/pdn.key: $(SLICE)/floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/pdn.odb: $(SLICE)/pdn.key
	@rm -f $@
	$(call slice_openroad,flow/slice/pdn.tcl,pdn)

slice-pdn: $(SLICE)/pdn.odb

# global placement, spares and scan chains
$(SLICE)/gpl.key: $(SLICE)/pdn.odb flow/slice/gpl.tcl flow/scan_stitch.tcl $(SLICE_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/gpl.odb: $(SLICE)/gpl.key
	@rm -f $@
	$(call slice_openroad,flow/slice/gpl.tcl,gpl)

slice-gpl: $(SLICE)/gpl.odb

# repair and detailed placement
$(SLICE)/place.key: $(SLICE)/gpl.odb flow/slice/place.tcl flow/slice/report.tcl $(SLICE_COMMON) $(TOOLS) FORCE
	$(stage_key)

# timing at the slow corner in both modes, each in a session of its own
$(SLICE)/place.odb: $(SLICE)/place.key
	@rm -f $@
	$(call slice_openroad,flow/slice/place.tcl,place)
	$(call run_logged,STAGE=place SIGNOFF_MODE=func BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/report.tcl,$(SLICE)/place_report_func.log)
	$(call run_logged,STAGE=place SIGNOFF_MODE=shift BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/report.tcl,$(SLICE)/place_report_shift.log)
	@head -q -n 3 $(SLICE)/place_timing_func.txt $(SLICE)/place_timing_shift.txt

slice-place: $(SLICE)/place.odb
	$(call run_logged,CHECK_DB=$(SLICE)/place.odb openroad -exit -no_init scripts/check_floorplan.tcl,$(SLICE)/check_floorplan_place.log)
	@cat $(SLICE)/check_floorplan_place.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

# later stages load the slow and fast corners
SLICE_LATE := $(FLOW_COMMON) flow/slice/settings.tcl flow/slice/open_corners.tcl $(SLICE_SDC)
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: slice-cts slice-grt slice-route slice-final slice-gds slice-signoff

# scan enable tree, clock tree, then setup and hold repair
$(SLICE)/cts.key: $(SLICE)/place.odb flow/slice/cts.tcl $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/cts.odb: $(SLICE)/cts.key
	@rm -f $@
	$(call slice_openroad,flow/slice/cts.tcl,cts)
	@head -n 4 $(SLICE)/cts_timing.txt

slice-cts: $(SLICE)/cts.odb

# global route and repair on its parasitics
$(SLICE)/grt.key: $(SLICE)/cts.odb flow/slice/grt.tcl $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/grt.odb: $(SLICE)/grt.key
	@rm -f $@
	$(call slice_openroad,flow/slice/grt.tcl,grt)
	@cat $(SLICE)/grt_overflow.txt
	@head -n 4 $(SLICE)/grt_timing.txt

slice-grt: $(SLICE)/grt.odb

# detailed route
$(SLICE)/route.key: $(SLICE)/grt.odb flow/slice/route.tcl $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/route.odb: $(SLICE)/route.key
	@rm -f $@
	$(call slice_openroad,flow/slice/route.tcl,route)

slice-route: $(SLICE)/route.odb

# fill, database, DEF, netlist and parasitics, then timing in each mode at
# the slow and fast corners, and the clock at the typical one
$(SLICE)/final.key: $(SLICE)/route.odb flow/slice/final.tcl flow/slice/final_report.tcl $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(SLICE)/final.odb: $(SLICE)/final.key
	@rm -f $@
	$(call slice_openroad,flow/slice/final.tcl,final)
	$(call run_logged,SIGNOFF_MODE=func BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(SLICE)/final_report_func.log)
	$(call run_logged,SIGNOFF_MODE=shift BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(SLICE)/final_report_shift.log)
	$(call run_logged,SIGNOFF_MODE=func REPORT_CORNERS=typical BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(SLICE)/final_report_typical.log)
	@head -q -n 4 $(SLICE)/final_func_slow_fast_timing.txt $(SLICE)/final_shift_slow_fast_timing.txt

slice-final: $(SLICE)/final.odb

# written beside the database by the same stage
$(SLICE)/final.spef $(SLICE)/final.v $(SLICE)/final.def: $(SLICE)/final.odb ;

# GDS by the flow's def2stream, cells kept as instances. The technology
# file's LEF paths count from the DEF's folder, so it is generated there.
# The SRAM has no layout, so its cell is allowed to stay empty.
$(SLICE)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(SLICE_LEFS) --reference-dir $(SLICE)

$(SLICE)/final.gds: $(SLICE)/final.odb $(SLICE)/klayout.lyt
	@rm -f $@
	$(call run_logged,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tre_slice -rd in_def=$(SLICE)/final.def \
		-rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(SLICE)/gds.log)

$(SLICE)/final.png: $(SLICE)/final.gds flow/slice/picture.py
	$(call run_logged,klayout -zz -r flow/slice/picture.py -rd layout=$< -rd png=$@,$(SLICE)/picture.log)

slice-gds: $(SLICE)/final.gds $(SLICE)/final.png

slice-signoff: $(SLICE)/synth.v $(SLICE)/final.odb $(SLICE)/final.gds
	signoff run signoff/tre_slice$(SIGNOFF_NAME).toml -j 4 --out build/signoff/tre_slice$(SIGNOFF_NAME)

# checks that run on every call, whether or not a stage was rebuilt
slice-check: $(SLICE)/gpl.odb
	$(call run_logged,STAGE=gpl BUILD_DIR=$(SLICE) openroad -exit -no_init flow/slice/check_stage.tcl,$(SLICE)/check_stage_gpl.log)
	$(call run_logged,CHECK_DB=$(SLICE)/gpl.odb openroad -exit -no_init scripts/check_floorplan.tcl,$(SLICE)/check_floorplan_gpl.log)
	@cat $(SLICE)/check_stage_gpl.log $(SLICE)/check_floorplan_gpl.log | grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components"

ci-flow: slice-check

clean-slice:
	rm -rf $(SLICE)

-include flow/derivative.mk
-include flow/top.mk
-include flow/ci.mk
-include flow/eco.mk
-include flow/proof.mk
-include flow/handoff.mk
-include flow/signoff.mk
