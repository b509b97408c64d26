# Murphi models of the table update protocol. They need Rumur (Debian package
# rumur) and a C compiler.

RUMUR ?= rumur
CC ?= gcc
BUILD ?= ../build/model

# The thread count is fixed so that runs repeat. A model that runs past the
# time limit fails.
THREADS := 8
TIME_LIMIT := 300

MODELS := update_messages update_pipeline

RUMUR_FLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck
CFLAGS_MODEL := -std=c11 -O2 -mcx16

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# A run passes only when the checker exits 0 and says that it found no error
$(BUILD)/%.log: $(BUILD)/%.bin
	rm -f $@
	status=0; timeout $(TIME_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -v '^[[:space:]]*thread [0-9]*:' $@.run | grep -v 'liveness constraints' > $@.summary; \
	grep -E 'cover|states,' $@.summary; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.summary; then \
	  tail -n 60 $@.summary; \
	  echo "$*: FAILED (exit $$status)"; \
	  exit 1; \
	fi
	mv $@.run $@
	@echo "$*: passed"

clean:
	rm -rf $(BUILD)
