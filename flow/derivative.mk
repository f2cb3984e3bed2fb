# the derivative's package: the frozen package with BANKS set to 8, the one
# line that differs, rewritten only when its content changes
B8_PACKAGE := build/b8/src/rtl/tre_pkg.sv

.PHONY: b8-src

$(B8_PACKAGE): rtl/tre_pkg.sv FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sed 's/^\(  localparam int BANKS = \)6;$$/\18;/' $< > $$new; \
		if [ "$$(diff $< $$new | grep -c '^>')" != 1 ] || ! grep -q '^  localparam int BANKS = 8;$$' $$new; then \
			echo "b8-src: the BANKS line of $< was not rewritten once"; rm -f $$new; exit 1; \
		fi; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

b8-src: $(B8_PACKAGE)

# any target of the derivative, by the same rules in build/b8
b8-%: b8-src FORCE
	@$(MAKE) --no-print-directory VARIANT=b8 $*
