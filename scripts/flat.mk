FLAT_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_BUILD    ?= $(FLAT_ROOT)/build/flat_h4
FLAT_FLOW     ?= $(FLAT_ROOT)/build/flow
FLAT_SIGNOFF  ?= $(FLAT_ROOT)/build/signoff
FLAT_MODES    := func shift capture mbist
FLAT_CORNERS  := SS FF
FLAT_LEVELS   := tme_top tme_bank tme_arbiter
STA           ?= sta
OPENROAD      ?= openroad

# Sign-off runs of the levels, whose layouts are timed flat and whose reports
# give each level's own slack.
FLAT_RUN_tme_top     ?= $(FLAT_SIGNOFF)/tme_top_full
FLAT_RUN_tme_bank    ?= $(FLAT_SIGNOFF)/tme_bank_full
FLAT_RUN_tme_arbiter ?= $(FLAT_SIGNOFF)/tme_arbiter_full
FLAT_REPORTS = $(foreach level,$(FLAT_LEVELS),$(level) $(FLAT_RUN_$(level))/report.json)

.PHONY: flat-timing flat-timing-place flat-timing-cts flat-timing-fails clock-levels clock-levels-fails

# LAYOUTS FROM THE FLOW
# Before the sign-off runs, each level's netlist and parasitics are written
# from a copy of its database, in the folders that a sign-off run uses. The
# top reads its partitions' views from beside its own folder, so they are
# copied too. The parasitics are the placement estimate, which leaves out the
# nets of ideal clocks, so the clocks are propagated first. ASAP7 has one RC
# set, so the fast corner reads the same file as the slow one.
define EXPORT_LAYOUT
source $$::env(TME_ROOT)/flow/common.tcl
read_stage $$::env(TME_ODB) slow $$::env(TME_TREE)
set_propagated_clock [all_clocks]
write_verilog $$::env(TME_BUILD)/layout/final.v
estimate_parasitics -placement -spef_file $$::env(TME_BUILD)/parasitics/SS.spef
endef
export EXPORT_LAYOUT

# $(1) stage, $(2) level, $(3) 1 once the tree is built
# The flow's database is copied as it stands, and again once it is newer,
# so that a check never starts the flow.
define export_rule
$(FLAT_BUILD)/$(1)/$(2)/$(1).odb: FLAT_FORCE
	@test -f $(FLAT_FLOW)/$(2)/$(1).odb || (echo "FAIL $(FLAT_FLOW)/$(2)/$(1).odb is missing, the flow has not made it"; exit 1)
	@mkdir -p $$(@D)
	@test $$@ -nt $(FLAT_FLOW)/$(2)/$(1).odb || cp $(FLAT_FLOW)/$(2)/$(1).odb $$@

$(FLAT_BUILD)/$(1)/$(2)/layout/final.v: $(FLAT_BUILD)/$(1)/$(2)/$(1).odb
	@mkdir -p $$(@D) $(FLAT_BUILD)/$(1)/$(2)/parasitics
	$(if $(filter tme_top,$(2)),for partition in tme_bank tme_arbiter; do \
	  mkdir -p $(FLAT_BUILD)/$(1)/$$$$partition && cp -r $(FLAT_FLOW)/$$$$partition/views $(FLAT_BUILD)/$(1)/$$$$partition/ || exit 1; \
	done)
	cd $(FLAT_ROOT) && echo "$$$$EXPORT_LAYOUT" | TME_ROOT=$(FLAT_ROOT) TME_LEVEL=$(2) TME_BUILD=$(FLAT_BUILD)/$(1)/$(2) \
	  TME_ODB=$(FLAT_BUILD)/$(1)/$(2)/$(1).odb TME_TREE=$(3) \
	  $(OPENROAD) -threads 2 -no_splash -exit /dev/stdin > $(FLAT_BUILD)/$(1)/$(2)/export.log 2>&1 \
	  || (tail -20 $(FLAT_BUILD)/$(1)/$(2)/export.log; exit 1)
	cp $(FLAT_BUILD)/$(1)/$(2)/parasitics/SS.spef $(FLAT_BUILD)/$(1)/$(2)/parasitics/FF.spef
endef

