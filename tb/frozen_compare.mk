# FROZEN RTL COMPARISON
# The RTL was changed after its freeze for power (the page valid flags behind clock gates), for the
# stop tag, and for the APB side's acknowledge synchronizer, which is now cleared on pclk. The frozen
# copy gets the synchronizer change as a patch, because a core reset in the last pclk period of an
# access may now end it OKAY where the frozen RTL refused it, and the sweeps of the resets and review
# runs do that. With it, the current RTL must match the frozen RTL at every output port in every
# cycle of these runs, which none of the stop tag's changed cases reaches. Both stand in one
# simulation, the frozen copy taken from git with the ECO comparison's prefix, and the stimulus is
# the bench's own in each run below, which also judges the current RTL's roads.
FROZEN_COMPARE := $(BUILD)/frozen_compare
FROZEN_COMPARE_RUNS := workload saturate review control resets backpressure:3
FROZEN_ACKNOWLEDGE_PATCH := tb/frozen_acknowledge_clear.patch

.PHONY: frozen_compare frozen_compare_selftest

# The derivative (make two_banks_frozen_compare) is held to its own frozen RTL, the ECO revision of
# commit ca12b18, with ELAND_TWO_BANKS reaching both copies. Its bench is the ECO revision's, and the
# eco run is added because only that run sets dead_cap.
ifeq ($(VARIANT),two_banks)
FROZEN_RTL_COMMIT := ca12b18
FROZEN_COMPARE_RUNS += eco
FROZEN_COMPARE_BENCH := $(addprefix build/eco/src/,model/eland_model.sv tb/eland_bench_if.sv tb/eland_bench_pkg.sv) \
	eco/eco_compare_tb.sv

# $(call frozen_rtl,folder): the frozen RTL with that commit's ECO patch, prefixed
frozen_rtl = rm -rf $(1)/source && mkdir -p $(1)/source && \
	git archive --output=$(1)/source.tar $(FROZEN_RTL_COMMIT) rtl model && tar -xf $(1)/source.tar -C $(1)/source && \
	git show $(FROZEN_RTL_COMMIT):eco/rtl.patch > $(1)/rtl.patch && \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -d $(1)/source < $(1)/rtl.patch && \
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -d $(1)/source \
		< $(FROZEN_ACKNOWLEDGE_PATCH) && \
	$(call prefix_modules,$(1)/source/rtl,$(1)/rtl)
else
FROZEN_RTL_COMMIT := 50c3136
FROZEN_COMPARE_BENCH = $(ECO_COMPARE_BENCH)

# $(call frozen_rtl,folder): the frozen RTL, prefixed
frozen_rtl = rm -rf $(1)/source && mkdir -p $(1)/source && \
	for file in $$(git ls-tree --name-only $(FROZEN_RTL_COMMIT) rtl/); do \
		git show $(FROZEN_RTL_COMMIT):$$file > $(1)/source/$$(basename $$file) || exit 1; done && \
	patch -p2 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- --quiet -d $(1)/source \
		< $(FROZEN_ACKNOWLEDGE_PATCH) && \
	$(call prefix_modules,$(1)/source,$(1)/rtl)
endif

# $(call frozen_files,prefixed RTL folder): its files with the package first, since the frozen RTL
# need not hold the current RTL's files
frozen_files = $(1)/eland_pkg.sv $$(ls $(1)/*.sv | grep -v '/eland_pkg\.sv$$')

# $(call frozen_runs,prefixed RTL folder,work folder): every run, counted into passed and failed
frozen_runs = for run in $(FROZEN_COMPARE_RUNS); do \
		test=$${run%%:*}; seed=$${run\#*:}; args="+test=$$test"; [ "$$seed" != "$$run" ] && args="$$args +seed=$$seed"; \
		echo "run $$args"; \
		$(call simulate,$(RTL) $(call frozen_files,$(1)) $(FROZEN_COMPARE_BENCH),eco_compare_tb,$(2)/$$test,$$args); \
		status=$$?; $(call bench_result,,$(2)/$$test); done

frozen_compare:
	@passed=0; failed=0; $(verdict_function); start=$$(date +%s); \
	$(call frozen_rtl,$(FROZEN_COMPARE)) || exit 1; \
	$(call frozen_runs,$(FROZEN_COMPARE)/rtl,$(FROZEN_COMPARE)/run); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ifeq ($(VARIANT),two_banks)
# $(call frozen_damage,name,file,sed script,port that must differ first): the comparison on a damaged
# frozen copy in the workload run, counted into found and missed
frozen_damage = damaged=$(FROZEN_COMPARE)/damaged_$(1); \
	$(call frozen_rtl,$$damaged) && cp $$damaged/rtl/$(2) $$damaged/intact.sv && sed -i "$(3)" $$damaged/rtl/$(2) && \
	! cmp -s $$damaged/intact.sv $$damaged/rtl/$(2) || { echo "the $(1) damage did not apply"; exit 1; }; \
	$(call simulate,$(RTL) $(call frozen_files,$$damaged/rtl) $(FROZEN_COMPARE_BENCH),eco_compare_tb,$$damaged/run,+test=workload); \
	status=$$?; grep -hE "^FAIL " $$damaged/run/simulation.log | head -3; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL ports: $(4) " $$damaged/run/simulation.log; then found=$$((found + 1)); \
	else echo "not reported: $(1) at $(4)"; missed=$$((missed + 1)); fi

# The comparison must fail on a frozen copy whose 512-word state memory stores bit 31 (slot bit 2 of
# layer 7) inverted, which changes the slots that roads carry but not when they fire, and on one whose
# ID reads 0x454C_0202 with two banks. Neither damage reaches the four-bank build.
FROZEN_MEMORY_DAMAGE := /g_512/,/^  end$$/s/(write_data)/(write_data ^ 32'h8000_0000)/
FROZEN_ID_DAMAGE := s/32'h454C_0201/32'h454C_0202/

frozen_compare_selftest:
	@found=0; missed=0; \
	$(call frozen_damage,memory,eland_state_sram.sv,$(FROZEN_MEMORY_DAMAGE),road_data); \
	$(call frozen_damage,ID,eland_registers.sv,$(FROZEN_ID_DAMAGE),apb_prdata); \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
else
# The comparison must fail on a frozen copy whose page clear is taken out, which leaves stale valid
# flags and so other roads, in the workload run.
frozen_compare_selftest:
	@damaged=$(FROZEN_COMPARE)/damaged; passed=0; failed=0; $(verdict_function); start=$$(date +%s); \
	$(call frozen_rtl,$$damaged) || exit 1; cp $$damaged/rtl/eland_bank.sv $$damaged/intact.sv; \
	sed -i "s/page_valid\[page\] <= '0;/page_valid[page] <= page_valid[page];/" $$damaged/rtl/eland_bank.sv; \
	! cmp -s $$damaged/intact.sv $$damaged/rtl/eland_bank.sv || { echo "the damage did not apply"; exit 1; }; \
	$(call simulate,$(RTL) $(call frozen_files,$$damaged/rtl) $(ECO_COMPARE_BENCH),eco_compare_tb,$$damaged/run,+test=workload); \
	status=$$?; grep -hE "^FAIL " $$damaged/run/simulation.log | head -3; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL ports: road_(valid|data) " $$damaged/run/simulation.log; then \
		echo "1 passed, 0 failed"; else echo "not reported: the damaged page clear at the road ports"; echo "0 passed, 1 failed"; exit 1; fi
endif
