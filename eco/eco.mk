# TIMING ECO REVISIONS
# Each revision starts from the base's routed databases, which stay as the
# base's scripts build them. Its constraints are the base's with its patch in
# eco/ applied to a copy, and its rounds are scripts in eco/, each run on the
# previous round's database.
EXTRACT_TOOL := openroad

# Round 0 of each level is the routed base timed with the sign-off's
# parasitics of the base.
ECO_SLICE_SPEF := $(BUILD)/signoff/afd_slice/parasitics/%c.spef
ECO_TOP_SPEF := $(BUILD)/signoff/afd_top/parasitics/%c.spef

# The top's first round starts from the same parasitics, which the sign-off's
# parasitics check extracts alone into a folder of its own, so that the round
# need not wait for the base's whole run. It reruns only when the layout, the
# slice's abstract or the configuration change.
ECO_TOP_BASE_PARASITICS := $(BUILD)/parasitics/afd_top
ECO_TOP_START_SPEF := $(ECO_TOP_BASE_PARASITICS)/parasitics/%c.spef
ECO_SIGNOFF_VERSION = $(shell signoff --version 2>/dev/null)

$(ECO_TOP_BASE_PARASITICS).sha256: $(TOP_ROUTED_DEF) $(SLICE_LEF) FORCE
	@$(call stamp,$@,$(TOP_ROUTED_DEF) $(SLICE_LEF) signoff/afd_top.toml signoff/afd_top.limits.toml signoff/afd_top_common.toml design.json $(PLATFORM_DIR)/rcx_patterns.rules,$(ECO_SIGNOFF_VERSION))

$(foreach corner,SS TT FF,$(ECO_TOP_BASE_PARASITICS)/parasitics/$(corner).spef) &: $(ECO_TOP_BASE_PARASITICS).sha256
	@echo "sign-off parasitics of afd_top, log in $(ECO_TOP_BASE_PARASITICS).log"
	@signoff run -j $(SIGNOFF_CORES) signoff/afd_top.toml --only parasitics --out $(ECO_TOP_BASE_PARASITICS) > $(ECO_TOP_BASE_PARASITICS).log 2>&1 \
		|| { tail -5 $(ECO_TOP_BASE_PARASITICS).log; exit 1; }
	@tail -1 $(ECO_TOP_BASE_PARASITICS).log
	@ls $(foreach corner,SS TT FF,$(ECO_TOP_BASE_PARASITICS)/parasitics/$(corner).spef) > /dev/null
ECO_REPORT_FILES := eco/timing.tcl eco/classes.tcl eco/summary.tcl
ECO_ROUND_FILES := eco/round.tcl eco/classes.tcl $(PNR_FILES)

# TIMING REPORTS
# $(call eco_report,LEVEL,FOLDER,NETLIST,SPEF,SDC_FUNC,SDC_SHIFT,ENVIRONMENT,TARGET)
# times a database in each mode at SS and FF, one session each, with the
# parasitics given, and sums up the classes.
ECO_REPORT_RUNS := func_SS func_FF shift_SS shift_FF

