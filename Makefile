include tools/tools.mk

BUILD := build
VIEWS := $(BUILD)/views
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(FLOW)/results/sky130hd/eland_prf/base
REPORTS := $(FLOW)/reports
RTL := rtl/eland_pkg.sv $(filter-out rtl/eland_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(wildcard $(SRAM_DIR)/lef/sky130_sram_*kbyte_1rw1r_32x*.lef $(SRAM_DIR)/lib/sky130_sram_*kbyte_1rw1r_32x*.lib)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk

.PHONY: all views synth synth_two_banks outline floorplan place clean FORCE
.DELETE_ON_ERROR:

all: place

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a
# stage is redone when the content of its inputs changes, not their dates.
update_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call write_defs,stage names): a DEF beside each saved database
write_defs = for stage in $(1); do \
	DB_IN=$(RESULTS)/$$stage.odb DEF_OUT=$(RESULTS)/$$stage.def $(call layout_script,flow/write_def.tcl) \
	> $(FLOW)/logs/$$stage.def.log 2>&1 || exit 1; done

# SRAM VIEWS
views: $(VIEWS)/views.done

$(STAMPS)/views.sha: FORCE
	@$(call update_stamp,flow/macro_views.tcl $(SRAM_VIEWS))

$(VIEWS)/views.done: $(STAMPS)/views.sha
	tclsh flow/macro_views.tcl $(VIEWS)
	touch $@

# SYNTHESIS
synth: $(SYNTH)/eland_prf.v

$(STAMPS)/synth.sha: FORCE $(VIEWS)/views.done
	@$(call update_stamp,$(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc $(STAMPS)/views.sha)

$(SYNTH)/eland_prf.v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	$(call synthesize,$(RTL),$(SYNTH),constraints/func.sdc,$(VIEWS))

# The cell count with two banks comes from a copy of the RTL with the package changed.
TWO_BANKS := $(BUILD)/synth_two_banks

synth_two_banks: $(TWO_BANKS)/eland_prf.v

$(TWO_BANKS)/eland_prf.v: $(STAMPS)/synth.sha
	rm -rf $(TWO_BANKS) && mkdir -p $(TWO_BANKS)/rtl
	cp $(RTL) $(TWO_BANKS)/rtl/
	sed -i 's/parameter int BANK_COUNT = 4;/parameter int BANK_COUNT = 2;/' $(TWO_BANKS)/rtl/eland_pkg.sv
	grep -q "parameter int BANK_COUNT = 2;" $(TWO_BANKS)/rtl/eland_pkg.sv
	$(call synthesize,$(addprefix $(TWO_BANKS)/,$(RTL)),$(TWO_BANKS),constraints/func.sdc,$(VIEWS))

outline: $(SYNTH)/eland_prf.v
	NETLIST=$(SYNTH)/eland_prf.v VIEWS=$(VIEWS) $(call layout_script,flow/outline.tcl) | grep -v "^\["

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

FLOORPLAN_INPUTS := flow/config.mk tools/tools.mk constraints/func.sdc flow/floorplan_plan.tcl flow/pins.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_replace.tcl flow/write_def.tcl

$(STAMPS)/floorplan.sha: FORCE $(SYNTH)/eland_prf.v
	@$(call update_stamp,$(SYNTH)/eland_prf.v $(FLOORPLAN_INPUTS) $(STAMPS)/views.sha)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS) $(FLOW)/logs
	cp $(SYNTH)/eland_prf.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call write_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)

# PLACEMENT
# Through global placement, with the scan chains stitched and the spare gates added after it.
place: $(RESULTS)/3_3_place_gp.odb

PLACE_INPUTS := flow/global_place_post.tcl flow/scan_chains.tcl flow/spare_cells.tcl flow/place_report.tcl \
	flow/layout_image.tcl

$(STAMPS)/place.sha: FORCE $(RESULTS)/2_floorplan.odb
	@$(call update_stamp,$(STAMPS)/floorplan.sha $(PLACE_INPUTS))

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sha
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	mkdir -p $(REPORTS)
	DB_IN=$@ SDC=constraints/func.sdc VIEWS=$(VIEWS) $(call layout_script,flow/place_report.tcl) \
		> $(REPORTS)/3_3_place_gp.timing.rpt 2>&1 || { tail -20 $(REPORTS)/3_3_place_gp.timing.rpt; exit 1; }
	grep -E "^(wns|tns|utilization)" $(REPORTS)/3_3_place_gp.timing.rpt
	DEF_IN=$(RESULTS)/3_3_place_gp.def VIEWS=$(VIEWS) IMAGE=$(BUILD)/eland_prf_placed.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -exit flow/layout_image.tcl > $(FLOW)/logs/layout_image.log 2>&1

# CLEAN
clean:
	rm -rf $(VIEWS) $(SYNTH) $(TWO_BANKS) $(FLOW) $(STAMPS) $(BUILD)/eland_prf_placed.png

FORCE:
