# the derivative's package: the frozen package with BANKS set to 8, the one
# line that differs, rewritten only when its content changes
B8_PACKAGE := build/b8/src/rtl/tre_pkg.sv

.PHONY: b8-src

# the derivative's benches: the frozen benches with derivative/b8_bench.patch
# applied to a copy, which must apply exactly
B8_BENCH_DIR := build/b8/src/tb
B8_BENCH := $(B8_BENCH_DIR)/tre_ref.sv $(B8_BENCH_DIR)/tre_tb.sv $(B8_BENCH_DIR)/tre_slice_tb.sv

build/b8/src/bench.key: $(wildcard tb/*.sv) derivative/b8_bench.patch FORCE
	$(stage_key)

$(B8_BENCH) &: build/b8/src/bench.key
	@rm -rf $(B8_BENCH_DIR).new
	@mkdir -p $(B8_BENCH_DIR).new
	@cp tb/*.sv $(B8_BENCH_DIR).new/
	@patch -p2 -f -s --fuzz=0 --no-backup-if-mismatch -r - -d $(B8_BENCH_DIR).new -i $(CURDIR)/derivative/b8_bench.patch
	@rm -rf $(B8_BENCH_DIR)
	@mv $(B8_BENCH_DIR).new $(B8_BENCH_DIR)

$(B8_PACKAGE): rtl/tre_pkg.sv FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sed 's/^\(  localparam int BANKS = \)6;$$/\18;/' $< > $$new; \
		if [ "$$(diff $< $$new | grep -c '^>')" != 1 ] || ! grep -q '^  localparam int BANKS = 8;$$' $$new; then \
			echo "b8-src: the BANKS line of $< was not rewritten once"; rm -f $$new; exit 1; \
		fi; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

b8-src: $(B8_PACKAGE) $(B8_BENCH)

# any target of the derivative, by the same rules in build/b8
b8-%: b8-src FORCE
	@$(MAKE) --no-print-directory VARIANT=b8 $*
