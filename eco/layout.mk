# ECO LAYOUT
# The ECO revision's layout is a script on the base revision's routed database, which it only
# reads. Its results stand in build/eco as a flow variant of their own, from which the flow makes
# the final views and the GDS.
ECO_RTL := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_SYNTH := $(ECO)/synth
ECO_FLOW := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/sky130hd/eland_prf/eco
ECO_LOGS := $(ECO_FLOW)/logs/sky130hd/eland_prf/eco
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_CHECKS := $(ECO)/checks
ECO_LAYOUT_LOG := $(ECO_LOGS)/eco_layout.log
ECO_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_FINAL_DEF := $(ECO_FLOW)/results/final.def
ECO_FINAL_GDS := $(ECO_FLOW)/results/final.gds
ECO_START_DB := $(RESULTS)/6_final.odb
ECO_START_SDC := $(RESULTS)/6_final.sdc
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco WORK_HOME=$(abspath $(ECO_FLOW))

# The ECO is a metal-only change: no cell of the base layout may be added, removed, resized or moved,
# fill and taps included.
ECO_CHANGE_LIMIT := 0

.PHONY: eco_layout check_eco_changes check_eco_changes_selftest check_equivalence_eco check_clock_eco \
	check_scan_shift_eco check_four_state_eco check_sram_slew_eco

eco_layout: $(ECO_FINAL_GDS)
	@grep -E "^eco: |^(setup|hold) |^scan: chain" $(ECO_LAYOUT_LOG) | grep -v "^eco: added "

# SYNTHESIS
# Equivalence compares the ECO netlist with this netlist of the patched RTL, and the new flop of
# the layout takes its name from it.
$(STAMPS)/eco_synth.sha: FORCE $(ECO_SOURCE)/patched.done $(FUNC_SDC_75)
	@$(call update_stamp,$(ECO_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC_75) $(STAMPS)/views.sha)

$(ECO_SYNTH)/eland_prf.v: $(STAMPS)/eco_synth.sha
	mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_RTL),$(ECO_SYNTH),$(FUNC_SDC_75),$(VIEWS))

# LAYOUT PATCH
# The base database, its constraints and the SRAM views are read as they stand and never rebuilt
# from here.
ECO_LAYOUT_INPUTS := eco/eco_layout.tcl flow/spare_kit.txt flow/stage_report.tcl flow/tie_padding.tcl flow/global_route_pre.tcl tools/tools.mk

$(STAMPS)/eco_layout.sha: FORCE $(ECO_SYNTH)/eland_prf.v
	@$(call update_stamp,$(ECO_START_DB) $(ECO_START_SDC) $(ECO_SYNTH)/eland_prf.v $(ECO_LAYOUT_INPUTS) $(STAMPS)/views.sha)

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_layout.sha
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(call flow_settings,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER) \
		BASE_DB=$(ECO_START_DB) BASE_SDC=$(ECO_START_SDC) VIEWS=$(VIEWS) ECO_NETLIST=$(ECO_SYNTH)/eland_prf.v \
		ECO_RESULTS=$(ECO_RESULTS) $(call layout_script,eco/eco_layout.tcl) > $(ECO_LAYOUT_LOG) 2>&1 \
		|| { tail -30 $(ECO_LAYOUT_LOG); exit 1; }

# FINAL LAYOUT
# As for the base revision: the flow's final report and GDS merge, the pin shapes, and the copies
# named final.* that sign-off reads.
$(STAMPS)/eco_gds.sha: FORCE $(ECO_RESULTS)/6_1_fill.odb
	@$(call update_stamp,$(STAMPS)/eco_layout.sha flow/config.mk flow/gds_pins.py)

$(ECO_FINAL_GDS): $(STAMPS)/eco_gds.sha
	$(ECO_FLOW_MAKE) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO_FLOW_MAKE) do-gds
	klayout -zz -rd in_gds=$(ECO_RESULTS)/6_1_merged.gds -rd out_gds=$(ECO_RESULTS)/6_final.gds -r flow/gds_pins.py \
		> $(ECO_FLOW)/logs/gds_pins.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/gds_pins.log; exit 1; }
	tail -1 $(ECO_FLOW)/logs/gds_pins.log
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.gds $@
	mkdir -p $(ECO_REPORTS)
	@DB_IN=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_RESULTS)/6_final.sdc VIEWS=$(VIEWS) PARASITICS=extracted \
		$(call layout_script,flow/stage_report.tcl) > $(ECO_REPORTS)/6_final.stage.rpt 2>&1 \
		|| { tail -20 $(ECO_REPORTS)/6_final.stage.rpt; exit 1; }; \
	grep -E "^(setup|hold|cells|utilization) " $(ECO_REPORTS)/6_final.stage.rpt
	DEF_IN=$(ECO_FINAL_DEF) VIEWS=$(VIEWS) IMAGE=$(ECO)/eland_prf_eco_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_image.tcl > $(ECO_FLOW)/logs/layout_image.log 2>&1

