# Tool calls of each step

# Synthesis: gatesyn runs the script, which takes its inputs from the environment
synth_step = gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Place and route: laypnr runs one flow script, which takes OpenROAD commands
layout_step = laypnr -exit flow/$(1).tcl 2>&1 | tee $(LAYOUT_DIR)/$(1).log

# Floorplan and scan targets of a DEF
floorplan_check = CHECK_DEF=$(1) laypnr -exit scripts/check_floorplan.tcl 2>&1 | tee $(2)

# Hook: stop on a synthesis log that reports a constraint it could not apply
synth_log_check = ! grep 'SDC-002' $(SYNTH_DIR)/synth.log

# Equivalence of the synthesized netlist and the RTL. eqcheck refuses paths through links and inputs in
# its working folder, so it runs in the build folder's real path with its inputs one folder below.
EQUIV_DIR = $(shell readlink -f $(BUILD_DIR))/equiv
equiv_libs = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)
define equiv_step
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(equiv_libs)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(equiv_libs))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [lclk, fclk, rclk]" "control_rule: off" \
	  "hints: ['in/stages']" "budget_wall_s: 900" "threads: $(NUM_THREADS)" \
	  "report_json: report.json" "log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml
endef
comma = ,

# Own checks of a DEF: a script of scripts/, the DEF and the log
script_check = CHECK_DEF=$(2) laypnr -exit scripts/$(1).tcl 2>&1 | tee $(3)

# A hand-off view in a session of its own: one corner or mode at a time, its log in the work folder
view_step = VIEW=$(2) laypnr -exit flow/$(1).tcl 2>&1 | tee $(VIEWS_WORK_DIR)/$(1).$(2).log

# Equivalence of the placed netlist, scan stitched, and the RTL in functional mode: scan_en held low, and
# scan_out taken off both sides, since the RTL ties it low and the chains drive it.
PLACED_EQUIV_DIR = $(shell readlink -f $(BUILD_DIR))/equiv_placed
define equiv_placed_step
	rm -rf $(PLACED_EQUIV_DIR)
	mkdir -p $(PLACED_EQUIV_DIR)/in
	python3 scripts/strip_port.py $(DESIGN) scan_out $(1) $(PLACED_EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(PLACED_EQUIV_DIR)/in/stages
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(equiv_libs)) --remove-port scan_out \
	  -o $(PLACED_EQUIV_DIR)/in/ref.v --findings $(PLACED_EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(equiv_libs))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock: [lclk, fclk, rclk]" "control_rule: off" \
	  "constants: {scan_en: 0}" "hints: ['in/stages']" "budget_wall_s: 900" "threads: $(NUM_THREADS)" \
	  "report_json: report.json" "log_file: equiv.log" > $(PLACED_EQUIV_DIR)/job.yaml
	cd $(PLACED_EQUIV_DIR) && eqcheck --config job.yaml
endef

# Scan shift simulation of a netlist in four states without timing: the folder $(1) with the chain table
# and cell models, the netlist $(2), the log $(3)
scan_sim_step = poppy sim --top scan_shift_tb -I$(1) tests/scan/scan_shift_tb.sv $(1)/cells.v $(SIM_MODELS) $(2) \
  -nospecify --seed 1 --threads $(NUM_THREADS) 2>&1 | tee $(3)

# Four-state simulation from reset of the sources $(1), the log $(2)
xcheck_step = poppy sim --top xcheck_tb $(1) tests/xcheck/xcheck_tb.sv -nospecify --seed 1 --threads $(NUM_THREADS) \
  2>&1 | tee $(2)

# The ECO: laypnr runs the ECO script on the start database $(1) with the patch $(2), into the folder $(3)
eco_step = mkdir -p $(3) && LAYOUT_DIR=$(3) ECO_START=$(1) ECO_PATCH=$(2) laypnr -exit flow/eco.tcl 2>&1 | tee $(3)/eco.log

# The metal-only ECO: laypnr runs the spares script on the start database $(1) with the spares patch $(2), into
# the folder $(3); $(4) = 1 chooses and times the spares on placement estimates without routing
eco_spares_step = mkdir -p $(3) && LAYOUT_DIR=$(3) ECO_START=$(1) ECO_PATCH=$(2) ECO_SPARES_ESTIMATE=$(4) \
  laypnr -exit flow/eco_spares.tcl 2>&1 | tee $(3)/eco_spares.log

# Idle link simulation of a netlist in four states without timing: the sources $(1), the run's plusargs $(2),
# the log $(3)
idle_sim_step = poppy sim --top idle_tb $(1) tests/power/idle_tb.sv -nospecify --seed 1 --threads $(NUM_THREADS) $(2) \
  2>&1 | tee $(3)

# Power of the idle window in the timer: the netlist $(1), its parasitics $(2), the dump $(3) with the
# testbench's scope $(4), the output folder $(5), the log $(6)
idle_power_step = POWER_NETLIST=$(1) POWER_SPEF=$(2) POWER_VCD=$(3) POWER_SCOPE=$(4) POWER_OUT=$(5) \
  sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/power_idle.tcl 2>&1 | tee $(6)

# Hook: the timer's log of the idle power has no error, none of its warnings on the dump (1450 to 1453: no
# time, a bus it cannot split, a clock without transitions or at another period), and a verdict of PASS
idle_power_log_check = ! grep -E '^(Error|Warning 145[0-3])' $(1) && tail -n 1 $(1) | grep -q '^PASS idle power'