FLAT_FORCE:

$(foreach level,$(FLAT_LEVELS),$(eval $(call export_rule,3_2_place,$(level),0)))
$(foreach level,$(FLAT_LEVELS),$(eval $(call export_rule,4_1_cts,$(level),1)))

# FLAT SESSIONS
# One sta session for each mode and corner. A session always completes here,
# and the summary decides, so that every figure is printed before a failure.
# $(1) run, $(2) mode, $(3) corner, $(4) clocks
define flat_session
.PHONY: flat-$(1)-$(2)-$(3)
flat-$(1)-$(2)-$(3):
	@mkdir -p $(FLAT_BUILD)/$(1)/$(2)_$(3)
	@rm -f $(FLAT_BUILD)/$(1)/$(2)_$(3)/result.tcl
	-cd $(FLAT_ROOT) && TME_ROOT=$(FLAT_ROOT) TME_LEVEL=tme_top TME_BUILD=$(FLAT_BUILD)/$(1) \
	  TME_FLAT_MODE=$(2) TME_FLAT_CORNER=$(3) TME_FLAT_CLOCKS=$(4) TME_FLAT_OUT=$(FLAT_BUILD)/$(1)/$(2)_$(3) \
	  TME_FLAT_TOP=$(FLAT_FOLDER_$(1)_tme_top) TME_FLAT_BANK=$(FLAT_FOLDER_$(1)_tme_bank) \
	  TME_FLAT_ARBITER=$(FLAT_FOLDER_$(1)_tme_arbiter) \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)/$(2)_$(3)/session.log 2>&1
	@tail -1 $(FLAT_BUILD)/$(1)/$(2)_$(3)/session.log

# The same pins in the top's own layout with the partitions' Liberty views.
.PHONY: views-$(1)-$(2)-$(3)
views-$(1)-$(2)-$(3):
	@mkdir -p $(FLAT_BUILD)/$(1)/$(2)_$(3)/views
	@rm -f $(FLAT_BUILD)/$(1)/$(2)_$(3)/views/result.tcl
	-cd $(FLAT_ROOT) && TME_ROOT=$(FLAT_ROOT) TME_LEVEL=tme_top TME_BUILD=$(FLAT_BUILD)/$(1) TME_FLAT_STEP=views \
	  TME_FLAT_MODE=$(2) TME_FLAT_CORNER=$(3) TME_FLAT_OUT=$(FLAT_BUILD)/$(1)/$(2)_$(3)/views \
	  TME_FLAT_TOP=$(FLAT_FOLDER_$(1)_tme_top) TME_FLAT_FLOW=$(FLAT_FLOW) \
	  $(OPENROAD) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1)/$(2)_$(3)/views/session.log 2>&1
	@tail -1 $(FLAT_BUILD)/$(1)/$(2)_$(3)/views/session.log
endef

# $(1) run, $(2) clocks, $(3) 1 to compare with the Liberty views
define flat_run
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(1),$(mode),$(corner),$(2)))))

.PHONY: flat-sessions-$(1)
flat-sessions-$(1): $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(1)-$(mode)-$(corner) $(if $(3),views-$(1)-$(mode)-$(corner))))

.PHONY: flat-summary-$(1)
flat-summary-$(1):
	cd $(FLAT_ROOT) && TME_FLAT_STEP=summary TME_FLAT_OUT=$(FLAT_BUILD)/$(1) TME_FLAT_VIEWS=$(if $(3),1,0) \
	  TME_FLAT_MODES="$(FLAT_MODES)" TME_FLAT_CORNERS="$(FLAT_CORNERS)" TME_FLAT_REPORTS="$(FLAT_REPORTS)" \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl
endef

$(foreach level,$(FLAT_LEVELS),$(eval FLAT_FOLDER_signoff_$(level) = $(FLAT_RUN_$(level))))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_FOLDER_3_2_place_$(level) = $(FLAT_BUILD)/3_2_place/$(level)))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_FOLDER_4_1_cts_$(level) = $(FLAT_BUILD)/4_1_cts/$(level)))

$(eval $(call flat_run,signoff,propagated,1))
$(eval $(call flat_run,3_2_place,ideal))
$(eval $(call flat_run,4_1_cts,propagated))

