include tools/tools.mk

# DESIGN VARIANT
# The four-bank block is built into build/. The two-bank derivative is built by the same targets
# with VARIANT=two_banks (make two_banks_TARGET), from the ECO revision's sources with
# ELAND_TWO_BANKS defined, into build/two_banks.
VARIANT ?= four_banks
export ELAND_VARIANT := $(VARIANT)
ifeq ($(VARIANT),two_banks)
BUILD := build/two_banks
RTL_FOLDER := build/eco/src/rtl
RTL_DEFINES := ELAND_TWO_BANKS
CHECKER_DEFINES := +define+ELAND_ECO
VARIANT_SDC := constraints/two_banks.sdc
else
BUILD := build
RTL_FOLDER := rtl
RTL_DEFINES :=
CHECKER_DEFINES :=
VARIANT_SDC :=
endif

# The SRAM views are shared by both variants.
VIEWS := build/views
VIEWS_STAMP := build/stamps/views.sha
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(FLOW)/results/sky130hd/eland_prf/base
REPORTS := $(FLOW)/reports
RTL := $(RTL_FOLDER)/eland_pkg.sv $(filter-out $(RTL_FOLDER)/eland_pkg.sv,$(sort $(wildcard $(RTL_FOLDER)/*.sv)))
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(wildcard $(SRAM_DIR)/lef/sky130_sram_*kbyte_1rw1r_32x*.lef $(SRAM_DIR)/lib/sky130_sram_*kbyte_1rw1r_32x*.lib)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk

# The flow's folders follow BUILD, so that a build can stand outside the checkout.
export WORK_HOME := $(abspath $(FLOW))
export SYNTH_NETLIST_FILES := $(abspath $(SYNTH))/eland_prf.v
export VIEWS_DIR := $(abspath $(VIEWS))

.PHONY: all views synth synth_two_banks outline floorplan place cts grt route gds layout clean FORCE check_floorplan check_place_selftest ci tools_present \
	check_floorplan_selftest check_equivalence check_clock check_clock_selftest signoff \
	check_sram_slew check_sram_slew_selftest
.DELETE_ON_ERROR:

all: place

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a
# stage is redone when the content of its inputs changes, not their dates.
# The temporary file is named by the shell's process, since the SRAM views' stamp is shared by
# both variants' makes.
update_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$.new && \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# $(call write_defs,stage names): a DEF beside each saved database
write_defs = for stage in $(1); do \
	DB_IN=$(RESULTS)/$$stage.odb DEF_OUT=$(RESULTS)/$$stage.def $(call layout_script,flow/write_def.tcl) \
	> $(FLOW)/logs/$$stage.def.log 2>&1 || exit 1; done

# CONSTRAINTS
# The functional constraints of a speed grade are its clock file followed by the shared file, and for
# the derivative by its own file.
# Synthesis keeps the released 75 MHz settings. The layout of either variant is closed against the
# 85 MHz grade, whose setup checks are each tighter than the 75 MHz grade's and whose hold checks are
# the same, so one database serves both grades. The derivative keeps the placement of its 75 MHz
# release and takes the 85 MHz constraints from the clock tree on (CLOSURE_SDC), because placed for
# 85 MHz its clock tree drew 2.1 mW more.
FUNC_SDC_75 := $(BUILD)/constraints/func_75.sdc
FUNC_SDC_85 := $(BUILD)/constraints/func_85.sdc
FUNC_SDC_INPUTS := constraints/clock_75.sdc constraints/clock_85.sdc constraints/func.sdc
ifeq ($(VARIANT),two_banks)
LAYOUT_SDC := $(FUNC_SDC_75)
else
LAYOUT_SDC := $(FUNC_SDC_85)
endif
export FLOW_SDC := $(abspath $(LAYOUT_SDC))
export CLOSURE_SDC := $(abspath $(FUNC_SDC_85))

$(BUILD)/constraints/func_%.sdc: constraints/clock_%.sdc constraints/func.sdc $(VARIANT_SDC)
	mkdir -p $(@D) && cat $^ > $@

# SRAM VIEWS
views: $(VIEWS)/views.done

$(VIEWS_STAMP): FORCE
	@$(call update_stamp,flow/macro_views.tcl $(SRAM_VIEWS))

$(VIEWS)/views.done: $(VIEWS_STAMP)
	tclsh flow/macro_views.tcl $(VIEWS)
	touch $@

# SYNTHESIS
synth: $(SYNTH)/eland_prf.v

$(STAMPS)/synth.sha: FORCE $(VIEWS)/views.done $(FUNC_SDC_75)
	@$(call update_stamp,$(RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC_75) $(VIEWS_STAMP))

$(SYNTH)/eland_prf.v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	$(call synthesize,$(RTL),$(SYNTH),$(FUNC_SDC_75),$(VIEWS),$(RTL_DEFINES))

# TWO-BANK DERIVATIVE
# Any target of this file, run for the derivative in a make of its own. The ECO revision's sources
# are written first, since the derivative is built from them.
two_banks_%: eco_source
	$(MAKE) --no-print-directory VARIANT=two_banks $*

synth_two_banks: two_banks_synth

outline: $(SYNTH)/eland_prf.v
	NETLIST=$(SYNTH)/eland_prf.v VIEWS=$(VIEWS) $(call layout_script,flow/outline.tcl) | grep -v "^\["

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

FLOORPLAN_INPUTS := flow/config.mk tools/tools.mk $(LAYOUT_SDC) flow/floorplan_plan.tcl flow/pins.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl flow/write_def.tcl

$(STAMPS)/floorplan.sha: FORCE $(SYNTH)/eland_prf.v $(LAYOUT_SDC)
	@$(call update_stamp,$(SYNTH)/eland_prf.v $(FLOORPLAN_INPUTS) $(VIEWS_STAMP))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS) $(FLOW)/logs
	cp $(SYNTH)/eland_prf.v $(RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

# PLACEMENT
# Through global placement, with the scan chains stitched and the spare gates added after it.
place: $(RESULTS)/3_3_place_gp.odb

PLACE_INPUTS := flow/global_place_post.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/spare_anchors.tcl flow/spare_kit.txt flow/place_report.tcl \
	flow/place_checks.tcl flow/layout_image.tcl

$(STAMPS)/place.sha: FORCE $(RESULTS)/2_floorplan.odb
	@$(call update_stamp,$(STAMPS)/floorplan.sha $(PLACE_INPUTS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	mkdir -p $(REPORTS)
	DB_IN=$@ SDC=$(LAYOUT_SDC) VIEWS=$(VIEWS) $(call layout_script,flow/place_report.tcl) \
		> $(REPORTS)/3_3_place_gp.timing.rpt 2>&1 || { tail -20 $(REPORTS)/3_3_place_gp.timing.rpt; exit 1; }
	grep -E "^(wns|tns|utilization)" $(REPORTS)/3_3_place_gp.timing.rpt
	DB_IN=$@ SDC=$(LAYOUT_SDC) VIEWS=$(VIEWS) $(call layout_script,flow/place_checks.tcl) \
		> $(REPORTS)/3_3_place_gp.checks.rpt 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$" $(REPORTS)/3_3_place_gp.checks.rpt; \
		if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	DEF_IN=$(RESULTS)/3_3_place_gp.def VIEWS=$(VIEWS) IMAGE=$(BUILD)/eland_prf_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_image.tcl > $(FLOW)/logs/layout_image.log 2>&1

# CLOCK TREE
# Detailed placement, the tree from flow/clock_distribution.tcl and the repair after it.
LOGS := $(FLOW)/logs/sky130hd/eland_prf/base
CTS_INPUTS := flow/resize_pre.tcl flow/test_controls.tcl flow/detail_place_pre.tcl flow/tie_padding.tcl \
	flow/clock_distribution.tcl flow/clock_balance.tcl flow/sram_clocks.tcl flow/post_cts.tcl flow/stage_report.tcl flow/check_clock.tcl

# $(call stage_report,stage,its constraints,parasitics): slack at both corners, cells and utilization
stage_report = DB_IN=$(RESULTS)/$(1).odb SDC=$(RESULTS)/$(2) VIEWS=$(VIEWS) PARASITICS=$(3) \
	$(call layout_script,flow/stage_report.tcl) > $(REPORTS)/$(1).stage.rpt 2>&1 \
	|| { tail -20 $(REPORTS)/$(1).stage.rpt; exit 1; }; \
	grep -E "^(setup|hold|cells|utilization) " $(REPORTS)/$(1).stage.rpt

# $(call clock_report,stage,its constraints,parasitics,log): insertion delay, skew and slew of clk
clock_report = DB_IN=$(RESULTS)/$(1).odb SDC=$(RESULTS)/$(2) VIEWS=$(VIEWS) PARASITICS=$(3) \
	$(call layout_script,flow/check_clock.tcl) > $(4) 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$" $(4) || tail -20 $(4)

cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: FORCE $(RESULTS)/3_3_place_gp.odb $(FUNC_SDC_85)
	@$(call update_stamp,$(STAMPS)/place.sha $(CTS_INPUTS) $(FUNC_SDC_85))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts
	$(call write_defs,3_4_place_resized 3_5_place_dp 4_1_cts)
	@$(call stage_report,4_cts,4_cts.sdc,placement)
	@$(call clock_report,4_cts,4_cts.sdc,placement,$(REPORTS)/4_cts.clock.rpt)

# ROUTING
# Global routing is judged before detailed routing: overflow, slack and antennas from its log.
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: FORCE $(RESULTS)/4_cts.odb
	@$(call update_stamp,$(STAMPS)/cts.sha flow/global_route_pre.tcl flow/global_route_post.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(FLOW_MAKE) do-5_1_grt
	$(call write_defs,5_1_grt)
	@grep -E "GRT-9010|GRT-9011|GRT-0015|ANT-000[12]" $(LOGS)/5_1_grt.log | tail -6
	@sed -n '/global_route_post.tcl/,$$p' $(LOGS)/5_1_grt.log | grep -E "^(setup|hold|cells|utilization) "

route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: FORCE $(RESULTS)/5_1_grt.odb
	@$(call update_stamp,$(STAMPS)/grt.sha)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_defs,5_2_route 5_3_fillcell)
	@grep -E "DRT-0199|ANT-000[12]" $(LOGS)/5_2_route.log | tail -3
	@$(call stage_report,5_route,5_route.sdc,extracted)

# FINAL LAYOUT
# The final database, DEF, netlist and parasitics, then the GDS with the SRAMs merged in and the
# block's pin shapes drawn. The copies named final.* are the ones that sign-off reads.
FINAL_DEF := $(FLOW)/results/final.def
FINAL_GDS := $(FLOW)/results/final.gds

gds: $(FINAL_GDS)

$(STAMPS)/gds.sha: FORCE $(RESULTS)/5_route.odb
	@$(call update_stamp,$(STAMPS)/route.sha flow/gds_pins.py)

$(FINAL_GDS): $(STAMPS)/gds.sha
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(FLOW_MAKE) do-gds
	klayout -zz -rd in_gds=$(RESULTS)/6_1_merged.gds -rd out_gds=$(RESULTS)/6_final.gds -r flow/gds_pins.py \
		> $(FLOW)/logs/gds_pins.log 2>&1 || { tail -20 $(FLOW)/logs/gds_pins.log; exit 1; }
	tail -1 $(FLOW)/logs/gds_pins.log
	cp $(RESULTS)/6_final.def $(FINAL_DEF)
	cp $(RESULTS)/6_final.gds $@
	@$(call stage_report,6_final,6_final.sdc,extracted)
	DEF_IN=$(FINAL_DEF) VIEWS=$(VIEWS) IMAGE=$(BUILD)/eland_prf_layout.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_image.tcl > $(FLOW)/logs/layout_image_final.log 2>&1

layout: gds check_clock

# CLOCK CHECK
# Insertion delay, skew and slew of the routed tree, on extracted wires, with the slew at every load
# of a clock net held 0.05 ns below sign-off's limit.
check_clock: $(FINAL_GDS)
	mkdir -p $(CHECKS)
	@$(call clock_report,6_final,6_final.sdc,extracted,$(CHECKS)/clock.log); \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(CHECKS)/clock.log

# The check must fail on a copy of the tree with one flop's clock pin moved ahead of the trunk, at
# every corner, and on the tree as built against a tightened insertion limit and clock net slew.
check_clock_selftest: $(RESULTS)/4_cts.odb
	rm -rf $(CHECKS)/damaged_clock && mkdir -p $(CHECKS)/damaged_clock
	DB_IN=$< DB_OUT=$(CHECKS)/damaged_clock/cts.odb $(call layout_script,flow/damage_clock.tcl) \
		> $(CHECKS)/damaged_clock/damage.log 2>&1 || { tail -20 $(CHECKS)/damaged_clock/damage.log; exit 1; }
	@found=0; missed=0; \
	DB_IN=$(CHECKS)/damaged_clock/cts.odb SDC=$(RESULTS)/4_cts.sdc VIEWS=$(VIEWS) \
		$(call layout_script,flow/check_clock.tcl) > $(CHECKS)/damaged_clock/check.log 2>&1; status=$$?; \
	grep "^FAIL " $(CHECKS)/damaged_clock/check.log; \
	for expected in "skew ss" "skew tt" "skew ff"; do \
		if grep -q "^FAIL $$expected:" $(CHECKS)/damaged_clock/check.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged tree"; missed=$$((missed + 1)); fi; \
	INSERTION_LIMIT=1.0 CLOCK_NET_SLEW_LIMIT=0.2 DB_IN=$< SDC=$(RESULTS)/4_cts.sdc VIEWS=$(VIEWS) \
		$(call layout_script,flow/check_clock.tcl) > $(CHECKS)/damaged_clock/tightened.log 2>&1; status=$$?; \
	grep "^FAIL " $(CHECKS)/damaged_clock/tightened.log; \
	for expected in "insertion delay ss" "clock net slew ss"; do \
		if grep -q "^FAIL $$expected:" $(CHECKS)/damaged_clock/tightened.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected against tightened limits"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed the tree against tightened limits"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# RELEASE COMPARISON
# The four-bank block built from this checkout against a build of the release commit, whose build
# folder RELEASE_BUILD names: the synthesized and final netlists, the final DEF by section and the
# GDS layer by layer must all be the same. The GDS files differ in their header's date alone, which
# the layer comparison does not read.
RELEASE_BUILD ?=
RELEASE_COMPARE = $(CHECKS)/release_compare
.PHONY: compare_release compare_release_selftest

# $(call compare_builds,build folder,reference build folder,work folder)
compare_builds = rm -rf $(3) && mkdir -p $(3); passed=0; failed=0; $(verdict_function); \
	for file in synth/eland_prf.v flow/results/sky130hd/eland_prf/base/6_final.v; do \
		cmp -s $(1)/$$file $(2)/$$file; verdict $$? "netlist $$file"; done; \
	python3 flow/compare_def.py $(2)/flow/results/final.def $(1)/flow/results/final.def > $(3)/def.log 2>&1; \
	status=$$?; grep -E "^(PASS|FAIL) " $(3)/def.log | sed 's/^\(PASS\|FAIL\) /\1 def /'; \
	passed=$$((passed + $$(grep -c "^PASS " $(3)/def.log))); failed=$$((failed + $$(grep -c "^FAIL " $(3)/def.log))); \
	[ $$status -eq 0 ] || grep -q "^FAIL " $(3)/def.log || verdict 1 "def: exit status $$status, see $(3)/def.log"; \
	$(PYTHON_EXE) flow/compare_gds_layers.py --expect-only "" $(2)/flow/results/final.gds $(1)/flow/results/final.gds \
		> $(3)/gds.log 2>&1; status=$$?; \
	[ $$status -eq 0 ] && grep -qx "differ: none" $(3)/gds.log; \
	verdict $$? "gds: $$(grep -E "^(same|differ): " $(3)/gds.log | tr '\n' ' ')"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

compare_release: $(FINAL_GDS)
	@[ -n "$(RELEASE_BUILD)" ] && [ -f $(RELEASE_BUILD)/flow/results/final.gds ] \
		|| { echo "FAIL release build: RELEASE_BUILD must name a build folder with a final GDS"; exit 1; }
	@$(call compare_builds,$(BUILD),$(RELEASE_BUILD),$(RELEASE_COMPARE))

# The comparison must fail against the ECO revision's build, whose nets and metal differ, on those
# sections and layers alone.
compare_release_selftest: $(FINAL_GDS)
	@[ -f $(ECO)/flow/results/final.gds ] || { echo "FAIL no ECO build in $(ECO)"; exit 1; }
	@( $(call compare_builds,$(ECO),$(BUILD),$(RELEASE_COMPARE)/eco) ) > $(CHECKS)/release_compare_eco.log 2>&1; status=$$?; \
	grep "^FAIL " $(CHECKS)/release_compare_eco.log; found=0; missed=0; \
	for expected in "def clock nets" "def every net's wires" "gds"; do \
		if grep -q "^FAIL $$expected:" $(CHECKS)/release_compare_eco.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; done; \
	if grep -q "^FAIL def macro places:" $(CHECKS)/release_compare_eco.log; then echo "reported wrongly: macro places"; missed=$$((missed + 1)); fi; \
	if [ $$status -eq 0 ]; then echo "the comparison passed the ECO build"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# PATH REPORT
# The worst paths, and the worst path of each class at ss, of a routed database read with the source
# constraints of one grade (GRADE, 75 or 85) after extraction, as sign-off reads them, with scan_en and
# test_mode free as in the flow. PATH_DB names another database, such as one of an earlier release.
GRADE ?= 85
PATH_DB ?= $(RESULTS)/6_final.odb
.PHONY: path_report
path_report: $(FUNC_SDC_75) $(FUNC_SDC_85)
	@[ -f $(PATH_DB) ] || { echo "FAIL path report: $(PATH_DB) not found"; exit 1; }
	mkdir -p $(CHECKS)
	DB_IN=$(PATH_DB) SDC=$(BUILD)/constraints/func_$(GRADE).sdc VIEWS=$(VIEWS) $(call layout_script,flow/path_report.tcl) \
		> $(CHECKS)/paths_$(GRADE).rpt 2>&1 || { tail -20 $(CHECKS)/paths_$(GRADE).rpt; exit 1; }
	@grep -E "^(setup|hold|class) " $(CHECKS)/paths_$(GRADE).rpt

# CELL ORIGINS
# The cells of the final layout by the step that made them, repair's by kind.
.PHONY: cell_origins
cell_origins: $(FINAL_GDS)
	python3 flow/cell_origins.py $(FINAL_DEF)

# POWER BY SHARE
# Sign-off's per-instance power of a revision's 85 MHz run, split by share with the clock network's
# levels (flow/clock_structure.tcl, flow/power_shares.py). Run after that sign-off run.
PLATFORM_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
.PHONY: power_shares power_shares_eco
power_shares_report = mkdir -p $(CHECKS)/power_$(1) && \
	DB_IN=$(2) OUT=$(CHECKS)/power_$(1) $(call layout_script,flow/clock_structure.tcl) > $(CHECKS)/power_$(1)/structure.log 2>&1 \
	|| { tail -20 $(CHECKS)/power_$(1)/structure.log; exit 1; }; \
	grep "^clock structure" $(CHECKS)/power_$(1)/structure.log; \
	python3 flow/power_shares.py $(4)/power/instances.tsv $(3) $(CHECKS)/power_$(1)/clock_cells.tsv $(PLATFORM_LEF) $(VIEWS)/*.lef

power_shares: $(FINAL_GDS)
	@$(call power_shares_report,base,$(RESULTS)/6_final.odb,$(FINAL_DEF),$(BUILD)/signoff/eland_prf_85)

power_shares_eco:
	@$(call power_shares_report,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_FINAL_DEF),$(BUILD)/signoff/eland_prf_85_eco)

# SRAM INPUT SLEW
# The worst routed slew at the SRAMs' address, data, mask and select inputs, one corner at a time.
# The constraints are the source ones of the 85 MHz grade, which the layout was closed against,
# because the flow's name the slow library in every driving cell.
SRAM_SLEW_CORNERS := ss ff

# $(call sram_slew,log prefix,settings,database)
sram_slew = status=0; for corner in $(SRAM_SLEW_CORNERS); do log=$(1)_$$corner.log; \
	$(2) DB_IN=$(or $(3),$(RESULTS)/6_final.odb) SDC=$(FUNC_SDC_85) VIEWS=$(VIEWS) CORNER=$$corner \
		$(call layout_script,flow/check_sram_slew.tcl) > $$log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL) " $$log || { tail -20 $$log; status=1; }; done

check_sram_slew: $(FINAL_GDS)
	mkdir -p $(CHECKS)
	@$(call sram_slew,$(CHECKS)/sram_slew,); [ $$status -eq 0 ]

# The check must fail at ss against a limit below the worst slew that the layout has.
check_sram_slew_selftest: $(FINAL_GDS)
	rm -rf $(CHECKS)/sram_slew_tightened && mkdir -p $(CHECKS)/sram_slew_tightened
	@$(call sram_slew,$(CHECKS)/sram_slew_tightened/check,SRAM_SLEW_LIMIT=0.05); \
	if [ $$status -ne 0 ] && grep -q "^FAIL sram input slew ss:" $(CHECKS)/sram_slew_tightened/check_ss.log; then \
		echo "1 passed, 0 failed"; else echo "not reported: sram input slew ss at 0.05 ns"; echo "0 passed, 1 failed"; exit 1; fi

# CLEAN
clean:
	rm -rf $(BUILD)/constraints $(SYNTH) $(FLOW) $(STAMPS) $(BUILD)/eland_prf_placed.png $(BUILD)/eland_prf_layout.png
ifneq ($(VARIANT),two_banks)
	rm -rf $(VIEWS) build/two_banks
endif

FORCE:

# CHECKS
include tools/equivalence.mk

CHECKS := $(BUILD)/checks
PLACED_DEF := $(RESULTS)/3_3_place_gp.def
PLACED_NETLIST := $(RESULTS)/3_3_place_gp.v

# The flow's settings as its own make reads them, written as NAME="value".
FLOORPLAN_SETTINGS := TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_NETLIST_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
flow_settings = $(shell $(FLOW_MAKE) $(addprefix print-,$(1)) | sed -n 's/^\([A-Z_]*\): *\(.*\)$$/\1="\2"/p')

# $(call check_layout,DEF,log,settings that override the flow's)
check_layout = $(call flow_settings,$(FLOORPLAN_SETTINGS)) $(3) DEF_IN=$(1) \
	$(call layout_script,flow/check_floorplan.tcl) > $(2) 2>&1

check_floorplan: $(RESULTS)/3_3_place_gp.odb
	mkdir -p $(CHECKS)
	@$(call check_layout,$(PLACED_DEF),$(CHECKS)/floorplan.log); status=$$?; \
	grep -E "^(PASS|FAIL) |^[0-9]+ passed, [0-9]+ failed$$" $(CHECKS)/floorplan.log || tail -20 $(CHECKS)/floorplan.log; \
	[ $$status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$$" $(CHECKS)/floorplan.log

# A damaged copy of the placed design, with met5 given to signals, must show every failure that
# tests/cases/floorplan_damage.txt lists.
check_floorplan_selftest: $(RESULTS)/3_3_place_gp.odb
	rm -rf $(CHECKS)/damaged && mkdir -p $(CHECKS)/damaged
	@$(call flow_settings,TECH_LEF SC_LEF ADDITIONAL_LEFS) DEF_IN=$(PLACED_DEF) DEF_OUT=$(CHECKS)/damaged/placed.def \
		$(call layout_script,flow/damage_floorplan.tcl) > $(CHECKS)/damaged/damage.log 2>&1 \
		|| { tail -20 $(CHECKS)/damaged/damage.log; exit 1; }
	@$(call check_layout,$(CHECKS)/damaged/placed.def,$(CHECKS)/damaged/check.log,MAX_ROUTING_LAYER=met5); \
	status=$$?; grep "^FAIL " $(CHECKS)/damaged/check.log; found=0; missed=0; \
	while read -r expected; do \
		if grep -q "^$$expected:" $(CHECKS)/damaged/check.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done < tests/cases/floorplan_damage.txt; \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged design"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

$(PLACED_NETLIST): $(RESULTS)/3_3_place_gp.odb flow/write_verilog.tcl
	DB_IN=$< VERILOG_OUT=$@ $(call layout_script,flow/write_verilog.tcl) > $(FLOW)/logs/3_3_place_gp.verilog.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/3_3_place_gp.verilog.log; exit 1; }

check_equivalence: $(PLACED_NETLIST)
	$(call prove_equivalence,$(RTL),$(PLACED_NETLIST),$(CHECKS)/equivalence,$(VIEWS))

# The gates after placement must fail on a damaged copy: a wrong port name in the constraints,
# a macro moved onto another and a cell's supply pins cut.
check_place_selftest: $(RESULTS)/3_3_place_gp.odb $(FUNC_SDC_85)
	rm -rf $(CHECKS)/damaged_place && mkdir -p $(CHECKS)/damaged_place
	sed 's/get_ports clk]/get_ports clk_missing]/' $(FUNC_SDC_85) > $(CHECKS)/damaged_place/func.sdc
	DB_IN=$< DB_OUT=$(CHECKS)/damaged_place/placed.odb $(call layout_script,flow/damage_placement.tcl) \
		> $(CHECKS)/damaged_place/damage.log 2>&1 || { tail -20 $(CHECKS)/damaged_place/damage.log; exit 1; }
	@DB_IN=$(CHECKS)/damaged_place/placed.odb SDC=$(CHECKS)/damaged_place/func.sdc VIEWS=$(VIEWS) \
		$(call layout_script,flow/place_checks.tcl) > $(CHECKS)/damaged_place/check.log 2>&1; status=$$?; \
	found=0; missed=0; \
	for expected in constraints macros "supply pins"; do \
		if grep -q "^FAIL $$expected:" $(CHECKS)/damaged_place/check.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the gates passed the damaged design"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# CONTINUOUS INTEGRATION
# The function checks of sign-off run beside the flow; every gate after that reads the placed design.
# The ECO revision has the base revision's cells and places, so its configurations' early runs read
# the base's placed design too. The two-bank derivative is placed and checked after the four-bank
# block, and its early run reads its own placed design.
CI := $(BUILD)/ci
CI_SIGNOFF := lock,design,bench,mutants,coverage
PLACED_DEF_EARLY := $(RESULTS)/3_3_place_gp.def
TWO_BANKS_PLACED_DEF := build/two_banks/flow/results/sky130hd/eland_prf/base/3_3_place_gp.def
CONFIGURATIONS := eland_prf eland_prf_85 eland_prf_eco eland_prf_85_eco eland_prf_two_banks eland_prf_two_banks_85
CI_CHECKS := check_floorplan check_floorplan_selftest check_place_selftest check_equivalence \
	check_scan_shift check_scan_shift_selftest check_four_state check_four_state_selftest \
	eco_source eco_compare eco_compare_selftest frozen_compare frozen_compare_selftest check_config_paths \
	check_config_paths_selftest compare_bank_counts compare_bank_counts_selftest check_rate_bound_selftest \
	check_reset_crossings check_reset_crossings_selftest check_reset_crossings_eco
CI_TWO_BANKS_CHECKS := two_banks_check_floorplan two_banks_check_equivalence two_banks_check_scan_shift \
	two_banks_check_four_state two_banks_check_config_paths two_banks_frozen_compare two_banks_frozen_compare_selftest \
	two_banks_check_reset_crossings

# $(call ci_function,configurations): sign-off's function checks of each, one after another, on 4 cores
ci_function = for name in $(1); do \
		signoff run signoff/$$name.toml --only $(CI_SIGNOFF) --out $(BUILD)/signoff/ci_$$name -j 4 \
			> $(CI)/signoff_function_$$name.log 2>&1; echo $$? > $(CI)/signoff_function_$$name.status; done

ci:
	@rm -rf $(CI) && mkdir -p $(CI); passed=0; failed=0; \
	report() { if [ $$2 -eq 0 ]; then echo "PASS $$1"; passed=$$((passed + 1)); \
		else tail -40 $(CI)/$$1.log; echo "FAIL $$1"; failed=$$((failed + 1)); fi; }; \
	$(MAKE) --no-print-directory tools_present > $(CI)/tools.log 2>&1; report tools $$?; \
	signoff run signoff/eland_prf.toml --only $(CI_SIGNOFF) --out $(BUILD)/signoff/ci -j 6 > $(CI)/signoff_function.log 2>&1 & \
	function_job=$$!; \
	$(MAKE) --no-print-directory place > $(CI)/place.log 2>&1; report place $$?; \
	for target in $(CI_CHECKS); do \
		$(MAKE) --no-print-directory $$target > $(CI)/$$target.log 2>&1; report $$target $$?; done; \
	$(MAKE) --no-print-directory two_banks_place > $(CI)/two_banks_place.log 2>&1; report two_banks_place $$?; \
	for target in $(CI_TWO_BANKS_CHECKS); do \
		$(MAKE) --no-print-directory $$target > $(CI)/$$target.log 2>&1; report $$target $$?; done; \
	wait $$function_job; report signoff_function $$?; \
	{ $(call ci_function,eland_prf_85 eland_prf_eco eland_prf_two_banks_85); } & first_chain=$$!; \
	{ $(call ci_function,eland_prf_85_eco eland_prf_two_banks); } & second_chain=$$!; \
	for name in $(CONFIGURATIONS); do \
		placed=$(PLACED_DEF_EARLY); case $$name in eland_prf_two_banks*) placed=$(TWO_BANKS_PLACED_DEF);; esac; \
		signoff run signoff/$$name.toml --early $$placed --out $(BUILD)/signoff/early_$$name -j 6 \
			> $(CI)/signoff_early_$$name.log 2>&1; report signoff_early_$$name $$?; done; \
	wait $$first_chain $$second_chain; \
	for name in $(filter-out eland_prf,$(CONFIGURATIONS)); do \
		report signoff_function_$$name $$(cat $(CI)/signoff_function_$$name.status 2>/dev/null || echo 1); done; \
	grep -hE "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(CI)/signoff_function*.log $(CI)/signoff_early_*.log; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# SIMULATION CHECKS
include tools/simulation.mk
include tb/config_checker.mk

.PHONY: check_scan_shift check_scan_shift_selftest check_four_state check_four_state_selftest

NETLIST ?= $(PLACED_NETLIST)

# A shell function for the checks below, which counts into passed and failed.
verdict_function = verdict() { if [ $$1 -eq 0 ]; then echo "PASS $$2"; passed=$$((passed + 1)); \
	else echo "FAIL $$2"; failed=$$((failed + 1)); fi; }

# $(call bench_result,label,work folder): the bench's PASS, FAIL and note lines, named by the label,
# and one line on the run, which fails on a time-out, a bench that ended without its count, or an
# exit status that its lines do not explain
bench_result = log=$(2)/simulation.log; [ -f $$log ] || : > $$log; \
	sed -n 's/^\(PASS\|FAIL\|note:\) /\1 $(if $(1),$(1) )/p' $$log; \
	bench_passed=$$(grep -c "^PASS " $$log); bench_failed=$$(grep -c "^FAIL " $$log); \
	passed=$$((passed + bench_passed)); failed=$$((failed + bench_failed)); \
	if [ $$status -eq 124 ]; then verdict 1 "$(if $(1),$(1) )simulation: timed out after $(SIM_TIMEOUT_S) s"; \
	elif ! grep -qx "$$bench_passed passed, $$bench_failed failed" $$log || [ $$bench_passed -eq 0 ]; then \
		verdict 1 "$(if $(1),$(1) )simulation: no result, exit status $$status, see $$log"; \
	elif [ $$status -ne 0 ] && [ $$bench_failed -eq 0 ]; then \
		verdict 1 "$(if $(1),$(1) )simulation: exit status $$status, see $$log"; \
	else verdict 0 "$(if $(1),$(1) )simulation: done in $$(($$(date +%s) - start)) s"; fi

# SCAN SHIFT
# Every chain must give back a pseudo-random pattern after exactly as many shifts as the flow
# reported flops when it stitched the chains, and every scan flop of the netlist must be in them.
SCAN_STITCH_LOG := $(FLOW)/logs/sky130hd/eland_prf/base/3_3_place_gp.log
SCAN_CUT_CHAIN := 3

# The configuration checker is bound in every netlist run. It is held off in scan shift. The
# derivative has the ECO revision's dead_cap among the registers that it watches.
SCAN_CHECKER = $(CHECKER_DEFINES) $(CONFIG_CHECKER_NETLIST)

# $(call scan_shift,netlist,work folder)
scan_shift = rm -rf $(2) && mkdir -p $(2); passed=0; failed=0; $(verdict_function); \
	lengths=$$(sed -n 's/^scan: chain \([0-7]\) holds \([0-9]*\) flops$$/+chain_length\1=\2/p' \
		$(SCAN_STITCH_LOG) 2>/dev/null | sort -u); \
	chains=0; total=0; for length in $$lengths; do chains=$$((chains + 1)); total=$$((total + $${length\#*=})); done; \
	[ $$chains -eq 8 ]; verdict $$? "reported chains: $$chains of 8 in $(SCAN_STITCH_LOG)"; \
	if [ -f $(1) ]; then \
		counts=$$(tclsh tb/count_scan_flops.tcl $(1) 2>&1); counted=$$?; \
		flops=$$(printf '%s\n' "$$counts" | sed -n 's/^scan flops: \([0-9]*\)$$/\1/p'); \
		spares=$$(printf '%s\n' "$$counts" | sed -n 's/^spare flops: \([0-9]*\) unused$$/\1/p'); \
		problems=$$(printf '%s\n' "$$counts" | grep -c "^problem: "); \
		[ -n "$$flops" ] && [ $$flops -eq $$total ]; \
		verdict $$? "scan flops: $${flops:-no count} in the netlist, $$total in the reported chains"; \
		if [ $$problems -gt 0 ]; then \
			verdict 1 "spare flops: $$problems tied in part; $$(printf '%s\n' "$$counts" | sed -n 's/^problem: //p' | head -1)"; \
		elif [ $$counted -ne 0 ] || [ -z "$$spares" ]; then \
			verdict 1 "spare flops: not counted, $$(printf '%s\n' "$$counts" | grep -vE '^(scan flops|spare flops): ' | head -1)"; \
		else verdict 0 "spare flops: $$spares unused, none tied in part"; fi; \
		start=$$(date +%s); $(call simulate,$(1) $(SCAN_CHECKER) tb/scan_shift_tb.sv,scan_shift_tb,$(2),$$lengths); status=$$?; \
		$(call bench_result,,$(2)); \
	else verdict 1 "netlist: $(1) not found"; fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

check_scan_shift: $(filter $(PLACED_NETLIST),$(NETLIST))
	@$(call scan_shift,$(NETLIST),$(CHECKS)/scan_shift)

# The check must fail on a copy of the netlist with one chain cut in the middle, on that chain alone,
# and on a copy with spare_flop_1 spliced into chain 5 while its D stays tied, on the spare flops.
check_scan_shift_selftest: $(PLACED_NETLIST)
	rm -rf $(CHECKS)/scan_cut $(CHECKS)/scan_spare && mkdir -p $(CHECKS)/scan_cut $(CHECKS)/scan_spare
	tclsh tb/cut_scan_chain.tcl $< $(SCAN_CUT_CHAIN) $(CHECKS)/scan_cut/netlist.v
	tclsh tb/cut_scan_chain.tcl $< 5 $(CHECKS)/scan_spare/netlist.v spare_flop_1
	@{ $(call scan_shift,$(CHECKS)/scan_cut/netlist.v,$(CHECKS)/scan_cut/run); } > $(CHECKS)/scan_cut/check.log 2>&1; \
	status=$$?; grep "^FAIL " $(CHECKS)/scan_cut/check.log; found=0; missed=0; \
	for chain in 0 1 2 3 4 5 6 7; do \
		if [ $$chain -eq $(SCAN_CUT_CHAIN) ]; then expected=FAIL; else expected=PASS; fi; \
		if grep -q "^$$expected chain $$chain:" $(CHECKS)/scan_cut/check.log; then found=$$((found + 1)); \
		else echo "chain $$chain: $$expected not reported"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed the cut netlist"; missed=$$((missed + 1)); fi; \
	{ $(call scan_shift,$(CHECKS)/scan_spare/netlist.v,$(CHECKS)/scan_spare/run); } > $(CHECKS)/scan_spare/check.log 2>&1; \
	status=$$?; grep "^FAIL " $(CHECKS)/scan_spare/check.log; \
	if grep -q "^FAIL spare flops:" $(CHECKS)/scan_spare/check.log; then found=$$((found + 1)); \
	else echo "spare flops: FAIL not reported"; missed=$$((missed + 1)); fi; \
	if [ $$status -eq 0 ]; then echo "the check passed the netlist with a spare flop in chain 5"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# FOUR-STATE
# From unknown flops and SRAM words, both resets at their minimum length, then traffic and APB
# accesses, on the RTL and on the netlist. The netlist's scan_out is left out, because its chains
# end on flops without reset.
FOUR_STATE := $(CHECKS)/four_state
FOUR_STATE_DAMAGED := $(CHECKS)/four_state_damaged

# $(call four_state,label,design files,work folder,plusargs)
four_state = rm -rf $(3); start=$$(date +%s); \
	$(call simulate,$(2) tb/four_state_tb.sv,four_state_tb,$(3),$(4)); status=$$?; \
	$(call bench_result,$(1),$(3))

check_four_state: $(filter $(PLACED_NETLIST),$(NETLIST))
	@passed=0; failed=0; $(verdict_function); \
	$(call four_state,rtl,$(RTL) $(CHECKER_DEFINES) $(CONFIG_CHECKER_RTL),$(FOUR_STATE)/rtl,); \
	if [ -f $(NETLIST) ]; then $(call four_state,netlist,$(NETLIST) $(CHECKER_DEFINES) $(CONFIG_CHECKER_NETLIST),$(FOUR_STATE)/netlist,+scan_out_unjudged); \
	else verdict 1 "netlist: $(NETLIST) not found"; fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The RTL check must fail on a copy in which the flop behind road_valid lost its reset.
check_four_state_selftest:
	rm -rf $(FOUR_STATE_DAMAGED) && mkdir -p $(FOUR_STATE_DAMAGED)/rtl
	cp $(RTL) $(FOUR_STATE_DAMAGED)/rtl/
	sed -i "/^ *output_valid <= 1'b0;$$/d" $(FOUR_STATE_DAMAGED)/rtl/eland_merge.sv
	! cmp -s rtl/eland_merge.sv $(FOUR_STATE_DAMAGED)/rtl/eland_merge.sv
	@{ passed=0; failed=0; $(verdict_function); \
		$(call four_state,rtl,$(addprefix $(FOUR_STATE_DAMAGED)/,$(RTL)),$(FOUR_STATE_DAMAGED)/run,); \
		echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]; } > $(FOUR_STATE_DAMAGED)/check.log 2>&1; \
	status=$$?; grep "^FAIL " $(FOUR_STATE_DAMAGED)/check.log; found=0; missed=0; \
	if grep -q "^FAIL rtl road_valid:" $(FOUR_STATE_DAMAGED)/check.log; then found=$$((found + 1)); \
	else echo "not reported: road_valid"; missed=$$((missed + 1)); fi; \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged RTL"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# SIGN-OFF
# Rebuilds both revisions of the four-bank block and the two-bank derivative from the RTL to GDS,
# runs the sign-off command on each of the three layouts at both speed grades, side by side, and then
# the project's own checks on each one's final design and views. Every step runs, one line gives the
# verdict of each layout at each grade and of each one's own checks, and the last line counts the
# steps. SIGNOFF_ARGS=--record writes the runs'
# figures to runs/signoff.csv.
FINAL_NETLIST := $(RESULTS)/6_final.v
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_ARGS ?=
# Both grades of a layout are signed off side by side, on 7 cores each.
SIGNOFF_CORES ?= 7
SIGNOFF_CHECKS_base := check_floorplan check_clock cell_origins check_sram_slew check_scan_shift check_four_state check_config_paths \
	check_reset_crossings handoff
SIGNOFF_CHECKS_eco := check_eco_changes compare_gds_layers check_equivalence_eco check_clock_eco check_sram_slew_eco check_scan_shift_eco \
	check_four_state_eco check_reset_crossings_eco handoff_eco
SIGNOFF_CHECKS_two_banks := two_banks_check_floorplan two_banks_check_clock two_banks_cell_origins two_banks_check_sram_slew \
	two_banks_check_scan_shift two_banks_check_four_state two_banks_check_config_paths two_banks_check_equivalence \
	two_banks_check_reset_crossings two_banks_handoff
# Own checks of a target that is missed and listed in tb/pending, each with its row's key. They run and
# print, and do not fail the run while listed; one that passes must have its row removed.
SIGNOFF_OPEN_CHECKS := check_rate_windows:two_banks_rate_windows check_random_bank_windows:two_banks_random_bank_windows
TWO_BANKS_FINAL_NETLIST := build/two_banks/flow/results/sky130hd/eland_prf/base/6_final.v
signoff: export SIGNOFF_CHECKS_base := $(SIGNOFF_CHECKS_base)
signoff: export SIGNOFF_CHECKS_eco := $(SIGNOFF_CHECKS_eco)
signoff: export SIGNOFF_CHECKS_two_banks := $(SIGNOFF_CHECKS_two_banks)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS); passed=0; failed=0; \
	report() { if [ $$2 -eq 0 ]; then echo "PASS $$1"; passed=$$((passed + 1)); \
		else tail -20 $(SIGNOFF_LOGS)/$$1.log; echo "FAIL $$1"; failed=$$((failed + 1)); \
		eval "failed_$$3=1"; fi; }; \
	failed_base_75=0; failed_base_85=0; failed_base=0; failed_eco_75=0; failed_eco_85=0; failed_eco=0; \
	failed_two_banks_75=0; failed_two_banks_85=0; failed_two_banks=0; open=0; \
	open_base_75=0; open_base_85=0; open_eco_75=0; open_eco_85=0; open_two_banks_75=0; open_two_banks_85=0; \
	$(MAKE) --no-print-directory layout > $(SIGNOFF_LOGS)/layout.log 2>&1; report layout $$? base; \
	$(MAKE) --no-print-directory eco_layout > $(SIGNOFF_LOGS)/eco_layout.log 2>&1; report eco_layout $$? eco; \
	$(MAKE) --no-print-directory two_banks_layout > $(SIGNOFF_LOGS)/two_banks_layout.log 2>&1; report two_banks_layout $$? two_banks; \
	for revision in base eco two_banks; do \
		grades="75 85"; cores=$(SIGNOFF_CORES); netlist=$(FINAL_NETLIST); \
		[ $$revision = two_banks ] && netlist=$(TWO_BANKS_FINAL_NETLIST); \
		for grade in $$grades; do \
			config=eland_prf; [ $$revision = two_banks ] && config=$${config}_two_banks; \
			[ $$grade = 85 ] && config=$${config}_85; [ $$revision = eco ] && config=$${config}_eco; \
			signoff run signoff/$$config.toml -j $$cores $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_$$config.log 2>&1 & \
		done; wait; \
		for grade in $$grades; do \
			config=eland_prf; [ $$revision = two_banks ] && config=$${config}_two_banks; \
			[ $$grade = 85 ] && config=$${config}_85; [ $$revision = eco ] && config=$${config}_eco; \
			grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" $(SIGNOFF_LOGS)/signoff_$$config.log | sed "s/^/$$config: /"; \
			if grep -q "^SIGNOFF OPEN" $(SIGNOFF_LOGS)/signoff_$$config.log; then \
				echo "OPEN signoff_$$config: every failure is listed as pending"; open=$$((open + 1)); eval "open_$${revision}_$$grade=1"; \
			else grep -q "^SIGNOFF PASS" $(SIGNOFF_LOGS)/signoff_$$config.log; report signoff_$$config $$? $${revision}_$$grade; fi; \
		done; \
		eval "checks=\"\$$SIGNOFF_CHECKS_$$revision\""; \
		for target in $$checks; do \
			$(MAKE) --no-print-directory $$target NETLIST=$$netlist > $(SIGNOFF_LOGS)/$$target.log 2>&1; \
			report $$target $$? $$revision; done; \
	done; \
	for revision in base eco; do \
		for grade in 75 85; do \
			if eval "[ \$$failed_$${revision}_$$grade -ne 0 ]"; then echo "FAIL revision $$revision at $$grade MHz: sign-off, see the lines above"; \
			elif eval "[ \$$open_$${revision}_$$grade -ne 0 ]"; then echo "OPEN revision $$revision at $$grade MHz: sign-off, failures listed as pending"; \
			else echo "PASS revision $$revision at $$grade MHz: sign-off"; fi; done; \
		if eval "[ \$$failed_$$revision -eq 0 ]"; then echo "PASS revision $$revision: layout and own checks"; \
		else echo "FAIL revision $$revision: layout or own checks, see the lines above"; fi; done; \
	for grade in 75 85; do \
		if eval "[ \$$failed_two_banks_$$grade -ne 0 ]"; then echo "FAIL two-bank derivative at $$grade MHz: sign-off, see the lines above"; \
		elif eval "[ \$$open_two_banks_$$grade -ne 0 ]"; then echo "OPEN two-bank derivative at $$grade MHz: sign-off, failures listed as pending"; \
		else echo "PASS two-bank derivative at $$grade MHz: sign-off"; fi; done; \
	for entry in $(SIGNOFF_OPEN_CHECKS); do target=$${entry%%:*}; key=$${entry#*:}; \
		$(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) " $(SIGNOFF_LOGS)/$$target.log | sed "s/^/$$target: /"; \
		if ! grep -q "^$$key " tb/pending; then report $$target $$status two_banks; \
		elif [ $$status -ne 0 ]; then echo "OPEN $$target: missed, listed in tb/pending as $$key"; open=$$((open + 1)); \
		else echo "FAIL $$target: passes, so its row $$key must leave tb/pending"; failed=$$((failed + 1)); failed_two_banks=1; fi; done; \
	if [ $$failed_two_banks -ne 0 ]; then echo "FAIL two-bank derivative: layout or own checks, see the lines above"; \
	elif [ $$open -ne 0 ]; then echo "OPEN two-bank derivative: layout and own checks pass but for the $$open listed in tb/pending"; \
	else echo "PASS two-bank derivative: layout and own checks"; fi; \
	echo "$$passed passed, $$failed failed, $$open open"; [ $$failed -eq 0 ]

# HAND-OFF VIEWS
# The views of the block for the level above, from the final database: the GDS, an abstract, the
# netlists, the parasitics of every corner, the constraints of each mode and grade, and a timing
# model for each corner. Each model is written in a session with its corner alone loaded, because with several
# loaded a model can take the slow corner's clock to output. Its constraints leave out the driving
# cells, whose delay the model writer can count into every arc. The constraints written for the
# views name the slow library in each driving cell, so that name is taken out and every corner
# drives the ports with a buffer of its own library.
HANDOFF := $(BUILD)/handoff
HANDOFF_DESIGN := eland_prf
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func_75 func_85 shift
HANDOFF_SDC_func_75 := $(FUNC_SDC_75)
HANDOFF_SDC_func_85 := $(FUNC_SDC_85)
HANDOFF_SDC_shift := constraints/shift.sdc
HANDOFF_INPUTS := flow/handoff_views.tcl flow/abstract_lef.tcl flow/handoff_timing.tcl \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(mode)))

# Each revision's views come from its own final database and GDS, into build/handoff/REVISION. The
# ECO's inputs are taken here, so they must be set ahead of this section or on the command line.
ECO_DB ?= $(BUILD)/eco/flow/results/sky130hd/eland_prf/eco/6_final.odb
ECO_GDS ?= $(BUILD)/eco/flow/results/final.gds
HANDOFF_DB_base := $(RESULTS)/6_final.odb
HANDOFF_GDS_base := $(FINAL_GDS)
HANDOFF_DB_eco := $(ECO_DB)
HANDOFF_GDS_eco := $(ECO_GDS)

# $(call handoff_session,revision)
handoff_session = DB_IN=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) WORK_DIR=$(HANDOFF)/$(1)/work VIEWS=$(VIEWS)

.PHONY: handoff handoff_eco check_handoff check_handoff_eco check_handoff_selftest clean_handoff

handoff: check_handoff
	@ls -l $(HANDOFF)/base | grep " $(HANDOFF_DESIGN)"

handoff_eco: check_handoff_eco
	@ls -l $(HANDOFF)/eco | grep " $(HANDOFF_DESIGN)"

$(STAMPS)/handoff_base.sha: FORCE $(FINAL_GDS) $(FUNC_SDC_75) $(FUNC_SDC_85)
	@$(call update_stamp,$(STAMPS)/gds.sha $(HANDOFF_INPUTS))

$(STAMPS)/handoff_eco.sha: FORCE $(HANDOFF_DB_eco) $(HANDOFF_GDS_eco) $(FUNC_SDC_75) $(FUNC_SDC_85)
	@$(call update_stamp,$(HANDOFF_DB_eco) $(HANDOFF_GDS_eco) $(HANDOFF_INPUTS))

$(HANDOFF)/base/views.done $(HANDOFF)/eco/views.done: $(HANDOFF)/%/views.done: $(STAMPS)/handoff_%.sha
	rm -rf $(@D) && mkdir -p $(@D)/work
	cp $(HANDOFF_GDS_$*) $(@D)/$(HANDOFF_DESIGN).gds
	$(call handoff_session,$*) $(call layout_script,flow/handoff_views.tcl) > $(@D)/work/views.log 2>&1 \
		|| { tail -20 $(@D)/work/views.log; exit 1; }
	grep -E "^(VDD|VSS|met5 obstructions):" $(@D)/work/views.log
	sed '/^set_driving_cell /d' $(FUNC_SDC_75) > $(@D)/work/func_model.sdc
	! grep -q set_driving_cell $(@D)/work/func_model.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_session,$*) CORNERS=$$corner SDC=$(@D)/work/func_model.sdc \
			MODEL_OUT=$(@D)/$(HANDOFF_DESIGN)_$$corner.lib $(call layout_script,flow/handoff_timing.tcl) \
			> $(@D)/work/model_$$corner.log 2>&1 || { tail -20 $(@D)/work/model_$$corner.log; exit 1; }; \
		grep "^$$corner: setup" $(@D)/work/model_$$corner.log; \
	done
	$(foreach mode,$(HANDOFF_MODES),\
		$(call handoff_session,$*) CORNERS="$(HANDOFF_CORNERS)" SDC=$(HANDOFF_SDC_$(mode)) \
			SDC_OUT=$(@D)/$(HANDOFF_DESIGN)_$(mode).sdc $(call layout_script,flow/handoff_timing.tcl) \
			> $(@D)/work/sdc_$(mode).log 2>&1 || { tail -20 $(@D)/work/sdc_$(mode).log; exit 1; }; \
		sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $(@D)/$(HANDOFF_DESIGN)_$(mode).sdc;)
	touch $@

# REGISTER MAP
# Each views folder gets the register map of its block, written from the Registers table of the
# Eland-PRF interface by bank count and revision. It is remade when the table changes, without the
# other views. The derivative has the ECO revision's registers.
REGISTER_MAP := $(HANDOFF_DESIGN)_registers.csv
ifeq ($(VARIANT),two_banks)
REGISTER_BANKS := 2
REGISTER_REVISION_base := eco
else
REGISTER_BANKS := 4
REGISTER_REVISION_base := base
endif
REGISTER_REVISION_eco := eco

$(HANDOFF)/base/$(REGISTER_MAP) $(HANDOFF)/eco/$(REGISTER_MAP): $(HANDOFF)/%/$(REGISTER_MAP): $(HANDOFF)/%/views.done \
		doc/interface.rst flow/register_map.py
	python3 flow/register_map.py write --banks $(REGISTER_BANKS) --revision $(REGISTER_REVISION_$*) doc/interface.rst $@

# The views' netlist is simulated from unknown flops and SRAM words through both resets at their
# minimum length, with the links idle and scan off. Every register of the map with a numeric reset is
# then read once over APB, ID first, and must return that value.
# $(call register_map_check,netlist,register map,work folder)
register_map_check = rm -rf $(3) && mkdir -p $(3); passed=0; failed=0; $(verdict_function); \
	python3 flow/register_map.py expect $(2) $(3)/expected.txt > $(3)/expected.log 2>&1; \
	verdict $$? "$$(tail -1 $(3)/expected.log)"; \
	if [ ! -f $(3)/expected.txt ]; then verdict 1 "simulation: not run, no expected values"; \
	elif [ ! -f $(1) ]; then verdict 1 "netlist: $(1) not found"; \
	else start=$$(date +%s); \
		$(call simulate,$(1) tb/register_map_tb.sv,register_map_tb,$(3),+register_map=$(3)/expected.txt); status=$$?; \
		$(call bench_result,,$(3)); fi; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Every view of a revision is read back: the abstract against the database, each model alone in the
# timer, the constraints with the netlist and parasitics, the corners against each other, and the
# register map against the netlist.
# $(call check_views,revision)
check_views = rm -f $(HANDOFF)/$(1)/work/check*.log $(HANDOFF)/$(1)/work/clock_to_output_*.txt; \
	run_check() { log=$(HANDOFF)/$(1)/work/check_$$1.log; shift; "$$@" > $$log 2>&1; status=$$?; \
		grep -E "^(PASS|FAIL) " $$log; \
		if [ $$status -ne 0 ] && ! grep -q "^FAIL " $$log; then echo "FAIL $$(basename $$log .log): exit status $$status, see $$log"; fi; }; \
	{ run_check layout env $(call handoff_session,$(1)) $(call layout_script,flow/check_handoff_layout.tcl); \
	for corner in $(HANDOFF_CORNERS); do \
		run_check liberty_$$corner env DESIGN=$(HANDOFF_DESIGN) CORNER=$$corner HANDOFF_DIR=$(HANDOFF)/$(1) \
			WORK_DIR=$(HANDOFF)/$(1)/work sta -no_init -exit flow/check_handoff_liberty.tcl; done; \
	for mode in $(HANDOFF_MODES); do \
		run_check sdc_$$mode env DESIGN=$(HANDOFF_DESIGN) MODE=$$mode CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF)/$(1) \
			VIEWS=$(VIEWS) sta -no_init -exit flow/check_handoff_sdc.tcl; done; \
	run_check files env DESIGN=$(HANDOFF_DESIGN) CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DIR=$(HANDOFF)/$(1) \
		WORK_DIR=$(HANDOFF)/$(1)/work FINAL_GDS=$(HANDOFF_GDS_$(1)) tclsh flow/check_handoff_files.tcl; \
	register_map() ( $(call register_map_check,$(HANDOFF)/$(1)/$(HANDOFF_DESIGN).v,$(HANDOFF)/$(1)/$(REGISTER_MAP),$(HANDOFF)/$(1)/work/register_map) ); \
	run_check register_map register_map; } \
		> $(HANDOFF)/$(1)/work/check.log; \
	cat $(HANDOFF)/$(1)/work/check.log; \
	passed=$$(grep -c "^PASS " $(HANDOFF)/$(1)/work/check.log); failed=$$(grep -c "^FAIL " $(HANDOFF)/$(1)/work/check.log); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]

check_handoff: $(HANDOFF)/base/views.done $(HANDOFF)/base/$(REGISTER_MAP)
	@$(call check_views,base)

check_handoff_eco: $(HANDOFF)/eco/views.done $(HANDOFF)/eco/$(REGISTER_MAP)
	@$(call check_views,eco)

# The abstract check must fail on a damaged copy of the base revision's LEF, with the first signal
# pin moved, the VSS pin dropped, one VDD strap left out and another blocked on met5, and met2
# blocked over half the die. It must also fail on the good LEF against a copy of the database with
# a met5 obstruction between two straps, which the LEF leaves open.
HANDOFF_DAMAGED := $(HANDOFF)/damaged
HANDOFF_DAMAGES := "lef signal pin shapes" "lef supply pins" "lef supply VSS" "lef supply VDD" \
	"lef supply clearance" "lef obstructions"

check_handoff_selftest: $(HANDOFF)/base/views.done
	rm -rf $(HANDOFF_DAMAGED) && mkdir -p $(HANDOFF_DAMAGED)
	LEF_IN=$(HANDOFF)/base/$(HANDOFF_DESIGN).lef LEF_OUT=$(HANDOFF_DAMAGED)/$(HANDOFF_DESIGN).lef \
		tclsh flow/damage_handoff_lef.tcl > $(HANDOFF_DAMAGED)/damage_lef.log 2>&1 \
		|| { tail -20 $(HANDOFF_DAMAGED)/damage_lef.log; exit 1; }
	DB_IN=$(HANDOFF_DB_base) DB_OUT=$(HANDOFF_DAMAGED)/final.odb $(call layout_script,flow/damage_handoff_layout.tcl) \
		> $(HANDOFF_DAMAGED)/damage_layout.log 2>&1 || { tail -20 $(HANDOFF_DAMAGED)/damage_layout.log; exit 1; }
	@found=0; missed=0; \
	DB_IN=$(HANDOFF_DB_base) HANDOFF_DIR=$(HANDOFF)/base LEF=$(HANDOFF_DAMAGED)/$(HANDOFF_DESIGN).lef \
		$(call layout_script,flow/check_handoff_layout.tcl) > $(HANDOFF_DAMAGED)/check_lef.log 2>&1; status=$$?; \
	grep "^FAIL " $(HANDOFF_DAMAGED)/check_lef.log; \
	for expected in $(HANDOFF_DAMAGES); do \
		if grep -q "^FAIL $$expected:" $(HANDOFF_DAMAGED)/check_lef.log; then found=$$((found + 1)); \
		else echo "not reported: $$expected"; missed=$$((missed + 1)); fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed the damaged LEF"; missed=$$((missed + 1)); fi; \
	DB_IN=$(HANDOFF_DAMAGED)/final.odb HANDOFF_DIR=$(HANDOFF)/base \
		$(call layout_script,flow/check_handoff_layout.tcl) > $(HANDOFF_DAMAGED)/check_layout.log 2>&1; status=$$?; \
	grep "^FAIL " $(HANDOFF_DAMAGED)/check_layout.log; \
	if grep -q "^FAIL lef met5 obstructions:" $(HANDOFF_DAMAGED)/check_layout.log && [ $$status -ne 0 ]; then \
		found=$$((found + 1)); else echo "not reported: lef met5 obstructions"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

# The writer must refuse copies of the interface whose Registers table lost its last border, has
# text across a column border or lacks the CTRL row. The check must fail on the views' netlist
# against a map with the other bank count's ID, on ID alone, and against a map without STATUS.
REGISTER_MAP_DAMAGED := $(HANDOFF)/damaged_register_map
ifeq ($(VARIANT),two_banks)
REGISTER_OTHER_BANKS := 4
else
REGISTER_OTHER_BANKS := 2
endif
.PHONY: check_register_map_selftest

check_register_map_selftest: $(HANDOFF)/base/$(REGISTER_MAP)
	rm -rf $(REGISTER_MAP_DAMAGED) && mkdir -p $(REGISTER_MAP_DAMAGED)
	awk '/^0x8000-0x9FFC / { print; getline; next } { print }' doc/interface.rst > $(REGISTER_MAP_DAMAGED)/cut_border.rst
	sed 's/^0x0008         STATUS/0x0008 register STATUS/' doc/interface.rst > $(REGISTER_MAP_DAMAGED)/crossing_text.rst
	sed '/^0x0004 /,/^0x0008 /{/^0x0008 /!d;}' doc/interface.rst > $(REGISTER_MAP_DAMAGED)/dropped_row.rst
	for damage in cut_border crossing_text dropped_row; do \
		! cmp -s doc/interface.rst $(REGISTER_MAP_DAMAGED)/$$damage.rst || { echo "the $$damage damage did not apply"; exit 1; }; done
	python3 flow/register_map.py write --banks $(REGISTER_OTHER_BANKS) --revision eco doc/interface.rst \
		$(REGISTER_MAP_DAMAGED)/other_id.csv
	sed '/,STATUS,/d' $(HANDOFF)/base/$(REGISTER_MAP) > $(REGISTER_MAP_DAMAGED)/missing_status.csv
	! cmp -s $(HANDOFF)/base/$(REGISTER_MAP) $(REGISTER_MAP_DAMAGED)/missing_status.csv
	@found=0; missed=0; \
	for damage in cut_border crossing_text dropped_row; do \
		python3 flow/register_map.py write --banks $(REGISTER_BANKS) --revision $(REGISTER_REVISION_base) \
			$(REGISTER_MAP_DAMAGED)/$$damage.rst $(REGISTER_MAP_DAMAGED)/$$damage.csv > $(REGISTER_MAP_DAMAGED)/$$damage.log 2>&1; \
		status=$$?; cat $(REGISTER_MAP_DAMAGED)/$$damage.log; \
		if [ $$status -ne 0 ] && [ ! -f $(REGISTER_MAP_DAMAGED)/$$damage.csv ] && grep -q "^register map: " $(REGISTER_MAP_DAMAGED)/$$damage.log; \
		then found=$$((found + 1)); else echo "not refused: $$damage"; missed=$$((missed + 1)); fi; done; \
	( $(call register_map_check,$(HANDOFF)/base/$(HANDOFF_DESIGN).v,$(REGISTER_MAP_DAMAGED)/other_id.csv,$(REGISTER_MAP_DAMAGED)/other_id) ) \
		> $(REGISTER_MAP_DAMAGED)/other_id.log 2>&1; status=$$?; grep "^FAIL " $(REGISTER_MAP_DAMAGED)/other_id.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL ID: " $(REGISTER_MAP_DAMAGED)/other_id.log \
		&& [ $$(grep -c "^FAIL " $(REGISTER_MAP_DAMAGED)/other_id.log) -eq 1 ]; then found=$$((found + 1)); \
	else echo "not reported: ID alone against $(REGISTER_MAP_DAMAGED)/other_id.csv"; missed=$$((missed + 1)); fi; \
	( $(call register_map_check,$(HANDOFF)/base/$(HANDOFF_DESIGN).v,$(REGISTER_MAP_DAMAGED)/missing_status.csv,$(REGISTER_MAP_DAMAGED)/missing_status) ) \
		> $(REGISTER_MAP_DAMAGED)/missing_status.log 2>&1; status=$$?; grep "^FAIL " $(REGISTER_MAP_DAMAGED)/missing_status.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL .*rows missing: STATUS" $(REGISTER_MAP_DAMAGED)/missing_status.log; then found=$$((found + 1)); \
	else echo "not reported: STATUS missing from $(REGISTER_MAP_DAMAGED)/missing_status.csv"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]

clean: clean_handoff

clean_handoff:
	rm -rf $(HANDOFF)

include eco/eco.mk
include eco/layout.mk
include eco/compare.mk
include tb/frozen_compare.mk
include tb/bank_compare.mk
include tb/rate_bound.mk
include flow/reset_crossings.mk
