# RESET CROSSINGS
# Every pin of the other clock domain that a reset port reaches in a synthesized netlist, through
# logic and through the flops that it clears, must be one that flow/check_reset_crossings.tcl
# allows. The core reset may reach the APB side only through its synchronizer and the flop after
# it, and the APB reset the core side only through the request synchronizer.
RESET_CROSSINGS := $(CHECKS)/reset_crossings
RESET_CROSSINGS_DAMAGED := $(RESET_CROSSINGS)/damaged
RESET_CROSSINGS_PATCH := tests/cases/reset_crossing_damage.patch
RESET_CROSSINGS_EXPECTED := tests/cases/reset_crossing_forbidden.txt

.PHONY: check_reset_crossings check_reset_crossings_eco check_reset_crossings_selftest

# $(call reset_crossings,netlist,log): the check's lines, with status set to its exit status
reset_crossings = mkdir -p $(dir $(2)) && NETLIST=$(1) VIEWS=$(VIEWS) sta -no_init -exit flow/check_reset_crossings.tcl \
	> $(2) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |: (allowed|forbidden|unclocked) |: [0-9]+ endpoints in |^[0-9]+ passed, [0-9]+ failed$$" $(2) || tail -20 $(2)

check_reset_crossings: $(SYNTH)/eland_prf.v
	@$(call reset_crossings,$<,$(RESET_CROSSINGS)/check.log); \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(RESET_CROSSINGS)/check.log

check_reset_crossings_eco: $(ECO_SYNTH)/eland_prf.v
	@$(call reset_crossings,$<,$(ECO_CHECKS)/reset_crossings/check.log); \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(ECO_CHECKS)/reset_crossings/check.log

# The check must fail on a netlist of the RTL with the acknowledge synchronizer cleared by the core
# reset again, on every endpoint that the expected list names, while the netlist of the RTL itself
# passes.
check_reset_crossings_selftest: $(SYNTH)/eland_prf.v $(FUNC_SDC_75)
	rm -rf $(RESET_CROSSINGS_DAMAGED) && mkdir -p $(RESET_CROSSINGS_DAMAGED)/rtl $(RESET_CROSSINGS_DAMAGED)/synth
	cp $(RTL) $(RESET_CROSSINGS_DAMAGED)/rtl/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
		-d $(RESET_CROSSINGS_DAMAGED) -i $(CURDIR)/$(RESET_CROSSINGS_PATCH)
	$(call synthesize,$(addprefix $(RESET_CROSSINGS_DAMAGED)/rtl/,$(notdir $(RTL))),$(RESET_CROSSINGS_DAMAGED)/synth,$(FUNC_SDC_75),$(VIEWS),$(RTL_DEFINES))
	@{ $(call reset_crossings,$(RESET_CROSSINGS_DAMAGED)/synth/eland_prf.v,$(RESET_CROSSINGS_DAMAGED)/check.log); } > /dev/null; \
	grep -E "^FAIL |: forbidden " $(RESET_CROSSINGS_DAMAGED)/check.log; found=0; missed=0; \
	while read -r expected; do \
		if grep -qF "$$expected" $(RESET_CROSSINGS_DAMAGED)/check.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done < $(RESET_CROSSINGS_EXPECTED); \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged netlist"; missed=$$((missed + 1)); fi; \
	{ $(call reset_crossings,$<,$(RESET_CROSSINGS_DAMAGED)/intact.log); } > /dev/null; \
	if [ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(RESET_CROSSINGS_DAMAGED)/intact.log; then found=$$((found + 1)); \
	else grep "^FAIL " $(RESET_CROSSINGS_DAMAGED)/intact.log; echo "the check failed the netlist of the RTL"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