# CHECKS
check_eco_changes: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	@python3 eco/count_changes.py $(FINAL_DEF) $(ECO_FINAL_DEF) --limit $(ECO_CHANGE_LIMIT) > $(ECO_CHECKS)/changes.log; \
	status=$$?; cat $(ECO_CHECKS)/changes.log; exit $$status

# The count must pass an unchanged copy of the base layout and fail one with a cell moved by a site.
check_eco_changes_selftest: $(FINAL_DEF)
	rm -rf $(ECO_CHECKS)/damaged_changes && mkdir -p $(ECO_CHECKS)/damaged_changes
	python3 eco/damage_def.py $(FINAL_DEF) $(ECO_CHECKS)/damaged_changes/at_limit.def --move $(ECO_CHANGE_LIMIT)
	python3 eco/damage_def.py $(FINAL_DEF) $(ECO_CHECKS)/damaged_changes/over_limit.def --move $$(($(ECO_CHANGE_LIMIT) + 1))
	@found=0; missed=0; \
	for case in at_limit over_limit; do \
		python3 eco/count_changes.py $(FINAL_DEF) $(ECO_CHECKS)/damaged_changes/$$case.def --limit $(ECO_CHANGE_LIMIT) \
			> $(ECO_CHECKS)/damaged_changes/$$case.log 2>&1; echo $$? > $(ECO_CHECKS)/damaged_changes/$$case.status; \
		grep -E "^(PASS|FAIL) |^cells added" $(ECO_CHECKS)/damaged_changes/$$case.log; done; \
	if [ "$$(cat $(ECO_CHECKS)/damaged_changes/at_limit.status)" -eq 0 ] && \
		grep -q "^PASS cell changes: $(ECO_CHANGE_LIMIT)," $(ECO_CHECKS)/damaged_changes/at_limit.log; then \
		found=$$((found + 1)); else echo "not passed: $(ECO_CHANGE_LIMIT) cells moved"; missed=$$((missed + 1)); fi; \
	if [ "$$(cat $(ECO_CHECKS)/damaged_changes/over_limit.status)" -ne 0 ] && \
		grep -q "^FAIL cell changes: $$(($(ECO_CHANGE_LIMIT) + 1))," $(ECO_CHECKS)/damaged_changes/over_limit.log; then \
		found=$$((found + 1)); else echo "not reported: $$(($(ECO_CHANGE_LIMIT) + 1)) cells moved"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# The spare flop that the ECO took stands for the register that synthesis made of dead_cap.
check_equivalence_eco: $(ECO_FINAL_GDS)
	mkdir -p $(ECO_CHECKS)
	spare=$$(sed -n 's/^eco: \(spare_flop_[0-9]*\) serves as u_registers\.dead_cap$$/\1/p' $(ECO_LAYOUT_LOG)); \
	register=$$(grep -o '\\u_registers\.dead_cap\$$[A-Za-z0-9_]*' $(ECO_SYNTH)/eland_prf.v | head -1); \
	[ -n "$$spare" ] && [ -n "$$register" ] || { echo "no spare flop or no dead_cap register found"; exit 1; }; \
	echo "$$spare $${register#\\}" > $(ECO_CHECKS)/spare_map.txt
	$(call prove_equivalence,$(ECO_RTL),$(ECO_NETLIST),$(ECO_CHECKS)/equivalence,$(VIEWS),$(ECO_CHECKS)/spare_map.txt)

check_clock_eco: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS); \
	DB_IN=$(ECO_RESULTS)/6_final.odb SDC=$(ECO_RESULTS)/6_final.sdc VIEWS=$(VIEWS) PARASITICS=extracted \
		$(call layout_script,flow/check_clock.tcl) > $(ECO_CHECKS)/clock.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$" $(ECO_CHECKS)/clock.log || tail -20 $(ECO_CHECKS)/clock.log; \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(ECO_CHECKS)/clock.log

# The chain lengths are those that the ECO script printed after it joined the new flop to a chain.
check_scan_shift_eco: SCAN_STITCH_LOG := $(ECO_LAYOUT_LOG)
check_scan_shift_eco: SCAN_CHECKER = +define+ELAND_ECO $(CONFIG_CHECKER_NETLIST)
check_scan_shift_eco: $(ECO_FINAL_GDS)
	@$(call scan_shift,$(ECO_NETLIST),$(ECO_CHECKS)/scan_shift)

check_four_state_eco: $(ECO_FINAL_GDS) $(ECO_SOURCE)/patched.done
	@passed=0; failed=0; $(verdict_function); \
	$(call four_state,rtl,$(ECO_RTL) +define+ELAND_ECO $(CONFIG_CHECKER_RTL),$(ECO_CHECKS)/four_state/rtl,); \
	$(call four_state,netlist,$(ECO_NETLIST) +define+ELAND_ECO $(CONFIG_CHECKER_NETLIST),$(ECO_CHECKS)/four_state/netlist,+scan_out_unjudged); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

check_sram_slew_eco: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	@$(call sram_slew,$(ECO_CHECKS)/sram_slew,,$(ECO_RESULTS)/6_final.odb); [ $$status -eq 0 ]
