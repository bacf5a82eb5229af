TME_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(TME_ROOT)/build/flow
OPENROAD      ?= openroad
MEASURE_DBS   ?= $(FLOW_BUILD)
MEASURE_STAGE ?= 6_final
MEASURE_BUILD ?= $(TME_ROOT)/build/measure
MEASURE_CASES := $(TME_ROOT)/tests/cases

measure_db = $(MEASURE_DBS)/$(1)/$(MEASURE_STAGE).odb

# $(1) level, $(2) script, $(3) database, $(4) log, then any further settings.
# The command ends in a grep, so a run that prints no verdict fails too.
measure = (set -o pipefail; TME_ROOT=$(TME_ROOT) TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_MEASURED=$(3) $(5) \
  $(OPENROAD) -threads 2 -exit $(TME_ROOT)/scripts/measure/$(2).tcl 2>&1 | tee $(MEASURE_BUILD)/$(4).log | grep -E '^(PASS|FAIL|Error)')

# MEASUREMENTS
# Every target fails with its own check, so make -k measure runs them all.
# MEASURE_STAGE=3_2_place measures the placed databases.
.PHONY: measure measure-channels measure-sram-slack measure-ir-share

define measure_level
.PHONY: measure-utilization-$(1) measure-slvt-$(1)
measure: measure-utilization-$(1) measure-slvt-$(1)
measure-utilization-$(1):
	cd $(TME_ROOT) && mkdir -p $(MEASURE_BUILD) && $(call measure,$(1),utilization,$(call measure_db,$(1)),utilization-$(1))
measure-slvt-$(1):
	cd $(TME_ROOT) && mkdir -p $(MEASURE_BUILD) && $(call measure,$(1),slvt,$(call measure_db,$(1)),slvt-$(1))
endef

$(foreach level,tme_bank tme_arbiter tme_top,$(eval $(call measure_level,$(level))))

measure: measure-channels measure-sram-slack measure-ir-share

measure-channels:
	cd $(TME_ROOT) && mkdir -p $(MEASURE_BUILD) && $(call measure,tme_top,channels,$(call measure_db,tme_top),channels)

measure-sram-slack:
	cd $(TME_ROOT) && mkdir -p $(MEASURE_BUILD) && $(call measure,tme_bank,sram_slack,$(call measure_db,tme_bank),sram-slack,$(if $(MEASURE_SPEF),TME_SPEF=$(MEASURE_SPEF)))

measure-ir-share:
	@mkdir -p $(MEASURE_BUILD)
	cd $(TME_ROOT) && set -o pipefail && tclsh scripts/measure/ir_share.tcl | tee $(MEASURE_BUILD)/ir-share.log

# BAD INPUTS
# Each check must fail on its bad input with its own FAIL line. The spoiled
# databases are copies of the measured ones.
MEASURE_BAD := $(MEASURE_BUILD)/bad

define measure_spoil
	@mkdir -p $(MEASURE_BAD)
	cd $(TME_ROOT) && TME_ROOT=$(TME_ROOT) TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_MEASURED=$(call measure_db,$(1)) \
	  TME_SPOIL=$(2) TME_SPOILED=$(MEASURE_BAD)/$(1)_$(2).odb $(OPENROAD) -threads 2 -exit $(TME_ROOT)/scripts/measure/spoil.tcl > $(MEASURE_BAD)/spoil_$(2).log 2>&1
endef

.PHONY: measure-fails measure-fails-utilization measure-fails-slvt measure-fails-channels measure-fails-sram-slack measure-fails-ir-share
measure-fails: measure-fails-utilization measure-fails-slvt measure-fails-channels measure-fails-sram-slack measure-fails-ir-share

measure-fails-utilization:
	$(call measure_spoil,tme_bank,sram)
	cd $(TME_ROOT) && ! $(call measure,tme_bank,utilization,$(MEASURE_BAD)/tme_bank_sram.odb,bad/utilization)
	grep -q "^FAIL utilization tme_bank" $(MEASURE_BAD)/utilization.log
	cd $(TME_ROOT) && ! $(call measure,tme_arbiter,utilization,$(MEASURE_BAD)/missing.odb,bad/utilization_missing)
	grep -q "^FAIL utilization tme_arbiter: no database" $(MEASURE_BAD)/utilization_missing.log
	@echo "utilization rejects the bank without one SRAM and a missing database"

measure-fails-slvt:
	$(call measure_spoil,tme_arbiter,slvt)
	cd $(TME_ROOT) && ! $(call measure,tme_arbiter,slvt,$(MEASURE_BAD)/tme_arbiter_slvt.odb,bad/slvt)
	grep -q "^FAIL slvt tme_arbiter" $(MEASURE_BAD)/slvt.log
	@echo "slvt rejects the arbiter with every cell swapped to SLVT"

