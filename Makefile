SHELL := /bin/bash
BUILD := build

include flow/flow.mk
include scripts/measure.mk
include flow/handoff.mk
include scripts/mbist.mk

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
# Every level from its RTL to GDS, then the sign-off command on each level,
# then the own checks. The partitions are built side by side (make -j), each
# signed off as soon as it is built, while the top is built; the top's run
# reads the partitions' runs, so it comes after them. Each step runs even
# when one before it fails; its outcome goes to build/signoff/LEVEL.status,
# and the target fails at the end if any step did. Start and end times of
# each step go to build/signoff/make_signoff.times, and each level's figures
# to runs/signoff.csv.
SIGNOFF_CORES_tme_bank    ?= 7
SIGNOFF_CORES_tme_arbiter ?= 7
SIGNOFF_CORES_tme_top     ?= 14
SIGNOFF_TIMES := $(abspath $(BUILD))/signoff/make_signoff.times
stamp = echo "$$(date -u +%FT%TZ) $(1)" >> $(SIGNOFF_TIMES)

.PHONY: signoff signoff-levels signoff-tme_bank signoff-tme_arbiter signoff-tme_top
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/*.status
	@echo "$$(date -u +%FT%TZ) start at $$(git rev-parse --short HEAD 2>/dev/null || echo unknown)" > $(SIGNOFF_TIMES)
	-$(MAKE) -k -j4 signoff-levels
	@$(call stamp,own checks start)
	status=0; $(MAKE) own-checks || status=1; echo $$status > $(BUILD)/signoff/own-checks.status
	@$(call stamp,end)
	@for step in tme_bank tme_arbiter tme_top own-checks; do \
	  echo "$$step: $$(cat $(BUILD)/signoff/$$step.status 2>/dev/null || echo 'did not run')"; \
	done | tee -a $(SIGNOFF_TIMES)
	@! grep -qv '^0$$' $(BUILD)/signoff/{tme_bank,tme_arbiter,tme_top,own-checks}.status 2>/dev/null
	@for step in tme_bank tme_arbiter tme_top own-checks; do test -s $(BUILD)/signoff/$$step.status || exit 1; done

signoff-levels: signoff-tme_bank signoff-tme_arbiter signoff-tme_top views-tme_top

define signoff_level
signoff-$(1): $(2)
	@$$(call stamp,$(1) sign-off start)
	status=0; signoff run signoff/$(1).toml --record -j $$(SIGNOFF_CORES_$(1)) > $(BUILD)/signoff/$(1).log 2>&1 || status=1; \
	  echo $$$$status > $(BUILD)/signoff/$(1).status; tail -3 $(BUILD)/signoff/$(1).log
	@$$(call stamp,$(1) sign-off end)
endef
$(eval $(call signoff_level,tme_bank,final-tme_bank views-tme_bank))
$(eval $(call signoff_level,tme_arbiter,final-tme_arbiter views-tme_arbiter))
$(eval $(call signoff_level,tme_top,final-tme_top signoff-tme_bank signoff-tme_arbiter))

# OWN CHECKS
# What the sign-off command does not measure: utilization, channels, SLVT
# share, SRAM path slack and IR share, scan chains and their shift, the
# memory test on the final netlists, flat timing and the partitions'
# budgets against it, the settling of scan_en in shift, clock levels and the
# four-state check. Every one runs, and the target fails if any did.
.PHONY: own-checks
own-checks:
	status=0; \
	$(MAKE) -k measure || status=1; \
	for level in tme_bank tme_arbiter tme_top; do \
	  $(MAKE) chains-$$level || status=1; \
	  $(MAKE) shift-$$level || status=1; \
	done; \
	$(MAKE) mbist-gate || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-enable || status=1; \
	$(MAKE) clock-levels || status=1; \
	$(MAKE) budget-check || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/model $(BUILD)/ci
