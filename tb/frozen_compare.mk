# FROZEN RTL COMPARISON
# The RTL was changed after its freeze for power alone (the page valid flags behind clock gates), so
# it must match the frozen RTL at every output port in every cycle. Both stand in one simulation, the
# frozen copy taken from git with the ECO comparison's prefix, and the stimulus is the bench's own in
# each run below, which also judges the current RTL's roads.
FROZEN_RTL_COMMIT := 50c3136
FROZEN_COMPARE := $(BUILD)/frozen_compare
FROZEN_COMPARE_RUNS := workload saturate review control resets backpressure:3

.PHONY: frozen_compare frozen_compare_selftest

# $(call frozen_rtl,folder): the frozen RTL, prefixed
frozen_rtl = rm -rf $(1)/source && mkdir -p $(1)/source && \
	for file in $$(git ls-tree --name-only $(FROZEN_RTL_COMMIT) rtl/); do \
		git show $(FROZEN_RTL_COMMIT):$$file > $(1)/source/$$(basename $$file) || exit 1; done && \
	$(call prefix_modules,$(1)/source,$(1)/rtl)

# $(call frozen_runs,prefixed RTL folder,work folder): every run, counted into passed and failed
frozen_runs = for run in $(FROZEN_COMPARE_RUNS); do \
		test=$${run%%:*}; seed=$${run\#*:}; args="+test=$$test"; [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed"; \
		echo "run $$args"; \
		$(call simulate,$(RTL) $(addprefix $(1)/,$(notdir $(RTL))) $(ECO_COMPARE_BENCH),eco_compare_tb,$(2)/$$test,$$args); \
		status=$$?; $(call bench_result,,$(2)/$$test); done

frozen_compare:
	@passed=0; failed=0; $(verdict_function); start=$$(date +%s); \
	$(call frozen_rtl,$(FROZEN_COMPARE)) || exit 1; \
	$(call frozen_runs,$(FROZEN_COMPARE)/rtl,$(FROZEN_COMPARE)/run); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The comparison must fail on a frozen copy whose page clear is taken out, which leaves stale valid
# flags and so other roads, in the workload run.
frozen_compare_selftest:
	@damaged=$(FROZEN_COMPARE)/damaged; passed=0; failed=0; $(verdict_function); start=$$(date +%s); \
	$(call frozen_rtl,$$damaged) || exit 1; cp $$damaged/rtl/eland_bank.sv $$damaged/intact.sv; \
	sed -i "s/page_valid\[page\] <= '0;/page_valid[page] <= page_valid[page];/" $$damaged/rtl/eland_bank.sv; \
	! cmp -s $$damaged/intact.sv $$damaged/rtl/eland_bank.sv || { echo "the damage did not apply"; exit 1; }; \
	$(call simulate,$(RTL) $(addprefix $$damaged/rtl/,$(notdir $(RTL))) $(ECO_COMPARE_BENCH),eco_compare_tb,$$damaged/run,+test=workload); \
	status=$$?; grep -hE "^FAIL " $$damaged/run/simulation.log | head -3; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL ports: road_(valid|data) " $$damaged/run/simulation.log; then \
		echo "1 passed, 0 failed"; else echo "not reported: the damaged page clear at the road ports"; echo "0 passed, 1 failed"; exit 1; fi
