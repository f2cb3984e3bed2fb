TOP := $(BUILD)/tre_top
TOP_RTL := $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))'))
TOP_SDC := sdc/tre_top.sdc

# slice views come from the routed slice and its parasitics
SLICE_VIEW_DB ?= $(SLICE)/final.odb
SLICE_VIEW_SPEF ?= $(SLICE)/final.spef
TOP_VIEWS := $(TOP)/slice
TOP_VIEW_FILES := $(TOP_VIEWS)/tre_slice.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/tre_slice_$(corner).lib)
TOP_COMMON := $(FLOW_COMMON) flow/top/settings.tcl flow/top/open.tcl $(TOP_SDC) $(TOP_VIEW_FILES)

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_LEF)/fakeram7_2048x39.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(TOP_VIEWS)/tre_slice.lef

top_openroad = $(call run_logged,BUILD_DIR=$(TOP) openroad -exit -no_init $(1),$(TOP)/$(2).log)
views_openroad = $(call run_logged,VIEW_CORNER=$(1) SLICE_DB=$(SLICE_VIEW_DB) SLICE_SPEF=$(SLICE_VIEW_SPEF) BUILD_DIR=$(TOP) openroad -exit -no_init flow/slice/views.tcl,$(TOP_VIEWS)/views_$(1).log)

.PHONY: top-synth slice-views top-floorplan top-pdn top-gpl top-place top-picture clean-top

# synthesis, the slices as black boxes
$(TOP)/synth.key: $(TOP_DESIGN) $(TOP_RTL) flow/synth.tcl flow/settings.tcl $(TOOLS) FORCE
	$(stage_key)

$(TOP)/synth.v: $(TOP)/synth.key
	@rm -f $@
	$(call run_logged,SYNTH_TOP=tre_top SYNTH_BLACKBOXES=tre_slice SYNTH_FILES="$(TOP_RTL)" SYNTH_OUT=$@.new yosys -c flow/synth.tcl,$(TOP)/synth.log)
	@mv $@.new $@
	@cat $(TOP)/synth_counts.txt

top-synth: $(TOP)/synth.v

# slice abstract and timing models, one corner a session
$(TOP_VIEWS)/views.key: $(SLICE_VIEW_DB) $(SLICE_VIEW_SPEF) $(SLICE_SDC) flow/slice/views.tcl flow/settings.tcl flow/top/settings.tcl $(TOOLS) FORCE
	$(stage_key)

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/views.key
	@rm -f $(TOP_VIEW_FILES)
	$(call views_openroad,SS)
	$(call views_openroad,TT)
	$(call views_openroad,FF)

slice-views: $(TOP_VIEW_FILES)

