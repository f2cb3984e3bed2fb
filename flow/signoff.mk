OWN := $(BUILD)/owncheck
# every sign-off run goes under build/signoff, where a top's levels check
# looks for its slice's run, the derivative's too
SIGNOFF_SLICE := build/signoff/tre_slice$(SIGNOFF_NAME)
SIGNOFF_TOP := build/signoff/tre_top$(SIGNOFF_NAME)

FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
OWN_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),own-flat-$(mode)-$(corner)))
OWN_CHECKS := $(OWN_FLAT) own-scan-slice own-scan-top own-xcheck-slice own-xcheck-top own-vt own-outline own-ir

# the same checks on the ECO revision
OWN_ECO := $(OWN)/eco
SIGNOFF_ECO_SLICE := build/signoff/$(ECO_SLICE_NAME)
SIGNOFF_ECO_TOP := build/signoff/$(ECO_TOP_NAME)
OWN_ECO_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),own-eco-flat-$(mode)-$(corner)))
OWN_ECO_CHECKS := $(OWN_ECO_FLAT) own-eco-scan-slice own-eco-scan-top own-eco-xcheck-slice own-eco-xcheck-top own-eco-vt own-eco-ir \
	own-eco-clock-spacing-slice own-eco-clock-spacing-top

# every released configuration to GDS, the sign-off command on each, then
# the own checks, with independent levels side by side at four threads each.
# A sign-off run's exit status is kept in a file rather than failing its
# step, so that the runs after it go on, and the summary reads them all.
# Each slice's run comes before its top's, whose levels check reads it.
SIGNOFF_JOBS ?= 3
SIGNOFF_STATUS := build/signoff/status
STAGE_TIMES := $(BUILD)/stage_times.txt

define signoff_step
	@mkdir -p $(SIGNOFF_STATUS)
	@start=$$(date +%s); status=0; \
	signoff run $(1) -j 4 --out $(2) > $(2).log 2>&1 || status=$$?; \
	echo $$status > $(SIGNOFF_STATUS)/$(notdir $(2)); \
	tail -n 2 $(2).log; \
	echo "signoff $(notdir $(2)): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(STAGE_TIMES)
endef

.PHONY: signoff signoff-steps product-steps eco-steps step-slice-signoff step-top-signoff \
	step-eco-slice-signoff step-eco-top-signoff

step-slice-signoff: slice-gds
	$(call signoff_step,signoff/tre_slice$(SIGNOFF_NAME).toml,$(SIGNOFF_SLICE))

step-top-signoff: top-gds step-slice-signoff
	$(call signoff_step,signoff/tre_top$(SIGNOFF_NAME).toml,$(SIGNOFF_TOP))

step-eco-slice-signoff: eco-slice-gds $(ECO_SLICE)/synth.v
	$(call signoff_step,signoff/$(ECO_SLICE_NAME).toml,$(SIGNOFF_ECO_SLICE))

step-eco-top-signoff: eco-top-gds $(ECO_TOP)/synth.v step-eco-slice-signoff
	$(call signoff_step,signoff/$(ECO_TOP_NAME).toml,$(SIGNOFF_ECO_TOP))

# one product's levels, runs and own checks, in its own build folder
product-steps: slice-gds top-gds step-slice-signoff step-top-signoff $(OWN_CHECKS)

eco-steps: eco-slice-gds eco-top-gds step-eco-slice-signoff step-eco-top-signoff $(OWN_ECO_CHECKS)

# one product with its ECO revision, in its own build folder
signoff-steps: product-steps eco-steps

SIGNOFF_RUNS := $(foreach name,tre_slice tre_top tre_slice_eco tre_top_eco,build/signoff/status/$(name))
SIGNOFF_B8_RUNS := $(foreach name,tre_slice_b8 tre_top_b8 tre_slice_b8_eco tre_top_b8_eco,build/signoff/status/$(name))

