# RESET CROSSINGS
# Every pin of the other clock domain that a reset port reaches in a synthesized netlist, through
# logic and through the flops that it clears, must be one that flow/check_reset_crossings.tcl
# allows. The core reset may reach the APB side only through its synchronizer and the flop after
# it, and the APB reset the core side only through the request synchronizer.
RESET_CROSSINGS := $(CHECKS)/reset_crossings

.PHONY: check_reset_crossings check_reset_crossings_eco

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