# Sessions side by side, about 1.3 GB each.
FLAT_JOBS ?= 4
flat-timing:
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j$(FLAT_JOBS) flat-sessions-signoff
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk flat-summary-signoff

flat-timing-place: $(foreach level,$(FLAT_LEVELS),$(FLAT_BUILD)/3_2_place/$(level)/layout/final.v)
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j$(FLAT_JOBS) flat-sessions-3_2_place
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk flat-summary-3_2_place

flat-timing-cts: $(foreach level,$(FLAT_LEVELS),$(FLAT_BUILD)/4_1_cts/$(level)/layout/final.v)
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j$(FLAT_JOBS) flat-sessions-4_1_cts
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk flat-summary-4_1_cts

# BAD INPUTS
# Each session must stop on its bad input with the failure named.
FLAT_BAD := $(FLAT_BUILD)/bad
FLAT_PLACED := $(foreach level,$(FLAT_LEVELS),$(FLAT_BUILD)/3_2_place/$(level)/layout/final.v)
FLAT_BAD_SESSION = TME_ROOT=$(FLAT_ROOT) TME_LEVEL=tme_top TME_BUILD=$(FLAT_BAD) \
  TME_FLAT_MODE=func TME_FLAT_CORNER=SS TME_FLAT_CLOCKS=ideal \
  TME_FLAT_TOP=$(FLAT_BUILD)/3_2_place/tme_top TME_FLAT_ARBITER=$(FLAT_BUILD)/3_2_place/tme_arbiter

flat-timing-fails: $(FLAT_PLACED)
	rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/no_spef/layout $(FLAT_BAD)/bad_cell/layout $(FLAT_BAD)/bad_cell/parasitics
	cp $(FLAT_BUILD)/3_2_place/tme_bank/layout/final.v $(FLAT_BAD)/no_spef/layout/
	cd $(FLAT_ROOT) && ! $(FLAT_BAD_SESSION) TME_FLAT_BANK=$(FLAT_BAD)/no_spef TME_FLAT_OUT=$(FLAT_BAD)/no_spef \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BAD)/no_spef.log 2>&1
	grep "^FAIL missing inputs: .*no_spef/parasitics/SS.spef" $(FLAT_BAD)/no_spef.log
	sed '0,/ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_Q /' $(FLAT_BUILD)/3_2_place/tme_bank/layout/final.v > $(FLAT_BAD)/bad_cell/layout/final.v
	cp $(FLAT_BUILD)/3_2_place/tme_bank/parasitics/SS.spef $(FLAT_BAD)/bad_cell/parasitics/
	cd $(FLAT_ROOT) && ! $(FLAT_BAD_SESSION) TME_FLAT_BANK=$(FLAT_BAD)/bad_cell TME_FLAT_OUT=$(FLAT_BAD)/bad_cell \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BAD)/bad_cell.log 2>&1
	grep "^FAIL 4 instances without a Liberty view" $(FLAT_BAD)/bad_cell.log
	cd $(FLAT_ROOT) && ! $(FLAT_BAD_SESSION) TME_FLAT_BANK=$(FLAT_BUILD)/3_2_place/tme_bank TME_FLAT_OUT=$(FLAT_BAD)/hierarchical_pin \
	  TME_FLAT_SDC=$(FLAT_ROOT)/tests/cases/flat_hierarchical_pin.sdc \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_BAD)/hierarchical_pin.log 2>&1
	grep "^FAIL the SDC names 1 objects that are not ports or leaf pins: {pin u_arbiter/" $(FLAT_BAD)/hierarchical_pin.log
	@echo "flat_timing.tcl stops on a missing SPEF, a cell without a view and a hierarchical pin in the SDC"

