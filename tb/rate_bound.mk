# RATE BOUND SELF-TEST
# The two-bank rate check must fail a derivative whose closing marker takes a slot of its own. The
# patch makes the arbiter grant no update in the cycle that issues a closing marker, and is applied
# to a copy of the derivative's RTL. Its review run must end with a rate below its bound by more
# than the tolerance, while the intact derivative passes the same run.
RATE_BOUND := build/rate_bound
RATE_BOUND_PATCH := tb/rate_bound_mutant.patch
RATE_BOUND_RUN := review
RATE_BOUND_BENCH = $(addprefix $(ECO_SOURCE)/,$(call bench_list,design.json,files))
RATE_BOUND_MUTANT_RTL = $(patsubst $(ECO_SOURCE)/rtl/%,$(RATE_BOUND)/mutant/rtl/%,$(ECO_RTL))

.PHONY: check_rate_bound_selftest

# A run takes seconds, so a hung one is cut off long before the usual time-out.
check_rate_bound_selftest: SIM_TIMEOUT_S := 120

# $(call rate_run,label,RTL files with the package first,work folder): the review run at two banks,
# with its rate notes printed, read into status, seconds, log, bench, judged and missed (the cases
# whose rate fell below the bound)
rate_run = rm -rf $(3); start=$$(date +%s); \
	$(call simulate,+define+ELAND_TWO_BANKS $(2) $(RATE_BOUND_BENCH),eland_tb,$(3),+test=$(RATE_BOUND_RUN)); \
	status=$$?; seconds=$$(($$(date +%s) - start)); log=$(3)/simulation.log; [ -f $$log ] || : > $$log; \
	sed -n 's/^note: /note: $(1) /p' $$log; \
	bench=$$(grep -m1 -oE "^BENCH (PASS|FAIL)" $$log); \
	judged=$$(grep -c "^note: .* bound [0-9]* (" $$log); \
	missed=$$(sed -n 's/^ERROR \[[0-9]*\] \([A-Za-z0-9_]*\): .* below the bound .* by more than .*/\1/p' $$log | tr '\n' ' ')

check_rate_bound_selftest: eco_source
	@passed=0; failed=0; $(verdict_function); \
	rm -rf $(RATE_BOUND) && mkdir -p $(RATE_BOUND)/mutant && cp -r $(ECO_SOURCE)/rtl $(RATE_BOUND)/mutant/ && \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(RATE_BOUND)/mutant \
		-i $(CURDIR)/$(RATE_BOUND_PATCH) > $(RATE_BOUND)/patch.log 2>&1; \
	verdict $$? "patch: $(RATE_BOUND_PATCH) applied to a copy of the derivative's RTL"; \
	$(call rate_run,intact,$(ECO_RTL),$(RATE_BOUND)/intact); \
	if [ $$status -eq 124 ]; then verdict 1 "intact: timed out after $(SIM_TIMEOUT_S) s"; \
	elif [ "$$bench" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
		verdict 1 "intact: $${bench:-no bench result}, exit status $$status, see $$log"; \
	elif [ $$judged -eq 0 ]; then verdict 1 "intact: no rate judged against its bound"; \
	else verdict 0 "intact: bench passed in $$seconds s with $$judged rates judged"; fi; \
	$(call rate_run,mutant,$(RATE_BOUND_MUTANT_RTL),$(RATE_BOUND)/mutant/run); \
	if [ $$status -eq 124 ]; then verdict 1 "mutant: timed out after $(SIM_TIMEOUT_S) s"; \
	elif [ -z "$$bench" ]; then verdict 1 "mutant: no bench result, exit status $$status, see $$log"; \
	elif [ -z "$$missed" ]; then verdict 1 "mutant: no rate below its bound, $$bench, see $$log"; \
	elif [ $$status -eq 0 ]; then verdict 1 "mutant: the rate check failed but left exit status 0"; \
	else verdict 0 "mutant: rate below its bound in $$missed($$seconds s)"; fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
