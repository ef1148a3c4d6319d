# Spare cells of the final layout

.PHONY: spare-report test-spare-report eco-spare-report test-eco-spare-report spare-mapping unit-slack test-unit-slack \
  spare-image spare-trial
SPARE_TESTS_DIR = $(TESTS_DIR)/spares
SPARE_PREFIX = $(shell echo 'source flow/settings.tcl; puts $$spare_prefix' | tclsh)

spare-report: $(LAYOUT_DIR)/final.odb
	$(call script_check,spare_report,$(FINAL_DEF),$(LAYOUT_DIR)/spare_report.log)

# Expect the report to fail on the bad copy $(1) and print the line $(2), which the shell expands; $(3) may
# name the list of used spares
define expect_spare_failure
	@if $(3) $(call script_check,spare_report,$(1),$(1:.def=.log)) > /dev/null; then \
	  echo "test-spare-report: spare_report passed the bad input $(1)"; exit 1; fi
	@grep -q '^FAIL spare report' $(1:.def=.log) || { echo "test-spare-report: spare_report stopped without a verdict"; exit 1; }
	@grep -qF -- "$(2)" $(1:.def=.log) || { echo "test-spare-report: $(1:.def=.log) does not name the fault"; exit 1; }
	@echo "test-spare-report: spare_report fails on $(notdir $(1)), as it must"
endef

# Make two bad copies of the final DEF, one with a spare input taken off its tie net and one without the
# middle group and its nets. Each copy notes what it changed beside it, for the line that the report must print.
test-spare-report: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(SPARE_TESTS_DIR)
	awk -v prefix=$(SPARE_PREFIX) -v changed=$(SPARE_TESTS_DIR)/input_cut.txt ' \
	  $$1 == "-" { statement = $$2 } \
	  statement == prefix "g000_tielo_net_0" && !done { \
	    for (i = 1; i + 3 <= NF; i++) \
	      if ($$i == "(" && $$(i + 3) == ")" && index($$(i + 1), prefix) == 1 && $$(i + 1) !~ /_tie(lo|hi)_[0-9]+$$/) { \
	        print $$(i + 1) "/" $$(i + 2) > changed; \
	        $$i = $$(i + 1) = $$(i + 2) = $$(i + 3) = ""; \
	        done = 1; \
	        break \
	      } \
	  } \
	  { print } \
	  END { exit !done }' $(FINAL_DEF) > $(SPARE_TESTS_DIR)/input_cut.def
	awk -v prefix=$(SPARE_PREFIX) -v changed=$(SPARE_TESTS_DIR)/group_removed.txt ' \
	  /^(COMPONENTS|NETS) / { section = $$1; group = "" } \
	  /^END (COMPONENTS|NETS)/ { section = ""; group = "" } \
	  section != "" && $$1 == "-" { group = match($$2, "^" prefix "g[0-9]+_") ? substr($$2, 1, RLENGTH - 1) : "" } \
	  FNR == NR { \
	    if (section != "" && $$1 == "-" && group != "") { \
	      if (!(group in seen)) { seen[group] = 1; groups++ } \
	      removed[section, group]++ \
	    } \
	    next \
	  } \
	  FNR == 1 { drop = sprintf("%sg%03d", prefix, int(groups / 2)); print drop > changed } \
	  /^(COMPONENTS|NETS) / { print $$1, $$2 - removed[$$1, drop], ";"; next } \
	  section != "" && group == drop { next } \
	  { print } \
	  END { exit !groups }' $(FINAL_DEF) $(FINAL_DEF) > $(SPARE_TESTS_DIR)/group_removed.def
	$(call expect_spare_failure,$(SPARE_TESTS_DIR)/input_cut.def,$$(cat $(SPARE_TESTS_DIR)/input_cut.txt) is on no net)
	$(call expect_spare_failure,$(SPARE_TESTS_DIR)/group_removed.def,$$(cat $(SPARE_TESTS_DIR)/group_removed.txt) is missing)

# Gates of the assembler mapped with the flow's cells and with the spare kinds, for the plan's derivation
spare-mapping:
	python3 scripts/spare_mapping.py --work $(BUILD_DIR)/spare_mapping

# Setup slack of each control unit's flops, for the plan's distance rule: on the routed database before the
# flavour swap, with the swap stage's extraction, and on the final layout. The swap must leave no control
# register without a metal fix that had one before it.
unit_slack = SLACK_SPEF=$(2) SLACK_TABLE=$(LAYOUT_DIR)/unit_slack.$(3).tsv \
  $(call script_check,unit_slack,$(1),$(LAYOUT_DIR)/unit_slack.$(3).log)
unit_slack_compare = python3 scripts/unit_slack_compare.py $(1) $(2) 2>&1 | tee $(3)

unit-slack: $(LAYOUT_DIR)/final.odb
	$(call unit_slack,$(LAYOUT_DIR)/finish.def,$(LAYOUT_DIR)/vt_swap.spef,finish)
	$(call unit_slack,$(FINAL_DEF),$(LAYOUT_DIR)/final.spef,final)
	$(call unit_slack_compare,$(LAYOUT_DIR)/unit_slack.finish.tsv,$(LAYOUT_DIR)/unit_slack.final.tsv,$(LAYOUT_DIR)/unit_slack.log)

# The comparison must fail on a copy of the report before the swap in which one register with a metal fix
# has lost it
UNIT_SLACK_BAD = $(TESTS_DIR)/unit_slack_lost.tsv

