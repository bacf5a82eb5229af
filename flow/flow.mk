TME_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= $(TME_ROOT)/build/flow
NUM_CORES  ?= 8
OPENROAD   ?= openroad
LEVELS     := tme_bank tme_arbiter tme_top
export TME_ROOT FLOW_HOME NUM_CORES

# Threads of each level's physical stages. Results repeat exactly only at the
# same count. The partitions are built side by side on 15 cores, the top
# after them.
THREADS_tme_bank    ?= 8
THREADS_tme_arbiter ?= 7
THREADS_tme_top     ?= 12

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

# PLATFORM FILES
ASAP7      := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS  := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS   := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_tme_bank    := $(ASAP7)/lef/fakeram_256x128.lef
MACRO_LEFS_tme_arbiter :=
MACRO_LEFS_tme_top     := $(ASAP7)/lef/fakeram_256x128.lef $(FLOW_BUILD)/tme_bank/views/tme_bank.lef $(FLOW_BUILD)/tme_arbiter/views/tme_arbiter.lef
MACRO_GDS_tme_bank     :=
MACRO_GDS_tme_arbiter  :=
MACRO_GDS_tme_top      := $(FLOW_BUILD)/tme_bank/6_final.gds $(FLOW_BUILD)/tme_arbiter/6_final.gds

# SYNTHESIS
# Slang hands the partitions' local parameters to their black-box instances
# in the top, and OpenROAD's netlist reader refuses them, so they are
# dropped from the netlist.
#
# ORFS maps the whole design with one ABC script. A level whose config.mk
# lists modules in TME_DELAY_MODULES is synthesized a second time with
# ABC_AREA=1, and flow/merge_netlists.py takes those modules from that run.
# Both runs are the flow's own synthesis and differ only in ABC, which maps
# each kept module on its own, so a module of one run fits the other's
# ports. The merge still checks the ports and the module sets. Two runs were
# chosen over an own Yosys script, which would copy ORFS's synthesis steps
# and have to follow their changes.
define synth_rules
$(FLOW_BUILD)/$(1)/synth.sig: $$(TME_$(2)_RTL) $(TME_ROOT)/flow/$(1)/config.mk $(TME_ROOT)/flow/merge_netlists.py FORCE
	@mkdir -p $$(@D)
	@(cat $$(filter-out FORCE,$$^); echo "$$(TME_DONT_USE) $$(TME_$(2)_RTL)") | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/synth.sig
	@echo "$(1): synthesis"
	@$$(call ORFS,$(1)) print-TME_DELAY_MODULES print-LIB_FILES print-YOSYS_EXE > $(FLOW_BUILD)/$(1)/synth_settings.txt
	@$$(call ORFS,$(1)) clean_synth > $(FLOW_BUILD)/$(1)/1_synth.log 2>&1
	@/usr/bin/time -f "$(1) 1_synth: %e s, %M kB" -a -o $(FLOW_BUILD)/$(1)/times.txt \
	  $$(call ORFS,$(1)) $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v >> $(FLOW_BUILD)/$(1)/1_synth.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/1_synth.log; exit 1)
	@cp $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_2_yosys.v
	@cp $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_BUILD)/$(1)/1_synth_stat.txt
	@if grep -q '^TME_DELAY_MODULES: *[^ ]' $(FLOW_BUILD)/$(1)/synth_settings.txt; then \
	  echo "$(1): synthesis with ABC_AREA=1 and merge"; \
	  $$(call ORFS,$(1)) WORK_HOME=$(FLOW_BUILD)/$(1)/orfs_delay ABC_AREA=1 clean_synth > $(FLOW_BUILD)/$(1)/1_synth_delay.log 2>&1; \
	  /usr/bin/time -f "$(1) 1_synth_delay: %e s, %M kB" -a -o $(FLOW_BUILD)/$(1)/times.txt \
	    $$(call ORFS,$(1)) WORK_HOME=$(FLOW_BUILD)/$(1)/orfs_delay ABC_AREA=1 \
	    $(FLOW_BUILD)/$(1)/orfs_delay/results/asap7/$(1)/base/1_2_yosys.v >> $(FLOW_BUILD)/$(1)/1_synth_delay.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/1_synth_delay.log; exit 1; }; \
	  python3 $(TME_ROOT)/flow/merge_netlists.py --settings $(FLOW_BUILD)/$(1)/synth_settings.txt \
	    $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	    $(FLOW_BUILD)/$(1)/orfs_delay/results/asap7/$(1)/base/1_2_yosys.v \
	    $(FLOW_BUILD)/$(1)/1_2_yosys.v $(FLOW_BUILD)/$(1)/1_synth_stat.txt > $(FLOW_BUILD)/$(1)/1_synth_merge.txt \
	    || { cat $(FLOW_BUILD)/$(1)/1_synth_merge.txt; exit 1; }; \
	fi
	perl -0pe 's/\b(tme_bank|tme_arbiter) #\(.*?\)\s*(u_\w+)/$$$$1 $$$$2/gs' \
	  $(FLOW_BUILD)/$(1)/1_2_yosys.v > $$@

