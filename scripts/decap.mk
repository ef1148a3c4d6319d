# Decoupling cell capacitance and leakage

DECAP_DIR = $(BUILD_DIR)/decap
DECAP_TABLE = doc/decap_table.rst

.PHONY: decap-table test-decap-table

decap-table:
	python3 scripts/decap_spice.py --out $(DECAP_DIR) --rst $(DECAP_TABLE)

# The script must fail on a cell that the kit's netlist lacks
test-decap-table:
	@mkdir -p $(DECAP_DIR)/test
	@if python3 scripts/decap_spice.py --out $(DECAP_DIR)/test --cells DECAPx3_ASAP7_75t_L \
	  > $(DECAP_DIR)/test/missing_cell.log 2>&1; then \
	  echo "test-decap-table: the script passed a cell that the netlist lacks"; exit 1; fi
	@grep -q '^FAIL netlist: DECAPx3_ASAP7_75t_L is not in ' $(DECAP_DIR)/test/missing_cell.log
	@echo "test-decap-table: the script fails on a missing cell, as it must"