test-unit-slack:
	@test -s $(LAYOUT_DIR)/unit_slack.finish.tsv || { echo "test-unit-slack: no report before the swap; run make unit-slack"; exit 1; }
	@mkdir -p $(TESTS_DIR)
	awk -F '\t' -v OFS='\t' 'NR > 1 && $$4 == "metal" && !done { $$3 = "20.0"; $$4 = "base"; $$5 = "hand-made"; done = 1 } \
	  { print } END { exit !done }' $(LAYOUT_DIR)/unit_slack.finish.tsv > $(UNIT_SLACK_BAD)
	@if $(call unit_slack_compare,$(LAYOUT_DIR)/unit_slack.finish.tsv,$(UNIT_SLACK_BAD),$(TESTS_DIR)/unit_slack_lost.log) \
	  > /dev/null; then echo "test-unit-slack: the comparison passed a register that lost its metal fix"; exit 1; fi
	@grep -q "^FAIL unit slack: control registers that the swap took below a metal fix's slack: 1$$" $(TESTS_DIR)/unit_slack_lost.log || \
	  { echo "test-unit-slack: the comparison stopped without a verdict"; exit 1; }
	@echo "test-unit-slack: $$(grep -m 1 '^FAIL' $(TESTS_DIR)/unit_slack_lost.log)"
	@echo "test-unit-slack: the comparison fails on a register that lost its metal fix, as it must"

# Picture of the final layout with the spare cells and decaps marked
SPARE_IMAGE ?= $(LAYOUT_DIR)/spares.png
spare-image: $(LAYOUT_DIR)/final.odb scripts/spare_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$(SPARE_IMAGE) openroad -no_splash -exit \
	  scripts/spare_image.tcl 2>&1 | tee $(LAYOUT_DIR)/spare_image.log
	test -s $(SPARE_IMAGE)

# One-gate fixes with spare AO21x1 cells at 4, 12 and 25 um, timed on global routes against the plan's cost
spare-trial: $(LAYOUT_DIR)/final.odb
	$(call script_check,spare_trial,$(FINAL_DEF),$(LAYOUT_DIR)/spare_trial.log)

# Spare cells of the ECO's layout, the spares that it used named from its list
ECO_SPARE_DIR = $(BUILD_DIR)/eco_$(ECO)/layout
ECO_SPARE_TESTS_DIR = $(BUILD_DIR)/eco_$(ECO)/tests/spares
eco_spares_used = SPARE_USED=$(ECO_SPARE_DIR)/spares_used.txt

eco-spare-report: $(BUILD_DIR)/eco_$(ECO)/layout/final.odb
	$(eco_spares_used) $(call script_check,spare_report,$(ECO_SPARE_DIR)/final.def,$(ECO_SPARE_DIR)/spare_report.log)

# Make two bad copies of the ECO's DEF, one with an input of an unused group's spare taken off its tie net and
# one with the loads of the first used spare's output taken off. Each notes the pin that it changed beside it.
test-eco-spare-report: $(BUILD_DIR)/eco_$(ECO)/layout/final.odb
	@mkdir -p $(ECO_SPARE_TESTS_DIR)
	test -s $(ECO_SPARE_DIR)/spares_used.txt
	awk -v prefix=$(SPARE_PREFIX) -v changed=$(ECO_SPARE_TESTS_DIR)/input_cut.txt ' \
	  FILENAME == ARGV[1] { used[$$2] = 1; next } \
	  $$1 == "-" { statement = $$2; split(statement, parts, "_tielo_net_") } \
	  !done && index(statement, prefix) == 1 && statement ~ /_tielo_net_[0-9]+$$/ && !(parts[1] in used) { \
	    for (i = 1; i + 3 <= NF; i++) \
	      if ($$i == "(" && $$(i + 3) == ")" && index($$(i + 1), prefix) == 1 && $$(i + 1) !~ /_tie(lo|hi)_[0-9]+$$/) { \
	        print $$(i + 1) "/" $$(i + 2) > changed; \
	        $$i = $$(i + 1) = $$(i + 2) = $$(i + 3) = ""; \
	        done = 1; \
	        break \
	      } \
	  } \
	  { print } \
	  END { exit !done }' $(ECO_SPARE_DIR)/spares_used.txt $(ECO_SPARE_DIR)/final.def > $(ECO_SPARE_TESTS_DIR)/input_cut.def
	awk -v spare=$$(awk 'NR == 1 { print $$1 }' $(ECO_SPARE_DIR)/spares_used.txt) \
	  -v changed=$(ECO_SPARE_TESTS_DIR)/output_unloaded.txt ' \
	  /^NETS / { section = 1 } \
	  /^END NETS/ { section = 0 } \
	  section && $$1 == "-" { statement = $$2; wired = 0 } \
	  FNR == NR { if (section && index($$0, "( " spare " Y )")) output = statement; next } \
	  section && statement == output && !wired { \
	    for (i = 1; i + 3 <= NF && !wired; i++) \
	      if ($$i == "+") wired = 1; \
	      else if ($$i == "(" && $$(i + 3) == ")" && $$(i + 1) != spare) { \
	        $$i = $$(i + 1) = $$(i + 2) = $$(i + 3) = ""; \
	        done = 1 \
	      } \
	  } \
	  { print } \
	  END { print spare "/Y" > changed; exit !done }' $(ECO_SPARE_DIR)/final.def $(ECO_SPARE_DIR)/final.def \
	  > $(ECO_SPARE_TESTS_DIR)/output_unloaded.def
	$(call expect_spare_failure,$(ECO_SPARE_TESTS_DIR)/input_cut.def,$$(cat $(ECO_SPARE_TESTS_DIR)/input_cut.txt) is on no net,$(eco_spares_used))
	$(call expect_spare_failure,$(ECO_SPARE_TESTS_DIR)/output_unloaded.def,$$(cat $(ECO_SPARE_TESTS_DIR)/output_unloaded.txt) drives no load,$(eco_spares_used))
