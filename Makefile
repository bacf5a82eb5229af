SHELL := /bin/bash
BUILD := build

include flow/flow.mk
include scripts/measure.mk

# The SRAM path check reads the bank's extracted parasitics from its sign-off run.
MEASURE_SPEF := $(abspath $(BUILD))/signoff/tme_bank/parasitics/SS.spef

# Flat timing reads the levels' whole sign-off runs from their own folders.
FLAT_BUILD           := $(abspath $(BUILD))/flat
FLAT_RUN_tme_top     := $(abspath $(BUILD))/signoff/tme_top
FLAT_RUN_tme_bank    := $(abspath $(BUILD))/signoff/tme_bank
FLAT_RUN_tme_arbiter := $(abspath $(BUILD))/signoff/tme_arbiter
export FLAT_BUILD FLAT_RUN_tme_top FLAT_RUN_tme_bank FLAT_RUN_tme_arbiter
include scripts/flat.mk

.PHONY: all views model bench early ci check-floorplan-ci signoff clean

all: final-tme_bank final-tme_arbiter final-tme_top views

# HAND-OFF VIEWS
views: views-tme_bank views-tme_arbiter views-tme_top

# PROTOCOL MODELS
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# FUNCTION
bench:
	signoff run signoff/tme_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

# FOUR-STATE CHECK
# The top's RTL in Icarus: no control output or named state is unknown after
# both resets. The second target must fail, on a copy with one reset removed.
.PHONY: xcheck xcheck-fails
xcheck:
	bash scripts/xcheck.sh $(BUILD)/xcheck

xcheck-fails:
	bash scripts/xcheck.sh --broken $(BUILD)/xcheck_broken

# CONSTRAINTS BEFORE ROUTING
early: $(BUILD)/flow/tme_bank/3_1_global.odb synth-tme_arbiter synth-tme_top
	signoff run signoff/tme_bank.toml --early $(BUILD)/flow/tme_bank/3_1_global.odb --out $(BUILD)/signoff/early_bank
	signoff run signoff/tme_arbiter.toml --early $(BUILD)/flow/tme_arbiter/1_synth.v --out $(BUILD)/signoff/early_arbiter
	signoff run signoff/tme_top.toml --early $(BUILD)/flow/tme_top/1_synth.v --out $(BUILD)/signoff/early_top

# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level in
# order, since the top reads the partitions' runs, then the own checks.
# Each step runs even when one before it fails, and the target fails at the
# end if any did.
signoff: all
	status=0; \
	signoff run signoff/tme_bank.toml || status=1; \
	signoff run signoff/tme_arbiter.toml || status=1; \
	signoff run signoff/tme_top.toml || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure: utilization, channels, SLVT
# share, SRAM path slack and IR share, scan chains and their shift, flat
# timing, clock levels and the four-state check. Every one runs, and the
# target fails if any did.
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) -k measure || status=1; \
	for level in tme_bank tme_arbiter tme_top; do \
	  $(MAKE) chains-$$level || status=1; \
	  $(MAKE) shift-$$level || status=1; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) clock-levels || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/ci
