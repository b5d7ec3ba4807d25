# TOOLS
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE := /usr/local/bin/laypnr
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# SYNTHESIS
# $(call synthesize,RTL files with the package first,output folder,SDC,run-time SRAM views,defines)
synthesize = SYNTH_RTL="$(1)" SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_VIEWS=$(4) SYNTH_DEFINES="$(5)" SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }; \
	grep -h "\\[FLOW-040\\]" $(2)/synth.log

# LAYOUT
# The flow runs its steps in the layout tool, and $(call layout_script,SCRIPT) runs a script of ours.
OPENROAD_EXE := $(PNR_EXE)
layout_script = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(1)

# The tree builder's own options: a skew limit that leaves room for routing, a slew aim of 0.19 ns at
# ss (0.14 ns at tt came out, against the 0.15 ns limit), and no skew spent on data paths, which at
# 85 MHz only made the tree deeper.
CTS_TOOL_ARGS := -max_skew 0.25 -max_slew 0.19 -no_timing

# Every tool of the project must be installed.
tools_present:
	@for exe in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
		[ -x $$exe ] || { echo "missing $$exe"; exit 1; }; $$exe --version | head -1; done
