# Tool commands behind the Makefile's stages

SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck
PICTURE_TOOL = openroad
GDS_TOOL = klayout
SIGNOFF_TOOL = signoff

# Folder of the sign-off port budget helper that the constraints source
SIGNOFF_SDC_DIR = /opt/signoff

# Synthesis
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Lint, with the kit cells that the RTL places declared as black boxes
LINT_CELLS = tools/lint_cells.sv
LINT_COMMAND = $(SYNTH_TOOL) lint --rules chip --portable --no-async --rising-only --no-latches --no-three-state \
  --empty-blackboxes --top $(DESIGN_NAME) $(addprefix -G ,$(TOP_PARAMETERS)) --ours $(LINT_CELLS) $(RTL_FILES)

# Versions, which content stamps include
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)
PNR_VERSION = $(shell $(PNR_TOOL) -version)
SIM_VERSION = $(shell $(SIM_TOOL) --version)
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version)

# A constraint that synthesis could not apply fails the run
SYNTH_LOG_CHECK = ! grep -n 'Warning: \[SDC-' $(SYNTH_DIR)/synth.log
