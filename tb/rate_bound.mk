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

# RATE WINDOWS
# The unequal windows run judges windows of 6,000 cycles of unequal links, each on an index of its
# own, against the two-bank bound. The derivative at both grades and the four-bank block run it over
# five seeds. It stands in no design description, because the derivative falls short of the bound
# there, which would fail the sign-off bench and its mutants.
RATE_WINDOWS := build/rate_windows
RATE_WINDOWS_SEEDS := 1 2 3 4 5
RATE_WINDOWS_BENCH = $(call bench_list,design.json,files)
RATE_WINDOWS_PERIOD_85 = $(shell python3 -c 'import json; print(*(clock["period_ns"] for clock in json.load(open("design_two_banks_85.json"))["clocks"] if clock["port"] == "clk"))')

.PHONY: check_rate_windows

check_rate_windows: SIM_TIMEOUT_S := 300

# $(call windows_simulate,sources with the bench last,work folder,plusargs): one windows run, its
# exit status kept beside its log
windows_simulate = rm -rf $(2); $(call simulate,$(1),eland_tb,$(2),$(3)); echo $$? > $(2)/status

# $(call windows_judge,label,test,work folder): one finished windows run, with its window notes
# printed; every case must have judged its window.
windows_judge = log=$(3)/simulation.log; [ -f $$log ] || : > $$log; \
	status=$$(cat $(3)/status 2>/dev/null); [ -n "$$status" ] || status=1; \
	sed -n "s/^note: \(.* window .*\)/note: $(1) \1/p" $$log; \
	bench=$$(grep -m1 -oE "^BENCH (PASS|FAIL)" $$log); \
	cases=$$(grep -cE "^CASE $(2)_[0-9]+ (PASS|FAIL)" $$log); \
	windows=$$(grep -cE "^note: $(2)_[0-9]+ window [0-9]+ \([0-9]+ cycles\): " $$log); \
	worst=$$(sed -n 's/^note: $(2)_.*, \(-\{0,1\}[0-9.]*\)% below$$/\1/p' $$log | sort -g | tail -1); \
	case $$worst in -*) worst="$${worst\#-}% above";; *) worst="$$worst% below";; esac; \
	if [ $$status -eq 124 ]; then verdict 1 "$(1): timed out after $(SIM_TIMEOUT_S) s"; \
	elif [ -z "$$bench" ]; then verdict 1 "$(1): no bench result, exit status $$status, see $$log"; \
	elif [ $$cases -lt 4 ] || [ $$windows -ne $$cases ]; then \
		verdict 1 "$(1): $$windows windows judged in $$cases cases, $$bench, see $$log"; \
	elif [ "$$bench" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
		verdict 1 "$(1): $$bench, worst of $$windows windows $$worst its bound, see $$log"; \
	else verdict 0 "$(1): worst of $$windows windows $$worst its bound$${seconds:+, in $$seconds s}"; fi

# $(call windows_run,label,sources with the bench last,work folder,plusargs): one unequal windows run,
# judged
windows_run = start=$$(date +%s); \
	$(call windows_simulate,$(2),$(3),+test=unequal_windows $(4)); \
	seconds=$$(($$(date +%s) - start)); \
	$(call windows_judge,$(1),unequal_windows,$(3))

check_rate_windows: eco_source
	@passed=0; failed=0; $(verdict_function); period_85="$(RATE_WINDOWS_PERIOD_85)"; \
	[ -n "$$period_85" ]; verdict $$? "85 MHz grade: clk period $${period_85:-not found} ns in design_two_banks_85.json"; \
	for seed in $(RATE_WINDOWS_SEEDS); do \
		$(call windows_run,two_banks 75 MHz seed $$seed,+define+ELAND_TWO_BANKS $(ECO_RTL) $(addprefix $(ECO_SOURCE)/,$(RATE_WINDOWS_BENCH)),$(RATE_WINDOWS)/two_banks_75/$$seed,+seed=$$seed); done; \
	for seed in $(RATE_WINDOWS_SEEDS); do \
		$(call windows_run,two_banks 85 MHz seed $$seed,+define+ELAND_TWO_BANKS $(ECO_RTL) $(addprefix $(ECO_SOURCE)/,$(RATE_WINDOWS_BENCH)),$(RATE_WINDOWS)/two_banks_85/$$seed,+seed=$$seed +period_ns=$$period_85); done; \
	for seed in $(RATE_WINDOWS_SEEDS); do \
		$(call windows_run,four_banks 75 MHz seed $$seed,$(RTL) $(RATE_WINDOWS_BENCH),$(RATE_WINDOWS)/four_banks_75/$$seed,+seed=$$seed); done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# RATE SEED SWEEP
# A record, not a check of the rates: the derivative's judged rate runs over seeds 1 to 30 at both
# grades, each judged rate with its bound and how far below it, in one table. The bench's draws and
# tolerance are those of sign-off. It fails when a run ends without a bench result or judges no rate,
# never on a rate below its bound, which the table and its summary show.
RATE_SWEEP := build/rate_sweep
RATE_SWEEP_SEEDS := $(shell seq 1 30)
RATE_SWEEP_TESTS := workload unequal review
RATE_SWEEP_JOBS := 3
RATE_SWEEP_GRADES := 75 85

.PHONY: rate_seed_sweep

rate_seed_sweep: SIM_TIMEOUT_S := 300
rate_seed_sweep: SIM_THREADS := 4

# $(call sweep_run,grade,test,seed,plusargs): one run in its own folder, its exit status kept
sweep_run = folder=$(RATE_SWEEP)/$(1)/$(2)/$(3); rm -rf $$folder; \
	$(call simulate,+define+ELAND_TWO_BANKS $(ECO_RTL) $(addprefix $(ECO_SOURCE)/,$(RATE_WINDOWS_BENCH)),eland_tb,$$folder,+test=$(2) +seed=$(3) $(4)); \
	echo $$? > $$folder/status

rate_seed_sweep: eco_source
	@period_85="$(RATE_WINDOWS_PERIOD_85)"; [ -n "$$period_85" ] || { echo "no clk period in design_two_banks_85.json"; exit 1; }; \
	running=0; for grade in $(RATE_SWEEP_GRADES); do \
		plus=""; [ $$grade = 85 ] && plus="+period_ns=$$period_85"; \
		for test in $(RATE_SWEEP_TESTS); do for seed in $(RATE_SWEEP_SEEDS); do \
			( $(call sweep_run,$$grade,$$test,$$seed,$$plus) ) & running=$$((running + 1)); \
			if [ $$running -ge $(RATE_SWEEP_JOBS) ]; then wait; running=0; fi; \
		done; done; done; wait; \
	python3 tb/rate_sweep_table.py $(RATE_SWEEP) "$(RATE_SWEEP_GRADES)" "$(RATE_SWEEP_TESTS)" "$(RATE_SWEEP_SEEDS)"

# RANDOM BANK WINDOWS
# The unequal windows' links on an index whose entries take their bank at random, so that one cell
# can give all its updates to one bank. The derivative at both grades and the four-bank block run it
# over twenty seeds, three runs at a time. It stands in no design description for the reason above.
RANDOM_BANK_WINDOWS := build/random_bank_windows
RANDOM_BANK_WINDOWS_SEEDS := $(shell seq 1 20)
RANDOM_BANK_WINDOWS_JOBS := 3
RANDOM_BANK_WINDOWS_RUNS := two_banks_75 two_banks_85 four_banks_75

.PHONY: check_random_bank_windows

check_random_bank_windows: SIM_TIMEOUT_S := 300
check_random_bank_windows: SIM_THREADS := 4

check_random_bank_windows: eco_source
	@passed=0; failed=0; $(verdict_function); period_85="$(RATE_WINDOWS_PERIOD_85)"; \
	[ -n "$$period_85" ]; verdict $$? "85 MHz grade: clk period $${period_85:-not found} ns in design_two_banks_85.json"; \
	two_banks="+define+ELAND_TWO_BANKS $(ECO_RTL) $(addprefix $(ECO_SOURCE)/,$(RATE_WINDOWS_BENCH))"; \
	four_banks="$(RTL) $(RATE_WINDOWS_BENCH)"; \
	running=0; for run in $(RANDOM_BANK_WINDOWS_RUNS); do for seed in $(RANDOM_BANK_WINDOWS_SEEDS); do \
		case $$run in two_banks_*) sources=$$two_banks;; *) sources=$$four_banks;; esac; \
		plus=""; [ $$run = two_banks_85 ] && plus="+period_ns=$$period_85"; \
		( $(call windows_simulate,$$sources,$(RANDOM_BANK_WINDOWS)/$$run/$$seed,+test=random_bank_windows +seed=$$seed $$plus) ) & \
		running=$$((running + 1)); if [ $$running -ge $(RANDOM_BANK_WINDOWS_JOBS) ]; then wait; running=0; fi; \
	done; done; wait; \
	for run in $(RANDOM_BANK_WINDOWS_RUNS); do \
		label=$$(echo $$run | sed 's/_\([0-9]*\)$$/ \1 MHz/'); \
		for seed in $(RANDOM_BANK_WINDOWS_SEEDS); do \
			$(call windows_judge,$$label seed $$seed,random_bank_windows,$(RANDOM_BANK_WINDOWS)/$$run/$$seed); done; \
		judged=0; short=0; runs_short=0; worst=""; \
		for seed in $(RANDOM_BANK_WINDOWS_SEEDS); do log=$(RANDOM_BANK_WINDOWS)/$$run/$$seed/simulation.log; \
			[ -f $$log ] || continue; \
			judged=$$((judged + $$(grep -c "^note: random_bank_windows_[0-9]* window " $$log))); \
			count=$$(grep -c "^ERROR .*below the bound .* by more than" $$log); short=$$((short + count)); \
			[ $$count -eq 0 ] || runs_short=$$((runs_short + 1)); \
			sed -n "s/^note: random_bank_windows_[0-9]* window \([0-9]*\) .*, \(-\{0,1\}[0-9.]*\)% below$$/\2 seed $$seed, window \1/p" $$log; \
		done > $(RANDOM_BANK_WINDOWS)/$$run/windows.txt; \
		worst=$$(sort -g $(RANDOM_BANK_WINDOWS)/$$run/windows.txt | tail -1 | sed 's/^\([0-9][^ ]*\) \(.*\)/\1% below (\2)/; s/^-\([^ ]*\) \(.*\)/\1% above (\2)/'); \
		echo "$$label: $$short of $$judged windows below the bound by more than the tolerance, in $$runs_short runs, worst $${worst:-not found}"; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
