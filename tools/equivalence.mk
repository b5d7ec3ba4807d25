# EQUIVALENCE
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 8
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call prove_equivalence,RTL files with the package first,netlist,work folder,SRAM views,spare map)
# The spare map, if given, is a file of lines "SPARE REGISTER": in the copy of the netlist that
# eqcheck reads, each spare flop takes the name that synthesis gave the register that it serves. After a pass the
# registers of both designs are counted from the report, and the netlist may hold more than the
# RTL only by its unused spare flops, which the proof shows no output reads.
# The cells' library comes first, since it sets the units. eqcheck refuses a path through a symbolic
# link and inputs in the folder it runs in, so it runs in the real work folder with its inputs in
# in/. Scan is held off by the job, and the chains' outputs are taken off both designs, because the
# RTL ties them low.
define prove_equivalence
rm -rf $(3) && mkdir -p $(3)/in
@$(SYNTH_EXE) ref --top eland_prf $(addprefix -D ,$(RTL_DEFINES)) $(addprefix --lib ,$(realpath $(EQUIV_CELL_LIB) $(sort $(wildcard $(4)/*.lib)))) \
	--remove-port scan_out --findings $(3)/findings.txt -o $(3)/in/reference.v $(1) \
	> $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
@sed -z -e 's/,\n *scan_out);/);/' -e 's/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
	$(2) > $(3)/in/netlist.v
@while read -r spare register; do \
	sed -i "s/ $$spare (/ \\\\$$register (/" $(3)/in/netlist.v; \
	grep -qF " \\$$register (" $(3)/in/netlist.v || { echo "spare flop $$spare not renamed to $$register"; exit 1; }; \
	echo "equivalence: $$spare stands for $$register"; done < $(or $(5),/dev/null)
@! grep -q "^ *output.*scan_out" $(3)/in/netlist.v || { echo "scan_out is still an output of $(3)/in/netlist.v"; exit 1; }
@sed -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(EQUIV_CELL_LIB) $(sort $(wildcard $(4)/*.lib))))|" \
	-e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equivalence.yaml.in > $(3)/job.yaml
cd $$(realpath $(3)) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status; }
@spares=$$(tclsh tb/count_scan_flops.tcl $(3)/in/netlist.v | sed -n 's/^spare flops: \([0-9]*\) unused$$/\1/p'); \
	stores=$$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["counted"]["stores"])' $(3)/report.json); \
	set -- $$stores; [ -n "$$spares" ] && [ $$# -eq 2 ] || { echo "registers: not counted"; exit 1; }; \
	echo "registers: $$1 in the RTL, $$2 in the netlist, $$spares of them unused spare flops"; \
	[ $$(($$2 - $$1)) -eq $$spares ]
endef

# RELEASE RTL
# Without a define the RTL must elaborate to exactly the reference of release 2.1's RTL, which that
# release's sign-off proved equal to its netlist. The release's files come from the repository.
RELEASE_COMMIT := 6c66c58
RELEASE_RTL = $(CHECKS)/release_rtl

# $(call write_reference,RTL files with the package first,output file,log)
write_reference = $(SYNTH_EXE) ref --top eland_prf $(addprefix -D ,$(RTL_DEFINES)) \
	$(addprefix --lib ,$(realpath $(EQUIV_CELL_LIB) $(sort $(wildcard $(VIEWS)/*.lib)))) -o $(2) $(1) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

# $(call package_first,folder): its SystemVerilog files listed by the shell, the package first
package_first = $(1)/eland_pkg.sv $$(ls $(1)/*.sv | grep -v /eland_pkg.sv)

# $(call compare_release_rtl,RTL folder to compare)
compare_release_rtl = rm -rf $(RELEASE_RTL)/release && mkdir -p $(RELEASE_RTL)/release && \
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)/release && \
	$(call write_reference,$(call package_first,$(RELEASE_RTL)/release/rtl),$(RELEASE_RTL)/release.v,$(RELEASE_RTL)/release.log) && \
	$(call write_reference,$(call package_first,$(1)),$(RELEASE_RTL)/current.v,$(RELEASE_RTL)/current.log) && \
	if cmp -s $(RELEASE_RTL)/release.v $(RELEASE_RTL)/current.v && cmp -s $(RELEASE_RTL)/release.v.boxes $(RELEASE_RTL)/current.v.boxes; then \
		echo "PASS release rtl: $(1) elaborates to the reference of $(RELEASE_COMMIT)"; echo "1 passed, 0 failed"; \
	else diff $(RELEASE_RTL)/release.v $(RELEASE_RTL)/current.v | head -8; \
		echo "FAIL release rtl: $(1) differs from $(RELEASE_COMMIT)"; echo "0 passed, 1 failed"; exit 1; fi

.PHONY: check_release_rtl check_release_rtl_selftest

check_release_rtl: $(VIEWS)/views.done
	@mkdir -p $(RELEASE_RTL)
	@$(call compare_release_rtl,rtl)

# The comparison must fail on a copy of the RTL whose ID reads another value.
check_release_rtl_selftest: $(VIEWS)/views.done
	rm -rf $(RELEASE_RTL)/damaged && mkdir -p $(RELEASE_RTL)/damaged
	cp rtl/*.sv $(RELEASE_RTL)/damaged/
	sed -i "s/32'h454C_0001/32'h454C_0003/" $(RELEASE_RTL)/damaged/eland_registers.sv
	! cmp -s rtl/eland_registers.sv $(RELEASE_RTL)/damaged/eland_registers.sv
	@( $(call compare_release_rtl,$(RELEASE_RTL)/damaged) ) > $(RELEASE_RTL)/damaged/check.log 2>&1; status=$$?; \
	grep "^FAIL " $(RELEASE_RTL)/damaged/check.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL release rtl:" $(RELEASE_RTL)/damaged/check.log; then echo "1 passed, 0 failed"; \
	else echo "not reported: the damaged ID"; echo "0 passed, 1 failed"; exit 1; fi