# $(1) the steps, $(2) the status files of their sign-off runs, $(3) the
# name, $(4) the product's build folder. A second pass on the same folder
# stops at once, since two makes would build the same stages twice.
define signoff_pass
	@mkdir -p $(4)
	@exec 9> $(4)/.signoff.lock; \
	if ! flock -n 9; then echo "make $(3): another pass holds $(4)/.signoff.lock"; exit 1; fi; \
	start=$$(date +%s); \
	rm -f $(2); \
	steps=0; $(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) -k $(1) SIGNOFF_ORDER=1 || steps=1; \
	runs=0; for run in $(2); do \
		if [ "$$(cat $$run 2>/dev/null)" != 0 ]; then echo "make $(3): $$(basename $$run) did not give SIGNOFF PASS"; runs=1; fi; \
	done; \
	echo "make $(3): $$(( $$(date +%s) - start )) s at -j$(SIGNOFF_JOBS)" | tee -a $(4)/stage_times.txt; \
	if [ $$steps = 0 ] && [ $$runs = 0 ]; then \
		echo "make $(3): every step passed"; \
	else \
		echo "make $(3): a step failed, see the lines above and the owncheck folders"; \
		exit 1; \
	fi
endef

.PHONY: signoff-b8

# the base and its ECO revision
signoff:
	$(call signoff_pass,signoff-steps,$(SIGNOFF_RUNS),signoff,build)

# the derivative and its ECO revision, in build/b8
signoff-b8:
	$(call signoff_pass,b8-signoff-steps,$(SIGNOFF_B8_RUNS),signoff-b8,build/b8)

own-checks:
	@if $(MAKE) --no-print-directory -j1 -k $(OWN_CHECKS); then \
		echo "own checks: all pass"; \
	else \
		echo "own checks: a check failed, see the lines above and $(OWN)"; \
		exit 1; \
	fi

own-eco-checks:
	@if $(MAKE) --no-print-directory -j1 -k $(OWN_ECO_CHECKS); then \
		echo "own checks of the ECO revision: all pass"; \
	else \
		echo "own checks of the ECO revision: a check failed, see the lines above and $(OWN_ECO)"; \
		exit 1; \
	fi

# flat timing across both levels, one session for each mode and corner
$(OWN_FLAT): own-flat-%: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(OWN)/flat
	$(call run_logged,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_TOP=$(TOP) FLAT_SLICE=$(SLICE) \
		FLAT_OUT=$(OWN)/flat sta -no_init -exit scripts/flat_timing.tcl,$(OWN)/flat/flat_$(subst -,_,$*).log)
	@head -n 2 $(OWN)/flat/flat_$(subst -,_,$*)_timing.txt

# scan shift through every chain, the top's with the slice's netlist inside
own-scan-slice: $(SLICE)/final.odb
	scripts/scan_shift.sh -c $(SLICE)/scan_chains.txt -n $(SLICE)/final.v -o $(OWN)/scan/tre_slice tre_slice

own-scan-top: $(TOP)/final.odb $(SLICE)/final.odb
	scripts/scan_shift.sh -c $(TOP)/scan_chains.txt -b $(SLICE)/scan_chains.txt -n $(TOP)/final.v \
		-o $(OWN)/scan/tre_top tre_top $(SLICE)/final.v

# four-state reset simulation of the final netlists
own-xcheck-slice: $(SLICE)/final.odb
	scripts/xcheck.sh -p $(PACKAGE) -o $(OWN)/xcheck/tre_slice-final tre_slice $(SLICE)/final.v

own-xcheck-top: $(TOP)/final.odb $(SLICE)/final.odb
	scripts/xcheck.sh -p $(PACKAGE) -o $(OWN)/xcheck/tre_top-final tre_top $(TOP)/final.v $(SLICE)/final.v

# threshold share of each level's cells
own-vt: $(TOP)/final.odb $(SLICE)/final.odb
	@mkdir -p $(OWN)/vt
	tclsh scripts/vt_share.tcl $(TOP)/final.v $(SLICE)/final.v | tee $(OWN)/vt/vt_share.txt

# utilization and channels on the L outline
own-outline: $(TOP)/final.odb
	@mkdir -p $(OWN)/outline
	$(call run_logged,CHECK_DB=$(TOP)/final.odb openroad -exit -no_init scripts/check_outline.tcl,$(OWN)/outline/check_outline.log)
	@grep -v "^\[\|^OpenROAD\|^Features\|^This\|^Components" $(OWN)/outline/check_outline.log

