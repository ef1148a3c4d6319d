# srio_port build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth equiv-synth floorplan pdn scan place ci-flow test-check-constraints check-floorplan test-check-floorplan FORCE \
  cts route finish vt-swap shift-hold final gds image views test-views check-final test-final-checks clock-table clock-image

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

export NUM_THREADS SYNTH_DIR LAYOUT_DIR RTL_FILES SDC_FUNC SDC_SHIFT SYNTH_NETLIST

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
$(LAYOUT_DIR)/place_global.sha: $(LAYOUT_DIR)/scan.odb flow/place_global.tcl flow/scan_stitch.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/place_detail.sha: $(LAYOUT_DIR)/place_global.odb flow/place_detail.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) FORCE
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
	$(call constraint_check,func,$(SDC_FUNC),,$(LAYOUT_DIR))
	$(call constraint_check,shift,$(SDC_SHIFT),func,$(LAYOUT_DIR))
	$(call floorplan_check,$(LAYOUT_DIR)/place_global.def,$(LAYOUT_DIR)/check_floorplan.log)

# Constraint check of the placed netlist in one mode, in the timer that sign-off runs: the mode, its
# constraints, the mode checked before it and the folder of the reports
constraint_check = CHECK_MODE=$(1) CHECK_SDC=$(2) CHECK_OTHER=$(3) CHECK_DIR=$(4) \
  sta -no_init -no_splash -threads $(NUM_THREADS) -exit flow/check_constraints.tcl 2>&1 | tee $(4)/check_constraints.$(1).log

# The check must fail in shift mode on a copy of the constraints that holds scan_en at 1 on the port,
# where the clock gates pass no rising edge and the scan inputs behind them go untimed
CONSTRAINTS_BAD_DIR = $(BUILD_DIR)/tests/constraints

test-check-constraints: $(LAYOUT_DIR)/place_global.v
	rm -rf $(CONSTRAINTS_BAD_DIR)
	mkdir -p $(CONSTRAINTS_BAD_DIR)
	cp $(SDC_FILES) $(CONSTRAINTS_BAD_DIR)/
	sed -i -e 's/^\( *set_case_analysis 1\) \[get_pins -of_objects $$scan_flops .*$$/\1 [get_ports scan_en]/' \
	  $(CONSTRAINTS_BAD_DIR)/$(DESIGN).common.sdc
	@if cmp -s constraints/$(DESIGN).common.sdc $(CONSTRAINTS_BAD_DIR)/$(DESIGN).common.sdc; then \
	  echo "test-check-constraints: the case on the scan enables was not found"; exit 1; fi
	@if $(call constraint_check,shift,$(CONSTRAINTS_BAD_DIR)/$(DESIGN).shift.sdc,,$(CONSTRAINTS_BAD_DIR)) > /dev/null; then \
	  echo "test-check-constraints: the check passed scan_en held at 1 on the port"; exit 1; fi
	@grep -q '^Error: .*shift mode leaves [0-9]* SI pins unconstrained' $(CONSTRAINTS_BAD_DIR)/check_constraints.shift.log || \
	  { echo "test-check-constraints: the check stopped without a verdict"; exit 1; }
	@grep -m 1 '^constraints: shift mode must time' $(CONSTRAINTS_BAD_DIR)/check_constraints.shift.log
	@echo "test-check-constraints: the check fails on scan_en held at 1 on the port, as it must"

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

# ---------------------------------------------------------------------------
# Clock trees, routing, finishing and hand-off views
# ---------------------------------------------------------------------------

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK_DIR = $(BUILD_DIR)/views_work
TESTS_DIR = $(BUILD_DIR)/tests
FINAL_DEF = $(LAYOUT_DIR)/final.def
export VIEWS_DIR VIEWS_WORK_DIR

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route_detail.odb
finish: $(LAYOUT_DIR)/finish.odb
vt-swap: $(LAYOUT_DIR)/vt_swap.tsv
shift-hold: $(LAYOUT_DIR)/shift_hold.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
image: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/place_detail.odb flow/cts.tcl flow/clock_tree.tcl flow/spares.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/cts.odb flow/route.tcl flow/decaps.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/finish.sha: $(LAYOUT_DIR)/route_detail.odb flow/finish.tcl flow/clock_tree.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/vt_swap.sha: $(LAYOUT_DIR)/finish.odb flow/vt_swap.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/shift_hold.sha: $(LAYOUT_DIR)/finish.odb $(LAYOUT_DIR)/vt_swap.tsv flow/shift_hold.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/final.sha: $(LAYOUT_DIR)/shift_hold.odb flow/final.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(LAYOUT_DIR)/gds.sha: $(LAYOUT_DIR)/final.odb flow/stream_gds.py flow/settings.tcl FORCE
	$(stamp)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	$(call layout_step,cts)
$(LAYOUT_DIR)/route_detail.odb: $(LAYOUT_DIR)/route.sha
	$(call layout_step,route)
$(LAYOUT_DIR)/finish.odb: $(LAYOUT_DIR)/finish.sha
	$(call layout_step,finish)
$(LAYOUT_DIR)/vt_swap.tsv: $(LAYOUT_DIR)/vt_swap.sha
	$(call layout_step,vt_swap)
$(LAYOUT_DIR)/shift_hold.odb: $(LAYOUT_DIR)/shift_hold.sha
	$(call layout_step,shift_hold)
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha
	$(call layout_step,final)

# Stream the GDS from the final DEF with the platform's layer map, the cells kept as instances
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.sha
	$(PYTHON_EXE) flow/stream_gds.py $(FINAL_DEF) $@ 2>&1 | tee $(LAYOUT_DIR)/stream_gds.log

