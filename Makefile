# srio_port build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth equiv-synth floorplan pdn scan place ci-flow check-floorplan test-check-floorplan FORCE

DESIGN = srio_port
NUM_THREADS ?= 4
BUILD_DIR ?= build
SYNTH_DIR = $(BUILD_DIR)/synth
LAYOUT_DIR = $(BUILD_DIR)/layout

RTL_FILES ?= rtl/srio_pkg.sv $(filter-out rtl/srio_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(DESIGN).func.sdc
SDC_SHIFT = constraints/$(DESIGN).shift.sdc
SDC_FILES = $(sort $(wildcard constraints/*.sdc))
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).synth.v
LAYOUT_SCRIPTS = flow/settings.tcl flow/load.tcl $(SDC_FILES)

export NUM_THREADS SYNTH_DIR LAYOUT_DIR RTL_FILES SDC_FUNC SYNTH_NETLIST

include tools/tools.mk

# A stamp holds the hash of its inputs and is rewritten only when their content changes,
# so a step reruns on new content and never on a new date alone
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F:.sha=) changed"; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.sha: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sha
	$(synth_step)
	$(synth_log_check)

# Equivalence of the synthesized netlist and the RTL
equiv-synth: $(SYNTH_NETLIST)
	$(equiv_step)

# Layout stages, each from the checkpoint of the one before
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan: $(LAYOUT_DIR)/scan.odb
place: $(LAYOUT_DIR)/place_detail.odb

$(LAYOUT_DIR)/floorplan.sha: $(SYNTH_NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/pdn.sha: $(LAYOUT_DIR)/floorplan.odb flow/pdn.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/scan.sha: $(LAYOUT_DIR)/pdn.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/place_global.sha: $(LAYOUT_DIR)/scan.odb flow/place_global.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/place_detail.sha: $(LAYOUT_DIR)/place_global.odb flow/place_detail.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	$(call layout_step,floorplan)
$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	$(call layout_step,pdn)
$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/scan.sha
	$(call layout_step,scan_swap)
$(LAYOUT_DIR)/place_global.odb: $(LAYOUT_DIR)/place_global.sha
	$(call layout_step,place_global)
$(LAYOUT_DIR)/place_detail.odb: $(LAYOUT_DIR)/place_detail.sha
	$(call layout_step,place_detail)

# Continuous integration: the flow through global placement, its constraints in both modes,
# and the floorplan and scan targets
ci-flow: $(LAYOUT_DIR)/place_global.odb
	$(call constraint_check,func,$(SDC_FUNC),)
	$(call constraint_check,shift,$(SDC_SHIFT),func)
	$(call floorplan_check,$(LAYOUT_DIR)/place_global.def,$(LAYOUT_DIR)/check_floorplan.log)

check-floorplan: $(LAYOUT_DIR)/place_detail.odb
	$(call floorplan_check,$(LAYOUT_DIR)/place_detail.def,$(LAYOUT_DIR)/check_floorplan.log)

# The floorplan check must fail on a macro turned upside down
test-check-floorplan:
	@mkdir -p $(BUILD_DIR)/tests
	@if $(call floorplan_check,tests/cases/macro_flipped.def,$(BUILD_DIR)/tests/macro_flipped.log) > /dev/null; then \
	  echo "test-check-floorplan: the check passed a flipped macro"; exit 1; fi
	@grep -q 'FAIL macros/orientation' $(BUILD_DIR)/tests/macro_flipped.log
	@echo "test-check-floorplan: the check fails on a flipped macro, as it must"

FORCE:
