# Simulator command for the bench targets: $(call SIM,top,file list,plusargs).
# Poppy runs four-state and exits non-zero on $error or a failed assertion.

SIM_SEED ?= 1
SIM = $(SIM_TOOL) sim --threads 1 --seed $(SIM_SEED) --top $(1) -f $(2) $(3)