# IR drop of both levels added per rail, from the sign-off runs of the
# current databases. The runs are no prerequisites, because a run that fails
# elsewhere still gives its IR figures.
own-ir: $(if $(SIGNOFF_ORDER),step-slice-signoff step-top-signoff)
	@mkdir -p $(OWN)/ir
	python3 scripts/ir_drop_sum.py --current $(SIGNOFF_SLICE)/report.json $(SIGNOFF_TOP)/report.json | tee $(OWN)/ir/ir_drop_sum.txt

# the ECO revision, with the ECO slice inside the ECO top
$(OWN_ECO_FLAT): own-eco-flat-%: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	@mkdir -p $(OWN_ECO)/flat
	$(call run_logged,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_TOP=$(ECO_TOP) FLAT_SLICE=$(ECO_SLICE) \
		FLAT_OUT=$(OWN_ECO)/flat sta -no_init -exit scripts/flat_timing.tcl,$(OWN_ECO)/flat/flat_$(subst -,_,$*).log)
	@head -n 2 $(OWN_ECO)/flat/flat_$(subst -,_,$*)_timing.txt

own-eco-scan-slice: $(ECO_SLICE)/final.odb
	scripts/scan_shift.sh -c $(ECO_SLICE)/scan_chains.txt -n $(ECO_SLICE)/final.v -o $(OWN_ECO)/scan/tre_slice tre_slice

own-eco-scan-top: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	scripts/scan_shift.sh -c $(ECO_TOP)/scan_chains.txt -b $(ECO_SLICE)/scan_chains.txt -n $(ECO_TOP)/final.v \
		-o $(OWN_ECO)/scan/tre_top tre_top $(ECO_SLICE)/final.v

own-eco-xcheck-slice: $(ECO_SLICE)/final.odb
	scripts/xcheck.sh -p $(firstword $(ECO_SLICE_RTL)) -o $(OWN_ECO)/xcheck/tre_slice-final tre_slice $(ECO_SLICE)/final.v

own-eco-xcheck-top: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	scripts/xcheck.sh -p $(firstword $(ECO_SLICE_RTL)) -o $(OWN_ECO)/xcheck/tre_top-final tre_top $(ECO_TOP)/final.v $(ECO_SLICE)/final.v

own-eco-vt: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	@mkdir -p $(OWN_ECO)/vt
	tclsh scripts/vt_share.tcl $(ECO_TOP)/final.v $(ECO_SLICE)/final.v | tee $(OWN_ECO)/vt/vt_share.txt

own-eco-ir: $(if $(SIGNOFF_ORDER),step-eco-slice-signoff step-eco-top-signoff)
	@mkdir -p $(OWN_ECO)/ir
	python3 scripts/ir_drop_sum.py --current $(SIGNOFF_ECO_SLICE)/report.json $(SIGNOFF_ECO_TOP)/report.json | tee $(OWN_ECO)/ir/ir_drop_sum.txt

# ECO-routed metal closer to a clock wire than the clock net's own rule, a
# count, since the router holds the tree's wires fixed and does not apply
# their rule to new wires beside them
own-eco-clock-spacing-slice: $(ECO_SLICE)/final.odb scripts/eco_clock_spacing.tcl flow/wire_rects.tcl
	@mkdir -p $(OWN_ECO)/clock_spacing
	$(call run_logged,ECO_DB=$(ECO_SLICE)/final.odb ECO_REPORT=$(ECO_SLICE)/eco_report.txt openroad -exit -no_init scripts/eco_clock_spacing.tcl,$(OWN_ECO)/clock_spacing/tre_slice.log)
	@grep "^clock spacing\|^closer" $(OWN_ECO)/clock_spacing/tre_slice.log

own-eco-clock-spacing-top: $(ECO_TOP)/final.odb scripts/eco_clock_spacing.tcl flow/wire_rects.tcl
	@mkdir -p $(OWN_ECO)/clock_spacing
	$(call run_logged,ECO_DB=$(ECO_TOP)/final.odb ECO_REPORT="$(ECO_TOP)/eco_report.txt $$(ls $(ECO_TOP)/fix/round_*/eco_report.txt 2>/dev/null)" openroad -exit -no_init scripts/eco_clock_spacing.tcl,$(OWN_ECO)/clock_spacing/tre_top.log)
	@grep "^clock spacing\|^closer" $(OWN_ECO)/clock_spacing/tre_top.log