# Draw the routed layout
$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DEF) IMAGE_PNG=$@ openroad -no_splash -exit flow/image.tcl \
	  2>&1 | tee $(LAYOUT_DIR)/image.log
	test -s $@

# Hand-off views: GDS, LEF abstract, Liberty for each corner, netlist, SPEF for each corner, SDC of both modes,
# each read back into the tool that integration takes it into
view_macro_lefs = $(shell echo 'source flow/settings.tcl; puts $$macro_lefs' | tclsh)

# The read-backs: the abstract and a netlist into the placer, the models and the constraints of one mode
# into the timer, the GDS into KLayout
read_back_lef = READ_BACK_LEF=$(1) READ_BACK_NETLIST=$(2) READ_BACK_SUPPLY=$(3) READ_BACK_DEF=$(FINAL_DEF) \
  openroad -no_init -no_splash -exit scripts/read_back_lef.tcl
read_back_liberty = READ_BACK_DIR=$(1) READ_BACK_WORK=$(VIEWS_WORK_DIR)/model \
  sta -no_init -no_splash -exit scripts/read_back_liberty.tcl
read_back_sdc = READ_BACK_DIR=$(1) READ_BACK_MODE=$(2) \
  sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/read_back_sdc.tcl
read_back_gds = $(PYTHON_EXE) scripts/read_back_gds.py $(1) --design $(DESIGN) --def $(FINAL_DEF) \
  $(addprefix --macro-lef ,$(view_macro_lefs))

# A read-back passes on exit status 0, no error in its log and PASS on the log's last line
read_back_errors = ^(\[ERROR|Error|ERROR)|Traceback|Segmentation fault
read_back = $(1) 2>&1 | tee $(2) && ! grep -E -q '$(read_back_errors)' $(2) && tail -n 1 $(2) | grep -q '^PASS'

views: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.odb
	$(MAKE) views-run

# The views of the layout in LAYOUT_DIR, with no rule to rebuild it
.PHONY: views-run
views-run:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK_DIR)
	$(PYTHON_EXE) flow/view_gds.py $(LAYOUT_DIR)/final.gds $(VIEWS_DIR)/$(DESIGN).gds $(view_macro_lefs) 2>&1 \
	  | tee $(VIEWS_WORK_DIR)/view_gds.log
	$(call view_step,views,layout)
	$(call view_step,views,func)
	$(call view_step,views,shift)
	$(call view_step,view_timing,slow)
	$(call view_step,view_timing,typical)
	$(call view_step,view_timing,fast)
	$(call read_back,$(call read_back_lef,$(VIEWS_DIR)/$(DESIGN).lef,$(VIEWS_DIR)/$(DESIGN).v,0),$(VIEWS_WORK_DIR)/read_back_lef.log)
	$(call read_back,$(call read_back_lef,$(VIEWS_DIR)/$(DESIGN).lef,$(VIEWS_DIR)/$(DESIGN).pwr.v,1),$(VIEWS_WORK_DIR)/read_back_lef_pwr.log)
	$(call read_back,$(call read_back_liberty,$(VIEWS_DIR)),$(VIEWS_WORK_DIR)/read_back_liberty.log)
	$(call read_back,$(call read_back_sdc,$(VIEWS_DIR),func),$(VIEWS_WORK_DIR)/read_back_sdc.func.log)
	$(call read_back,$(call read_back_sdc,$(VIEWS_DIR),shift),$(VIEWS_WORK_DIR)/read_back_sdc.shift.log)
	$(call read_back,$(call read_back_gds,$(VIEWS_DIR)/$(DESIGN).gds),$(VIEWS_WORK_DIR)/read_back_gds.log)
	@echo "views: every view of $(VIEWS_DIR) written and read back"

# Each read-back must fail on a bad input: a truncated LEF, a netlist with a cell that the kit lacks, a model
# with a syntax error, constraints that source another file, shift constraints that hold scan_en at 1 on the
# port, and a GDS whose top cell has another name
BAD_VIEWS_DIR = $(TESTS_DIR)/views
define expect_read_back_failure
	@if ( $(call read_back,$(1),$(BAD_VIEWS_DIR)/$(2).log) ) > /dev/null; then \
	  echo "test-views: the read-back passed $(2)"; exit 1; fi
	@echo "test-views: the read-back fails on $(2), as it must: $$(grep -E -m 1 '^FAIL|$(read_back_errors)' \
	  $(BAD_VIEWS_DIR)/$(2).log || tail -n 1 $(BAD_VIEWS_DIR)/$(2).log)"
endef