# LIBERTY VIEWS AGAINST FLAT TIMING
# A copy of a finished run's results, with the Liberty-view figures of
# u_bank2's decision inputs taken out in func at SS, must fail for that group
# alone.
FLAT_GROUPS_BAD := $(FLAT_BUILD)/groups_bad
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
.PHONY: flat-groups-fails
flat-groups-fails:
	rm -rf $(FLAT_GROUPS_BAD) && mkdir -p $(FLAT_GROUPS_BAD)
	cd $(FLAT_BUILD)/signoff && cp --parents $(foreach session,$(FLAT_SESSIONS),$(session)/result.tcl \
	  $(session)/groups.tsv $(session)/views/result.tcl $(session)/views/groups.tsv) $(FLAT_GROUPS_BAD)/
	sed -i '/^u_bank2\tdec_\tin\t/d' $(FLAT_GROUPS_BAD)/func_SS/views/groups.tsv
	-cd $(FLAT_ROOT) && TME_FLAT_STEP=summary TME_FLAT_OUT=$(FLAT_GROUPS_BAD) TME_FLAT_VIEWS=1 \
	  TME_FLAT_MODES="$(FLAT_MODES)" TME_FLAT_CORNERS="$(FLAT_CORNERS)" TME_FLAT_REPORTS="$(FLAT_REPORTS)" \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_GROUPS_BAD)/summary.log 2>&1
	grep "^FAIL func SS setup u_bank2 dec_ in: no path in the Liberty-view session" $(FLAT_GROUPS_BAD)/summary.log
	grep "^FAIL func SS hold u_bank2 dec_ in: no path in the Liberty-view session" $(FLAT_GROUPS_BAD)/summary.log
	test $$(grep -c "^FAIL .*no path in" $(FLAT_GROUPS_BAD)/summary.log) -eq 2
	! grep "^FAIL .*no path in the" $(FLAT_BUILD)/signoff/summary.txt
	@echo "the summary fails the pin group left without a path, and the run it was copied from has no such failure"

# PORT BUDGETS
# Flat arrivals at every partition pin against the partitions' own SDCs. The
# table in the partitions document is renewed from the same figures, and is
# written even where a budget is missed.
BUDGET_RUN   ?= $(FLAT_BUILD)/signoff
BUDGET_NAME  ?= fourth-pass
BUDGET_CHECK  = tclsh $(FLAT_ROOT)/scripts/budget_check.tcl -run $(BUDGET_RUN) -uncharged $(CLOCK_OUT)/uncharged.tsv
.PHONY: budget-check budget-table budget-check-fails
budget-check:
	$(BUDGET_CHECK) -report $(FLAT_BUILD)/budget.txt

budget-table:
	$(BUDGET_CHECK) -report $(FLAT_BUILD)/budget.txt -table $(FLAT_ROOT)/doc/partitions.rst -name $(BUDGET_NAME)

# The same measurement with the arbiter's candidate budget cut to 150 ps
# (tests/cases/budget_cut) must fail on the candidates in func and in mbist,
# where the arbiter takes its func constraints.
BUDGET_BAD := $(FLAT_BUILD)/budget_bad
budget-check-fails:
	rm -rf $(BUDGET_BAD) && mkdir -p $(BUDGET_BAD)
	-$(BUDGET_CHECK) -report $(BUDGET_BAD)/good.txt > /dev/null
	! $(BUDGET_CHECK) -overlay $(FLAT_ROOT)/tests/cases/budget_cut -report $(BUDGET_BAD)/cut.txt > /dev/null
	grep "^FAIL func SS u_arbiter cand2_ in: late by" $(BUDGET_BAD)/cut.txt
	grep "^FAIL mbist SS u_arbiter cand2_ in: late by" $(BUDGET_BAD)/cut.txt
	! grep "^FAIL .* u_arbiter cand2_ in: late by" $(BUDGET_BAD)/good.txt
	sed -n "/^FAIL \(shift\|capture\)/p" $(BUDGET_BAD)/good.txt > $(BUDGET_BAD)/good_other.txt
	sed -n "/^FAIL \(shift\|capture\)/p" $(BUDGET_BAD)/cut.txt > $(BUDGET_BAD)/cut_other.txt
	cmp $(BUDGET_BAD)/good_other.txt $(BUDGET_BAD)/cut_other.txt
	@echo "budget_check.tcl fails on a cut candidate budget"

# CLOCK LEVELS
# Each partition alone in every mode and corner, from its sign-off run's
# layout and extraction, then the pairs of levels from the flat sessions.
CLOCK_OUT ?= $(FLAT_BUILD)/clocks
CLOCK_FLAT ?= $(FLAT_BUILD)/signoff
CLOCK_MODES_tme_bank    := func shift capture mbist
CLOCK_MODES_tme_arbiter := func shift capture

# $(1) level, $(2) mode, $(3) corner
define clock_session
.PHONY: clock-$(1)-$(2)-$(3)
clock-$(1)-$(2)-$(3):
	@mkdir -p $(CLOCK_OUT)
	-cd $(FLAT_ROOT) && TME_ROOT=$(FLAT_ROOT) TME_LEVEL=$(1) TME_BUILD=$(CLOCK_OUT) TME_CLOCK_STEP=level \
	  TME_CLOCK_MODE=$(2) TME_CLOCK_CORNER=$(3) TME_CLOCK_RUN=$(FLAT_RUN_$(1)) TME_CLOCK_OUT=$(CLOCK_OUT) \
	  $(OPENROAD) -threads 1 -no_splash -exit scripts/clock_levels.tcl > $(CLOCK_OUT)/$(1)_$(2)_$(3).log 2>&1
	@tail -1 $(CLOCK_OUT)/$(1)_$(2)_$(3).log
endef

$(foreach level,tme_bank tme_arbiter,$(foreach mode,$(CLOCK_MODES_$(level)),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call clock_session,$(level),$(mode),$(corner))))))

.PHONY: clock-sessions
clock-sessions: $(foreach level,tme_bank tme_arbiter,$(foreach mode,$(CLOCK_MODES_$(level)),\
  $(foreach corner,$(FLAT_CORNERS),clock-$(level)-$(mode)-$(corner))))

