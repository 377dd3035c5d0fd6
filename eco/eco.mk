# 900 MHZ TIMING ECO
# The second revision starts from the base's routed databases, which stay as
# the base's scripts build them. Its constraints are the base's with
# eco/afd_900mhz.patch applied to a copy.
ECO := $(BUILD)/eco
ECO_CONSTRAINTS := $(ECO)/constraints
ECO_SLICE_SDC_FUNC := $(ECO_CONSTRAINTS)/afd_slice_func.sdc
ECO_TOP_SDC_FUNC := $(ECO_CONSTRAINTS)/afd_top_func.sdc
ECO_PATCH := eco/afd_900mhz.patch

$(ECO_CONSTRAINTS)/inputs.sha256: $(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(ECO_PATCH) FORCE
	@$(call stamp,$@,$(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(ECO_PATCH),)

$(ECO_SLICE_SDC_FUNC) $(ECO_TOP_SDC_FUNC) &: $(ECO_CONSTRAINTS)/inputs.sha256
	@rm -rf $(ECO_CONSTRAINTS)/copy
	@mkdir -p $(ECO_CONSTRAINTS)/copy/constraints
	@cp $(SLICE_SDC_FUNC) $(TOP_SDC_FUNC) $(ECO_CONSTRAINTS)/copy/constraints/
	@patch -s -d $(ECO_CONSTRAINTS)/copy -p1 < $(ECO_PATCH)
	@cp $(ECO_CONSTRAINTS)/copy/constraints/*.sdc $(ECO_CONSTRAINTS)/
	@echo "constraints at 900 MHz in $(ECO_CONSTRAINTS)"

# ROUNDS
# Each level's list names its rounds after round 0, the routed base timed at
# 900 MHz. Round 0 met 1.111 ns at both levels (runs/eco.rst), so neither
# level takes a round and each revision's database is its base's.
ECO_SLICE_ROUNDS :=
ECO_TOP_ROUNDS :=

# TIMING REPORTS
# $(call eco_report,LEVEL,ROUND,NETLIST,SPEF,SDC_FUNC,SDC_SHIFT,ENVIRONMENT)
# times a round's database in each mode at SS and FF, one session each, with
# the parasitics that sign-off extracted from it, and sums up the classes.
ECO_REPORT_RUNS := func_SS func_FF shift_SS shift_FF

eco_report = mkdir -p $(ECO)/$(1)/$(2) && \
	for run in $(ECO_REPORT_RUNS); do \
		mode=$${run%_*}; corner=$${run\#*_}; \
		if [ $$mode = func ]; then sdc="$(5)"; else sdc="$(6)"; fi; \
		env FLOW_HOME=$(FLOW_HOME) ECO_DESIGN=$(1) ECO_MODE=$$mode ECO_CORNER=$$corner ECO_REPORTS=$(ECO)/$(1)/$(2) \
			ECO_NETLIST=$(3) ECO_SPEF=$(4) ECO_SDC="$$sdc" $(7) \
			$(TIMING_TOOL) -no_init -exit eco/timing.tcl > $(ECO)/$(1)/$(2)/$$run.log 2>&1 \
			|| { tail -3 $(ECO)/$(1)/$(2)/$$run.log; exit 1; }; \
	done && \
	tclsh eco/summary.tcl $(1) $(2) $(ECO)/$(1)/$(2) "$(or $(8),900 MHz)" | tee $(ECO)/$(1)/$(2)/summary.txt

# SLICE
ECO_SLICE_SPEF := $(BUILD)/signoff/afd_slice/parasitics/%c.spef
ECO_SLICE_ROUND0 := $(ECO)/afd_slice/round0/summary.txt
ECO_SLICE := $(ECO)/afd_slice/final
ECO_SLICE_LAST := $(if $(ECO_SLICE_ROUNDS),$(ECO)/afd_slice/$(lastword $(ECO_SLICE_ROUNDS))/final,$(SLICE_PNR)/final)
ECO_SLICE_DEF := $(ECO_SLICE)/afd_slice.def
ECO_SLICE_GDS := $(ECO_SLICE)/afd_slice.gds
ECO_SLICE_NETLIST := $(ECO_SLICE)/afd_slice.v
ECO_SLICE_VIEWS := $(ECO)/afd_slice/views
ECO_SLICE_LEF := $(ECO_SLICE_VIEWS)/afd_slice.lef
ECO_SLICE_VIEW_LIBS := $(foreach corner,SS TT FF,$(ECO_SLICE_VIEWS)/afd_slice_$(corner).lib)

$(ECO)/afd_slice/round0/inputs.sha256: $(SLICE_FINAL_NETLIST) $(ECO_SLICE_SDC_FUNC) eco/timing.tcl eco/classes.tcl eco/summary.tcl FORCE
	@$(call stamp,$@,$(SLICE_FINAL_NETLIST) $(subst %c,SS,$(ECO_SLICE_SPEF)) $(subst %c,FF,$(ECO_SLICE_SPEF)) \
		$(ECO_SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT) $(SLICE_SDC_DRIVE) eco/timing.tcl eco/classes.tcl eco/summary.tcl,)

$(ECO_SLICE_ROUND0): $(ECO)/afd_slice/round0/inputs.sha256
	@echo "round 0 of afd_slice at 900 MHz, reports in $(@D)"
	@$(call eco_report,afd_slice,round0,$(SLICE_FINAL_NETLIST),$(ECO_SLICE_SPEF),$(ECO_SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_SDC_SHIFT) $(SLICE_SDC_DRIVE),)

# The revision's database is its last round's, or the base's when it took
# none. Its GDS is merged again from its own DEF. A file is copied only when
# its content differs, so that a run reading it is never cut short.
copy_changed = cmp -s $(1) $(2) || { cp $(1) $(2).new && mv $(2).new $(2); }
$(ECO)/afd_slice/inputs.sha256: $(ECO_SLICE_ROUND0) FORCE
	@$(call stamp,$@,$(ECO_SLICE_ROUND0) $(foreach file,odb def v spef,$(ECO_SLICE_LAST)/afd_slice.$(file)),$(ECO_SLICE_ROUNDS))

$(ECO_SLICE)/afd_slice.odb $(ECO_SLICE_DEF) $(ECO_SLICE_NETLIST) $(ECO_SLICE)/afd_slice.spef &: $(ECO)/afd_slice/inputs.sha256
	@mkdir -p $(ECO_SLICE)
	@for file in odb def v spef; do $(call copy_changed,$(ECO_SLICE_LAST)/afd_slice.$$file,$(ECO_SLICE)/afd_slice.$$file); done
	@echo "afd_slice at 900 MHz: database of $(ECO_SLICE_LAST)"

$(ECO_SLICE_GDS): $(ECO_SLICE_DEF) scripts/merge_gds.py
	@echo "GDS of afd_slice at 900 MHz, log in $(@:.gds=_gds.log)"
	@$(call merge_gds,$<,$@,,)

# Views of the revision, one corner a session, as for the base.
$(ECO_SLICE_VIEWS)/inputs.sha256: $(ECO_SLICE)/afd_slice.odb $(ECO_SLICE_SDC_FUNC) flow/afd_slice/views.tcl $(PNR_FILES) FORCE
	@$(call stamp,$@,$(ECO_SLICE)/afd_slice.odb $(ECO_SLICE)/afd_slice.spef $(ECO_SLICE_SDC_FUNC) flow/afd_slice/views.tcl $(PNR_FILES),$(PNR_SETTINGS))

$(ECO_SLICE_LEF) $(ECO_SLICE_VIEW_LIBS) &: $(ECO_SLICE_VIEWS)/inputs.sha256
	@mkdir -p $(ECO_SLICE_VIEWS)
	@for corner in SS TT FF; do \
		echo "views of afd_slice at 900 MHz, $$corner, log in $(ECO_SLICE_VIEWS)/views_$$corner.log"; \
		env $(SLICE_PNR_ENV) RESULTS=$(ECO)/afd_slice CORNER=$$corner VIEW_SDC=$(ECO_SLICE_SDC_FUNC) \
			$(PNR_TOOL) -exit flow/afd_slice/views.tcl > $(ECO_SLICE_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -3 $(ECO_SLICE_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# TOP
# The top is timed with the revised slice's views.
ECO_TOP_SPEF := $(BUILD)/signoff/afd_top/parasitics/%c.spef
ECO_TOP_ROUND0 := $(ECO)/afd_top/round0/summary.txt
ECO_TOP := $(ECO)/afd_top/final
ECO_TOP_LAST := $(if $(ECO_TOP_ROUNDS),$(ECO)/afd_top/$(lastword $(ECO_TOP_ROUNDS))/final,$(TOP_PNR)/final)
ECO_TOP_DEF := $(ECO_TOP)/afd_top.def
ECO_TOP_GDS := $(ECO_TOP)/afd_top.gds
ECO_TOP_NETLIST := $(ECO_TOP)/afd_top.v
ECO_TOP_VIEWS := SLICE_LIBS=$(ECO_SLICE_VIEWS)/afd_slice_%c.lib

$(ECO)/afd_top/round0/inputs.sha256: $(TOP_FINAL_NETLIST) $(ECO_TOP_SDC_FUNC) $(ECO_SLICE_VIEW_LIBS) eco/timing.tcl eco/classes.tcl eco/summary.tcl FORCE
	@$(call stamp,$@,$(TOP_FINAL_NETLIST) $(subst %c,SS,$(ECO_TOP_SPEF)) $(subst %c,FF,$(ECO_TOP_SPEF)) $(ECO_SLICE_VIEW_LIBS) \
		$(ECO_TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE) eco/timing.tcl eco/classes.tcl eco/summary.tcl,)

$(ECO_TOP_ROUND0): $(ECO)/afd_top/round0/inputs.sha256
	@echo "round 0 of afd_top at 900 MHz, reports in $(@D)"
	@$(call eco_report,afd_top,round0,$(TOP_FINAL_NETLIST),$(ECO_TOP_SPEF),$(ECO_TOP_SDC_FUNC) $(TOP_SDC_DRIVE),$(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE),$(ECO_TOP_VIEWS))

$(ECO)/afd_top/inputs.sha256: $(ECO_TOP_ROUND0) FORCE
	@$(call stamp,$@,$(ECO_TOP_ROUND0) $(foreach file,odb def v spef,$(ECO_TOP_LAST)/afd_top.$(file)),$(ECO_TOP_ROUNDS))

$(ECO_TOP)/afd_top.odb $(ECO_TOP_DEF) $(ECO_TOP_NETLIST) $(ECO_TOP)/afd_top.spef &: $(ECO)/afd_top/inputs.sha256
	@mkdir -p $(ECO_TOP)
	@for file in odb def v spef; do $(call copy_changed,$(ECO_TOP_LAST)/afd_top.$$file,$(ECO_TOP)/afd_top.$$file); done
	@echo "afd_top at 900 MHz: database of $(ECO_TOP_LAST)"

$(ECO_TOP_GDS): $(ECO_TOP_DEF) $(ECO_SLICE_GDS) $(ECO_SLICE_LEF) scripts/merge_gds.py
	@echo "GDS of afd_top at 900 MHz, log in $(@:.gds=_gds.log)"
	@$(call merge_gds,$<,$@,$(ECO_SLICE_LEF),$(ECO_SLICE_GDS))

# TARGETS
.PHONY: eco eco-slice eco-top

eco-slice: $(ECO_SLICE_GDS) $(ECO_SLICE_LEF) $(ECO_SLICE_VIEW_LIBS)

eco-top: $(ECO_TOP_GDS)

eco: eco-slice eco-top

# THE BASE BY CLASS
# The same reports on the base at 870 MHz, with its own constraints and views.
.PHONY: base-classes

base-classes:
	@$(call eco_report,afd_slice,base,$(SLICE_FINAL_NETLIST),$(ECO_SLICE_SPEF),$(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_SDC_SHIFT) $(SLICE_SDC_DRIVE),,870 MHz)
	@$(call eco_report,afd_top,base,$(TOP_FINAL_NETLIST),$(ECO_TOP_SPEF),$(TOP_SDC_FUNC) $(TOP_SDC_DRIVE),$(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE),SLICE_LIBS=$(SLICE_VIEWS)/afd_slice_%c.lib,870 MHz)

# FROZEN MACROS AND GRID
# Sign-off's frozen check covers ports, logic, clock tree, pins and outline.
# Macro placement, the power grid and the slice's abstract are compared here,
# base against revision.
check_frozen = tclsh scripts/check_frozen.tcl $(1) $(2) $(3) "$(4)" > $(CHECKS)/frozen_$(1)$(5).log 2>&1

.PHONY: check-frozen check-frozen-bad

check-frozen: $(ECO_SLICE_DEF) $(ECO_TOP_DEF) $(ECO_SLICE_LEF)
	@mkdir -p $(CHECKS)
	@failed=; \
	if cmp -s $(SLICE_LEF) $(ECO_SLICE_LEF); then echo "check_frozen: the slice's LEF equals the base's"; \
	else echo "FAIL: the slice's LEF differs from the base's"; failed=1; fi; \
	$(call check_frozen,afd_slice,$(SLICE_ROUTED_DEF),$(ECO_SLICE_DEF),fakeregfile_*,) || failed=1; \
	$(call check_frozen,afd_top,$(TOP_ROUTED_DEF),$(ECO_TOP_DEF),afd_slice fakeregfile_*,) || failed=1; \
	cat $(CHECKS)/frozen_afd_slice.log $(CHECKS)/frozen_afd_top.log; \
	if [ -n "$$failed" ]; then echo "check-frozen fails"; exit 1; fi

# The comparison must refuse a revision of the slice whose first register
# file is moved by one M4 track and whose grid lacks its first via stack.
FROZEN_BAD_DEF := $(CHECKS)/afd_slice_frozen_bad.def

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

# EQUIVALENCE WITH THE BASE
# Each revision's routed netlist against its base's, in every mode.
.PHONY: equiv-eco

equiv-eco: $(ECO_SLICE_NETLIST) $(ECO_TOP_NETLIST) $(SLICE_VIEWS)/afd_slice_SS.lib
	@$(call prove_netlists,afd_slice,$(SLICE_FINAL_NETLIST),$(ECO_SLICE_NETLIST),clk,,$(ECO)/equiv/afd_slice.log)
	@$(call prove_netlists,afd_top,$(TOP_FINAL_NETLIST),$(ECO_TOP_NETLIST),clk hclk,$(SLICE_VIEWS)/afd_slice_SS.lib,$(ECO)/equiv/afd_top.log)

# CHECKS OF THE REVISION
# Flat timing at 900 MHz, the routed floorplan and the routed netlist
# simulations, as for the base, on the revision's sign-off outputs.
ECO_CHECKS := $(ECO)/checks

.PHONY: flat-timing-eco check-routed-eco routed-simulations-eco

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing CHECKS=$(ECO_CHECKS) \
		FLAT_SLICE_NETLIST=$(BUILD)/signoff/afd_slice_eco/layout/final.v FLAT_TOP_NETLIST=$(BUILD)/signoff/afd_top_eco/layout/final.v \
		FLAT_SLICE_SPEF=$(BUILD)/signoff/afd_slice_eco/parasitics/%c.spef FLAT_TOP_SPEF=$(BUILD)/signoff/afd_top_eco/parasitics/%c.spef \
		FLAT_SDC_func="$(ECO_TOP_SDC_FUNC) $(TOP_SDC_DRIVE)"

check-routed-eco:
	@$(MAKE) --no-print-directory check-routed CHECKS=$(ECO_CHECKS) \
		SLICE_ROUTED_DEF=$(ECO_SLICE_DEF) TOP_ROUTED_DEF=$(ECO_TOP_DEF) SLICE_LEF=$(ECO_SLICE_LEF)

routed-simulations-eco: $(ECO_SLICE_NETLIST) $(ECO_TOP_NETLIST)
	@$(MAKE) --no-print-directory scan-shift-slice scan-shift-top reset-x-placed \
		SLICE_PLACED_NETLIST=$(ECO_SLICE_NETLIST) TOP_PLACED_NETLIST=$(ECO_TOP_NETLIST) \
		SCAN_SHIFT=$(ECO)/scan_shift RESET_X=$(ECO)/reset_x -o $(ECO_SLICE_NETLIST) -o $(ECO_TOP_NETLIST)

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