test-views:
	@for file in $(DESIGN).lef $(DESIGN).v $(DESIGN).slow.lib $(DESIGN).func.sdc $(DESIGN).gds; do \
	  test -s $(VIEWS_DIR)/$$file || { echo "test-views: $(VIEWS_DIR)/$$file is missing; run make views"; exit 1; }; done
	rm -rf $(BAD_VIEWS_DIR)
	mkdir -p $(BAD_VIEWS_DIR)/liberty $(BAD_VIEWS_DIR)/sdc $(BAD_VIEWS_DIR)/port_case
	head -n 400 $(VIEWS_DIR)/$(DESIGN).lef > $(BAD_VIEWS_DIR)/truncated.lef
	sed -e '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_MISSING /' $(VIEWS_DIR)/$(DESIGN).v > $(BAD_VIEWS_DIR)/unknown_cell.v
	cmp -s $(VIEWS_DIR)/$(DESIGN).v $(BAD_VIEWS_DIR)/unknown_cell.v && { echo "test-views: no cell to rename"; exit 1; } || true
	ln -s $(abspath $(VIEWS_DIR))/* $(BAD_VIEWS_DIR)/liberty/
	rm $(BAD_VIEWS_DIR)/liberty/$(DESIGN).slow.lib
	sed -e '0,/^  }$$/{/^  }$$/d}' $(VIEWS_DIR)/$(DESIGN).slow.lib > $(BAD_VIEWS_DIR)/liberty/$(DESIGN).slow.lib
	ln -s $(abspath $(VIEWS_DIR))/* $(BAD_VIEWS_DIR)/sdc/
	rm $(BAD_VIEWS_DIR)/sdc/$(DESIGN).func.sdc
	sed -e '1a source $(abspath constraints)/$(DESIGN).common.sdc' $(VIEWS_DIR)/$(DESIGN).func.sdc > $(BAD_VIEWS_DIR)/sdc/$(DESIGN).func.sdc
	ln -s $(abspath $(VIEWS_DIR))/* $(BAD_VIEWS_DIR)/port_case/
	rm $(BAD_VIEWS_DIR)/port_case/$(DESIGN).shift.sdc
	sed -e '/^set_case_analysis 1 \[get_pins .*\/SE}\]$$/d' -e '$$a set_case_analysis 1 [get_ports {scan_en}]' \
	  $(VIEWS_DIR)/$(DESIGN).shift.sdc > $(BAD_VIEWS_DIR)/port_case/$(DESIGN).shift.sdc
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().name = "renamed"; layout.write(sys.argv[2])' $(VIEWS_DIR)/$(DESIGN).gds $(BAD_VIEWS_DIR)/renamed_top.gds
	$(call expect_read_back_failure,$(call read_back_lef,$(BAD_VIEWS_DIR)/truncated.lef,$(VIEWS_DIR)/$(DESIGN).v,0),truncated.lef)
	$(call expect_read_back_failure,$(call read_back_lef,$(VIEWS_DIR)/$(DESIGN).lef,$(BAD_VIEWS_DIR)/unknown_cell.v,0),unknown_cell.v)
	$(call expect_read_back_failure,$(call read_back_liberty,$(BAD_VIEWS_DIR)/liberty),broken_slow.lib)
	$(call expect_read_back_failure,$(call read_back_sdc,$(BAD_VIEWS_DIR)/sdc,func),sourcing_func.sdc)
	$(call expect_read_back_failure,$(call read_back_sdc,$(BAD_VIEWS_DIR)/port_case,shift),port_case_shift.sdc)
	$(call expect_read_back_failure,$(call read_back_gds,$(BAD_VIEWS_DIR)/renamed_top.gds),renamed_top.gds)
	@echo "test-views: every read-back fails on its bad input"

# Standard-cell leakage at SS, at most half of release 1.3's 1.027 mW (power table of run r009)
LEAKAGE_SS_MAX_MW = 0.514
leakage_check = python3 scripts/leakage_check.py $(1) --max-ss-mw $(LEAKAGE_SS_MAX_MW) 2>&1 | tee $(2)

# Targets that sign-off does not measure, on the final DEF
check-final: $(LAYOUT_DIR)/final.odb
	$(call script_check,clock_report,$(FINAL_DEF),$(LAYOUT_DIR)/clock_report.log)
	$(call script_check,gating_share,$(FINAL_DEF),$(LAYOUT_DIR)/gating_share.log)
	$(call script_check,vt_share,$(FINAL_DEF),$(LAYOUT_DIR)/vt_share.log)
	$(call leakage_check,$(FINAL_DEF),$(LAYOUT_DIR)/leakage.log)
	$(call floorplan_check,$(FINAL_DEF),$(LAYOUT_DIR)/check_floorplan.final.log)

# Trunk plan's table: clock arrival by branch at both corners, each corner read alone in a session of its own
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_RUN ?= $(CLOCK_DEF)
CLOCK_TABLE ?= doc/clock_table.rst
CLOCK_IMAGE ?= doc/images/clock_trunks.png
$(FINAL_DEF): $(LAYOUT_DIR)/final.odb ;

clock-table: $(CLOCK_DEF)
	@mkdir -p $(LAYOUT_DIR)
	rm -f $(LAYOUT_DIR)/clock_report.slow.txt $(LAYOUT_DIR)/clock_report.fast.txt
	CLOCK_CORNER=slow $(call script_check,clock_report,$(CLOCK_DEF),$(LAYOUT_DIR)/clock_report.slow.log)
	CLOCK_CORNER=fast CLOCK_RUN='$(CLOCK_RUN)' CLOCK_TABLE=$(CLOCK_TABLE) \
	  $(call script_check,clock_report,$(CLOCK_DEF),$(LAYOUT_DIR)/clock_report.fast.log)

# Picture of the clock gates, trunks and regions on the routed layout
clock-image: $(CLOCK_DEF) scripts/clock_image.tcl
	@mkdir -p $(LAYOUT_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(CLOCK_DEF) IMAGE_PNG=$(CLOCK_IMAGE) openroad -no_splash -exit \
	  scripts/clock_image.tcl 2>&1 | tee $(LAYOUT_DIR)/clock_image.log
	test -s $(CLOCK_IMAGE)

# Each check must fail on a bad input: a layout without clock trees, the placed trees with a regional
# gate replaced by a buffer, every cell in SLVT (for the flavour share and the leakage)
define expect_failure
	@if $(call script_check,$(1),$(2),$(TESTS_DIR)/$(1).bad.log) > /dev/null; then \
	  echo "test-final-checks: $(1) passed the bad input $(2)"; exit 1; fi
	@grep -q '^FAIL' $(TESTS_DIR)/$(1).bad.log || { echo "test-final-checks: $(1) stopped without a verdict"; exit 1; }
	@echo "test-final-checks: $(1) fails on $(notdir $(2)), as it must"
endef

test-final-checks: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(TESTS_DIR)
	sed -e 's/^\( *\)- u_gate_queue\.u_icg ICGx5_ASAP7_75t_L /\1- u_gate_queue.u_icg BUFx12f_ASAP7_75t_L /' \
	  -e 's/( u_gate_queue\.u_icg \(ENA\|SE\) )//; s/( u_gate_queue\.u_icg CLK )/( u_gate_queue.u_icg A )/' \
	  -e 's/( u_gate_queue\.u_icg GCLK )/( u_gate_queue.u_icg Y )/' $(LAYOUT_DIR)/cts.def > $(TESTS_DIR)/gate_removed.def
	sed -e 's/_ASAP7_75t_[LR]\b/_ASAP7_75t_SL/g' $(FINAL_DEF) > $(TESTS_DIR)/all_slvt.def
	$(call expect_failure,clock_report,$(LAYOUT_DIR)/place_detail.def)
	$(call expect_failure,gating_share,$(TESTS_DIR)/gate_removed.def)
	$(call expect_failure,vt_share,$(TESTS_DIR)/all_slvt.def)
	@if $(call leakage_check,$(TESTS_DIR)/all_slvt.def,$(TESTS_DIR)/leakage.bad.log) > /dev/null; then \
	  echo "test-final-checks: leakage_check passed the bad input all_slvt.def"; exit 1; fi
	@grep -q '^FAIL leakage: .* above' $(TESTS_DIR)/leakage.bad.log || \
	  { echo "test-final-checks: leakage_check stopped without a verdict"; exit 1; }
	@echo "test-final-checks: leakage_check fails on all_slvt.def, as it must"

# ---------------------------------------------------------------------------
# Continuous integration, sign-off and models
# ---------------------------------------------------------------------------

.PHONY: ci ci-signoff ci-early equiv-placed signoff signoff-scripts
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
SIGNOFF_ONLY ?= lock,design,bench,coverage,mutants

# Sign-off's function checks on the sources
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_ONLY) --out $(BUILD_DIR)/signoff_ci

# Equivalence of the placed netlist with the RTL
equiv-placed: $(LAYOUT_DIR)/place_global.odb
	$(call equiv_placed_step,$(LAYOUT_DIR)/place_global.v)

# Constraints and taps of the placed layout, before routing
ci-early: $(LAYOUT_DIR)/place_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place_global.def --out $(BUILD_DIR)/signoff_early

# The test command
ci: ci-signoff ci-flow test-check-constraints equiv-placed ci-early test-check-floorplan scan-sim test-scan-sim xcheck test-xcheck powerup
	@echo "ci: every step passed"

# A whole rebuild to GDS, then the sign-off command and the project's own checks
# (SIGNOFF_ARGS=--record renews runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: gds check-final test-final-checks unit-slack test-unit-slack spare-report test-spare-report
	$(MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_DIR)/final.v
	$(MAKE) xcheck
	$(MAKE) powerup
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(DESIGN)

include model/model.mk
include scripts/spare_report.mk
include scripts/decap.mk

# ---------------------------------------------------------------------------
# Scan shift simulation and unknown outputs after reset
# ---------------------------------------------------------------------------

.PHONY: scan-sim test-scan-sim xcheck test-xcheck
SCAN_NETLIST ?= $(LAYOUT_DIR)/place_global.v
SCAN_SIM_DIR = $(BUILD_DIR)/scan_sim
XCHECK_NETLIST ?=
XCHECK_DIR = $(BUILD_DIR)/xcheck
KIT_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS = $(sort $(wildcard sim/*.sv))
scan_chains = python3 tests/scan/scan_chains.py $(1) --kit-models $(KIT_CELL_MODELS) --project-models $(SIM_MODELS) \
  --spare-prefix $(SPARE_PREFIX)

# The netlists are written with their checkpoints
$(LAYOUT_DIR)/place_global.v: $(LAYOUT_DIR)/place_global.odb ;
$(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

# Trace the chains of the netlist, then shift a pattern through each of them
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SIM_DIR)
	$(call scan_chains,$(SCAN_NETLIST)) --include $(SCAN_SIM_DIR)/scan_chains.svh --models $(SCAN_SIM_DIR)/cells.v
	$(call scan_sim_step,$(SCAN_SIM_DIR),$(SCAN_NETLIST),$(SCAN_SIM_DIR)/scan_sim.log)

# The simulation must fail on broken copies of the netlist, given the chains of the good one: two scan
# inputs of an lclk chain swapped, and the scan input of a flop on an fclk chain left unconnected
define expect_scan_failure
	@if $(call scan_sim_step,$(SCAN_SIM_DIR)/broken,$(SCAN_SIM_DIR)/broken/$(1).v,$(SCAN_SIM_DIR)/broken/$(1).log) \
	  > /dev/null; then echo "test-scan-sim: the simulation passed $(1).v"; exit 1; fi
	@grep -q '^FAIL scan shift' $(SCAN_SIM_DIR)/broken/$(1).log || \
	  { echo "test-scan-sim: $(1).v stopped without a verdict"; exit 1; }
	@echo "test-scan-sim: the simulation fails on $(1).v, as it must"
endef

test-scan-sim: $(SCAN_NETLIST)
	@rm -rf $(SCAN_SIM_DIR)/broken && mkdir -p $(SCAN_SIM_DIR)/broken
	$(call scan_chains,$(SCAN_NETLIST)) --include $(SCAN_SIM_DIR)/broken/scan_chains.svh \
	  --models $(SCAN_SIM_DIR)/broken/cells.v --swap 2 100 200 $(SCAN_SIM_DIR)/broken/swapped.v \
	  --cut 9 300 $(SCAN_SIM_DIR)/broken/cut.v
	@if $(call scan_chains,$(SCAN_SIM_DIR)/broken/swapped.v) > $(SCAN_SIM_DIR)/broken/trace.log; then \
	  echo "test-scan-sim: the trace passed swapped.v"; exit 1; fi
	@grep -q '^FAIL scan trace' $(SCAN_SIM_DIR)/broken/trace.log || \
	  { echo "test-scan-sim: the trace of swapped.v stopped without a verdict"; exit 1; }
	@echo "test-scan-sim: the trace fails on swapped.v, as it must"
	$(call expect_scan_failure,swapped)
	$(call expect_scan_failure,cut)

# Check the control outputs for unknowns after reset, on the RTL or on the netlist XCHECK_NETLIST
XCHECK_SOURCES = $(if $(XCHECK_NETLIST),rtl/srio_pkg.sv $(SIM_MODELS) $(XCHECK_DIR)/cells.v $(XCHECK_NETLIST), \
  $(RTL_FILES) $(SIM_MODELS))

xcheck: $(XCHECK_NETLIST)
	@mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_NETLIST),$(call scan_chains,$(XCHECK_NETLIST)) --models $(XCHECK_DIR)/cells.v)
	$(call xcheck_step,$(XCHECK_SOURCES),$(XCHECK_DIR)/xcheck.log)

# The check must fail on a copy of the RTL whose inbound FIFO keeps the head's sideband through reset
NO_RESET_SOURCES = $(addprefix $(XCHECK_DIR)/no_reset/,$(notdir $(RTL_FILES))) $(SIM_MODELS)

test-xcheck:
	@rm -rf $(XCHECK_DIR)/no_reset && mkdir -p $(XCHECK_DIR)/no_reset
	cp $(RTL_FILES) $(XCHECK_DIR)/no_reset/
	sed -i "/^ *head_side_q <= '0;/d" $(XCHECK_DIR)/no_reset/srio_afifo.sv
	@if cmp -s rtl/srio_afifo.sv $(XCHECK_DIR)/no_reset/srio_afifo.sv; then \
	  echo "test-xcheck: the reset to remove was not found"; exit 1; fi
	@if $(call xcheck_step,$(NO_RESET_SOURCES),$(XCHECK_DIR)/no_reset.log) > /dev/null; then \
	  echo "test-xcheck: the check passed the RTL without the reset"; exit 1; fi
	@grep -q '^FAIL unknown outputs' $(XCHECK_DIR)/no_reset.log || \
	  { echo "test-xcheck: the run stopped without a verdict"; exit 1; }
	@echo "test-xcheck: the check fails on the RTL without the reset, as it must"

# Power-up with a reset of one rclk cycle, from all ones and from POWERUP_STARTS random register states
.PHONY: powerup
POWERUP_STARTS ?= 200

powerup:
	bash tests/powerup/run_powerup.sh $(BUILD_DIR)/powerup $(POWERUP_STARTS) $(NUM_THREADS) \
	  $(RTL_FILES) $(SIM_MODELS) tb/srio_tb_pkg.sv tests/powerup/powerup_tb.sv

# ---------------------------------------------------------------------------
# ECO on the routed database: the RTL and bench patches of eco/$(ECO)/ applied to a copy, their synthesis,
# the netlist patch, the layout script on build/layout/final.odb and the ECO's own sign-off
# configuration signoff/$(DESIGN)-$(ECO).toml (make eco ECO=name)
# ---------------------------------------------------------------------------

.PHONY: eco-sources eco-synth eco-equiv-synth
ECO ?=
ECO_DIR = $(BUILD_DIR)/eco_$(ECO)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN).synth.v
ECO_SPARES = $(wildcard eco/$(ECO)/spares.tcl)
TB_FILES = $(sort $(wildcard tb/*.sv tb/*.svh))

# Copy the frozen sources and apply the patches in name order
eco-sources: $(ECO_SRC)/applied

$(ECO_DIR)/sources.sha: $(RTL_FILES) $(TB_FILES) $(ECO_PATCHES) design.json scripts/eco_design.py $(wildcard eco/$(ECO)/bench_runs.txt) FORCE
	$(stamp)

$(ECO_SRC)/applied: $(ECO_DIR)/sources.sha design.json $(wildcard eco/$(ECO)/bench_runs.txt)
	@test -n "$(ECO)" -a -f eco/$(ECO)/rtl.patch || { echo "eco-sources: set ECO to a folder of eco/ with rtl.patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco-sources: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) eco/$(ECO)/bench_runs.txt > $(ECO_DIR)/design.json
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied ;

# Synthesize the patched RTL with the frozen script and settings
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/synth.sha: $(ECO_SRC)/applied $(SDC_FILES) tools/synth.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of the ECO synthesis changed"; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.sha
	$(MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$@ synth-run

# Equivalence of the patched RTL and its synthesis
eco-equiv-synth: $(ECO_SYNTH_NETLIST)
	$(MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) \
	  EQUIV_DIR=$(shell readlink -f $(BUILD_DIR))/eco_$(ECO)/equiv_synth equiv-run

# The synthesis and equivalence steps alone, for a sub-make that sets their folders and sources
.PHONY: synth-run equiv-run
synth-run:
	@mkdir -p $(SYNTH_DIR)
	$(synth_step)
	$(synth_log_check)

equiv-run:
	$(equiv_step)

# The patch: the logic of the patched RTL's synthesis that the released netlist lacks, found by comparing
# the two netlists, with the released cells that it leaves without loads
.PHONY: eco-patch eco eco-image eco-check-final
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_PATCH = $(ECO_PATCH_DIR)/eco_patch.tcl
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_DEF = $(ECO_LAYOUT_DIR)/final.def
eco_libs = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

eco-patch: $(ECO_PATCH)

$(ECO_PATCH_DIR)/patch.sha: $(ECO_SYNTH_NETLIST) $(LAYOUT_DIR)/final.v scripts/eco_patch.py scripts/eco_scope.py \
  eco/$(ECO)/rtl.patch flow/settings.tcl FORCE
	$(stamp)

# Only the points that the changed modules' logic reaches are proved; the rest rest on simulation, and
# the equivalence checks prove the whole result
$(ECO_PATCH): $(ECO_PATCH_DIR)/patch.sha
	python3 scripts/eco_scope.py $(DESIGN) eco/$(ECO)/rtl.patch $(ECO_RTL_FILES) > $(ECO_PATCH_DIR)/scope.txt
	python3 scripts/eco_patch.py --old $(LAYOUT_DIR)/final.v --new $(ECO_SYNTH_NETLIST) --top $(DESIGN) \
	  $(addprefix --lib ,$(eco_libs)) $$(sed 's/^/--scope /' $(ECO_PATCH_DIR)/scope.txt) \
	  --tcl $@.new --verilog $(ECO_PATCH_DIR)/patched.v \
	  --report $(ECO_PATCH_DIR)/eco_patch.rpt 2>&1 | tee $(ECO_PATCH_DIR)/eco_patch.log
	mv $@.new $@

# The ECO on the released routed database, which make rebuilds first when its sources changed. A patch
# of spare cells, eco/$(ECO)/spares.tcl, makes it metal-only: no netlist patch, no cell added or moved.
eco: $(ECO_LAYOUT_DIR)/final.gds

ifeq ($(ECO_SPARES),)
$(ECO_LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/final.odb $(ECO_PATCH) flow/eco.tcl flow/clock_tree.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco.sha
	$(call eco_step,$(LAYOUT_DIR)/final.odb,$(ECO_PATCH),$(ECO_LAYOUT_DIR))
else
$(ECO_LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/final.odb $(ECO_SPARES) flow/eco_spares.tcl $(LAYOUT_SCRIPTS) FORCE
	$(stamp)
$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/eco.sha
	$(call eco_spares_step,$(LAYOUT_DIR)/final.odb,$(ECO_SPARES),$(ECO_LAYOUT_DIR))
endif
$(ECO_LAYOUT_DIR)/gds.sha: $(ECO_LAYOUT_DIR)/final.odb flow/stream_gds.py flow/settings.tcl FORCE
	$(stamp)

$(ECO_DEF) $(ECO_LAYOUT_DIR)/final.v: $(ECO_LAYOUT_DIR)/final.odb ;

$(ECO_LAYOUT_DIR)/final.gds: $(ECO_LAYOUT_DIR)/gds.sha
	$(PYTHON_EXE) flow/stream_gds.py $(ECO_DEF) $@ 2>&1 | tee $(ECO_LAYOUT_DIR)/stream_gds.log

# The spares patch on placement estimates, unrouted, to judge its cost before the ECO
.PHONY: eco-estimate
eco-estimate: $(LAYOUT_DIR)/final.odb
	@test -n "$(ECO_SPARES)" || { echo "eco-estimate: set ECO to a folder of eco/ with spares.tcl"; exit 1; }
	$(call eco_spares_step,$(LAYOUT_DIR)/final.odb,$(ECO_SPARES),$(ECO_DIR)/estimate,1)

# The spares patch written into the released netlist and proved equal to the patched RTL, before the layout
.PHONY: eco-spare-proof
eco-spare-proof: $(LAYOUT_DIR)/final.odb $(ECO_SYNTH_NETLIST)
	@test -n "$(ECO_SPARES)" || { echo "eco-spare-proof: set ECO to a folder of eco/ with spares.tcl"; exit 1; }
	mkdir -p $(ECO_DIR)/spare_proof
	python3 scripts/eco_spare_netlist.py $(LAYOUT_DIR)/final.v $(ECO_SPARES) $(ECO_DIR)/spare_proof/patched.v
	$(MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_DIR)/spare_proof/patched.v \
	  PLACED_EQUIV_DIR=$(shell readlink -f $(BUILD_DIR))/eco_$(ECO)/spare_proof/equiv equiv-placed-run

# Targets that sign-off does not measure, on the ECO's DEF
eco-check-final: $(ECO_LAYOUT_DIR)/final.odb
	$(call script_check,clock_report,$(ECO_DEF),$(ECO_LAYOUT_DIR)/clock_report.log)
	$(call script_check,gating_share,$(ECO_DEF),$(ECO_LAYOUT_DIR)/gating_share.log)
	$(call script_check,vt_share,$(ECO_DEF),$(ECO_LAYOUT_DIR)/vt_share.log)
	$(call floorplan_check,$(ECO_DEF),$(ECO_LAYOUT_DIR)/check_floorplan.final.log)

# Draw the ECO's layout with the cells that it added, or the spares that it used, marked
eco-image: $(ECO_LAYOUT_DIR)/final.odb scripts/eco_image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DEF) IMAGE_PNG=$(ECO_LAYOUT_DIR)/final.png \
	  IMAGE_MARK=$(ECO_LAYOUT_DIR)/$(if $(ECO_SPARES),spares_used.txt,eco_added.txt) \
	  openroad -no_splash -exit scripts/eco_image.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/image.log
	QT_QPA_PLATFORM=offscreen IMAGE_ZOOM=1 IMAGE_DEF=$(ECO_DEF) IMAGE_PNG=$(ECO_LAYOUT_DIR)/final_zoom.png \
	  IMAGE_MARK=$(ECO_LAYOUT_DIR)/$(if $(ECO_SPARES),spares_used.txt,eco_added.txt) \
	  openroad -no_splash -exit scripts/eco_image.tcl 2>&1 | tee $(ECO_LAYOUT_DIR)/image_zoom.log
	test -s $(ECO_LAYOUT_DIR)/final.png -a -s $(ECO_LAYOUT_DIR)/final_zoom.png

# Sign-off of the ECO: the patched sources and their synthesis (the configuration's design and netlist,
# which a spares patch does not otherwise need), its layout, its spares or frozen exceptions, its scan
# chains and unknown outputs, then the command
.PHONY: signoff-eco
SIGNOFF_ECO_CONFIG = signoff/$(DESIGN)-$(ECO).toml

signoff-eco: eco-sources $(ECO_SYNTH_NETLIST) eco eco-check-final \
  $(if $(ECO_SPARES),eco-spare-report test-eco-spare-report,eco-frozen-check)
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_SIM_DIR=$(ECO_DIR)/scan_sim
	$(MAKE) xcheck RTL_FILES="$(ECO_RTL_FILES)" XCHECK_DIR=$(ECO_DIR)/xcheck
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/$(DESIGN)-$(ECO)

# Hand-off views of the ECO layout, and their read-backs on bad inputs
.PHONY: eco-views eco-test-views
ECO_VIEWS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK_DIR=$(ECO_DIR)/views_work \
  TESTS_DIR=$(ECO_DIR)/tests

eco-views: $(ECO_LAYOUT_DIR)/final.gds
	$(MAKE) $(ECO_VIEWS) views-run

eco-test-views:
	$(MAKE) $(ECO_VIEWS) test-views

# The cells that the ECO removes, as exceptions of its frozen placement; the file is committed, and
# eco-frozen-check fails when it no longer matches the patch. A spares patch removes none.
.PHONY: eco-frozen eco-frozen-check
ECO_FROZEN = signoff/$(DESIGN)-$(ECO).frozen.toml

eco-frozen: $(ECO_PATCH)
	python3 scripts/eco_frozen.py $(ECO_PATCH) $(SIGNOFF_ECO_CONFIG) $(ECO_FROZEN)

eco-frozen-check: $(ECO_PATCH)
	python3 scripts/eco_frozen.py $(ECO_PATCH) $(SIGNOFF_ECO_CONFIG) $(ECO_DIR)/frozen.toml
	cmp $(ECO_DIR)/frozen.toml $(ECO_FROZEN) || { echo "eco-frozen-check: $(ECO_FROZEN) is stale; run make eco-frozen"; exit 1; }

# Equivalence of the patched released netlist and the patched RTL, before the layout is touched
.PHONY: eco-equiv-patch equiv-placed-run
EQUIV_NETLIST ?= $(LAYOUT_DIR)/place_global.v

eco-equiv-patch: $(ECO_PATCH)
	$(MAKE) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_PATCH_DIR)/patched.v \
	  PLACED_EQUIV_DIR=$(shell readlink -f $(BUILD_DIR))/eco_$(ECO)/equiv_patch equiv-placed-run

equiv-placed-run:
	$(call equiv_placed_step,$(EQUIV_NETLIST))

# Trunk plan's table of routes, read from the routed DEF that CLOCK_DEF names
.PHONY: trunk-table
TRUNK_TABLE ?= doc/trunk_routes.rst
trunk-table: $(CLOCK_DEF)
	python3 scripts/trunk_routes.py $(CLOCK_DEF) '$(CLOCK_RUN)' $(TRUNK_TABLE)

# Power breakdown of each analysed layout, from sign-off's power reports
# (POWER_RUNS holds LABEL:SIGNOFF_DIR:LAYOUT_DIR[:IDLE_DIR] for each run, side by side): the page with the
# largest register groups, and the full listing in the build folder
.PHONY: power-table test-power-table
POWER_TABLE ?= doc/power_table.rst
POWER_TABLE_FULL ?= $(BUILD_DIR)/power_table/power_table_full.rst
POWER_WORK_DIR = $(BUILD_DIR)/power_table_work
POWER_RUNS ?= main:$(BUILD_DIR)/signoff/$(DESIGN):$(LAYOUT_DIR)$(if $(wildcard $(BUILD_DIR)/power_idle/figures.json),:$(BUILD_DIR)/power_idle)

power-table:
	@mkdir -p $(dir $(POWER_TABLE_FULL))
	python3 scripts/power_table.py --out $(POWER_TABLE) --full $(POWER_TABLE_FULL) $(POWER_RUNS)

# The table must fail on a copy of the first run's instances.tsv with one line that does not parse
POWER_TEST_RUN = $(subst :, ,$(firstword $(subst ",,$(POWER_RUNS))))
POWER_BAD_DIR = $(POWER_WORK_DIR)/bad_signoff

test-power-table:
	rm -rf $(POWER_BAD_DIR)
	mkdir -p $(POWER_BAD_DIR)/power
	ln -s $(abspath $(word 2,$(POWER_TEST_RUN)))/report.json $(abspath $(word 2,$(POWER_TEST_RUN)))/activity $(POWER_BAD_DIR)/
	ln -s $(abspath $(word 2,$(POWER_TEST_RUN)))/power/macro*.lib $(POWER_BAD_DIR)/power/
	sed -e '3i u_rx.unparsable\tBUFx2_ASAP7_75t_L\tnot a number' $(word 2,$(POWER_TEST_RUN))/power/instances.tsv \
	  > $(POWER_BAD_DIR)/power/instances.tsv
	@if python3 scripts/power_table.py --out $(POWER_WORK_DIR)/bad.rst --full $(POWER_WORK_DIR)/bad_full.rst \
	  bad:$(POWER_BAD_DIR):$(word 3,$(POWER_TEST_RUN)) > $(POWER_WORK_DIR)/bad.log 2>&1; then \
	  echo "test-power-table: the table passed a bad instances.tsv"; exit 1; fi
	@grep -q '^FAIL power table: .*instances.tsv line 3: unparsed line' $(POWER_WORK_DIR)/bad.log || \
	  { echo "test-power-table: the table stopped without the expected message"; tail -3 $(POWER_WORK_DIR)/bad.log; exit 1; }
	@grep '^FAIL' $(POWER_WORK_DIR)/bad.log
	@echo "test-power-table: the table fails on an unparsable line of instances.tsv as it must"

# ---------------------------------------------------------------------------
# Power of the idle link: the final netlist simulated from reset to an initialized link, then a window of
# idle and status symbols dumped and timed at the typical corner with the layout's parasitics
# ---------------------------------------------------------------------------

.PHONY: power-idle test-power-idle
POWER_IDLE_LAYOUT ?= $(LAYOUT_DIR)
POWER_IDLE_NETLIST ?= $(POWER_IDLE_LAYOUT)/final.v
POWER_IDLE_SPEF ?= $(POWER_IDLE_LAYOUT)/final.spef
POWER_IDLE_DIR ?= $(BUILD_DIR)/power_idle
POWER_IDLE_VCD = $(POWER_IDLE_DIR)/idle.vcd
POWER_IDLE_SCOPE = idle_tb/dut
POWER_IDLE_SOURCES = rtl/srio_pkg.sv $(SIM_MODELS) $(POWER_IDLE_DIR)/cells.v $(POWER_IDLE_NETLIST)

# The layout is taken as it stands, with no rule to rebuild it, so that any build folder can be measured
power-idle:
	@for file in $(POWER_IDLE_NETLIST) $(POWER_IDLE_SPEF); do \
	  test -s $$file || { echo "FAIL idle link: $$file is missing"; exit 1; }; done
	rm -rf $(POWER_IDLE_DIR)
	mkdir -p $(POWER_IDLE_DIR)
	$(call scan_chains,$(POWER_IDLE_NETLIST)) --models $(POWER_IDLE_DIR)/cells.v
	$(call idle_sim_step,$(POWER_IDLE_SOURCES),+vcd=$(POWER_IDLE_VCD),$(POWER_IDLE_DIR)/idle_sim.log)
	tail -n 1 $(POWER_IDLE_DIR)/idle_sim.log | grep -q '^PASS idle link'
	$(call idle_power_step,$(POWER_IDLE_NETLIST),$(POWER_IDLE_SPEF),$(POWER_IDLE_VCD),$(POWER_IDLE_SCOPE),$(POWER_IDLE_DIR),$(POWER_IDLE_DIR)/power.log)
	$(call idle_power_log_check,$(POWER_IDLE_DIR)/power.log)
	@echo "power-idle: $(POWER_IDLE_DIR)/figures.json written"

# The testbench must fail when pcs_link_up is held low, so that the link never initializes, and when a
# fabric packet is offered in the window. The timer script must fail on the dump of power-idle read under a
# scope that the dump does not have.
POWER_IDLE_BAD_DIR = $(POWER_IDLE_DIR)/bad

define expect_idle_failure
	@if $(call idle_sim_step,$(POWER_IDLE_SOURCES),$(2),$(POWER_IDLE_BAD_DIR)/$(1).log) > /dev/null; then \
	  echo "test-power-idle: the testbench passed $(1)"; exit 1; fi
	@grep -q '^FAIL idle link' $(POWER_IDLE_BAD_DIR)/$(1).log || \
	  { echo "test-power-idle: $(1) stopped without a verdict"; exit 1; }
	@echo "test-power-idle: $(1): $$(grep -m 1 '^FAIL idle link' $(POWER_IDLE_BAD_DIR)/$(1).log)"
	@echo "test-power-idle: the testbench fails on $(1), as it must"
endef

test-power-idle:
	@test -s $(POWER_IDLE_VCD) || { echo "test-power-idle: $(POWER_IDLE_VCD) is missing; run make power-idle"; exit 1; }
	rm -rf $(POWER_IDLE_BAD_DIR)
	mkdir -p $(POWER_IDLE_BAD_DIR)
	$(call expect_idle_failure,link_held_down,+link_held_down)
	$(call expect_idle_failure,packet_in_window,+packet_in_window +window_cycles=1000)
	@if ( $(call idle_power_step,$(POWER_IDLE_NETLIST),$(POWER_IDLE_SPEF),$(POWER_IDLE_VCD),idle_tb/missing,$(POWER_IDLE_BAD_DIR),$(POWER_IDLE_BAD_DIR)/wrong_scope.log) \
	  && $(call idle_power_log_check,$(POWER_IDLE_BAD_DIR)/wrong_scope.log) ) > /dev/null; then \
	  echo "test-power-idle: the timer script passed a dump read under a wrong scope"; exit 1; fi
	@grep -q '^FAIL idle power: .* pins annotated' $(POWER_IDLE_BAD_DIR)/wrong_scope.log || \
	  { echo "test-power-idle: the timer script stopped without a verdict"; exit 1; }
	@echo "test-power-idle: $$(grep -m 1 '^FAIL idle power' $(POWER_IDLE_BAD_DIR)/wrong_scope.log)"
	@echo "test-power-idle: the timer script fails on a dump that reaches too few pins, as it must"
