# EQUIVALENCE
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= 8
EQUIV_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# $(call prove_equivalence,RTL files with the package first,netlist,work folder,SRAM views)
# The cells' library comes first, since it sets the units. eqcheck refuses a path through a symbolic
# link and inputs in the folder it runs in, so it runs in the real work folder with its inputs in
# in/. Scan is held off by the job, and the chains' outputs are taken off both designs, because the
# RTL ties them low.
define prove_equivalence
rm -rf $(3) && mkdir -p $(3)/in
@$(SYNTH_EXE) ref --top eland_prf $(addprefix --lib ,$(realpath $(EQUIV_CELL_LIB) $(sort $(wildcard $(4)/*.lib)))) \
	--remove-port scan_out --findings $(3)/findings.txt -o $(3)/in/reference.v $(1) \
	> $(3)/reference.log 2>&1 || { tail -20 $(3)/reference.log; exit 1; }
@sed -z -e 's/,\n *scan_out);/);/' -e 's/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' $(2) > $(3)/in/netlist.v
@! grep -q "^ *output.*scan_out" $(3)/in/netlist.v || { echo "scan_out is still an output of $(3)/in/netlist.v"; exit 1; }
@sed -e "s|@LIBERTY@|$(call yaml_list,$(realpath $(EQUIV_CELL_LIB) $(sort $(wildcard $(4)/*.lib))))|" \
	-e "s|@BUDGET_S@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" tools/equivalence.yaml.in > $(3)/job.yaml
cd $$(realpath $(3)) && { $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status; }
endef
