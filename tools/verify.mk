# Tool commands behind the project's own checks (checks.mk)

# Simulation models of the kit's cells from Liberty. Clock gates get none,
# so the checks bring their own: $(call CELL_MODELS,libraries,output)
CELL_MODELS = $(SYNTH_TOOL) models $(addprefix --lib ,$(1)) -o $(2)

# Four-state simulation of a check bench: $(call CHECK_SIM,top,file list,plusargs).
# It exits non-zero on $error, $fatal or a failed assertion.
CHECK_SIM = $(SIM_TOOL) sim --threads 1 --seed 1 --timescale 1ns/1ps --top $(1) -f $(2) $(3)
CHECK_SIM_ERRORS = ^(ERROR|FATAL):

# Equivalence of a netlist with the RTL
EQUIV_BUDGET_S = 900

# Reference: the RTL as word-level cells, without the ports that the netlist
# copy drops: $(call EQUIV_REFERENCE,output)
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix -G ,$(TOP_PARAMETERS)) \
  $(addprefix --lib ,$(SLOW_LIB_FILES)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
  --findings $(1).findings -o $(1) $(RTL_FILES)

# Job file. Registers are free, since the layout's netlist has scan flops
# where the RTL has plain ones. With two clocks the pulse guards must be off,
# so glitches and crossings are not checked here.
define EQUIV_JOB
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(DESIGN_NAME)'" \
  "verilog_design2_top: '$(DESIGN_NAME)'" \
  "liberty_files:" \
  $(foreach lib,$(SLOW_LIB_FILES),"  - '$(lib)'") \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $() ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]" \
  "control_rule: off" \
  "constants: {$(subst :,: ,$(subst $() ,$(comma) ,$(foreach port,$(EQUIV_HELD_LOW),$(port):0)))}" \
  "hints: ['in/stages']" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" \
  "threads: $(NUM_THREADS)" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'"
endef
comma = ,

# $(call EQUIV_RUN,netlist,folder): proves the netlist equal to the RTL and
# leaves the exit code in folder/exit; only 0 is a proof. The checker refuses
# a path through a symbolic link and inputs in its working folder, so it runs
# in the real folder with its inputs one folder below.
EQUIV_RUN = dir=$$(mkdir -p $(2) && cd $(2) && pwd -P) \
  && rm -rf $$dir/in $$dir/exit && mkdir -p $$dir/in \
  && $(call EQUIV_REFERENCE,$$dir/in/reference.v) > $$dir/reference.log 2>&1 \
  && tclsh scripts/strip_netlist.tcl $(1) $$dir/in/netlist.v '$(EQUIV_REMOVED_PORTS)' > $$dir/strip.log \
  && cp -R $(EQUIV_HINTS) $$dir/in/stages \
  && $(EQUIV_JOB) > $$dir/job.yaml \
  && { (cd $$dir && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1); echo $$? > $$dir/exit; \
       grep -h 'Verdict:' $$dir/equiv.log | sed 's/.*Verdict:/verdict:/'; test "$$(cat $$dir/exit)" = 0; }
