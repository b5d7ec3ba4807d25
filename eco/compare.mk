# GDS LAYER COMPARISON
# The ECO revision may change the contacts, metals and vias up to met4 and nothing else. A bare
# layer name covers all its purposes, so the pin and label datatypes of these layers may change too.
PYTHON_EXE ?= python3
ECO_METAL_LAYERS := mcon,met1,via,met2,via2,met3,via3,met4
compare_gds_layers_command = $(PYTHON_EXE) flow/compare_gds_layers.py --expect-only $(ECO_METAL_LAYERS)
DAMAGED_GDS := $(ECO_CHECKS)/damaged_gds

.PHONY: compare_gds_layers compare_gds_layers_selftest

compare_gds_layers: $(FINAL_GDS) $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_CHECKS)
	@$(compare_gds_layers_command) $(FINAL_GDS) $(ECO_FINAL_GDS) > $(ECO_CHECKS)/gds_layers.log 2>&1; \
	status=$$?; cat $(ECO_CHECKS)/gds_layers.log; exit $$status

# The base layout must pass against itself with every layer the same, and fail against a copy
# with a square added on poly and on met5, with those two layers alone reported.
compare_gds_layers_selftest: $(FINAL_GDS)
	rm -rf $(DAMAGED_GDS) && mkdir -p $(DAMAGED_GDS)
	$(PYTHON_EXE) flow/damage_gds.py $(FINAL_GDS) $(DAMAGED_GDS)/poly_met5.gds
	@found=0; missed=0; \
	$(compare_gds_layers_command) $(FINAL_GDS) $(FINAL_GDS) > $(DAMAGED_GDS)/same.log 2>&1; same_status=$$?; \
	$(compare_gds_layers_command) $(FINAL_GDS) $(DAMAGED_GDS)/poly_met5.gds > $(DAMAGED_GDS)/poly_met5.log 2>&1; \
	damaged_status=$$?; \
	grep -E "^(PASS|FAIL) |^differ: |^same: " $(DAMAGED_GDS)/same.log $(DAMAGED_GDS)/poly_met5.log; \
	if [ $$same_status -eq 0 ] && grep -qx "differ: none" $(DAMAGED_GDS)/same.log && \
		! grep -qE "^[0-9]+/[0-9]+ .* differs " $(DAMAGED_GDS)/same.log && grep -q "^PASS " $(DAMAGED_GDS)/same.log; then \
		found=$$((found + 1)); else echo "not passed: the base layout against itself"; missed=$$((missed + 1)); fi; \
	for layer in "poly (66/20)" "met5 (72/20)"; do \
		if [ $$damaged_status -ne 0 ] && grep -qF "FAIL $$layer differs" $(DAMAGED_GDS)/poly_met5.log; then \
		found=$$((found + 1)); else echo "not reported: $$layer"; missed=$$((missed + 1)); fi; done; \
	if grep -qx "differ: poly (66/20), met5 (72/20)" $(DAMAGED_GDS)/poly_met5.log; then \
		found=$$((found + 1)); else echo "layers other than poly and met5 reported"; missed=$$((missed + 1)); fi; \
	echo "$$found passed, $$missed failed"; [ $$missed -eq 0 ]
