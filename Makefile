SHELL := /bin/bash
BUILD := build

include flow/flow.mk

.PHONY: all model bench early ci check-floorplan-ci signoff clean

all: place-tme_bank place-tme_arbiter place-tme_top

# PROTOCOL MODELS
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# FUNCTION
bench:
	signoff run signoff/tme_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top

# CONSTRAINTS BEFORE ROUTING
early: $(BUILD)/flow/tme_bank/3_1_global.odb synth-tme_arbiter synth-tme_top
	signoff run signoff/tme_bank.toml --early $(BUILD)/flow/tme_bank/3_1_global.odb --out $(BUILD)/signoff/early_bank
	signoff run signoff/tme_arbiter.toml --early $(BUILD)/flow/tme_arbiter/1_synth.v --out $(BUILD)/signoff/early_arbiter
	signoff run signoff/tme_top.toml --early $(BUILD)/flow/tme_top/1_synth.v --out $(BUILD)/signoff/early_top

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/ci
