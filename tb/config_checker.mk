# CONFIGURATION PATHS
# The paths from the configuration registers into the banks are timed over two cycles, which rests
# on the checker in tb/eland_config_checker.sv. It is bound into the design and listed beside the
# bench files, so that other checks can add it to their sources.
CONFIG_CHECKER_RTL := tb/eland_config_checker.sv tb/eland_config_bind.sv
CONFIG_CHECKER_NETLIST := tb/eland_config_checker.sv tb/eland_config_bind_netlist.sv
CONFIG_CHECKER_MESSAGE := configuration changed from
CONFIG_EARLY_WRITE := tb/eland_early_config_write.sv
CONFIG_PATHS = $(CHECKS)/config_paths

.PHONY: check_config_paths

# $(call bench_list,design description,field): a list from the description's bench entry
bench_list = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"][sys.argv[2]])' $(1) $(2))

# $(call bench_runs,design description): a word per bench run, its name and its plusargs with commas
bench_runs = $(shell python3 tb/bench_runs.py $(1))

CONFIG_DESCRIPTION = design.json
CONFIG_ECO_DESCRIPTION = design_eco.json
CONFIG_BENCH = $(call bench_list,design.json,files)
CONFIG_RUNS = $(call bench_runs,$(CONFIG_DESCRIPTION))
CONFIG_ECO_RUNS = $(call bench_runs,$(CONFIG_ECO_DESCRIPTION))

# The ECO revision's bench is the patched copy of the same files.
CONFIG_RTL_SOURCES = $(RTL) $(CONFIG_CHECKER_RTL) $(CONFIG_BENCH)
CONFIG_ECO_SOURCES = $(ECO_RTL) +define+ELAND_ECO $(CONFIG_CHECKER_RTL) $(addprefix $(ECO_SOURCE)/,$(CONFIG_BENCH))
CONFIG_EARLY_SOURCES = $(RTL) $(CONFIG_CHECKER_RTL) $(CONFIG_EARLY_WRITE) $(CONFIG_BENCH)

# $(call config_run,sources with the bench last,work folder,plusargs): one run of the bench, read
# into status, seconds, message, summary and bench
config_run = rm -rf $(2); start=$$(date +%s); \
	$(call simulate,$(1),eland_tb,$(2),$(3)); status=$$?; \
	seconds=$$(($$(date +%s) - start)); log=$(2)/simulation.log; [ -f $$log ] || : > $$log; \
	message=$$(sed -n 's/.*\($(CONFIG_CHECKER_MESSAGE) .*\)/\1/p' $$log | head -1); \
	summary=$$(sed -n 's/^config checker: //p' $$log | tail -1); \
	bench=$$(grep -m1 -oE "^BENCH (PASS|FAIL)" $$log)

