# BANK COUNT COMPARISON
# For the same inputs in ordinary operation the two-bank derivative must give roads for the same
# pattern IDs in every event as the four-bank block. Both run the ECO revision's sources and bench,
# which prints every road with +print_roads, and the sorted lists of event tag and pattern ID must be
# the same run by run. Only the runs of ordinary operation are compared. The others reset the block
# or clear its enable in traffic, which the two blocks can meet at different points of an event, or
# send malformed words and lose end-of-event words.
BANK_COMPARE := build/bank_compare
BANK_COMPARE_RUNS := workload saturate latency unequal backpressure backpressure:3
BANK_COMPARE_SELFTEST_RUN := saturate
BANK_COMPARE_BENCH = $(addprefix $(ECO_SOURCE)/,$(call bench_list,design.json,files))
BANK_COMPARE_SOURCES_4 = $(ECO_RTL) $(BANK_COMPARE_BENCH)
BANK_COMPARE_SOURCES_2 = +define+ELAND_TWO_BANKS $(ECO_RTL) $(BANK_COMPARE_BENCH)

.PHONY: compare_bank_counts compare_bank_counts_selftest

# A run takes seconds, so a hung one is cut off long before the usual time-out.
compare_bank_counts compare_bank_counts_selftest: SIM_TIMEOUT_S := 120

# $(call bank_run,label,sources,work folder,plusargs): one run with its roads in roads.txt, which must
# end with BENCH PASS
bank_run = rm -rf $(3); start=$$(date +%s); \
	$(call simulate,$(2),eland_tb,$(3),$(4) +print_roads); status=$$?; \
	log=$(3)/simulation.log; [ -f $$log ] || : > $$log; \
	sed -n 's/^road event \([0-9a-f]*\) pattern \([0-9]*\)$$/\1 \2/p' $$log | sort > $(3)/roads.txt; \
	if [ $$status -eq 124 ]; then verdict 1 "$(1): timed out after $(SIM_TIMEOUT_S) s"; \
	elif ! grep -qx "BENCH PASS" $$log || [ $$status -ne 0 ]; then \
		verdict 1 "$(1): $$(grep -m1 -oE "^BENCH (PASS|FAIL)" $$log || echo no bench result), exit status $$status, see $$log"; \
	else verdict 0 "$(1): bench passed in $$(($$(date +%s) - start)) s, $$(wc -l < $(3)/roads.txt) roads"; fi

# $(call bank_roads,label,four-bank roads,two-bank roads): the same roads by event, and at least one
bank_roads = roads=$$(wc -l < $(2)); events=$$(cut -d' ' -f1 $(2) | sort -u | wc -l); \
	if [ $$roads -eq 0 ]; then verdict 1 "$(1): no road printed"; \
	elif cmp -s $(2) $(3); then verdict 0 "$(1): $$roads roads in $$events events, the same pattern IDs by event"; \
	else verdict 1 "$(1): pattern IDs differ, first in event $$(diff $(2) $(3) | sed -n 's/^[<>] \([0-9a-f]*\) .*/\1/p' | head -1), $$(diff $(2) $(3) | grep -c '^<') only with four banks and $$(diff $(2) $(3) | grep -c '^>') only with two"; fi

# $(call bank_compare,run name,plusargs,work folder)
bank_compare = $(call bank_run,$(1) four banks,$(BANK_COMPARE_SOURCES_4),$(3)/four_banks,$(2)); \
	$(call bank_run,$(1) two banks,$(BANK_COMPARE_SOURCES_2),$(3)/two_banks,$(2)); \
	$(call bank_roads,$(1),$(3)/four_banks/roads.txt,$(3)/two_banks/roads.txt)

# The simulator's options carry RTL_DEFINES, which would give both runs the derivative's bank count.
bank_variant = [ -z "$(RTL_DEFINES)" ] || { echo "FAIL defines: $(RTL_DEFINES) would reach both runs"; echo "0 passed, 1 failed"; exit 1; }

compare_bank_counts: eco_source
	@$(bank_variant)
	@passed=0; failed=0; $(verdict_function); \
	for run in $(BANK_COMPARE_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; name=$$test; args="+test=$$test"; \
		if [ "$$seed" != "$$run" ]; then name=$$test,seed=$$seed; args="$$args +seed=$$seed"; fi; \
		$(call bank_compare,$$name,$$args,$(BANK_COMPARE)/$$name); done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The comparison must fail on the two-bank roads of one run with one road's pattern ID changed and
# with one road left out, and on two lists without a road.
compare_bank_counts_selftest: eco_source
	@$(bank_variant)
	@folder=$(BANK_COMPARE)/selftest; mkdir -p $(BANK_COMPARE); passed=0; failed=0; $(verdict_function); \
	{ $(call bank_compare,$(BANK_COMPARE_SELFTEST_RUN),+test=$(BANK_COMPARE_SELFTEST_RUN),$$folder); } > $$folder.log 2>&1; \
	grep -E "^(PASS|FAIL) " $$folder.log; \
	[ $$failed -eq 0 ] || { echo "the intact runs did not compare equal"; echo "0 passed, 1 failed"; exit 1; }; \
	roads=$$folder/two_banks/roads.txt; \
	awk 'NR == 1 { $$2 = ($$2 + 1) % 512 } { print }' $$roads | sort > $$folder/changed.txt; \
	sed '1d' $$roads > $$folder/missing.txt; \
	: > $$folder/empty.txt; found=0; missed=0; \
	for damage in changed missing empty; do \
		four=$$folder/four_banks/roads.txt; [ $$damage = empty ] && four=$$folder/empty.txt; \
		result=$$($(call bank_roads,$$damage,$$four,$$folder/$$damage.txt)); echo "$$result"; \
		case "$$result" in FAIL*) found=$$((found + 1));; *) echo "not reported: $$damage"; missed=$$((missed + 1));; esac; \
	done; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
