BUILD := ../build/model
THREADS := 2
RUMUR := rumur --threads $(THREADS) --pack-state off --quiet
CC := cc
CFLAGS := -O2 -mcx16
TIME_LIMIT := 300

MODELS := credit credit_eco bank
CREDIT_FAULTS := 1 2 3 4 5
ECO_FAULTS := 6 7 8
BANK_FAULTS := 1 2 3 4
VARIANTS := $(addprefix credit_fault,$(CREDIT_FAULTS)) $(addprefix credit_eco_fault,$(ECO_FAULTS)) \
  $(addprefix bank_fault,$(BANK_FAULTS))

.PHONY: all clean
.SECONDARY:
.NOTPARALLEL:

all: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)) $(addsuffix .fail,$(VARIANTS)))

$(BUILD):
	mkdir -p $@

# fault variants differ from their model in the FAULT constant only
$(BUILD)/credit_fault%.m: credit.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

# the ECO B stall rule is the ECO constant of the credit model
$(BUILD)/credit_eco.m: credit.m | $(BUILD)
	sed 's/^  ECO : 0;/  ECO : 1;/' $< > $@
	grep -q '^  ECO : 1;' $@

$(BUILD)/credit_eco_fault%.m: credit.m | $(BUILD)
	sed 's/^  ECO : 0;/  ECO : 1;/; s/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  ECO : 1;' $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/bank_fault%.m: bank.m | $(BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $*;/' $< > $@
	grep -q '^  FAULT : $*;' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a model passes only when its checker ends and reports no error
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f 'wall %e s' -o $(BUILD)/$*.time timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  status=$$?; cat $(BUILD)/$*.time >> $(BUILD)/$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    echo "model $* failed (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	grep -h ' states, .* rules fired in' $(BUILD)/$*.log > $@
	cat $(BUILD)/$*.time >> $@
	cat $@

# a fault variant passes only when its checker ends by reporting an error
$(BUILD)/%.fail: $(BUILD)/%.bin
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(BUILD)/$*.log; then \
	    echo "variant $* was not caught (exit $$status), see $(BUILD)/$*.log"; exit 1; fi
	sed -n '/error trace for the error/{n;n;p;q}' $(BUILD)/$*.log | sed 's/^\s*/$*: /' > $@
	cat $@

clean:
	rm -rf $(BUILD)
