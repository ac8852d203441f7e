# FOUR-STATE RESET CHECK
# Icarus on the synthesized lane and engine netlists, since it rejects part of the RTL.
.PHONY: xcheck xcheck-fails

xcheck:
	sh scripts/xcheck.sh

# The check must name egr_up when its register leaves reset unknown.
xcheck-fails:
	@mkdir -p build/xcheck
	@if sh scripts/xcheck.sh tests/cases/xcheck_unreset_flop.sv > build/xcheck/unreset_flop.log 2>&1; then \
	  cat build/xcheck/unreset_flop.log; echo "xcheck passed tests/cases/xcheck_unreset_flop.sv"; exit 1; \
	fi; \
	grep "^XCHECK X egr_up" build/xcheck/unreset_flop.log || { cat build/xcheck/unreset_flop.log; \
	  echo "xcheck failed on tests/cases/xcheck_unreset_flop.sv without naming egr_up"; exit 1; }; \
	grep "^XCHECK FAIL" build/xcheck/unreset_flop.log | head -n 1; \
	echo "xcheck fails on tests/cases/xcheck_unreset_flop.sv, as it must"
