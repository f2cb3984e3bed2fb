OWN := $(BUILD)/owncheck
SIGNOFF_SLICE := $(BUILD)/signoff/tre_slice
SIGNOFF_TOP := $(BUILD)/signoff/tre_top

FLAT_MODES := func shift
FLAT_CORNERS := slow fast typical
OWN_FLAT := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),own-flat-$(mode)-$(corner)))
OWN_CHECKS := $(OWN_FLAT) own-scan-slice own-scan-top own-xcheck-slice own-xcheck-top own-vt own-outline own-ir

# both levels to GDS, the sign-off command on each, then the own checks.
# Every step runs even after another failed, except those that need a build
# that failed, and the slice's run comes first because the top's levels
# check reads it.
SIGNOFF_STEPS := slice-gds top-gds slice-signoff top-signoff $(OWN_CHECKS)

.PHONY: signoff own-checks $(OWN_CHECKS)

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