# floorplan, slices, SRAMs, notch and scan flops
$(TOP)/floorplan.key: $(TOP)/synth.v flow/top/floorplan.tcl flow/scan_swap.tcl $(TOP_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	@rm -f $@
	$(call top_openroad,flow/top/floorplan.tcl,floorplan)

top-floorplan: $(TOP)/floorplan.odb

# power grid
$(TOP)/pdn.key: $(TOP)/floorplan.odb flow/top/pdn.tcl $(TOP_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/pdn.odb: $(TOP)/pdn.key
	@rm -f $@
	$(call top_openroad,flow/top/pdn.tcl,pdn)

top-pdn: $(TOP)/pdn.odb

# the top port table of the interface specification, which gives each pin
# its edge, so that other edits of that document rebuild nothing
$(TOP)/top_ports.rst: doc/interface.rst FORCE
	@mkdir -p $(@D)
	@awk 'BEGIN {print ""} /^Top ports$$/ {on = 1} on && seen && /^[A-Z]/ {exit} on {print} on && /^   \* - / {seen = 1}' $< > $@.new
	@grep -q '^Top ports$$' $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# global placement, pins, spares and scan chains
$(TOP)/gpl.key: $(TOP)/pdn.odb flow/top/gpl.tcl flow/scan_stitch.tcl $(TOP)/top_ports.rst $(TOP_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/gpl.odb: $(TOP)/gpl.key
	@rm -f $@
	$(call top_openroad,flow/top/gpl.tcl,gpl)

top-gpl: $(TOP)/gpl.odb

# repair and detailed placement, then timing at the slow corner in both modes,
# each in a session of its own
$(TOP)/place.key: $(TOP)/gpl.odb flow/top/place.tcl flow/top/report.tcl $(TOP_COMMON) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/place.odb: $(TOP)/place.key
	@rm -f $@
	$(call top_openroad,flow/top/place.tcl,place)
	$(call run_logged,STAGE=place SIGNOFF_MODE=func BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/report.tcl,$(TOP)/place_report_func.log)
	$(call run_logged,STAGE=place SIGNOFF_MODE=shift BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/report.tcl,$(TOP)/place_report_shift.log)
	@head -q -n 3 $(TOP)/place_timing_func.txt $(TOP)/place_timing_shift.txt

top-place: $(TOP)/place.odb

# layout picture of the placed top, without the power grid
$(TOP)/place.png: $(TOP)/place.odb flow/top/picture.tcl flow/top/picture.py
	$(call run_logged,STAGE=place BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/picture.tcl,$(TOP)/picture_def.log)
	$(call run_logged,klayout -zz -r flow/top/picture.py -rd layout=$(TOP)/place_picture.def -rd lefs="$(TOP_PICTURE_LEFS)" -rd png=$@,$(TOP)/picture.log)
	@rm -f $(TOP)/place_picture.def

top-picture: $(TOP)/place.png

clean-top:
	rm -rf $(TOP)

# slice insertion delay at each corner, measured on the database that the
# views came from
TOP_INSERTION := $(foreach corner,SS TT FF,$(TOP_VIEWS)/insertion_$(corner).txt)

insertion_openroad = $(call run_logged,VIEW_CORNER=$(1) SLICE_DB=$(SLICE_VIEW_DB) SLICE_SPEF=$(SLICE_VIEW_SPEF) BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/slice_insertion.tcl,$(TOP_VIEWS)/insertion_$(1).log)

$(TOP_VIEWS)/insertion.key: $(TOP_VIEWS)/views.key flow/top/slice_insertion.tcl $(FLOW_COMMON) flow/top/settings.tcl $(TOOLS) FORCE
	$(stage_key)

$(TOP_INSERTION) &: $(TOP_VIEWS)/insertion.key
	$(call insertion_openroad,SS)
	$(call insertion_openroad,TT)
	$(call insertion_openroad,FF)

# later stages load the slow and fast corners, each with its own slice view
TOP_LATE := $(FLOW_COMMON) flow/top/settings.tcl flow/top/open_corners.tcl $(TOP_SDC) $(TOP_VIEW_FILES) $(TOP_INSERTION)
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS ?= $(SLICE)/final.gds

.PHONY: top-cts top-grt top-route top-repair top-fix top-final top-gds top-signoff

# clock tree with the slices and SRAMs joined by hand, then repair
$(TOP)/cts.key: $(TOP)/place.odb flow/top/cts.tcl flow/top/clock_tree.tcl $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/cts.odb: $(TOP)/cts.key
	@rm -f $@
	$(call top_openroad,flow/top/cts.tcl,cts)
	@head -n 4 $(TOP)/cts_timing.txt

top-cts: $(TOP)/cts.odb

# global route, the channels' track use, and repair on its parasitics
$(TOP)/grt.key: $(TOP)/cts.odb flow/top/grt.tcl flow/top/congestion.tcl flow/top/clock_tree.tcl $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/grt.odb: $(TOP)/grt.key
	@rm -f $@
	$(call top_openroad,flow/top/grt.tcl,grt)
	@cat $(TOP)/grt_overflow.txt $(TOP)/grt_channels.txt
	@head -n 4 $(TOP)/grt_timing.txt

top-grt: $(TOP)/grt.odb

# detailed route and the antenna check
$(TOP)/route.key: $(TOP)/grt.odb flow/top/route.tcl $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

# a top's detailed route takes about 24 GB, and so does the repair stage's
# route of the nets that it changed, so only one runs at a time across every
# build folder
ROUTE_LOCK := build/.top_route.lock

$(TOP)/route.odb: $(TOP)/route.key
	@rm -f $@
	$(call run_logged,flock $(ROUTE_LOCK) env BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/route.tcl,$(TOP)/route.log)

top-route: $(TOP)/route.odb

# slew, capacitance, setup and hold repair on the extracted routed
# database, then a new global and detailed route of every net
$(TOP)/repair.key: $(TOP)/route.odb flow/top/extract.tcl flow/top/repair.tcl $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/repair.odb: $(TOP)/repair.key
	@rm -f $@
	$(call top_openroad,flow/top/extract.tcl,extract)
	$(call run_logged,flock $(ROUTE_LOCK) env BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/repair.tcl,$(TOP)/repair.log)
	@grep "^repair:" $(TOP)/repair.log

top-repair: $(TOP)/repair.odb

# slew, capacitance and hold that the new route leaves, mended as an ECO
# in rounds, each on the parasitics extracted from the database before it.
# A round within the guard writes nothing, and the database that it read
# becomes the result; a round outside it writes the next round's input.
# $(1) build folder, $(2) routed database, $(3) result, $(4) work folder,
# which keeps each round's ECO report, route logs and markers apart
FIX_ROUNDS := 3
define fix_rounds
	@rm -rf $(3) $(4); mkdir -p $(4)
	@base=$(2); \
	for round in $$(seq 1 $$(( $(FIX_ROUNDS) + 1 ))); do \
		start=$$(date +%s); mkdir -p $(4)/round_$$round; \
		if ! BUILD_DIR=$(1) FIX_BASE=$$base FIX_SPEF=$(4)/round_$$round.spef \
			openroad -exit -no_init flow/top/fix_extract.tcl > $(4)/extract_$$round.log 2>&1; then \
			tail -40 $(4)/extract_$$round.log; echo "failed: $(4)/extract_$$round.log"; exit 1; fi; \
		if ! flock $(ROUTE_LOCK) env BUILD_DIR=$(1) ECO_DIR=$(4)/round_$$round ECO_BASE=$$base ECO_OUT=$(4)/round_$$round.odb \
			FIX_SPEF=$(4)/round_$$round.spef FIX_ROUND=$$round FIX_ROUNDS=$(FIX_ROUNDS) \
			openroad -exit -no_init flow/top/fix.tcl > $(4)/round_$$round.log 2>&1; then \
			tail -40 $(4)/round_$$round.log; echo "failed: $(4)/round_$$round.log"; exit 1; fi; \
		grep "^fix:" $(4)/round_$$round.log; \
		echo "fix round $$round: $$(( $$(date +%s) - start )) s" | tee -a $(1)/stage_times.txt; \
		if [ ! -e $(4)/round_$$round.odb ]; then cp $$base $(3); exit 0; fi; \
		base=$(4)/round_$$round.odb; \
	done; \
	echo "fix: no round ended within the guard"; exit 1
endef

FIX_SCRIPTS := flow/top/fix_extract.tcl flow/top/fix.tcl eco/eco_common.tcl flow/wire_rects.tcl

$(TOP)/fix.key: $(TOP)/repair.odb $(FIX_SCRIPTS) $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/fix.odb: $(TOP)/fix.key
	$(call fix_rounds,$(TOP),$(TOP)/repair.odb,$@,$(TOP)/fix)

top-fix: $(TOP)/fix.odb

# fill, database, DEF, netlist and parasitics, then timing in each mode and
# corner in a session of its own, and the clock at the typical corner
report_openroad = $(call run_logged,SIGNOFF_MODE=$(1) REPORT_CORNER=$(2) BUILD_DIR=$(TOP) openroad -exit -no_init flow/top/final_report.tcl,$(TOP)/final_report_$(1)_$(2).log)

$(TOP)/final.key: $(TOP)/fix.odb flow/top/final.tcl flow/top/final_report.tcl $(TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(TOP)/final.odb: $(TOP)/final.key
	@rm -f $@
	$(call top_openroad,flow/top/final.tcl,final)
	$(call report_openroad,func,slow)
	$(call report_openroad,func,fast)
	$(call report_openroad,shift,slow)
	$(call report_openroad,shift,fast)
	$(call report_openroad,func,typical)
	@head -q -n 2 $(foreach report,func_slow func_fast shift_slow shift_fast,$(TOP)/final_$(report)_timing.txt)
	@tail -n 1 $(TOP)/final_func_typical_clock.txt

top-final: $(TOP)/final.odb

# GDS with the slice's layout merged in and every cell kept as an instance.
# The technology file's LEF paths count from the DEF's folder, so it is
# generated there. The SRAMs have no layout, so their cells may stay empty.
$(TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_VIEWS)/tre_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TOP_PICTURE_LEFS) --reference-dir $(TOP)

$(TOP)/final.gds: $(TOP)/final.odb $(TOP)/klayout.lyt $(SLICE_GDS) flow/top/gds.py
	@rm -f $@
	$(call run_logged,klayout -zz -r flow/top/gds.py -rd design_name=tre_top -rd in_def=$(TOP)/final.def \
		-rd tech_file=$(TOP)/klayout.lyt -rd cell_gds="$(TOP_CELL_GDS)" -rd slice_name=tre_slice \
		-rd slice_gds=$(SLICE_GDS) -rd allow_empty='fake.*' -rd out_file=$@,$(TOP)/gds.log)

# layout picture of the routed top from its GDS, signal metal only
$(TOP)/final.png: $(TOP)/final.gds flow/top/picture_routed.py
	$(call run_logged,klayout -zz -r flow/top/picture_routed.py -rd layout=$< -rd png=$@,$(TOP)/picture_final.log)

top-gds: $(TOP)/final.gds $(TOP)/final.png

top-signoff: $(TOP)/synth.v $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/tre_top$(SIGNOFF_NAME).toml -j 4 --out build/signoff/tre_top$(SIGNOFF_NAME)
