.PHONY: check-coverage-top case-coverage-top

# line and branch coverage of the top's own modules over the top bench's runs; the partition's
# modules are measured by sign-off at their own level, so their coverage is off in this build
BUILD ?= build
CHECK_PYTHON ?= python3
EXPECT_FAIL ?= scripts/expect_fail.sh
MACRO_MODELS ?= tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv
COVERAGE_DIR ?= $(BUILD)/coverage_top
COVERAGE_SIMULATOR ?= verilator
COVERAGE_THREADS ?= 3
COVERAGE_CHECK = $(CHECK_PYTHON) scripts/check_coverage.py --design designs/mce_top.json --partition mce_channel \
  --models tb/models/asap7_cells.sv $(MACRO_MODELS) --simulator $(COVERAGE_SIMULATOR) --jobs $(COVERAGE_THREADS) \
  --build-dir $(COVERAGE_DIR)/build

check-coverage-top:
	@$(COVERAGE_CHECK) --out $(COVERAGE_DIR)/top

# the same build with the register test alone, which must fall under the bar
case-coverage-top:
	@$(EXPECT_FAIL) 'FAIL coverage_top: lines .*, below 90%' $(COVERAGE_CHECK) --runs tests/cases/coverage/short_run.txt \
	  --out $(COVERAGE_DIR)/case