eco_report = mkdir -p $(2) && \
	for run in $(ECO_REPORT_RUNS); do \
		mode=$${run%_*}; corner=$${run\#*_}; \
		if [ $$mode = func ]; then sdc="$(5)"; else sdc="$(6)"; fi; \
		env FLOW_HOME=$(FLOW_HOME) ECO_DESIGN=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_REPORTS=$(2) \
			ECO_NETLIST=$(3) ECO_SPEF=$(4) ECO_SDC="$$sdc" $(7) \
			$(TIMING_TOOL) -no_init -exit eco/timing.tcl > $(2)/$$run.log 2>&1 \
			|| { tail -3 $(2)/$$run.log; exit 1; }; \
	done && \
	tclsh eco/summary.tcl $(1) $(notdir $(2)) $(2) "$(8)" | tee $(2)/summary.txt

# A file is copied only when its content differs, so that a run reading it
# is never cut short.
copy_changed = cmp -s $(1) $(2) || { cp $(1) $(2).new && mv $(2).new $(2); }

# $(call eco_round,SCRIPT,START,START_SPEF,SDC,FOLDER,ENVIRONMENT) runs one
# round on the database in START and saves it under FOLDER/final.
eco_round = mkdir -p $(5) && echo "$(notdir $(1:.tcl=)), log in $(5)/round.log" && \
	env FLOW_HOME=$(FLOW_HOME) ECO_START=$(2) ECO_START_SPEF=$(3) ECO_SDC="$(4)" ECO_RESULTS=$(5) $(6) \
	$(PNR_TOOL) -exit $(1) > $(5)/round.log 2>&1 || { grep -E '^Error|ERROR' $(5)/round.log | tail -5; exit 1; }

# The router's own extraction reads up to 7 ps more setup slack loss than the
# sign-off's on the slice, so rounds are extracted as the sign-off does.
eco_extract = env FLOW_HOME=$(FLOW_HOME) ECO_DEF=$(1) ECO_SPEF=$(2) ECO_LEFS="$(3)" \
	$(EXTRACT_TOOL) -exit scripts/extract.tcl > $(2:.spef=_extract.log) 2>&1 || { tail -3 $(2:.spef=_extract.log); exit 1; }

# ROUND RULES
# $(call eco_round_rules,PREFIX,LEVEL,ROUND,SCRIPT,SDC_FUNC,ENVIRONMENT,LEFS,GDS_CELLS,REPORT_ENVIRONMENT,TARGET)
# declares one round of a level: the round script on the last database, the
# extraction, the reports by class and the GDS. The round then becomes the
# level's last.
define eco_round_rules
$(1)_$(2)_$(3)_START := $$($(1)_$(2)_LAST)
$(1)_$(2)_$(3)_START_SPEF := $$($(1)_$(2)_LAST_SPEF)

$$($(1))/$(2)/$(3)/inputs.sha256: $$($(1)_$(2)_LAST)/$(2).odb $$(subst %c,SS,$$($(1)_$(2)_LAST_SPEF)) $(4) $(5) $(ECO_ROUND_FILES) $(7) FORCE
	@$$(call stamp,$$@,$$($(1)_$(2)_$(3)_START)/$(2).odb $$(subst %c,SS,$$($(1)_$(2)_$(3)_START_SPEF)) $$(subst %c,FF,$$($(1)_$(2)_$(3)_START_SPEF)) $(4) $(5) $(ECO_ROUND_FILES) $(7),$(PNR_SETTINGS) $(6))

$$($(1))/$(2)/$(3)/final/$(2).odb $$($(1))/$(2)/$(3)/final/$(2).def $$($(1))/$(2)/$(3)/final/$(2).v $$($(1))/$(2)/$(3)/changes.tsv &: $$($(1))/$(2)/$(3)/inputs.sha256
	@$$(call eco_round,$(4),$$($(1)_$(2)_$(3)_START),$$($(1)_$(2)_$(3)_START_SPEF),$(5),$$($(1))/$(2)/$(3),$(6))

$$($(1))/$(2)/$(3)/final/$(2).spef: $$($(1))/$(2)/$(3)/final/$(2).def scripts/extract.tcl
	@$$(call eco_extract,$$<,$$@,$(7))

$$($(1))/$(2)/$(3)/summary.txt: $$($(1))/$(2)/$(3)/final/$(2).v $$($(1))/$(2)/$(3)/final/$(2).spef $(ECO_REPORT_FILES)
	@echo "reports of $(2) $(3), in $$(@D)"
	@$$(call eco_report,$(2),$$(@D),$$<,$$(@D)/final/$(2).spef,$(5),$$($(2)_SHIFT_SDC),$(9),$(10))

$$($(1))/$(2)/$(3)/final/$(2).gds: $$($(1))/$(2)/$(3)/final/$(2).def scripts/merge_gds.py $(7) $(8)
	@echo "GDS of $(2) $(3), log in $$(@:.gds=_gds.log)"
	@$$(call merge_gds,$$<,$$@,$(7),$(8))

$(1)_$(2)_LAST := $$($(1))/$(2)/$(3)/final
$(1)_$(2)_LAST_SPEF := $$($(1))/$(2)/$(3)/final/$(2).spef
$(1)_$(2)_ROUND_OUTPUTS += $$($(1))/$(2)/$(3)/summary.txt $$($(1))/$(2)/$(3)/final/$(2).gds
endef

# SHARED ROUNDS
# $(call eco_shared_round_rules,PREFIX,LEVEL,ROUND,SHARED,SDC_FUNC,REPORT_ENVIRONMENT,TARGET)
# times a round of the revision SHARED with the constraints of PREFIX.
define eco_shared_round_rules
$$($(1))/$(2)/$(3)/summary.txt: $$($(4))/$(2)/$(3)/final/$(2).v $$($(4))/$(2)/$(3)/final/$(2).spef $(5) $$($(1)_SLICE_VIEW_LIBS) $(ECO_REPORT_FILES)
	@echo "reports of $(2) $(3) of $$($(4)) at $(7), in $$(@D)"
	@$$(call eco_report,$(2),$$(@D),$$<,$$($(4))/$(2)/$(3)/final/$(2).spef,$(5),$$($(2)_SHIFT_SDC),$(6),$(7))

$(1)_$(2)_ROUND_OUTPUTS += $$($(1))/$(2)/$(3)/summary.txt
endef

afd_slice_SHIFT_SDC := $(SLICE_SDC_SHIFT) $(SLICE_SDC_DRIVE)
afd_top_SHIFT_SDC := $(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE)

# REVISION RULES
# $(call eco_revision,PREFIX,FOLDER,PATCH,TARGET,KEY,SUFFIX,SLICE_SIGNOFF,TOP_SIGNOFF,SHARED)
# declares a revision: its constraints, round 0 and the rounds listed in
# PREFIX_SLICE_ROUNDS and PREFIX_TOP_ROUNDS (scripts eco/LEVEL_KEY_ROUND.tcl),
# its databases, GDS and slice views, and the checks against the base. A
# revision that names the prefix of another in SHARED takes no round of its
# own: it ships on that revision's databases, whose rounds are timed again
# with its own constraints, and only its views are its own.
define eco_revision
$(1) := $(2)
$(1)_CONSTRAINTS := $(2)/constraints
$(1)_SLICE_SDC_FUNC := $(2)/constraints/afd_slice_func.sdc
$(1)_TOP_SDC_FUNC := $(2)/constraints/afd_top_func.sdc

$(2)/constraints/inputs.sha256: $(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(3) FORCE
	@$$(call stamp,$$@,$(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(3),)

$(2)/constraints/afd_slice_func.sdc $(2)/constraints/afd_top_func.sdc &: $(2)/constraints/inputs.sha256
	@rm -rf $(2)/constraints/copy
	@mkdir -p $(2)/constraints/copy/constraints
	@cp $(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(2)/constraints/copy/constraints/
	@patch -s -d $(2)/constraints/copy -p1 < $(3)
	@cp $(2)/constraints/copy/constraints/*.sdc $(2)/constraints/
	@echo "constraints at $(4) in $(2)/constraints"

# SLICE
$(1)_SLICE_ROUND0 := $(2)/afd_slice/round0/summary.txt
$(1)_SLICE_VIEWS := $(2)/afd_slice/views
$(1)_SLICE_LEF := $(2)/afd_slice/views/afd_slice.lef
$(1)_SLICE_VIEW_LIBS := $(foreach corner,SS TT FF,$(2)/afd_slice/views/afd_slice_$(corner).lib)
$(1)_SLICE_FUNC_SDC := $(2)/constraints/afd_slice_func.sdc $(SLICE_SDC_DRIVE)

$(2)/afd_slice/round0/inputs.sha256: $(SLICE_FINAL_NETLIST) $(2)/constraints/afd_slice_func.sdc $(ECO_REPORT_FILES) FORCE
	@$$(call stamp,$$@,$(SLICE_FINAL_NETLIST) $(subst %c,SS,$(ECO_SLICE_SPEF)) $(subst %c,FF,$(ECO_SLICE_SPEF)) \
		$(2)/constraints/afd_slice_func.sdc $(SLICE_SDC_SHIFT) $(SLICE_SDC_DRIVE) $(ECO_REPORT_FILES),)

$(2)/afd_slice/round0/summary.txt: $(2)/afd_slice/round0/inputs.sha256
	@echo "round 0 of afd_slice at $(4), reports in $$(@D)"
	@$$(call eco_report,afd_slice,$$(@D),$(SLICE_FINAL_NETLIST),$(ECO_SLICE_SPEF),$$($(1)_SLICE_FUNC_SDC),$$(afd_slice_SHIFT_SDC),,$(4))

# Round 0 reads the base's sign-off, so the revision's database does not
# wait for it: eco-reports times it.
$(1)_afd_slice_ROUND_OUTPUTS :=
ifeq ($(9),)
$(1)_SLICE_RESULTS := $(2)/afd_slice
$(1)_afd_slice_LAST := $$(or $$($(1)_SLICE_DATABASE),$(SLICE_PNR)/final)
$(1)_afd_slice_LAST_SPEF := $$(if $$($(1)_SLICE_DATABASE),$$($(1)_SLICE_DATABASE)/afd_slice.spef,$(ECO_SLICE_SPEF))
$$(foreach round,$$($(1)_SLICE_ROUNDS),$$(eval $$(call eco_round_rules,$(1),afd_slice,$$(round),eco/afd_slice_$(5)_$$(round).tcl,$$($(1)_SLICE_FUNC_SDC),,,,,$(4))))

# The revision's database is its last round's, or the base's when it took
# none. Its GDS is merged again from its own DEF.
$(1)_SLICE_SPEF_SOURCE := $$(if $$($(1)_SLICE_ROUNDS)$$($(1)_SLICE_DATABASE),$$($(1)_afd_slice_LAST_SPEF),$(SLICE_PNR)/final/afd_slice.spef)

$(2)/afd_slice/inputs.sha256: $$($(1)_afd_slice_ROUND_OUTPUTS) $$(if $$($(1)_SLICE_DATABASE),$$(foreach file,odb def v spef,$$($(1)_SLICE_DATABASE)/afd_slice.$$(file))) FORCE
	@$$(call stamp,$$@,$$($(1)_afd_slice_ROUND_OUTPUTS) $$(foreach file,odb def v,$$($(1)_afd_slice_LAST)/afd_slice.$$(file)) $$($(1)_SLICE_SPEF_SOURCE),$$($(1)_SLICE_ROUNDS))

$(2)/afd_slice/final/afd_slice.odb $(2)/afd_slice/final/afd_slice.def $(2)/afd_slice/final/afd_slice.v $(2)/afd_slice/final/afd_slice.spef &: $(2)/afd_slice/inputs.sha256 $$($(1)_SLICE_SPEF_SOURCE)
	@mkdir -p $(2)/afd_slice/final
	@$$(foreach file,odb def v,$$(call copy_changed,$$($(1)_afd_slice_LAST)/afd_slice.$$(file),$(2)/afd_slice/final/afd_slice.$$(file)) && ) \
		$$(call copy_changed,$$($(1)_SLICE_SPEF_SOURCE),$(2)/afd_slice/final/afd_slice.spef)
	@echo "afd_slice at $(4): database of $$($(1)_afd_slice_LAST)"

$(2)/afd_slice/final/afd_slice.gds: $(2)/afd_slice/final/afd_slice.def scripts/merge_gds.py
	@echo "GDS of afd_slice at $(4), log in $$(@:.gds=_gds.log)"
	@$$(call merge_gds,$$<,$$@,,)
else
$(1)_SLICE_RESULTS := $$($(9)_SLICE_RESULTS)
$$(foreach round,$$($(9)_SLICE_ROUNDS),$$(eval $$(call eco_shared_round_rules,$(1),afd_slice,$$(round),$(9),$$($(1)_SLICE_FUNC_SDC),,$(4))))
endif
$(1)_SLICE := $$($(1)_SLICE_RESULTS)/final
$(1)_SLICE_DEF := $$($(1)_SLICE_RESULTS)/final/afd_slice.def
$(1)_SLICE_GDS := $$($(1)_SLICE_RESULTS)/final/afd_slice.gds
$(1)_SLICE_NETLIST := $$($(1)_SLICE_RESULTS)/final/afd_slice.v

# Views of the revision, from its database with its own constraints, one
# corner a session, as for the base.
$(2)/afd_slice/views/inputs.sha256: $$($(1)_SLICE)/afd_slice.odb $(2)/constraints/afd_slice_func.sdc flow/afd_slice/views.tcl $(PNR_FILES) FORCE
	@$$(call stamp,$$@,$$($(1)_SLICE)/afd_slice.odb $$($(1)_SLICE)/afd_slice.spef $(2)/constraints/afd_slice_func.sdc flow/afd_slice/views.tcl $(PNR_FILES),$(PNR_SETTINGS))

$$($(1)_SLICE_LEF) $$($(1)_SLICE_VIEW_LIBS) &: $(2)/afd_slice/views/inputs.sha256
	@mkdir -p $(2)/afd_slice/views
	@$$(call slice_views,$$($(1)_SLICE_RESULTS),$(2)/afd_slice/views,$(2)/constraints/afd_slice_func.sdc,$(4))

# TOP
# The top is timed with the revised slice's views.
$(1)_TOP_ROUND0 := $(2)/afd_top/round0/summary.txt
$(1)_TOP_VIEWS := SLICE_LIBS=$(2)/afd_slice/views/afd_slice_%c.lib
$(1)_TOP_FUNC_SDC := $(2)/constraints/afd_top_func.sdc $(TOP_SDC_DRIVE)

$(2)/afd_top/round0/inputs.sha256: $(TOP_FINAL_NETLIST) $(2)/constraints/afd_top_func.sdc $$($(1)_SLICE_VIEW_LIBS) $(ECO_REPORT_FILES) FORCE
	@$$(call stamp,$$@,$(TOP_FINAL_NETLIST) $(subst %c,SS,$(ECO_TOP_SPEF)) $(subst %c,FF,$(ECO_TOP_SPEF)) $$($(1)_SLICE_VIEW_LIBS) \
		$(2)/constraints/afd_top_func.sdc $(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE) $(ECO_REPORT_FILES),)

$(2)/afd_top/round0/summary.txt: $(2)/afd_top/round0/inputs.sha256
	@echo "round 0 of afd_top at $(4), reports in $$(@D)"
	@$$(call eco_report,afd_top,$$(@D),$(TOP_FINAL_NETLIST),$(ECO_TOP_SPEF),$$($(1)_TOP_FUNC_SDC),$$(afd_top_SHIFT_SDC),$$($(1)_TOP_VIEWS),$(4))

$(1)_afd_top_ROUND_OUTPUTS :=
ifeq ($(9),)
$(1)_TOP_RESULTS := $(2)/afd_top
$(1)_afd_top_LAST := $$(or $$($(1)_TOP_DATABASE),$(TOP_PNR)/final)
$(1)_afd_top_LAST_SPEF := $$(if $$($(1)_TOP_DATABASE),$$($(1)_TOP_DATABASE)/afd_top.spef,$(ECO_TOP_START_SPEF))
$$(foreach round,$$($(1)_TOP_ROUNDS),$$(eval $$(call eco_round_rules,$(1),afd_top,$$(round),eco/afd_top_$(5)_$$(round).tcl,$$($(1)_TOP_FUNC_SDC),SLICE_LEF=$$($(1)_SLICE_LEF) $$($(1)_TOP_VIEWS),$$($(1)_SLICE_LEF),$$($(1)_SLICE_GDS),$$($(1)_TOP_VIEWS),$(4))))

$(1)_TOP_SPEF_SOURCE := $$(if $$($(1)_TOP_ROUNDS)$$($(1)_TOP_DATABASE),$$($(1)_afd_top_LAST_SPEF),$(TOP_PNR)/final/afd_top.spef)

$(2)/afd_top/inputs.sha256: $$($(1)_afd_top_ROUND_OUTPUTS) $$(if $$($(1)_TOP_DATABASE),$$(foreach file,odb def v spef,$$($(1)_TOP_DATABASE)/afd_top.$$(file))) FORCE
	@$$(call stamp,$$@,$$($(1)_afd_top_ROUND_OUTPUTS) $$(foreach file,odb def v,$$($(1)_afd_top_LAST)/afd_top.$$(file)) $$($(1)_TOP_SPEF_SOURCE),$$($(1)_TOP_ROUNDS))

$(2)/afd_top/final/afd_top.odb $(2)/afd_top/final/afd_top.def $(2)/afd_top/final/afd_top.v $(2)/afd_top/final/afd_top.spef &: $(2)/afd_top/inputs.sha256 $$($(1)_TOP_SPEF_SOURCE)
	@mkdir -p $(2)/afd_top/final
	@$$(foreach file,odb def v,$$(call copy_changed,$$($(1)_afd_top_LAST)/afd_top.$$(file),$(2)/afd_top/final/afd_top.$$(file)) && ) \
		$$(call copy_changed,$$($(1)_TOP_SPEF_SOURCE),$(2)/afd_top/final/afd_top.spef)
	@echo "afd_top at $(4): database of $$($(1)_afd_top_LAST)"

$(2)/afd_top/final/afd_top.gds: $(2)/afd_top/final/afd_top.def $$($(1)_SLICE_GDS) $$($(1)_SLICE_LEF) scripts/merge_gds.py
	@echo "GDS of afd_top at $(4), log in $$(@:.gds=_gds.log)"
	@$$(call merge_gds,$$<,$$@,$$($(1)_SLICE_LEF),$$($(1)_SLICE_GDS))
else
$(1)_TOP_RESULTS := $$($(9)_TOP_RESULTS)
$$(foreach round,$$($(9)_TOP_ROUNDS),$$(eval $$(call eco_shared_round_rules,$(1),afd_top,$$(round),$(9),$$($(1)_TOP_FUNC_SDC),$$($(1)_TOP_VIEWS),$(4))))
endif
$(1)_TOP := $$($(1)_TOP_RESULTS)/final
$(1)_TOP_DEF := $$($(1)_TOP_RESULTS)/final/afd_top.def
$(1)_TOP_GDS := $$($(1)_TOP_RESULTS)/final/afd_top.gds
$(1)_TOP_NETLIST := $$($(1)_TOP_RESULTS)/final/afd_top.v

# TARGETS
.PHONY: eco$(6) eco-slice$(6) eco-top$(6) eco-reports$(6) check-frozen$(6) equiv-eco$(6) flat-timing-eco$(6) check-routed-eco$(6) check-spares-eco$(6) routed-simulations-eco$(6)

eco-slice$(6): $$($(1)_SLICE_GDS) $$($(1)_SLICE_LEF) $$($(1)_SLICE_VIEW_LIBS) $$($(1)_afd_slice_ROUND_OUTPUTS)

eco-top$(6): $$($(1)_TOP_GDS) $$($(1)_afd_top_ROUND_OUTPUTS)

eco$(6): eco-slice$(6) eco-top$(6)

eco-reports$(6): $$($(1)_SLICE_ROUND0) $$($(1)_TOP_ROUND0) $$($(1)_afd_slice_ROUND_OUTPUTS) $$($(1)_afd_top_ROUND_OUTPUTS)

# FROZEN MACROS AND GRID
# Sign-off's frozen check covers ports, logic, clock tree, pins and outline.
# Macro placement, the power grid and the slice's abstract are compared here,
# base against revision, with the count of changed instances.
check-frozen$(6): $$($(1)_SLICE_DEF) $$($(1)_TOP_DEF) $$($(1)_SLICE_LEF)
	@$$(call check_frozen_revision,$$($(1)_SLICE_DEF),$$($(1)_TOP_DEF),$$($(1)_SLICE_LEF),$(6))

# EQUIVALENCE WITH THE BASE
# Each revision's routed netlist against its base's, in every mode.
equiv-eco$(6): $$($(1)_SLICE_NETLIST) $$($(1)_TOP_NETLIST) $(SLICE_VIEWS)/afd_slice_SS.lib
	@$$(call prove_netlists,afd_slice,$(SLICE_FINAL_NETLIST),$$($(1)_SLICE_NETLIST),clk,,$(2)/equiv/afd_slice.log)
	@$$(call prove_netlists,afd_top,$(TOP_FINAL_NETLIST),$$($(1)_TOP_NETLIST),clk hclk,$(SLICE_VIEWS)/afd_slice_SS.lib,$(2)/equiv/afd_top.log)

# CHECKS OF THE REVISION
# Flat timing at the revision's clock, the routed floorplan and the routed
# netlist simulations, as for the base, on the revision's sign-off outputs.
flat-timing-eco$(6):
	@$$(MAKE) --no-print-directory flat-timing CHECKS=$(2)/checks \
		FLAT_SLICE_NETLIST=$(BUILD)/signoff/$(7)/layout/final.v FLAT_TOP_NETLIST=$(BUILD)/signoff/$(8)/layout/final.v \
		FLAT_SLICE_SPEF=$(BUILD)/signoff/$(7)/parasitics/%c.spef FLAT_TOP_SPEF=$(BUILD)/signoff/$(8)/parasitics/%c.spef \
		FLAT_SDC_func="$$($(1)_TOP_FUNC_SDC)"

check-routed-eco$(6):
	@$$(MAKE) --no-print-directory check-routed CHECKS=$(2)/checks \
		SLICE_ROUTED_DEF=$$($(1)_SLICE_DEF) TOP_ROUTED_DEF=$$($(1)_TOP_DEF) SLICE_LEF=$$($(1)_SLICE_LEF)

check-spares-eco$(6):
	@$$(MAKE) --no-print-directory check-spares SPARES=$(2)/spares \
		SLICE_ROUTED_DEF=$$($(1)_SLICE_DEF) TOP_ROUTED_DEF=$$($(1)_TOP_DEF) SLICE_LEF=$$($(1)_SLICE_LEF)

routed-simulations-eco$(6): $$($(1)_SLICE_NETLIST) $$($(1)_TOP_NETLIST)
	@$$(MAKE) --no-print-directory scan-shift-slice scan-shift-top reset-x-placed \
		SLICE_PLACED_NETLIST=$$($(1)_SLICE_NETLIST) TOP_PLACED_NETLIST=$$($(1)_TOP_NETLIST) \
		SLICE_SCAN_ORDER=$(START_SLICE_SCAN_ORDER) \
		SCAN_SHIFT=$(2)/scan_shift RESET_X=$(2)/reset_x -o $$($(1)_SLICE_NETLIST) -o $$($(1)_TOP_NETLIST)
endef

# $(call slice_views,RESULTS,VIEWS,SDC,TARGET) writes the views of the slice
# database in RESULTS/final into VIEWS, one corner a session.
slice_views = for corner in SS TT FF; do \
		echo "views of afd_slice at $(4), $$corner, log in $(2)/views_$$corner.log"; \
		env $(SLICE_PNR_ENV) RESULTS=$(1) VIEWS=$(2) CORNER=$$corner VIEW_SDC=$(3) \
			$(PNR_TOOL) -exit flow/afd_slice/views.tcl > $(2)/views_$$corner.log 2>&1 \
			|| { tail -3 $(2)/views_$$corner.log; exit 1; }; \
	done

# $(call check_frozen_revision,SLICE_DEF,TOP_DEF,SLICE_LEF,SUFFIX)
check_frozen = tclsh scripts/check_frozen.tcl $(1) $(2) $(3) "$(4)" > $(CHECKS)/frozen_$(1)$(5).log 2>&1
check_frozen_revision = mkdir -p $(CHECKS) && failed= && \
	if cmp -s $(SLICE_LEF) $(3); then echo "check_frozen: the slice's LEF equals the base's"; \
	else echo "FAIL: the slice's LEF differs from the base's"; failed=1; fi; \
	$(call check_frozen,afd_slice,$(SLICE_ROUTED_DEF),$(1),fakeregfile_*,$(4)) || failed=1; \
	$(call check_frozen,afd_top,$(TOP_ROUTED_DEF),$(2),afd_slice fakeregfile_*,$(4)) || failed=1; \
	cat $(CHECKS)/frozen_afd_slice$(4).log $(CHECKS)/frozen_afd_top$(4).log; \
	if [ -n "$$failed" ]; then echo "check-frozen fails"; exit 1; fi

# 950 MHZ
# Release 2.0 built the slice's ECO database in one round, by the script
# eco/afd_slice_950_round1.tcl, which the start databases run from release
# 2.0's commit. The slice ships that database with the metal fix
# (eco/fix.mk), so no slice round runs here. The top's base is laid out from
# the current RTL, and its round runs on it.
ECO950_SLICE_ROUNDS :=
ECO950_TOP_ROUNDS := round1
ECO950_SLICE_DATABASE := $(BUILD)/fix/eco/final
ECO950_TOP_DATABASE :=
$(eval $(call eco_revision,ECO950,$(BUILD)/eco_950,eco/afd_950mhz.patch,950 MHz,950,-950,afd_slice_950,afd_top_950))

# 900 MHZ
# Round 0 met 1.111 ns at both levels (runs/eco.rst), so the revision needs
# no round of its own. It ships on the 950 MHz databases, which meet the
# faster clock, so that one database per level serves both clocks.
$(eval $(call eco_revision,ECO,$(BUILD)/eco,eco/afd_900mhz.patch,900 MHz,900,,afd_slice_eco,afd_top_eco,ECO950))

# PICTURE OF THE CHANGES
# The 950 MHz slice with every cell that its rounds changed marked.
ECO950_SLICE_CHANGES := $(foreach round,$(ECO950_SLICE_ROUNDS),$(ECO950)/afd_slice/$(round)/changes.tsv)

.PHONY: eco-pictures

eco-pictures: runs/afd_slice_950_changes.png

runs/afd_slice_950_changes.png: $(ECO950_SLICE_GDS) $(ECO950_SLICE_DEF) $(ECO950_SLICE_CHANGES) scripts/eco_picture.py
	@klayout -zz -rd layout_gds=$(ECO950_SLICE_GDS) -rd layout_def=$(ECO950_SLICE_DEF) -rd changes="$(ECO950_SLICE_CHANGES)" \
		-rd width=260 -rd out=$@ -r scripts/eco_picture.py

# THE BASE BY CLASS
# The same reports on the base at 870 MHz, with its own constraints and views.
.PHONY: base-classes

base-classes:
	@$(call eco_report,afd_slice,$(ECO)/afd_slice/base,$(SLICE_FINAL_NETLIST),$(ECO_SLICE_SPEF),$(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(afd_slice_SHIFT_SDC),,870 MHz)
	@$(call eco_report,afd_top,$(ECO)/afd_top/base,$(TOP_FINAL_NETLIST),$(ECO_TOP_SPEF),$(TOP_SDC_FUNC) $(TOP_SDC_DRIVE),$(afd_top_SHIFT_SDC),SLICE_LIBS=$(SLICE_VIEWS)/afd_slice_%c.lib,870 MHz)

# The comparison must refuse a revision of the slice whose first register
# file is moved by one M4 track and whose grid lacks its first via stack.
FROZEN_BAD_DEF := $(CHECKS)/afd_slice_frozen_bad.def

.PHONY: check-frozen-bad

check-frozen-bad: $(ECO_SLICE_DEF)
	@mkdir -p $(CHECKS)
	@awk '/^SPECIALNETS/ { grid = 1 } /^END SPECIALNETS/ { grid = 0 } \
		!moved && /fakeregfile_/ && /FIXED \(/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
			$$0 = substr($$0, 1, RSTART + 1) (x + 48) substr($$0, RSTART + RLENGTH - 1); moved = 1 } \
		grid && !dropped && /^ +NEW M[0-9]/ { dropped = 1; next } \
		{ print } \
		END { if (!moved || !dropped) exit 1 }' $(ECO_SLICE_DEF) > $(FROZEN_BAD_DEF)
	@if $(call check_frozen,afd_slice,$(SLICE_ROUTED_DEF),$(FROZEN_BAD_DEF),fakeregfile_*,_bad); then \
		echo "check_frozen passed $(FROZEN_BAD_DEF)"; exit 1; fi
	@grep '^FAIL' $(CHECKS)/frozen_afd_slice_bad.log | cut -c1-200
	@grep -q 'macro .* moved' $(CHECKS)/frozen_afd_slice_bad.log && grep -q 'power grid lines differ' $(CHECKS)/frozen_afd_slice_bad.log
	@echo "check_frozen refused $(FROZEN_BAD_DEF), as it should"

# The proof must refuse a copy of the revision's slice with its first RVT
# AND2x2 turned into an OR2x2.
ECO_EQUIV_BAD := $(ECO)/equiv_bad/afd_slice.v

.PHONY: equiv-eco-bad

equiv-eco-bad: $(ECO_SLICE_NETLIST)
	@mkdir -p $(dir $(ECO_EQUIV_BAD))
	@awk '!done && /^ *AND2x2_ASAP7_75t_R / { sub(/AND2x2_ASAP7_75t_R/, "OR2x2_ASAP7_75t_R"); done = 1 } { print } \
		END { if (!done) exit 1 }' $(ECO_SLICE_NETLIST) > $(ECO_EQUIV_BAD)
	@if ( $(call prove_netlists,afd_slice,$(SLICE_FINAL_NETLIST),$(ECO_EQUIV_BAD),clk,,$(ECO)/equiv_bad/afd_slice.log) ) > /dev/null; then \
		echo "the proof passed $(ECO_EQUIV_BAD)"; exit 1; fi
	@grep -q '^NOT-EQUIVALENT' $(ECO)/equiv_bad/afd_slice.out
	@echo "the proof refused $(ECO_EQUIV_BAD), as it should"
