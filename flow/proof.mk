PROOF := $(BUILD)/proof
PROOF_SBY := tests/cases/tre_bank_proof.sby
PROOF_TIME_LIMIT := 1800
PROOF_ECO_SRC := $(BUILD)/eco/src

.PHONY: bank-proof eco-proof eco-bank-bench

# a proof passes only when sby reports PASS for its task
define proof_pass
	@mkdir -p $(PROOF)
	@start=$$(date +%s); \
	if ! timeout $(PROOF_TIME_LIMIT) sby -f -d $(PROOF)/$(1) $(PROOF_SBY) $(1) > $(PROOF)/$(1).log 2>&1 \
	  || ! grep -q 'DONE (PASS, rc=0)' $(PROOF)/$(1).log; then \
	  grep 'summary\|DONE' $(PROOF)/$(1).log | tail -20; echo "proof $(1) did not pass, see $(PROOF)/$(1).log"; exit 1; fi; \
	echo "$(1): pass, $$(( $$(date +%s) - start )) s" | tee -a $(PROOF)/results.txt
endef

# a bad input passes only when sby ends with FAIL on a failed assertion,
# never on an error, a time-out or an undecided induction
define proof_fail
	@mkdir -p $(PROOF)
	@start=$$(date +%s); status=0; \
	timeout $(PROOF_TIME_LIMIT) sby -f -d $(PROOF)/$(1) $(PROOF_SBY) $(1) > $(PROOF)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' $(PROOF)/$(1).log \
	  || ! grep -q 'failed assertion' $(PROOF)/$(1).log; then \
	  grep 'summary\|DONE' $(PROOF)/$(1).log | tail -20; echo "bad input $(1) was not caught (exit $$status), see $(PROOF)/$(1).log"; exit 1; fi; \
	echo "$(1): caught, $$(( $$(date +%s) - start )) s, $$(grep -m 1 -o 'failed assertion .*' $(PROOF)/$(1).log)" | tee -a $(PROOF)/results.txt
endef

# bank pipeline of the base, then a copy whose WB forward is not masked by the EX forward
bank-proof:
	@mkdir -p $(PROOF)/src/bad_forward
	sed 's/select_wb <= !forward_ex && forward_wb;/select_wb <= forward_wb;/' rtl/tre_bank.sv > $(PROOF)/src/bad_forward/tre_bank.sv
	@if cmp -s rtl/tre_bank.sv $(PROOF)/src/bad_forward/tre_bank.sv; then echo "bad_forward: copy unchanged"; exit 1; fi
	$(call proof_pass,prove)
	$(call proof_pass,cover)
	$(call proof_fail,bad_forward)

# ECO A bank, then the unpatched bank and a copy whose flag takes drains and clears
eco-proof: eco-src
	@mkdir -p $(PROOF)/src/eco_bad_flag
	sed 's/cycle_carry_q <= rd_valid && !rd_kill && cycle_carry;/cycle_carry_q <= rd_valid \&\& cycle_carry;/' \
	  $(PROOF_ECO_SRC)/rtl/tre_bank.sv > $(PROOF)/src/eco_bad_flag/tre_bank.sv
	@if cmp -s $(PROOF_ECO_SRC)/rtl/tre_bank.sv $(PROOF)/src/eco_bad_flag/tre_bank.sv; then echo "eco_bad_flag: copy unchanged"; exit 1; fi
	$(call proof_pass,eco_prove)
	$(call proof_pass,eco_cover)
	$(call proof_fail,eco_unpatched)
	$(call proof_fail,eco_bad_flag)

# unit bench of the ECO A bank. On the base bank it must fail, and only on
# counts that wrapped where they should have held
BANK_BENCH_FILES := rtl/tre_pkg.sv rtl/tre_combine.sv rtl/tre_clock_gate.sv rtl/tre_regfile.sv rtl/tre_bank.sv \
	models/fakeregfile_128x64.sv tb/unit/tre_slice_cells.sv
BANK_BENCH := $(PROOF)/bench

eco-bank-bench: eco-src
	@mkdir -p $(BANK_BENCH)
	iverilog -g2012 -DCARRY_FLAG -s tre_bank_eco_tb -o $(BANK_BENCH)/eco.vvp \
	  $(addprefix $(PROOF_ECO_SRC)/,$(BANK_BENCH_FILES)) tests/cases/tre_bank_eco_tb.sv
	timeout 300 vvp -n $(BANK_BENCH)/eco.vvp > $(BANK_BENCH)/eco.log
	@if grep -q '^FAIL' $(BANK_BENCH)/eco.log || ! grep -q '^PASS tre_bank_eco_tb' $(BANK_BENCH)/eco.log; then \
	  grep -v '^ok' $(BANK_BENCH)/eco.log; echo "bench failed on the ECO A bank, see $(BANK_BENCH)/eco.log"; exit 1; fi
	@grep '^PASS' $(BANK_BENCH)/eco.log | tee -a $(PROOF)/results.txt
	iverilog -g2012 -s tre_bank_eco_tb -o $(BANK_BENCH)/base.vvp $(BANK_BENCH_FILES) tests/cases/tre_bank_eco_tb.sv
	timeout 300 vvp -n $(BANK_BENCH)/base.vvp > $(BANK_BENCH)/base.log
	@awk '/^FAIL tre_bank_eco_tb: [0-9]+ of/ { summary = 1; next } \
	  /^FAIL/ { n = split($$0, part, "cycles 0x"); \
	    if (n == 3 && substr(part[2], 1, 10) == substr(part[3], 1, 10) && part[3] ~ /count 0xffffff$$/) wrapped++; else other++ } \
	  END { if (!summary || !wrapped || other) exit 1 }' $(BANK_BENCH)/base.log \
	  || { grep -v '^ok' $(BANK_BENCH)/base.log; echo "bench on the base bank did not fail on wrapped counts alone"; exit 1; }
	@echo "base bank: $$(grep -c '^FAIL.*expected cycles' $(BANK_BENCH)/base.log) wrapped counts, $$(grep '^FAIL tre_bank_eco_tb' $(BANK_BENCH)/base.log)" \
	  | tee -a $(PROOF)/results.txt