# $(call config_silent,label,sources with the bench last,work folder,plusargs): the bench must pass
# and the checker must stay silent after judging bank updates.
config_silent = $(call config_run,$(2),$(3),$(4)); \
	if [ $$status -eq 124 ]; then verdict 1 "$(1): timed out after $(SIM_TIMEOUT_S) s"; \
	elif [ -n "$$message" ]; then verdict 1 "$(1): $$message"; \
	elif [ -z "$$summary" ]; then verdict 1 "$(1): no checker summary, exit status $$status, see $$log"; \
	elif [ -z "$$bench" ]; then verdict 1 "$(1): no bench result, exit status $$status, see $$log"; \
	elif [ "$$bench" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
		verdict 1 "$(1): $$bench, exit status $$status, see $$log"; \
	elif printf '%s\n' "$$summary" | grep -q " 0 with bank updates"; then \
		verdict 1 "$(1): the checker judged no bank update, $$summary"; \
	else verdict 0 "$(1): bench passed, checker silent in $$seconds s, $$summary"; fi

# $(call config_fires,label,sources with the bench last,work folder,plusargs): the checker must
# fail the run, which must still reach the end of the bench.
config_fires = $(call config_run,$(2),$(3),$(4)); \
	if [ $$status -eq 124 ]; then verdict 1 "$(1): timed out after $(SIM_TIMEOUT_S) s"; \
	elif [ -z "$$summary" ] || [ -z "$$bench" ]; then \
		verdict 1 "$(1): no checker summary or bench result, exit status $$status, see $$log"; \
	elif [ -z "$$message" ]; then verdict 1 "$(1): the checker stayed silent, $$summary"; \
	elif [ $$status -eq 0 ]; then verdict 1 "$(1): the checker's error left exit status 0"; \
	else verdict 0 "$(1): checker fired in $$seconds s, $$message"; fi

# $(call config_runs,label,sources with the bench last,work folder,runs): config_silent on every run,
# each in a folder of its own name, and then every run of the description must have been made, that is,
# have ended with a bench result in its own folder. A name given twice leaves one folder for two runs.
config_runs = rm -rf $(3); \
	for run in $(4); do name=$${run%%:*}; plusargs=$$(echo $${run\#*:} | tr , ' '); \
		if [ -z "$$name" ]; then verdict 1 "$(1) entry '$$plusargs': not a run of the bench"; continue; fi; \
		$(call config_silent,$(1) $$name,$(2),$(3)/$$name,$$plusargs); done; \
	made=$$(grep -l "^BENCH " $(3)/*/simulation.log 2>/dev/null | wc -l); named=$$(echo $(4) | wc -w); \
	[ $$made -eq $$named ]; verdict $$? "$(1) runs made: $$made of the $$named in its description"

# DERIVATIVE
# The two-bank derivative carries the ECO revision's function, so its runs are those of its own
# description on the ECO revision's bench, with dead_cap among the watched registers.
CONFIG_TWO_BANKS_BENCH = $(addprefix build/eco/src/,$(CONFIG_BENCH))
CONFIG_TWO_BANKS_DESCRIPTION = design_two_banks.json
CONFIG_TWO_BANKS_RUNS = $(call bench_runs,$(CONFIG_TWO_BANKS_DESCRIPTION))
CONFIG_TWO_BANKS_SOURCES = $(RTL) $(CHECKER_DEFINES) $(CONFIG_CHECKER_RTL) $(CONFIG_TWO_BANKS_BENCH)
CONFIG_TWO_BANKS_EARLY = $(RTL) $(CHECKER_DEFINES) $(CONFIG_CHECKER_RTL) $(CONFIG_EARLY_WRITE) $(CONFIG_TWO_BANKS_BENCH)

# Every bench run of the base and ECO revisions with the checker silent, then the base revision's
# workload with a threshold write forced while the banks update, on which the checker must fire.
# A run takes seconds, so a hung one is cut off long before the usual time-out.
check_config_paths: SIM_TIMEOUT_S := 120
ifeq ($(VARIANT),two_banks)
check_config_paths:
	@passed=0; failed=0; $(verdict_function); \
	runs="$(CONFIG_TWO_BANKS_RUNS)"; [ -n "$$runs" ]; \
	verdict $$? "runs: $$(echo $$runs | wc -w) of the two-bank derivative in its design description"; \
	$(call config_runs,two_banks,$(CONFIG_TWO_BANKS_SOURCES),$(CONFIG_PATHS)/two_banks,$$runs); \
	$(call config_fires,early write,$(CONFIG_TWO_BANKS_EARLY),$(CONFIG_PATHS)/early_write,+test=workload); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
else
check_config_paths: eco_source
	@passed=0; failed=0; $(verdict_function); \
	runs="$(CONFIG_RUNS)"; eco_runs="$(CONFIG_ECO_RUNS)"; \
	[ -n "$$runs" ] && [ -n "$$eco_runs" ]; \
	verdict $$? "runs: $$(echo $$runs | wc -w) base and $$(echo $$eco_runs | wc -w) ECO in the design descriptions"; \
	$(call config_runs,rtl,$(CONFIG_RTL_SOURCES),$(CONFIG_PATHS)/rtl,$$runs); \
	$(call config_runs,eco,$(CONFIG_ECO_SOURCES),$(CONFIG_PATHS)/eco,$$eco_runs); \
	$(call config_fires,early write,$(CONFIG_EARLY_SOURCES),$(CONFIG_PATHS)/early_write,+test=workload); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
endif

# SELF-TEST
# The check must fail a description that names a test the bench does not have, holds an entry that is
# no plusarg and gives one run twice, while the run of two plusargs in it passes under its own name.
# The same entries stand in for the ECO revision's description.
CONFIG_SELFTEST := $(CHECKS)/config_paths_selftest
CONFIG_SELFTEST_RUNS := "+test=latency +seed=3", "+test=no_such_test", "seed=4", "+test=latency +seed=3"

.PHONY: check_config_paths_selftest

check_config_paths_selftest: eco_source
	rm -rf $(CONFIG_SELFTEST) && mkdir -p $(CONFIG_SELFTEST)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["bench"]["plusargs"] = [$(CONFIG_SELFTEST_RUNS)]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		design.json $(CONFIG_SELFTEST)/design.json
	@$(MAKE) --no-print-directory check_config_paths CONFIG_DESCRIPTION=$(CONFIG_SELFTEST)/design.json \
		CONFIG_ECO_DESCRIPTION=$(CONFIG_SELFTEST)/design.json CONFIG_PATHS=$(CONFIG_SELFTEST)/run \
		> $(CONFIG_SELFTEST)/check.log 2>&1; \
	status=$$?; grep "^FAIL " $(CONFIG_SELFTEST)/check.log; found=0; missed=0; \
	for expected in "PASS rtl latency_seed_3: bench passed" "FAIL rtl no_such_test: " "FAIL rtl entry 'seed=4': " \
		"FAIL rtl runs made: 2 of the 4 " "PASS eco latency_seed_3: bench passed" "FAIL eco runs made: 2 of the 4 "; do \
		if grep -qF "$$expected" $(CONFIG_SELFTEST)/check.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged description"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