measure-fails-channels:
	$(call measure_spoil,tme_top,channel)
	cd $(TME_ROOT) && ! $(call measure,tme_top,channels,$(MEASURE_BAD)/tme_top_channel.odb,bad/channels)
	grep -q "^FAIL channel u_bank0 to u_bank2" $(MEASURE_BAD)/channels.log
	@echo "channels rejects the top with u_bank0 moved 6 um north"

measure-fails-sram-slack:
	@mkdir -p $(MEASURE_BAD)
	cd $(TME_ROOT) && ! $(call measure,tme_bank,sram_slack,$(call measure_db,tme_bank),bad/sram_slack,TME_SDC=$(MEASURE_CASES)/tme_bank_sram_late_clock.sdc)
	grep -q "^FAIL sram .* output" $(MEASURE_BAD)/sram_slack.log
	@echo "sram_slack rejects the bank with its SRAM clocks 700 ps late"

MEASURE_IR_CASES := $(MEASURE_CASES)/ir_share
measure-fails-ir-share:
	@mkdir -p $(MEASURE_BAD)
	cd $(TME_ROOT) && TME_IR_TOP=$(MEASURE_IR_CASES)/tme_top_within.json TME_IR_BANK=$(MEASURE_IR_CASES)/tme_bank.json \
	  TME_IR_ARBITER=$(MEASURE_IR_CASES)/tme_arbiter.json tclsh scripts/measure/ir_share.tcl > $(MEASURE_BAD)/ir_share_within.log
	cd $(TME_ROOT) && ! TME_IR_TOP=$(MEASURE_IR_CASES)/tme_top_over.json TME_IR_BANK=$(MEASURE_IR_CASES)/tme_bank.json \
	  TME_IR_ARBITER=$(MEASURE_IR_CASES)/tme_arbiter.json tclsh scripts/measure/ir_share.tcl > $(MEASURE_BAD)/ir_share_over.log
	grep -q "^FAIL ir_share VDD: top and worst partition" $(MEASURE_BAD)/ir_share_over.log
	cd $(TME_ROOT) && ! TME_IR_TOP=$(MEASURE_IR_CASES)/tme_top_within.json TME_IR_BANK=$(MEASURE_IR_CASES)/tme_bank.json \
	  TME_IR_ARBITER=$(MEASURE_IR_CASES)/tme_arbiter_error.json tclsh scripts/measure/ir_share.tcl > $(MEASURE_BAD)/ir_share_error.log
	grep -q "^FAIL ir_share tme_arbiter: the ir check could not run, drop/VSS" $(MEASURE_BAD)/ir_share_error.log
	cd $(TME_ROOT) && ! TME_IR_TOP=$(MEASURE_IR_CASES)/tme_top_within.json TME_IR_BANK=$(MEASURE_IR_CASES)/tme_bank_unparsed.json \
	  TME_IR_ARBITER=$(MEASURE_IR_CASES)/tme_arbiter.json tclsh scripts/measure/ir_share.tcl > $(MEASURE_BAD)/ir_share_unparsed.log
	grep -q "^FAIL ir_share tme_bank VDD: unreadable item" $(MEASURE_BAD)/ir_share_unparsed.log
	cd $(TME_ROOT) && ! TME_IR_TOP=$(MEASURE_BAD)/missing.json tclsh scripts/measure/ir_share.tcl > $(MEASURE_BAD)/ir_share_missing.log
	grep -q "^FAIL ir_share tme_top: no report" $(MEASURE_BAD)/ir_share_missing.log
	@echo "ir_share passes the set within its shares and rejects a top over its share, a check that could not run, an unreadable item and a missing report"

# HOLD GAP
# Hold slack at a stage against sign-off's, endpoint by endpoint, for the
# flow's hold margins. HOLD_GAP_STAGE picks the stage and HOLD_GAP_DB another
# database in its place.
HOLD_GAP_STAGE ?= 5_1_grt

define hold_gap_level
.PHONY: hold-gap-$(1)
hold-gap-$(1):
	@mkdir -p $(MEASURE_BUILD)
	cd $(TME_ROOT) && set -o pipefail && TME_ROOT=$(TME_ROOT) TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) \
	  TME_STAGE_DB=$(or $(HOLD_GAP_DB),$(FLOW_BUILD)/$(1)/$(HOLD_GAP_STAGE).odb) \
	  TME_HOLD_GAP_DIR=$(MEASURE_BUILD)/hold_gap/$(1)_$(HOLD_GAP_STAGE) \
	  $(OPENROAD) -threads 2 -exit $(TME_ROOT)/scripts/hold_gap.tcl 2>&1 | tee $(MEASURE_BUILD)/hold-gap-$(1).log
endef

$(foreach level,tme_bank tme_arbiter tme_top,$(eval $(call hold_gap_level,$(level))))
