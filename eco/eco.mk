# Release 1.1: the zero-length ECO on release 1.0's routed layout
#
# Release 1.0's sources and flow scripts stay as they are, so that make still
# rebuilds its database. The ECO patches a copy of the RTL and the bench,
# synthesizes the copy, and changes the routed database by its own script.

ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_CONFIG = signoff/$(DESIGN_NAME)_eco.toml

# Patched copy of the sources
# The copy's design description names the copied files, so that sign-off
# runs the patched bench on the patched RTL.
ECO_SOURCE_DIRS = rtl tb
ECO_SOURCE_FILES = $(shell git ls-files $(ECO_SOURCE_DIRS) 2>/dev/null || find $(ECO_SOURCE_DIRS) -type f)
ECO_RTL_FILES = $(ECO_SRC)/rtl/kloof_pkg.sv $(filter-out $(ECO_SRC)/rtl/kloof_pkg.sv,$(addprefix $(ECO_SRC)/,$(sort $(filter rtl/%.sv,$(ECO_SOURCE_FILES)))))
ECO_SOURCE_STAMP = $(ECO_DIR)/source.stamp

$(ECO_SOURCE_STAMP): STAMP_FILES = $(ECO_SOURCE_FILES) design.json $(ECO_PATCHES)
$(ECO_SOURCE_STAMP): STAMP_SETTINGS = patches=$(ECO_PATCHES)

$(ECO_SRC)/design.json $(ECO_RTL_FILES) &: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_SOURCE_FILES) design.json | tar -xf - -C $(ECO_SRC)
	for file in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$file || exit 1; done
	sed -i -e 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' -e 's#"tb"#"$(ECO_SRC)/tb"#' $(ECO_SRC)/design.json

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, with release 1.0's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_NAME).v

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'
