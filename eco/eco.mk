# ECO REVISION
# The revision's sources are a copy of rtl/, model/ and tb/ with the patches applied, so that the
# checkout's own files stay those of the frozen base revision.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_BASE_FILES = $(sort $(shell find rtl model tb -type f))

.PHONY: eco_source eco_compare eco_compare_selftest

eco_source: $(ECO_SOURCE)/patched.done

$(STAMPS)/eco_source.sha: FORCE
	@$(call update_stamp,eco/eco.mk $(ECO_PATCHES) $(ECO_BASE_FILES))

# Every hunk must apply exactly as written, with no fuzz and no reject.
$(ECO_SOURCE)/patched.done: $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(ECO_SOURCE) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	touch $@

# PORT COMPARISON
# With dead_cap at 0 the ECO revision must match the base revision at every output port in every
# cycle of the workload run. Both stand in one simulation, so the ECO copy's modules and package
# take a prefix. The stimulus is the base bench's own, which also judges the base revision's roads.
ECO_COMPARE ?= $(ECO)/compare
ECO_PREFIX := eco_
ECO_COMPARE_BENCH := model/eland_model.sv tb/eland_bench_if.sv tb/eland_bench_pkg.sv eco/eco_compare_tb.sv

# $(call prefix_modules,RTL folder,output folder)
prefix_modules = rm -rf $(2) && mkdir -p $(2) && cp $(1)/*.sv $(2)/ && \
	names=$$(sed -n 's/^\(module\|package\) \([a-z_0-9]*\).*/\2/p' $(2)/*.sv | sort -u) && [ -n "$$names" ] && \
	for name in $$names; do sed -i "s/\b$$name\b/$(ECO_PREFIX)$$name/g" $(2)/*.sv; done && \
	! grep -hE "^(module|package) " $(2)/*.sv | grep -v " $(ECO_PREFIX)"

# $(call compare_ports,ECO RTL folder,work folder)
compare_ports = passed=0; failed=0; $(verdict_function); start=$$(date +%s); \
	$(call simulate,$(RTL) $(addprefix $(1)/,$(notdir $(RTL))) $(ECO_COMPARE_BENCH),eco_compare_tb,$(2),+test=workload); \
	status=$$?; $(call bench_result,,$(2)); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

eco_compare: eco_source
	@$(call prefix_modules,$(ECO_SOURCE)/rtl,$(ECO_COMPARE)/rtl)
	@$(call compare_ports,$(ECO_COMPARE)/rtl,$(ECO_COMPARE)/run)

# $(call damaged_compare,name,sed script for the registers,port that must differ first): the
# comparison on a damaged ECO copy, counted into found and missed
damaged_compare = damaged=$(ECO_COMPARE)/damaged_$(1); \
	$(call prefix_modules,$(ECO_SOURCE)/rtl,$$damaged/rtl) && cp $$damaged/rtl/eland_registers.sv $$damaged/intact.sv && \
	sed -i "$(2)" $$damaged/rtl/eland_registers.sv && ! cmp -s $$damaged/intact.sv $$damaged/rtl/eland_registers.sv \
	|| { echo "the $(1) damage did not apply"; exit 1; }; \
	{ $(call compare_ports,$$damaged/rtl,$$damaged/run); } > $$damaged/check.log 2>&1; status=$$?; \
	grep "^FAIL " $$damaged/check.log; \
	if grep -qE "^FAIL ports: $(3) " $$damaged/check.log && [ $$status -ne 0 ]; then found=$$((found + 1)); \
	else echo "not reported: $(1) at $(3)"; missed=$$((missed + 1)); fi

# The comparison must fail on an ECO copy whose count correction is 1 without dead_cap, which
# raises the threshold by one, and on one whose dead_cap resets to 1, which the read of CTRL after
# reset shows.
eco_compare_selftest: eco_source
	@found=0; missed=0; \
	$(call damaged_compare,correction,/assign count_correction =/s/: 3'd0;/: 3'd1;/,road_(valid|data)); \
	$(call damaged_compare,dead_cap,s/dead_cap <= 1'b0;/dead_cap <= 1'b1;/,apb_prdata); \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
