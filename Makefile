SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build

# KIT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Synthesis maps to the slow corner. RVT is the base flavour, LVT and SLVT serve
# the late paths, and SLVT is held to 25% of the cells by make slvt.
VTS := RVT LVT SLVT
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
KIT_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
KIT_RC := $(PLATFORM_DIR)/setRC.tcl

# DFFHQx4 has no scan twin. Scan flops are swapped in by the layout scripts, and
# clock gates come only from the RTL's own wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# RTL
SLICE_RTL := rtl/afd_pkg.sv rtl/afd_sram_128x64.sv rtl/afd_sram_64x64.sv \
	$(sort $(wildcard rtl/afd_slice*.sv)) rtl/afd_sketch_row.sv
TOP_PACKAGES := rtl/afd_pkg.sv $(filter-out rtl/afd_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/*.sv)))

# CONSTRAINTS
SLICE_SDC_DRIVE := constraints/afd_slice_drive.sdc
SLICE_SDC_FUNC := constraints/afd_slice_func.sdc
SLICE_SDC_SHIFT := constraints/afd_slice_shift.sdc
TOP_SDC_DRIVE := constraints/afd_top_drive.sdc
TOP_SDC_FUNC := constraints/afd_top_func.sdc
TOP_SDC_SHIFT := constraints/afd_top_shift.sdc

# SYNTHESIS OUTPUTS
SLICE_SYNTH := $(BUILD)/afd_slice/synth
SLICE_NETLIST := $(SLICE_SYNTH)/afd_slice.v
SLICE_STAGES := $(SLICE_SYNTH)/stages
TOP_SYNTH := $(BUILD)/afd_top/synth
TOP_NETLIST := $(TOP_SYNTH)/afd_top.v
TOP_STAGES := $(TOP_SYNTH)/stages

# TOOLS
include $(sort $(wildcard tools/*.mk))

# LAYOUT HOOKS
# The layout include may set these before this point. The top takes the placed
# slice's Liberty view in place of a black box once SLICE_LIBERTY names one.
SLICE_PLACED_DEF ?= $(BUILD)/afd_slice/place/afd_slice.def
SLICE_PLACED_NETLIST ?= $(BUILD)/afd_slice/place/afd_slice.v
SLICE_GDS ?= $(BUILD)/afd_slice/final/afd_slice.gds
TOP_GDS ?= $(BUILD)/afd_top/final/afd_top.gds
SLICE_LIBERTY ?=

# GDS
# The kit's cell layouts are merged into each level's routed DEF, and the
# slice's GDS into the top's. The register files have no layout of their own.
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge_gds = klayout -zz -rd layout_def=$(1) -rd lefs="$(KIT_LEFS) $(3)" -rd cells="$(KIT_GDS) $(4)" \
	-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='fakeregfile_.*' -rd out=$(2) \
	-r scripts/merge_gds.py > $(2:.gds=_gds.log) 2>&1 || { tail -5 $(2:.gds=_gds.log); exit 1; }

.PHONY: gds

gds: $(SLICE_GDS) $(TOP_GDS)

$(SLICE_GDS): $(SLICE_ROUTED_DEF) scripts/merge_gds.py
	@echo "GDS of afd_slice, log in $(@:.gds=_gds.log)"
	@$(call merge_gds,$<,$@,,)

$(TOP_GDS): $(TOP_ROUTED_DEF) $(SLICE_GDS) $(SLICE_LEF) scripts/merge_gds.py
	@echo "GDS of afd_top, log in $(@:.gds=_gds.log)"
	@$(call merge_gds,$<,$@,$(SLICE_LEF),$(SLICE_GDS))

# STAMPS
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the content of the
# inputs or the settings change, so that a stage never reruns on dates alone.
# The new copy is named by the shell's process, because the steps of make
# signoff can stamp the same file at once.
stamp = mkdir -p $(dir $(1)) && { sha256sum $(2) && printf '%s\n' '$(3)'; } > $(1).$$$$.new && \
	if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi

SYNTH_SETTINGS := $(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS) $(KIT_LEFS) $(DONT_USE) $(SYNTH_AIM)

.PHONY: all synth-slice synth-top equiv-slice equiv-slice-placed equiv-top slvt slvt-test \
	bench early early-slice early-top ci signoff tools-check FORCE

all: synth-slice synth-top

# SLICE SYNTHESIS
synth-slice: $(SLICE_NETLIST)

$(SLICE_SYNTH)/inputs.sha256: $(SLICE_RTL) $(SLICE_SDC_DRIVE) $(SLICE_SDC_FUNC) $(SYNTH_FILES) FORCE
	@$(call stamp,$@,$(SLICE_RTL) $(SLICE_SDC_DRIVE) $(SLICE_SDC_FUNC) $(SYNTH_FILES),$(SYNTH_SETTINGS))

$(SLICE_NETLIST): $(SLICE_SYNTH)/inputs.sha256
	@echo "synthesis of afd_slice, log in $(SLICE_SYNTH)/synth.log"
	@rm -rf $@ $(SLICE_STAGES)
	@$(call synthesize,afd_slice,$(SLICE_SYNTH),$(SLICE_RTL),$(SLICE_SDC_DRIVE) $(SLICE_SDC_FUNC),,,rst_n)
	@grep -E 'FLOW-040' $(SLICE_SYNTH)/synth.log

# TOP SYNTHESIS
synth-top: $(TOP_NETLIST)

TOP_BLACKBOXES := $(if $(SLICE_LIBERTY),,afd_slice)

$(TOP_SYNTH)/inputs.sha256: $(TOP_RTL) $(TOP_SDC_DRIVE) $(TOP_SDC_FUNC) $(SYNTH_FILES) $(SLICE_LIBERTY) FORCE
	@$(call stamp,$@,$(TOP_RTL) $(TOP_SDC_DRIVE) $(TOP_SDC_FUNC) $(SYNTH_FILES) $(SLICE_LIBERTY),$(SYNTH_SETTINGS) $(TOP_BLACKBOXES))

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	@echo "synthesis of afd_top, log in $(TOP_SYNTH)/synth.log"
	@rm -rf $@ $(TOP_STAGES)
	@$(call synthesize,afd_top,$(TOP_SYNTH),$(TOP_RTL),$(TOP_SDC_DRIVE) $(TOP_SDC_FUNC),$(TOP_BLACKBOXES),$(SLICE_LIBERTY),rst_n hresetn)
	@grep -E 'FLOW-040' $(TOP_SYNTH)/synth.log

# EQUIVALENCE
# equiv-slice proves the synthesized slice. Another netlist of the slice is
# proved with SLICE_EQ_NETLIST=FILE, and one with stitched chains also needs
# SLICE_EQ_REMOVE=scan_out.
EQUIV_DIR := $(BUILD)/equiv
SLICE_EQ_NETLIST ?= $(SLICE_NETLIST)
SLICE_EQ_REMOVE ?=
SLICE_EQ_WORK := $(EQUIV_DIR)/afd_slice_$(notdir $(patsubst %/,%,$(dir $(SLICE_EQ_NETLIST))))

equiv-slice: $(SLICE_EQ_WORK).pass

equiv-slice-placed:
	$(MAKE) equiv-slice SLICE_EQ_NETLIST=$(SLICE_PLACED_NETLIST) SLICE_EQ_REMOVE=scan_out

$(SLICE_EQ_WORK).sha256: $(SLICE_EQ_NETLIST) $(SLICE_NETLIST) FORCE
	@$(call stamp,$@,$(SLICE_EQ_NETLIST) $(SLICE_NETLIST) $(SLICE_RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SLICE_EQ_REMOVE))

$(SLICE_EQ_WORK).pass: $(SLICE_EQ_WORK).sha256
	@echo "equivalence of $(SLICE_EQ_NETLIST) with the RTL, log in $(SLICE_EQ_WORK).log"
	@rm -f $@
	@$(call prove,afd_slice,$(SLICE_EQ_NETLIST),$(SLICE_STAGES),$(SLICE_RTL),$(SLICE_EQ_WORK),clk,scan_en 0 test_mode 0,$(SLICE_EQ_REMOVE),)
	@grep -h 'Verdict' $(SLICE_EQ_WORK).log | cut -c1-160
	@touch $@

TOP_EQ_WORK := $(EQUIV_DIR)/afd_top_synth

equiv-top: $(TOP_EQ_WORK).pass

$(TOP_EQ_WORK).sha256: $(TOP_NETLIST) FORCE
	@$(call stamp,$@,$(TOP_NETLIST) $(TOP_RTL) $(EQUIV_FILES),$(EQUIV_VERSION))

$(TOP_EQ_WORK).pass: $(TOP_EQ_WORK).sha256
	@echo "equivalence of $(TOP_NETLIST) with the RTL, log in $(TOP_EQ_WORK).log"
	@rm -f $@
	@$(call prove,afd_top,$(TOP_NETLIST),$(TOP_STAGES),$(TOP_RTL),$(TOP_EQ_WORK),clk hclk,scan_en 0 test_mode 0,,$(TOP_BLACKBOXES))
	@grep -h 'Verdict' $(TOP_EQ_WORK).log | cut -c1-160
	@touch $@

# SLVT SHARE
SLVT_OVER_LIMIT := $(BUILD)/slvt/over_limit.v

slvt: $(SLICE_NETLIST) $(TOP_NETLIST) slvt-test
	tclsh scripts/slvt_share.tcl $(SLICE_NETLIST) $(TOP_NETLIST) $(wildcard $(SLICE_PLACED_DEF) $(TOP_PLACED_DEF))

# A netlist with half its cells in SLVT must be refused.
slvt-test: $(SLVT_OVER_LIMIT)
	@if tclsh scripts/slvt_share.tcl $< > $<.txt; then cat $<.txt; echo "slvt_share passed $<"; exit 1; fi
	@cat $<.txt
	@grep -q 'over the 25.0% limit' $<.txt
	@echo "slvt_share refused $<, as it should"

$(SLVT_OVER_LIMIT):
	@mkdir -p $(@D)
	@printf '%s\n' 'module over_limit (a, y);' '  input a;' '  output y;' '  wire n1, n2, n3;' \
		'  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));' '  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));' \
		'  INVx1_ASAP7_75t_R u3 (.A(n2), .Y(n3));' '  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(y));' \
		'endmodule' > $@

# CHECKS OF THE ROUTED LEVELS
include scripts/checks.mk
include scripts/spares.mk

# ROUTED NETLISTS
SLICE_FINAL_NETLIST := $(BUILD)/afd_slice/final/afd_slice.v
TOP_FINAL_NETLIST := $(BUILD)/afd_top/final/afd_top.v

# START DATABASES OF THE METAL FIX
include scripts/start.mk

# TIMING ECO
include eco/eco.mk

# METAL FIX
include eco/fix.mk

# VIEWS OF THE TOP
include scripts/top_views.mk

# HAND-OFF VIEWS
include scripts/handoff.mk

# TEST ROUND OF THE ECO FLOW
include tests/eco_round/eco_round.mk

# MUTANTS OF THE CONTROL CLASS
include tests/control_class/control_class.mk

# STALE COMMIT REQUEST AFTER A CORE RESET
include tests/commit_armed/commit_armed.mk

# SIGN-OFF
# SIGNOFF_DIR may name another folder of configurations, for a trial of a change
# to them outside the checkout.
SIGNOFF_DIR ?= signoff

bench:
	signoff run $(SIGNOFF_DIR)/afd_slice.toml --only lock,design,bench,mutants,coverage
	signoff run $(SIGNOFF_DIR)/afd_top.toml --only lock,design,bench,mutants,coverage

early: early-slice early-top

early-slice: $(SLICE_PLACED_DEF)
	signoff run $(SIGNOFF_DIR)/afd_slice.toml --early $(SLICE_PLACED_DEF)

early-top: $(TOP_PLACED_DEF)
	signoff run $(SIGNOFF_DIR)/afd_top.toml --early $(TOP_PLACED_DEF)

# The continuous-integration run: bench with mutants and coverage, the control
# class mutants, the slice through placement and the proof of its netlist, the
# early checks of both levels (the top's placement reads the views of release
# 2.0's slice with the metal fix), the floorplan, SLVT, reset, scan and spare
# checks, and the runs that show those checks and the patch check refusing bad
# inputs. The spare check on a placed slice reads the placement that ships,
# release 2.0's; on the current RTL's placement it fails the share (see the
# README's open items).
ci:
	$(MAKE) bench
	$(MAKE) control-class commit-armed commit-armed-bad
	$(MAKE) $(SLICE_PLACED_DEF) $(SLICE_PLACED_NETLIST)
	$(MAKE) equiv-slice-placed
	$(MAKE) early-slice
	$(MAKE) early-top
	$(MAKE) check-floorplan check-floorplan-bad check-flow-bad slvt
	$(MAKE) reset-x reset-x-bad scan-shift-slice scan-shift-bad
	$(MAKE) fix-patch-bad
	$(MAKE) check-spares-placed SLICE_PLACED_DEF=$(START_SLICE_PLACED_DEF)
	$(MAKE) check-spares-bad SPARES_BAD_DEF=$(SLICE_PLACED_DEF)

# Every database of both levels to GDS and views first, with both levels'
# synthesis and the patches that the sign-off compares. Then each sign-off
# run and each check of make signoff is a step of its own, and steps run side
# by side where their inputs allow: a revision's round 0 reads the parasitics
# of its base's sign-off, and a top's levels check reads its slice's run. A
# step that fails is recorded and the others still run. The target fails if
# any step failed.
SIGNOFF_CORES ?= 4
SIGNOFF_JOBS ?= 3
# --release for the release run, which also fails on an open item.
SIGNOFF_FLAGS ?=
STEPS := $(BUILD)/signoff_steps

# $(call signoff_step,NAME,COMMANDS)
signoff_step = mkdir -p $(STEPS) && rm -f $(STEPS)/$(1).log $(STEPS)/$(1).verdict && \
	echo "step $(1) starts, log in $(STEPS)/$(1).log" && \
	if ( $(2) ) > $(STEPS)/$(1).log 2>&1; then echo pass > $(STEPS)/$(1).verdict; else echo fail > $(STEPS)/$(1).verdict; fi && \
	echo "step $(1): $$(cat $(STEPS)/$(1).verdict)"
signoff_run = signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) $(SIGNOFF_DIR)/$(1).toml

routed_simulations = $(MAKE) scan-shift-slice scan-shift-top reset-x-placed SLICE_PLACED_NETLIST=$(SLICE_FINAL_NETLIST) \
	TOP_PLACED_NETLIST=$(TOP_FINAL_NETLIST) SCAN_SHIFT=$(BUILD)/scan_shift_routed RESET_X=$(BUILD)/reset_x_routed \
	SLICE_SCAN_ORDER=$(START_SLICE_SCAN_ORDER) \
	-o $(SLICE_FINAL_NETLIST) -o $(TOP_FINAL_NETLIST)

# The sign-off runs come first in the list, so that the three slices and then
# the tops take the jobs while the shorter checks wait.
SIGNOFF_STEPS := base-slice 950-slice eco-slice base-top 950-database 950-top eco-database eco-top \
	fix base-flat base-routed base-simulations \
	950-flat 950-routed 950-simulations 950-frozen 950-equiv 950-reports \
	eco-flat eco-routed eco-simulations eco-frozen eco-equiv eco-reports \
	top-views eco-round-test

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))

step-base-slice:
	@$(call signoff_step,base-slice,$(call signoff_run,afd_slice))
step-base-top: step-base-slice
	@$(call signoff_step,base-top,$(call signoff_run,afd_top))
step-base-flat: step-base-top
	@$(call signoff_step,base-flat,$(MAKE) flat-timing)
step-base-routed: step-base-top
	@$(call signoff_step,base-routed,$(MAKE) check-routed check-spares check-spares-bad)
step-base-simulations:
	@$(call signoff_step,base-simulations,$(routed_simulations))
step-fix:
	@$(call signoff_step,fix,$(MAKE) fix fix-patch-bad)

# $(call revision_steps,STEP,SUFFIX,SLICE_SIGNOFF,TOP_SIGNOFF,BAD_INPUT_TARGETS)
define revision_steps
step-$(1)-slice:
	@$$(call signoff_step,$(1)-slice,$$(MAKE) eco-slice$(2) && $$(call signoff_run,$(3)))
step-$(1)-database: step-$(1)-slice
	@$$(call signoff_step,$(1)-database,$$(MAKE) eco-top$(2))
step-$(1)-reports: step-base-top step-$(1)-database
	@$$(call signoff_step,$(1)-reports,$$(MAKE) eco-reports$(2))
step-$(1)-top: step-$(1)-database
	@$$(call signoff_step,$(1)-top,$$(call signoff_run,$(4)))
step-$(1)-flat: step-$(1)-top
	@$$(call signoff_step,$(1)-flat,$$(MAKE) flat-timing-eco$(2))
step-$(1)-routed: step-$(1)-top
	@$$(call signoff_step,$(1)-routed,$$(MAKE) check-routed-eco$(2) check-spares-eco$(2))
step-$(1)-simulations: step-$(1)-top
	@$$(call signoff_step,$(1)-simulations,$$(MAKE) routed-simulations-eco$(2))
step-$(1)-frozen: step-$(1)-top
	@$$(call signoff_step,$(1)-frozen,$$(MAKE) check-frozen$(2) $(5))
step-$(1)-equiv: step-$(1)-top
	@$$(call signoff_step,$(1)-equiv,$$(MAKE) equiv-eco$(2) $(6))
endef
$(eval $(call revision_steps,950,-950,afd_slice_950,afd_top_950,,))
$(eval $(call revision_steps,eco,,afd_slice_eco,afd_top_eco,check-frozen-bad,equiv-eco-bad))

# The 900 MHz revision ships on the 950 MHz databases, and the test round
# reads the 950 MHz constraints.
step-eco-database: step-950-database

# A top's sign-off run grows to 18 GB, and three side by side ran out of the
# machine's 47 GB (the 900 MHz top was killed), so the 900 MHz top waits for
# the base's.
step-eco-top: step-base-top
step-eco-round-test: step-base-slice step-950-slice
	@$(call signoff_step,eco-round-test,$(MAKE) eco-round-test eco-round-test-bad)

step-top-views: step-base-flat step-eco-flat step-950-flat
	@$(call signoff_step,top-views,$(MAKE) check-top-views check-top-views-eco check-top-views-950 check-top-views-bad)

SIGNOFF_INPUTS := $(SLICE_NETLIST) $(TOP_NETLIST) $(SLICE_GDS) $(SLICE_LEF) $(SLICE_VIEW_LIBS) $(TOP_GDS) \
	$(ECO950_SLICE_GDS) $(ECO950_SLICE_LEF) $(ECO950_SLICE_VIEW_LIBS) $(ECO_SLICE_LEF) $(ECO_SLICE_VIEW_LIBS) $(ECO950_TOP_GDS) \
	$(FIX)/base/patch.tsv $(FIX)/eco/patch.tsv

.PHONY: databases

databases: $(SIGNOFF_INPUTS)

signoff: $(SIGNOFF_INPUTS)
	@rm -rf $(STEPS)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix step-,$(SIGNOFF_STEPS))
	@failed=; for step in $(SIGNOFF_STEPS); do \
		grep -qx pass $(STEPS)/$$step.verdict 2>/dev/null || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff fails:$$failed"; exit 1; fi
	@echo "signoff: every step passed"

FORCE:

# A target that no rule in this checkout builds fails here by name.
.DEFAULT:
	@test -e $@ || { echo "make: nothing in this checkout builds $@"; exit 1; }
