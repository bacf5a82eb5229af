TME_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(TME_ROOT)/build/flow
NUM_CORES  ?= 8
OPENROAD   ?= openroad
LEVELS     := tme_bank tme_arbiter tme_top
export TME_ROOT FLOW_HOME NUM_CORES

# RTL
# The package comes first, then the level's own files and the cell wrappers.
# The top reads the partitions' files too, because synthesis keeps them as
# black boxes and needs their ports.
RTL             := $(TME_ROOT)/rtl
RTL_WRAPPERS    := $(RTL)/tme_clock_gate.sv $(RTL)/tme_clock_mux.sv $(RTL)/tme_sync.sv
TME_BANK_RTL    ?= $(RTL)/tme_pkg.sv $(sort $(wildcard $(RTL)/tme_bank*.sv $(RTL)/tme_sram*.sv)) $(RTL_WRAPPERS)
TME_ARBITER_RTL ?= $(RTL)/tme_pkg.sv $(sort $(wildcard $(RTL)/tme_arbiter*.sv)) $(RTL_WRAPPERS)
TME_TOP_RTL     ?= $(RTL)/tme_pkg.sv $(filter-out $(RTL)/tme_pkg.sv $(RTL_WRAPPERS),$(sort $(wildcard $(RTL)/*.sv))) $(RTL_WRAPPERS)
export TME_BANK_RTL TME_ARBITER_RTL TME_TOP_RTL

# The platform sets its own list, and DFFHQx4 has no scan twin, so the list is
# given on make's command line.
TME_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TME_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  DONT_USE_CELLS="$(TME_DONT_USE)" \
  NUM_CORES=$(NUM_CORES)

# A stage reruns when the content of its inputs changes. Each stage depends on
# a signature file that is rewritten only when the hash of its inputs differs.
define signature
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# Slang hands the partitions' local parameters to their black-box instances
# in the top, and OpenROAD's netlist reader refuses them, so they are
# dropped from the netlist.
define synth_rules
$(FLOW_BUILD)/$(1)/synth.sig: $$(TME_$(2)_RTL) $(TME_ROOT)/flow/$(1)/config.mk FORCE
	@mkdir -p $$(@D)
	@(cat $$(filter-out FORCE,$$^); echo "$$(TME_DONT_USE) $$(TME_$(2)_RTL)") | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/synth.sig
	@echo "$(1): synthesis"
	@$$(call ORFS,$(1)) clean_synth > $(FLOW_BUILD)/$(1)/1_synth.log 2>&1
	@/usr/bin/time -f "$(1) 1_synth: %e s, %M kB" -a -o $(FLOW_BUILD)/$(1)/times.txt \
	  $$(call ORFS,$(1)) $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v >> $(FLOW_BUILD)/$(1)/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/1_synth.log; exit 1)
	perl -0pe 's/\b(tme_bank|tme_arbiter) #\(.*?\)\s*(u_\w+)/$$$$1 $$$$2/gs' \
	  $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
endef

$(eval $(call synth_rules,tme_bank,BANK))
$(eval $(call synth_rules,tme_arbiter,ARBITER))
$(eval $(call synth_rules,tme_top,TOP))

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own.
STAGE_SCRIPTS = $(TME_ROOT)/flow/common.tcl $(TME_ROOT)/flow/report.tcl \
  $(TME_ROOT)/flow/$(1)/settings.tcl $(TME_ROOT)/constraints/derates.sdc \
  $(wildcard $(TME_ROOT)/constraints/$(1)/*.sdc)

PARTITION_VIEWS = $(foreach partition,tme_bank tme_arbiter,\
  $(FLOW_BUILD)/$(partition)/views/$(partition).lef \
  $(FLOW_BUILD)/$(partition)/views/$(partition)_slow.lib \
  $(FLOW_BUILD)/$(partition)/views/$(partition)_fast.lib)

FLOORPLAN_INPUTS_tme_bank    = $(FLOW_BUILD)/tme_bank/1_synth.v
FLOORPLAN_INPUTS_tme_arbiter = $(FLOW_BUILD)/tme_arbiter/1_synth.v
FLOORPLAN_INPUTS_tme_top     = $(FLOW_BUILD)/tme_top/1_synth.v $(PARTITION_VIEWS)
PDN_SCRIPT_tme_bank          = $(TME_ROOT)/flow/partition_pdn.tcl
PDN_SCRIPT_tme_arbiter       = $(TME_ROOT)/flow/partition_pdn.tcl
PDN_SCRIPT_tme_top           = $(TME_ROOT)/flow/tme_top/pdn.tcl

# $(1) level, $(2) stage, $(3) script, $(4) inputs
define stage_rule
$(FLOW_BUILD)/$(1)/$(2).sig: $(4) $(3) $(call STAGE_SCRIPTS,$(1)) FORCE
	$$(signature)

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sig
	@echo "$(1): $(2)"
	@cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) \
	  /usr/bin/time -f "$(1) $(2): %e s, %M kB" -a -o $(FLOW_BUILD)/$(1)/times.txt \
	  $(OPENROAD) -threads $(NUM_CORES) -exit $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
endef

define level_rules
$(call stage_rule,$(1),2_1_floorplan,$(TME_ROOT)/flow/$(1)/floorplan.tcl,$(FLOORPLAN_INPUTS_$(1)))
$(call stage_rule,$(1),2_2_scan,$(TME_ROOT)/flow/scan_swap.tcl,$(FLOW_BUILD)/$(1)/2_1_floorplan.odb)
$(call stage_rule,$(1),2_3_pdn,$(PDN_SCRIPT_$(1)),$(FLOW_BUILD)/$(1)/2_2_scan.odb)
$(call stage_rule,$(1),3_1_global,$(TME_ROOT)/flow/global_place.tcl,$(FLOW_BUILD)/$(1)/2_3_pdn.odb)
$(call stage_rule,$(1),3_2_place,$(TME_ROOT)/flow/place.tcl,$(FLOW_BUILD)/$(1)/3_1_global.odb)

$(FLOW_BUILD)/$(1)/3_2_place.png: $(FLOW_BUILD)/$(1)/3_2_place.odb $(TME_ROOT)/flow/image.tcl
	cd $(TME_ROOT) && QT_QPA_PLATFORM=offscreen TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_STAGE=3_2_place \
	  $(OPENROAD) -gui -exit $(TME_ROOT)/flow/image.tcl > $(FLOW_BUILD)/$(1)/image.log 2>&1
	test -s $$@

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_3_pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_2_place.odb $(FLOW_BUILD)/$(1)/3_2_place.png

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_2_place.odb
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_CHECKED=$$< \
	  $(OPENROAD) -exit $(TME_ROOT)/scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# One session for each corner, since a session with several corners gives the
# fast view the slow corner's clock-to-output.
define view_rules
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/3_2_place.odb $(TME_ROOT)/flow/views.tcl
	@mkdir -p $$(@D)
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_VIEW=lef \
	  $(OPENROAD) -exit $(TME_ROOT)/flow/views.tcl > $(FLOW_BUILD)/$(1)/views/lef.log 2>&1

$(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/3_2_place.odb $(TME_ROOT)/flow/views.tcl
	@mkdir -p $$(@D)
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_VIEW=$$* \
	  $(OPENROAD) -exit $(TME_ROOT)/flow/views.tcl > $(FLOW_BUILD)/$(1)/views/$$*.log 2>&1

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1)_slow.lib $(FLOW_BUILD)/$(1)/views/$(1)_fast.lib
endef

$(eval $(call view_rules,tme_bank))
$(eval $(call view_rules,tme_arbiter))

# CONTINUOUS INTEGRATION
# The bank goes through global placement. The checks fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or a supply
# pin on no net.
.PHONY: ci-flow
ci-flow: $(FLOW_BUILD)/tme_bank/3_1_global.odb
	cd $(TME_ROOT) && for mode in shift capture mbist func; do \
	  TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank TME_CHECKED=$< TME_MODE=$$mode \
	    $(OPENROAD) -exit $(TME_ROOT)/flow/ci_checks.tcl || exit 1; \
	done

# The floorplan check must fail on a copy of the placed bank with one SRAM
# turned and one pin moved to the wrong edge.
.PHONY: check-floorplan-fails
check-floorplan-fails: $(FLOW_BUILD)/tme_bank/3_2_place.odb
	cd $(TME_ROOT) && TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank \
	  $(OPENROAD) -exit $(TME_ROOT)/flow/spoil_floorplan.tcl > $(FLOW_BUILD)/tme_bank/check_bad.log 2>&1
	cd $(TME_ROOT) && ! TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank TME_CHECKED=$(FLOW_BUILD)/tme_bank/bad.odb \
	  $(OPENROAD) -exit $(TME_ROOT)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/tme_bank/check_bad_result.log 2>&1
	grep -q "^FAIL macro orientation" $(FLOW_BUILD)/tme_bank/check_bad_result.log
	grep -q "^FAIL pin side" $(FLOW_BUILD)/tme_bank/check_bad_result.log
	@echo "check_floorplan rejects the bad copy"