clock-levels:
	rm -f $(CLOCK_OUT)/*.tcl
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j$(FLAT_JOBS) clock-sessions
	cd $(FLAT_ROOT) && TME_CLOCK_STEP=flat TME_CLOCK_OUT=$(CLOCK_OUT) TME_CLOCK_FLAT=$(CLOCK_FLAT) \
	  tclsh scripts/clock_levels.tcl

# A copy of a finished run's measurements at func and SS must fail for one
# pair once the arbiter's path to u_bank1 loses 100 ps of common-path credit,
# and for the bank envelope once u_bank3's early mean comes 100 ps earlier.
CLOCK_BAD := $(FLAT_BUILD)/clocks_bad
CLOCK_BAD_RUN = cd $(FLAT_ROOT) && $(2) TME_CLOCK_STEP=flat TME_CLOCK_MODES=func TME_CLOCK_CORNERS=SS \
  TME_CLOCK_OUT=$(CLOCK_BAD)/$(1) TME_CLOCK_FLAT=$(CLOCK_BAD)/$(1) tclsh scripts/clock_levels.tcl > $(CLOCK_BAD)/$(1).log 2>&1
clock-levels-fails:
	rm -rf $(CLOCK_BAD)
	for case in good credit envelope; do \
	  mkdir -p $(CLOCK_BAD)/$$case/func_SS && cp $(CLOCK_OUT)/*_func_SS.tcl $(CLOCK_BAD)/$$case/ || exit 1; \
	done
	grep -v "^pin" $(CLOCK_FLAT)/func_SS/pins.tsv > $(CLOCK_BAD)/good/func_SS/pins.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "credit" && $$2 == "u_arbiter" && $$3 == "u_bank1" { $$4 = sprintf("%.1f", $$4 - 100) } { print }' \
	  $(CLOCK_BAD)/good/func_SS/pins.tsv > $(CLOCK_BAD)/credit/func_SS/pins.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "edges" && $$2 == "u_bank3" { $$4 = sprintf("%.1f", $$4 - 100) } { print }' \
	  $(CLOCK_BAD)/good/func_SS/pins.tsv > $(CLOCK_BAD)/envelope/func_SS/pins.tsv
	! cmp -s $(CLOCK_BAD)/good/func_SS/pins.tsv $(CLOCK_BAD)/credit/func_SS/pins.tsv
	! cmp -s $(CLOCK_BAD)/good/func_SS/pins.tsv $(CLOCK_BAD)/envelope/func_SS/pins.tsv
	-$(call CLOCK_BAD_RUN,good)
	$(call CLOCK_BAD_RUN,credit,!)
	$(call CLOCK_BAD_RUN,envelope,!)
	grep "^FAIL func SS u_arbiter-u_bank1: skew" $(CLOCK_BAD)/credit.log
	! grep "^FAIL func SS u_arbiter-u_bank1: skew" $(CLOCK_BAD)/good.log
	test $$(grep -c "^FAIL" $(CLOCK_BAD)/credit.log) -eq $$(($$(grep -c "^FAIL" $(CLOCK_BAD)/good.log) + 1))
	grep -E "^FAIL func SS banks: early means spread over [0-9]{3}\." $(CLOCK_BAD)/envelope.log
	! grep -E "^FAIL func SS banks: early means spread over [0-9]{3}\." $(CLOCK_BAD)/good.log
	@echo "clock_levels.tcl fails the pair whose credit was cut and the banks outside the envelope"

# SCAN ENABLE
# The settling of scan_en in shift in each level's own layout at SS and FF,
# with the flat figures that the shift sessions of flat timing write. Every
# SE pin must be timed from scan_en, with no negative slack on any of its
# paths.
SE_OUT := $(FLAT_BUILD)/scan_enable
SE_RESULTS := $(foreach level,$(FLAT_LEVELS),$(level)=$(SE_OUT)/$(level)) flat=$(FLAT_BUILD)/signoff/scan_enable_flat
SE_SESSION = TME_ROOT=$(FLAT_ROOT) TME_BUILD=$(SE_OUT) TME_SE_STEP=level TME_SE_VIEWS=$(FLAT_FLOW)

# $(1) level, $(2) corner, $(3) folder, $(4) run folder, $(5) SDC or empty
define scan_enable_session
.PHONY: scan-enable-$(1)-$(2)$(if $(5),-bad)
scan-enable-$(1)-$(2)$(if $(5),-bad):
	@mkdir -p $(3)
	@rm -f $(3)/$(2)_result.tcl
	-cd $(FLAT_ROOT) && $(SE_SESSION) TME_LEVEL=$(1) TME_SE_CORNER=$(2) TME_SE_OUT=$(3) TME_SE_LAYOUT=$(4) \
	  $(if $(5),TME_SE_SDC=$(5)) $(OPENROAD) -no_splash -threads 1 -exit scripts/scan_enable.tcl > $(3)/$(2).log 2>&1
	@tail -1 $(3)/$(2).log
endef
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call scan_enable_session,$(level),$(corner),$(SE_OUT)/$(level),$(FLAT_RUN_$(level))))))

.PHONY: scan-enable scan-enable-fails
scan-enable:
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j$(FLAT_JOBS) \
	  $(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),scan-enable-$(level)-$(corner)))
	cd $(FLAT_ROOT) && TME_SE_STEP=summary TME_SE_OUT=$(SE_OUT) TME_SE_RESULTS="$(SE_RESULTS)" \
	  tclsh scripts/scan_enable.tcl

# Each level's shift constraints with scan_en held at 1, as they stood before
# scan_en was timed (tests/cases/scan_en_held), must fail with scan_en's
# paths untimed.
SE_BAD := $(FLAT_BUILD)/scan_enable_bad
$(foreach level,$(FLAT_LEVELS),\
  $(eval $(call scan_enable_session,$(level),SS,$(SE_BAD)/$(level),$(FLAT_RUN_$(level)),$(FLAT_ROOT)/tests/cases/scan_en_held/$(level).sdc)))
scan-enable-fails:
	rm -rf $(SE_BAD)
	$(MAKE) --no-print-directory -f $(FLAT_ROOT)/scripts/flat.mk -j3 $(foreach level,$(FLAT_LEVELS),scan-enable-$(level)-SS-bad)
	for level in $(FLAT_LEVELS); do \
	  grep "^FAIL setup: no timed path from scan_en" $(SE_BAD)/$$level/SS.log && \
	  grep "^FAIL hold: no timed path from scan_en" $(SE_BAD)/$$level/SS.log || exit 1; \
	done
	@echo "scan_enable.tcl fails every level whose shift constraints hold scan_en"
