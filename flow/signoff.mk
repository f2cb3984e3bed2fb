OWN := $(BUILD)/owncheck
SIGNOFF_SLICE := $(BUILD)/signoff/tre_slice
SIGNOFF_TOP := $(BUILD)/signoff/tre_top

FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
OWN_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),own-flat-$(mode)-$(corner)))
OWN_CHECKS := $(OWN_FLAT) own-scan-slice own-scan-top own-xcheck-slice own-xcheck-top own-vt own-outline own-ir

# the same checks on the ECO revision
OWN_ECO := $(OWN)/eco
SIGNOFF_ECO_SLICE := $(BUILD)/signoff/tre_slice_eco
SIGNOFF_ECO_TOP := $(BUILD)/signoff/tre_top_eco
OWN_ECO_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),own-eco-flat-$(mode)-$(corner)))
OWN_ECO_CHECKS := $(OWN_ECO_FLAT) own-eco-scan-slice own-eco-scan-top own-eco-xcheck-slice own-eco-xcheck-top own-eco-vt own-eco-ir

# both levels of both revisions to GDS, the sign-off command on each, then
# the own checks. Every step runs even after another failed, except those
# that need a build that failed, and each slice's run comes first because
# its top's levels check reads it.
SIGNOFF_STEPS := slice-gds top-gds slice-signoff top-signoff $(OWN_CHECKS) \
	eco-slice-gds eco-top-gds eco-slice-signoff eco-top-signoff $(OWN_ECO_CHECKS)

.PHONY: signoff own-checks own-eco-checks $(OWN_CHECKS) $(OWN_ECO_CHECKS)

signoff:
	@if $(MAKE) --no-print-directory -j1 -k $(SIGNOFF_STEPS); then \
		echo "make signoff: every step passed"; \
	else \
		echo "make signoff: a step failed, see the lines above and $(OWN)"; \
		exit 1; \
	fi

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
	scripts/xcheck.sh -o $(OWN)/xcheck/tre_slice-final tre_slice $(SLICE)/final.v

own-xcheck-top: $(TOP)/final.odb $(SLICE)/final.odb
	scripts/xcheck.sh -o $(OWN)/xcheck/tre_top-final tre_top $(TOP)/final.v $(SLICE)/final.v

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
own-ir:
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
	scripts/xcheck.sh -o $(OWN_ECO)/xcheck/tre_slice-final tre_slice $(ECO_SLICE)/final.v

own-eco-xcheck-top: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	scripts/xcheck.sh -o $(OWN_ECO)/xcheck/tre_top-final tre_top $(ECO_TOP)/final.v $(ECO_SLICE)/final.v

own-eco-vt: $(ECO_TOP)/final.odb $(ECO_SLICE)/final.odb
	@mkdir -p $(OWN_ECO)/vt
	tclsh scripts/vt_share.tcl $(ECO_TOP)/final.v $(ECO_SLICE)/final.v | tee $(OWN_ECO)/vt/vt_share.txt

own-eco-ir:
	@mkdir -p $(OWN_ECO)/ir
	python3 scripts/ir_drop_sum.py --current $(SIGNOFF_ECO_SLICE)/report.json $(SIGNOFF_ECO_TOP)/report.json | tee $(OWN_ECO)/ir/ir_drop_sum.txt