.PHONY: synth-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
endef

$(eval $(call synth_rules,tme_bank,BANK))
$(eval $(call synth_rules,tme_arbiter,ARBITER))
$(eval $(call synth_rules,tme_top,TOP))

# PHYSICAL STAGES
# Each stage reads the database of the one before and writes its own.
STAGE_SCRIPTS = $(TME_ROOT)/flow/common.tcl $(TME_ROOT)/flow/report.tcl $(TME_ROOT)/flow/clock_balance.tcl \
  $(TME_ROOT)/flow/scan_order.tcl \
  $(TME_ROOT)/flow/$(1)/settings.tcl $(TME_ROOT)/constraints/derates.sdc \
  $(wildcard $(TME_ROOT)/constraints/$(1)/*.sdc)

PARTITION_VIEWS = $(foreach partition,tme_bank tme_arbiter,\
  $(FLOW_BUILD)/$(partition)/views/$(partition).lef \
  $(FLOW_BUILD)/$(partition)/views/$(partition)_slow.lib \
  $(FLOW_BUILD)/$(partition)/views/$(partition)_typical.lib \
  $(FLOW_BUILD)/$(partition)/views/$(partition)_fast.lib)

FLOORPLAN_INPUTS_tme_bank    = $(FLOW_BUILD)/tme_bank/1_synth.v
FLOORPLAN_INPUTS_tme_arbiter = $(FLOW_BUILD)/tme_arbiter/1_synth.v
FLOORPLAN_INPUTS_tme_top     = $(FLOW_BUILD)/tme_top/1_synth.v $(PARTITION_VIEWS)
PDN_SCRIPT_tme_bank          = $(TME_ROOT)/flow/tme_bank/pdn.tcl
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
	  $(OPENROAD) -threads $(THREADS_$(1)) -exit $(3) > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/$(1)/$(2).log; exit 1)
endef

define level_rules
$(call stage_rule,$(1),2_1_floorplan,$(TME_ROOT)/flow/$(1)/floorplan.tcl,$(FLOORPLAN_INPUTS_$(1)))
$(call stage_rule,$(1),2_2_scan,$(TME_ROOT)/flow/scan_swap.tcl,$(FLOW_BUILD)/$(1)/2_1_floorplan.odb)
$(call stage_rule,$(1),2_3_pdn,$(PDN_SCRIPT_$(1)),$(FLOW_BUILD)/$(1)/2_2_scan.odb)
$(call stage_rule,$(1),3_1_global,$(TME_ROOT)/flow/global_place.tcl,$(FLOW_BUILD)/$(1)/2_3_pdn.odb)
$(call stage_rule,$(1),3_2_place,$(TME_ROOT)/flow/place.tcl,$(FLOW_BUILD)/$(1)/3_1_global.odb)
$(call stage_rule,$(1),3_3_stitch,$(TME_ROOT)/flow/scan_stitch.tcl,$(FLOW_BUILD)/$(1)/3_2_place.odb)
$(call stage_rule,$(1),4_1_cts,$(TME_ROOT)/flow/cts.tcl,$(FLOW_BUILD)/$(1)/3_3_stitch.odb)
$(call stage_rule,$(1),5_1_grt,$(TME_ROOT)/flow/global_route.tcl,$(FLOW_BUILD)/$(1)/4_1_cts.odb)
$(call stage_rule,$(1),5_2_route,$(TME_ROOT)/flow/detail_route.tcl,$(FLOW_BUILD)/$(1)/5_1_grt.odb)
$(call stage_rule,$(1),5_3_eco,$(TME_ROOT)/flow/eco.tcl,$(FLOW_BUILD)/$(1)/5_2_route.odb $(wildcard $(TME_ROOT)/flow/$(1)/eco_steps.tcl))
$(call stage_rule,$(1),5_4_leakage,$(TME_ROOT)/flow/leakage.tcl,$(FLOW_BUILD)/$(1)/5_3_eco.odb)
$(call stage_rule,$(1),5_5_fill,$(TME_ROOT)/flow/fill.tcl,$(FLOW_BUILD)/$(1)/5_4_leakage.odb)
$(call stage_rule,$(1),6_final,$(TME_ROOT)/flow/final.tcl,$(FLOW_BUILD)/$(1)/5_5_fill.odb)

$(FLOW_BUILD)/$(1)/%.png: $(FLOW_BUILD)/$(1)/%.odb $(TME_ROOT)/flow/image.tcl
	cd $(TME_ROOT) && QT_QPA_PLATFORM=offscreen TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_STAGE=$$* \
	  $(OPENROAD) -gui -exit $(TME_ROOT)/flow/image.tcl > $(FLOW_BUILD)/$(1)/image_$$*.log 2>&1
	test -s $$@

# GDS
# The cells' layouts come from the platform. The SRAM has none, so its cell
# stays empty, and a partition's comes from its own final GDS.
$(FLOW_BUILD)/$(1)/klayout.lyt: $(FLOW_BUILD)/$(1)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_$(1)) \
	  --reference-dir $(FLOW_BUILD)/$(1)

$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/klayout.lyt $(MACRO_GDS_$(1))
	cd $(FLOW_BUILD)/$(1) && GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "$(1) 6_final.gds: %e s, %M kB" -a -o times.txt \
	  klayout -zz -rd design_name=$(1) -rd in_def=6_final.def -rd in_files="$(CELL_GDS) $(MACRO_GDS_$(1))" \
	  -rd seal_file= -rd out_file=6_final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; exit 1)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) groute-$(1) route-$(1) eco-$(1) final-$(1) check-floorplan-$(1)
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_3_pdn.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_2_place.odb $(FLOW_BUILD)/$(1)/3_2_place.png
cts-$(1): $(FLOW_BUILD)/$(1)/4_1_cts.odb
groute-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_2_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/5_3_eco.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.gds $(FLOW_BUILD)/$(1)/6_final.png

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_2_place.odb
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_CHECKED=$$< \
	  $(OPENROAD) -exit $(TME_ROOT)/scripts/check_floorplan.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# One session for each corner, since a session with several corners gives the
# fast view the slow corner's clock-to-output.
define view_rules
$(FLOW_BUILD)/$(1)/views/$(1).lef: $(FLOW_BUILD)/$(1)/6_final.odb $(TME_ROOT)/flow/views.tcl
	@mkdir -p $$(@D)
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_VIEW=lef \
	  $(OPENROAD) -exit $(TME_ROOT)/flow/views.tcl > $(FLOW_BUILD)/$(1)/views/lef.log 2>&1

$(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/6_final.odb $(TME_ROOT)/flow/views.tcl
	@mkdir -p $$(@D)
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_VIEW=$$* \
	  $(OPENROAD) -exit $(TME_ROOT)/flow/views.tcl > $(FLOW_BUILD)/$(1)/views/$$*.log 2>&1

.PHONY: views-$(1)
views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).lef $(foreach corner,slow typical fast,$(FLOW_BUILD)/$(1)/views/$(1)_$(corner).lib)
endef

$(eval $(call view_rules,tme_bank))
$(eval $(call view_rules,tme_arbiter))
$(eval $(call view_rules,tme_top))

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

# BUMP FEED POINTS
# The top's sign-off configuration reads its supply feed points from a
# generated file, which is committed. This rewrites it from the top's grid.
.PHONY: bumps
bumps: $(FLOW_BUILD)/tme_top/2_3_pdn.odb
	cd $(TME_ROOT) && TME_LEVEL=tme_top TME_BUILD=$(FLOW_BUILD)/tme_top TME_CHECKED=$< \
	  TME_SOURCES=$(TME_ROOT)/signoff/tme_top_bumps.toml $(OPENROAD) -exit $(TME_ROOT)/scripts/bump_sources.tcl

# SCAN CHAINS
# The chain report of each level's final database, and the shift run of its
# final netlist. The top's read the partitions' final databases as well.
SCAN_INPUTS_tme_bank    = $(FLOW_BUILD)/tme_bank/6_final.odb
SCAN_INPUTS_tme_arbiter = $(FLOW_BUILD)/tme_arbiter/6_final.odb
SCAN_INPUTS_tme_top     = $(FLOW_BUILD)/tme_top/6_final.odb $(SCAN_INPUTS_tme_bank) $(SCAN_INPUTS_tme_arbiter)

define scan_rules
.PHONY: chains-$(1) shift-$(1)
chains-$(1): $(SCAN_INPUTS_$(1))
	cd $(TME_ROOT) && TME_LEVEL=$(1) TME_BUILD=$(FLOW_BUILD)/$(1) TME_CHECKED=$(FLOW_BUILD)/$(1)/6_final.odb \
	  $(OPENROAD) -threads 2 -exit $(TME_ROOT)/scripts/chain_report.tcl > $(FLOW_BUILD)/$(1)/chain_report.log 2>&1 \
	  || (grep "^FAIL" $(FLOW_BUILD)/$(1)/chain_report.log; exit 1)
	grep "^total" $(FLOW_BUILD)/$(1)/chain_report.log

shift-$(1): $(SCAN_INPUTS_$(1))
	cd $(TME_ROOT) && bash scripts/scan_shift.sh $(1) $(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final_logic.v \
	  > $(FLOW_BUILD)/$(1)/scan_shift.log 2>&1 \
	  || (grep "FAIL" $(FLOW_BUILD)/$(1)/scan_shift.log | head -20; exit 1)
	tail -1 $(FLOW_BUILD)/$(1)/scan_shift.log
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# The chain page of the test notes, written by the top's chain report from
# every level's final database. CHAIN_RUN names the run that built them.
CHAIN_RUN      ?= fourth-pass
TEST_DOC_BUILD ?= $(TME_ROOT)/build/test_doc

.PHONY: chain-table
chain-table: $(SCAN_INPUTS_tme_top)
	@mkdir -p $(TEST_DOC_BUILD)
	cd $(TME_ROOT) && TME_LEVEL=tme_top TME_BUILD=$(FLOW_BUILD)/tme_top TME_CHECKED=$(FLOW_BUILD)/tme_top/6_final.odb \
	  TME_CHAIN_TABLE=$(TME_ROOT)/doc/test_chains.rst TME_CHAIN_RUN=$(CHAIN_RUN) \
	  $(OPENROAD) -threads 2 -exit $(TME_ROOT)/scripts/chain_report.tcl > $(TEST_DOC_BUILD)/chain_table.log 2>&1 \
	  || (grep "^FAIL\|^Error" $(TEST_DOC_BUILD)/chain_table.log; exit 1)
	grep "^chain table written" $(TEST_DOC_BUILD)/chain_table.log

# The bad copies are spoiled from the final databases, whose links carry hold
# and port buffers. The chain report must fail on a copy of the final bank
# with chain 0 cut and chain 1 grown to 201 flops, and the shift run on the
# netlist of a copy with chain 0 cut. At the top, the report must fail on a
# copy in which a tck flop and a clk flop have traded chains.
.PHONY: chain-report-fails scan-shift-fails chain-report-fails-top
chain-report-fails: $(SCAN_INPUTS_tme_bank)
	cd $(TME_ROOT) && TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank TME_SPOIL="cut long" \
	  $(OPENROAD) -threads 2 -exit tests/cases/spoil_scan_chains.tcl > $(FLOW_BUILD)/tme_bank/spoil_chains.log 2>&1
	cd $(TME_ROOT) && ! TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank TME_CHECKED=$(FLOW_BUILD)/tme_bank/bad_cut_long.odb \
	  $(OPENROAD) -threads 2 -exit scripts/chain_report.tcl > $(FLOW_BUILD)/tme_bank/chain_report_bad.log 2>&1
	grep -q "^FAIL chain 0: broken" $(FLOW_BUILD)/tme_bank/chain_report_bad.log
	grep -q "^FAIL chain 1: 201 flops, over 200" $(FLOW_BUILD)/tme_bank/chain_report_bad.log
	@echo "chain_report rejects the spoiled copy"

scan-shift-fails: $(SCAN_INPUTS_tme_bank)
	cd $(TME_ROOT) && TME_LEVEL=tme_bank TME_BUILD=$(FLOW_BUILD)/tme_bank TME_SPOIL=cut \
	  $(OPENROAD) -threads 2 -exit tests/cases/spoil_scan_chains.tcl > $(FLOW_BUILD)/tme_bank/spoil_cut.log 2>&1
	cd $(TME_ROOT) && ! bash scripts/scan_shift.sh tme_bank $(FLOW_BUILD)/tme_bank/6_final.odb \
	  $(FLOW_BUILD)/tme_bank/bad_cut.odb > $(FLOW_BUILD)/tme_bank/scan_shift_bad.log 2>&1
	grep -q "^chain   0 .*FAIL$$" $(FLOW_BUILD)/tme_bank/scan_shift_bad.log
	@echo "scan_shift rejects the netlist with a cut chain"

chain-report-fails-top: $(SCAN_INPUTS_tme_top)
	cd $(TME_ROOT) && TME_LEVEL=tme_top TME_BUILD=$(FLOW_BUILD)/tme_top TME_SPOIL=mix \
	  $(OPENROAD) -threads 2 -exit tests/cases/spoil_scan_chains.tcl > $(FLOW_BUILD)/tme_top/spoil_mix.log 2>&1
	cd $(TME_ROOT) && ! TME_LEVEL=tme_top TME_BUILD=$(FLOW_BUILD)/tme_top TME_CHECKED=$(FLOW_BUILD)/tme_top/bad_mix.odb \
	  $(OPENROAD) -threads 2 -exit scripts/chain_report.tcl > $(FLOW_BUILD)/tme_top/chain_report_bad.log 2>&1
	grep -q "^FAIL chain .*: tck flops mixed with clk flops" $(FLOW_BUILD)/tme_top/chain_report_bad.log
	@echo "chain_report rejects the copy with mixed domains"

# PICTURES
# The layout picture of each level for the run records, as a small palette
# PNG written by scripts/shrink_png.py from the picture of flow/picture.tcl.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),$(FLOW_BUILD)/$(level)/6_final.odb)
	for level in $(LEVELS); do \
	  cd $(TME_ROOT) && QT_QPA_PLATFORM=offscreen TME_LEVEL=$$level TME_BUILD=$(FLOW_BUILD)/$$level \
	    $(OPENROAD) -gui -exit $(TME_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/$$level/picture.log 2>&1 || exit 1; \
	  python3 $(TME_ROOT)/scripts/shrink_png.py $(FLOW_BUILD)/$$level/6_final_picture.png $(TME_ROOT)/runs/img/$${level}_final.png || exit 1; \
	done
