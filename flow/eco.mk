ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SLICE := $(ECO)/tre_slice
ECO_TOP := $(ECO)/tre_top
ifeq ($(VARIANT),b8)
ECO_SLICE_DESIGN := designs/tre_slice_b8_eco.json
ECO_TOP_DESIGN := design_b8_eco.json
else
ECO_SLICE_DESIGN := designs/tre_slice_eco.json
ECO_TOP_DESIGN := design_eco.json
endif
ECO_SLICE_NAME := tre_slice$(SIGNOFF_NAME)_eco
ECO_TOP_NAME := tre_top$(SIGNOFF_NAME)_eco

.PHONY: eco-src eco-slice-synth eco-top-synth clean-eco

# patched copy of the sources, rtl patches first, then the bench patches that exist
ECO_RTL_PATCHES := eco/eco_a_rtl.patch eco/eco_b_rtl.patch
ECO_BENCH_PATCHES := $(wildcard eco/eco_a_bench.patch eco/eco_b_bench.patch)
ECO_INPUTS := $(shell find rtl tb models -type f | sort)

# the derivative's copy starts from its own package and its patched benches
ifeq ($(VARIANT),b8)
ECO_DERIVATIVE := $(B8_PACKAGE) $(B8_BENCH)
endif

$(ECO)/src.key: $(ECO_INPUTS) $(ECO_DERIVATIVE) $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES) FORCE
	$(stage_key)

# a hunk that does not apply exactly, without fuzz, fails the target, and the
# copy is moved into place only when every patch has applied
$(ECO)/src.manifest: $(ECO)/src.key
	@rm -rf $(ECO_SRC) $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb models $(ECO_SRC).new/
	$(if $(ECO_DERIVATIVE),@cp $(B8_PACKAGE) $(ECO_SRC).new/rtl/ && cp $(B8_BENCH) $(ECO_SRC).new/tb/)
	@for file in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
		echo "patch: $$file"; \
		patch -p1 -f -s --fuzz=0 --no-backup-if-mismatch -r - -d $(ECO_SRC).new -i $(CURDIR)/$$file; \
	done
	@mv $(ECO_SRC).new $(ECO_SRC)
	@cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > $(CURDIR)/$@

eco-src: $(ECO)/src.manifest

# the design files read their sources from the patched copy
ECO_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SLICE_DESIGN)"))["files"]))')
ECO_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TOP_DESIGN)"))["files"]))')

$(sort $(ECO_SLICE_RTL) $(ECO_TOP_RTL)): $(ECO)/src.manifest ;

# synthesis of each level, as for the base
$(ECO_SLICE)/synth.key: $(ECO_SLICE_RTL) flow/synth.tcl flow/settings.tcl $(ECO_SLICE_DESIGN) $(TOOLS) FORCE
	$(stage_key)

$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.key
	@rm -f $@
	$(call run_logged,SYNTH_TOP=tre_slice SYNTH_FILES="$(ECO_SLICE_RTL)" SYNTH_OUT=$@.new yosys -c flow/synth.tcl,$(ECO_SLICE)/synth.log)
	@mv $@.new $@
	@cat $(ECO_SLICE)/synth_counts.txt

eco-slice-synth: $(ECO_SLICE)/synth.v

$(ECO_TOP)/synth.key: $(ECO_TOP_DESIGN) $(ECO_TOP_RTL) flow/synth.tcl flow/settings.tcl $(TOOLS) FORCE
	$(stage_key)

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.key
	@rm -f $@
	$(call run_logged,SYNTH_TOP=tre_top SYNTH_BLACKBOXES=tre_slice SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_OUT=$@.new yosys -c flow/synth.tcl,$(ECO_TOP)/synth.log)
	@mv $@.new $@
	@cat $(ECO_TOP)/synth_counts.txt

eco-top-synth: $(ECO_TOP)/synth.v

clean-eco:
	rm -rf $(ECO)

# ECO A on the routed slice: the patch script, then fill, reports and GDS
# as for the base
ECO_COMMON := eco/eco_common.tcl flow/wire_rects.tcl
eco_slice_openroad = $(call run_logged,BUILD_DIR=$(ECO_SLICE) openroad -exit -no_init $(1),$(ECO_SLICE)/$(2).log)

.PHONY: eco-slice eco-slice-gds eco-slice-signoff eco-top eco-top-gds eco-top-signoff eco-views

$(ECO_SLICE)/eco.key: $(SLICE)/route.odb eco/eco_a.tcl $(ECO_COMMON) $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(ECO_SLICE)/route.odb: $(ECO_SLICE)/eco.key
	@rm -f $@
	$(call run_logged,BUILD_DIR=$(ECO_SLICE) ECO_BASE=$(SLICE)/route.odb ECO_OUT=$@ openroad -exit -no_init eco/eco_a.tcl,$(ECO_SLICE)/eco.log)
	@head -n 7 $(ECO_SLICE)/eco_report.txt

$(ECO_SLICE)/final.key: $(ECO_SLICE)/route.odb flow/slice/final.tcl flow/slice/final_report.tcl $(SLICE_LATE) $(TOOLS) FORCE
	$(stage_key)

$(ECO_SLICE)/final.odb: $(ECO_SLICE)/final.key
	@rm -f $@
	$(call eco_slice_openroad,flow/slice/final.tcl,final)
	$(call run_logged,SIGNOFF_MODE=func BUILD_DIR=$(ECO_SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(ECO_SLICE)/final_report_func.log)
	$(call run_logged,SIGNOFF_MODE=shift BUILD_DIR=$(ECO_SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(ECO_SLICE)/final_report_shift.log)
	$(call run_logged,SIGNOFF_MODE=func REPORT_CORNERS=typical BUILD_DIR=$(ECO_SLICE) openroad -exit -no_init flow/slice/final_report.tcl,$(ECO_SLICE)/final_report_typical.log)
	@head -q -n 4 $(ECO_SLICE)/final_func_slow_fast_timing.txt $(ECO_SLICE)/final_shift_slow_fast_timing.txt

eco-slice: $(ECO_SLICE)/final.odb

$(ECO_SLICE)/final.spef $(ECO_SLICE)/final.v $(ECO_SLICE)/final.def: $(ECO_SLICE)/final.odb ;

$(ECO_SLICE)/klayout.lyt: $(SLICE_PLATFORM)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(SLICE_LEFS) --reference-dir $(ECO_SLICE)

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb $(ECO_SLICE)/klayout.lyt
	@rm -f $@
	$(call run_logged,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tre_slice -rd in_def=$(ECO_SLICE)/final.def \
		-rd in_files="$(SLICE_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_SLICE)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO_SLICE)/gds.log)

# layout picture with the ECO's new cells marked
$(ECO_SLICE)/final.png: $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.odb eco/picture_cells.tcl eco/picture.py
	$(call run_logged,ECO_DB=$(ECO_SLICE)/final.odb ECO_REPORT=$(ECO_SLICE)/eco_report.txt ECO_BOXES=$(ECO_SLICE)/eco_cells.txt \
		openroad -exit -no_init eco/picture_cells.tcl,$(ECO_SLICE)/picture_cells.log)
	$(call run_logged,klayout -zz -r eco/picture.py -rd layout=$< -rd boxes=$(ECO_SLICE)/eco_cells.txt \
		-rd png=$@ -rd width=800 -rd height=1377,$(ECO_SLICE)/picture.log)

eco-slice-gds: $(ECO_SLICE)/final.gds $(ECO_SLICE)/final.png

eco-slice-signoff: $(ECO_SLICE)/synth.v $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds
	signoff run signoff/$(ECO_SLICE_NAME).toml -j 4 --out build/signoff/$(ECO_SLICE_NAME)

# ECO B on the routed top, timed with the views of the ECO slice
ECO_VIEWS := $(ECO_TOP)/slice
ECO_VIEW_FILES := $(ECO_VIEWS)/tre_slice.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/tre_slice_$(corner).lib)
ECO_INSERTION := $(foreach corner,SS TT FF,$(ECO_VIEWS)/insertion_$(corner).txt)
eco_views_openroad = $(call run_logged,VIEW_CORNER=$(1) SLICE_DB=$(ECO_SLICE)/final.odb SLICE_SPEF=$(ECO_SLICE)/final.spef BUILD_DIR=$(ECO_TOP) openroad -exit -no_init $(2),$(ECO_VIEWS)/$(3)_$(1).log)
ECO_TOP_LATE := $(FLOW_COMMON) flow/top/settings.tcl flow/top/open_corners.tcl $(TOP_SDC) $(ECO_VIEW_FILES) $(ECO_INSERTION)

$(ECO_VIEWS)/views.key: $(ECO_SLICE)/final.odb $(SLICE_SDC) flow/slice/views.tcl flow/top/slice_insertion.tcl flow/settings.tcl flow/top/settings.tcl $(TOOLS) FORCE
	$(stage_key)

$(ECO_VIEW_FILES) $(ECO_INSERTION) &: $(ECO_VIEWS)/views.key
	@rm -f $(ECO_VIEW_FILES) $(ECO_INSERTION)
	$(call eco_views_openroad,SS,flow/slice/views.tcl,views)
	$(call eco_views_openroad,TT,flow/slice/views.tcl,views)
	$(call eco_views_openroad,FF,flow/slice/views.tcl,views)
	$(call eco_views_openroad,SS,flow/top/slice_insertion.tcl,insertion)
	$(call eco_views_openroad,TT,flow/top/slice_insertion.tcl,insertion)
	$(call eco_views_openroad,FF,flow/top/slice_insertion.tcl,insertion)

eco-views: $(ECO_VIEW_FILES) $(ECO_INSERTION)

$(ECO_TOP)/eco.key: $(TOP)/fix.odb eco/eco_b.tcl $(ECO_COMMON) $(ECO_TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.key
	@rm -f $@
	$(call run_logged,flock $(ROUTE_LOCK) env BUILD_DIR=$(ECO_TOP) ECO_BASE=$(TOP)/fix.odb ECO_OUT=$@ openroad -exit -no_init eco/eco_b.tcl,$(ECO_TOP)/eco.log)
	@cp $(TOP)/scan_chains.txt $(ECO_TOP)/scan_chains.txt
	@head -n 7 $(ECO_TOP)/eco_report.txt

# the fix's rounds on ECO B's database, timed with the ECO slice's views,
# whose register-data inputs carry ECO A's new loads. The result takes the
# name that the top's final stage reads.
$(ECO_TOP)/fix.key: $(ECO_TOP)/eco.odb $(FIX_SCRIPTS) $(ECO_TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(ECO_TOP)/fix.odb: $(ECO_TOP)/fix.key
	$(call fix_rounds,$(ECO_TOP),$(ECO_TOP)/eco.odb,$@,$(ECO_TOP)/fix)

eco_report_openroad = $(call run_logged,SIGNOFF_MODE=$(1) REPORT_CORNER=$(2) BUILD_DIR=$(ECO_TOP) openroad -exit -no_init flow/top/final_report.tcl,$(ECO_TOP)/final_report_$(1)_$(2).log)

$(ECO_TOP)/final.key: $(ECO_TOP)/fix.odb flow/top/final.tcl flow/top/final_report.tcl $(ECO_TOP_LATE) $(TOOLS) FORCE
	$(stage_key)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.key
	@rm -f $@
	$(call run_logged,BUILD_DIR=$(ECO_TOP) openroad -exit -no_init flow/top/final.tcl,$(ECO_TOP)/final.log)
	$(call eco_report_openroad,func,slow)
	$(call eco_report_openroad,func,fast)
	$(call eco_report_openroad,shift,slow)
	$(call eco_report_openroad,shift,fast)
	$(call eco_report_openroad,func,typical)
	@head -q -n 2 $(foreach report,func_slow func_fast shift_slow shift_fast,$(ECO_TOP)/final_$(report)_timing.txt)

eco-top: $(ECO_TOP)/final.odb

ECO_PICTURE_LEFS := $(filter-out $(TOP_VIEWS)/tre_slice.lef,$(TOP_PICTURE_LEFS)) $(ECO_VIEWS)/tre_slice.lef

$(ECO_TOP)/klayout.lyt: $(TOP_PLATFORM)/KLayout/asap7.lyt $(ECO_VIEWS)/tre_slice.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(ECO_PICTURE_LEFS) --reference-dir $(ECO_TOP)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_TOP)/klayout.lyt $(ECO_SLICE)/final.gds flow/top/gds.py
	@rm -f $@
	$(call run_logged,klayout -zz -r flow/top/gds.py -rd design_name=tre_top -rd in_def=$(ECO_TOP)/final.def \
		-rd tech_file=$(ECO_TOP)/klayout.lyt -rd cell_gds="$(TOP_CELL_GDS)" -rd slice_name=tre_slice \
		-rd slice_gds=$(ECO_SLICE)/final.gds -rd allow_empty='fake.*' -rd out_file=$@,$(ECO_TOP)/gds.log)

eco-top-gds: $(ECO_TOP)/final.gds

eco-top-signoff: $(ECO_TOP)/synth.v $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds
	signoff run signoff/$(ECO_TOP_NAME).toml -j 4 --out build/signoff/$(ECO_TOP_NAME)
