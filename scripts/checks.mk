# CHECKS ON THE ROUTED LEVELS
# These read the layouts as they stand and never start the layout stages, so
# they list no layout file as a prerequisite.
CHECKS := $(BUILD)/checks
CHECK_TOOL ?= openroad
TIMING_TOOL ?= sta

.PHONY: flat-timing flat-timing-bad check-routed check-routed-bad

# FLAT TIMING
# Both levels' final netlists and parasitics from their sign-off runs, the
# slice netlist linked into each of the eight instances, in one session for
# every mode and corner.
FLAT := $(CHECKS)/flat
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/afd_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/afd_top/layout/final.v
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/afd_slice/parasitics/%c.spef
FLAT_TOP_SPEF ?= $(BUILD)/signoff/afd_top/parasitics/%c.spef
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_SDC_func := $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE)
FLAT_SDC_shift := $(TOP_SDC_SHIFT) $(TOP_SDC_DRIVE)
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-$(mode)-$(corner)))

flat_session = env FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_SLICE_SPEF=$(or $(4),$(FLAT_SLICE_SPEF)) FLAT_TOP_SPEF=$(or $(5),$(FLAT_TOP_SPEF)) FLAT_SDC="$(FLAT_SDC_$(1))" \
	$(TIMING_TOOL) -no_init -exit scripts/flat_timing.tcl > $(3)/$(1)_$(2).log 2>&1

.PHONY: $(FLAT_RUNS)

# A session leaves its verdict in its own line of the summary, so that a
# failing corner does not stop the others.
$(FLAT_RUNS): flat-%:
	@mkdir -p $(FLAT)
	@rm -f $(FLAT)/$(subst -,_,$*).txt
	@echo "flat timing $*, log in $(FLAT)/$(subst -,_,$*).log"
	@$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT)) || true

flat-timing: $(FLAT_RUNS)
	@{ echo "Flat timing of afd_top with eight afd_slice netlists, times in ps"; \
		echo "slice: $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)"; \
		echo "top:   $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)"; \
		for run in $(subst -,_,$(FLAT_RUNS:flat-%=%)); do \
			cat $(FLAT)/$$run.txt 2>/dev/null || echo "$$run FAIL no result"; \
		done; } > $(CHECKS)/flat_timing.txt
	@cat $(CHECKS)/flat_timing.txt
	@for run in $(subst -,_,$(FLAT_RUNS:flat-%=%)); do \
		grep -qE "^$${run%_*} +$${run#*_} +PASS " $(FLAT)/$$run.txt 2>/dev/null || failed=1; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing fails"; exit 1; fi
	@echo "flat timing passes in every mode and corner"

# The session must refuse a missing top SPEF, and a slice SPEF that lacks
# the parasitics of one net with loads.
FLAT_BAD := $(CHECKS)/flat_bad

flat-timing-bad:
	@mkdir -p $(FLAT_BAD)
	@if $(call flat_session,func,SS,$(FLAT_BAD),,$(FLAT_BAD)/no_such.spef); then \
		echo "flat timing took a missing SPEF"; exit 1; fi
	@grep -q 'missing $(FLAT_BAD)/no_such.spef' $(FLAT_BAD)/func_SS.txt
	@awk '/^\*D_NET/ { held = $$0 "\n"; holding = 1; next } \
		holding { held = held $$0 "\n" } \
		holding && /^\*P / { port = 1 } \
		holding && /^\*I .* I( |$$)/ { load = 1 } \
		holding && /^\*END/ { if (!dropped && load && !port) { dropped = 1 } else { printf "%s", held } holding = 0; port = 0; load = 0; next } \
		!holding { print }' $(subst %c,SS,$(FLAT_SLICE_SPEF)) > $(FLAT_BAD)/afd_slice_SS.spef
	@if $(call flat_session,func,SS,$(FLAT_BAD),$(FLAT_BAD)/afd_slice_%c.spef,); then \
		echo "flat timing took a slice SPEF without one net"; exit 1; fi
	@cat $(FLAT_BAD)/func_SS.txt
	@grep -q 'loads and no parasitics' $(FLAT_BAD)/func_SS.txt
	@echo "flat timing refused both inputs, as it should"

# ROUTED FLOORPLAN
# The placed-layout check runs again on copies of the routed layouts without
# fillers and decaps, which it would count in the utilization. The routed
# check then reads the whole layouts for the keep-out, the slice areas, the
# channels, the utilization and the routing layers.
ROUTED_CHECK_LEFS := $(KIT_LEFS)

strip_fillers = kept=$$(awk '/^COMPONENTS/ { on = 1; next } /^END COMPONENTS/ { on = 0 } on && /^ *- / && $$3 !~ /^(FILLER|DECAP)/' $(1) | wc -l) && \
	awk -v kept=$$kept '/^COMPONENTS/ { on = 1; print "COMPONENTS " kept " ;"; next } /^END COMPONENTS/ { on = 0 } \
		on && /^ *- / && $$3 ~ /^(FILLER|DECAP)/ { next } { print }' $(1) > $(2)

check_routed = env CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(ROUTED_CHECK_LEFS) $(3)" \
	$(CHECK_TOOL) -no_init -exit scripts/check_routed.tcl

check-routed:
	@mkdir -p $(CHECKS)
	@for def in $(SLICE_ROUTED_DEF) $(TOP_ROUTED_DEF) $(SLICE_LEF); do \
		test -e $$def || { echo "check-routed: no $$def"; exit 1; }; done
	@echo "routed floorplan checks, logs in $(CHECKS)"
	@failed=; \
	$(call strip_fillers,$(SLICE_ROUTED_DEF),$(CHECKS)/afd_slice_cells.def) || failed=1; \
	$(call check_floorplan,afd_slice,$(CHECKS)/afd_slice_cells.def,$(START_SLICE_SCAN_ORDER),) \
		> $(CHECKS)/floorplan_afd_slice.log 2>&1 || failed=1; \
	$(call check_routed,afd_slice,$(SLICE_ROUTED_DEF),) > $(CHECKS)/routed_afd_slice.log 2>&1 || failed=1; \
	$(call strip_fillers,$(TOP_ROUTED_DEF),$(CHECKS)/afd_top_cells.def) || failed=1; \
	$(call check_floorplan,afd_top,$(CHECKS)/afd_top_cells.def,$(TOP_PNR)/global/scan_chains.txt,$(SLICE_LEF)) \
		> $(CHECKS)/floorplan_afd_top.log 2>&1 || failed=1; \
	$(call check_routed,afd_top,$(TOP_ROUTED_DEF),$(SLICE_LEF)) > $(CHECKS)/routed_afd_top.log 2>&1 || failed=1; \
	tclsh scripts/slvt_share.tcl $(SLICE_ROUTED_DEF) $(TOP_ROUTED_DEF) > $(CHECKS)/slvt_routed.log 2>&1 || failed=1; \
	{ echo "Routed floorplan of afd_slice and afd_top"; \
		for log in floorplan_afd_slice routed_afd_slice floorplan_afd_top routed_afd_top; do \
			grep -E '^(afd_slice|afd_top):' $(CHECKS)/$$log.log || true; \
			{ grep '^FAIL' $(CHECKS)/$$log.log || true; } | head -5; \
			grep -E '^check_(floorplan|routed):' $(CHECKS)/$$log.log || echo "$$log: no verdict"; \
		done; \
		cat $(CHECKS)/slvt_routed.log; } > $(CHECKS)/check_routed.txt; \
	cat $(CHECKS)/check_routed.txt; \
	for level in afd_slice afd_top; do \
		grep -q "^check_floorplan: $$level passes" $(CHECKS)/floorplan_$$level.log || failed=1; \
		grep -q "^check_routed: $$level passes" $(CHECKS)/routed_$$level.log || failed=1; \
	done; \
	if [ -n "$$failed" ]; then echo "check-routed fails"; exit 1; fi
	@echo "check-routed passes"

# The routed check must refuse a top whose first plain wire segment of a
# signal net is moved into the keep-out, and whose first logic cell is moved
# into u_slice3.
ROUTED_BAD_DEF := $(CHECKS)/afd_top_bad.def

check-routed-bad:
	@mkdir -p $(CHECKS)
	@test -e $(TOP_ROUTED_DEF) || { echo "check-routed-bad: no $(TOP_ROUTED_DEF)"; exit 1; }
	@slice=$$(grep -m1 -E '^ *- u_slice3 afd_slice' $(TOP_ROUTED_DEF) | sed -E 's/.*\( *([0-9]+) +([0-9]+) *\).*/\1 \2/'); \
	test -n "$$slice" || { echo "check-routed-bad: no u_slice3 in $(TOP_ROUTED_DEF)"; exit 1; }; \
	awk -v slice="$$slice" 'BEGIN { split(slice, at, " ") } \
		/^DIEAREA/ { x1 = $$7; y1 = $$8 } \
		/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
		/^NETS/ { nets = 1 } /^END NETS/ { nets = 0 } \
		components && !moved && /^ *- / && $$3 !~ /^(FILLER|DECAP|TAPCELL|afd_slice)/ && /PLACED/ { \
			sub(/\( *[0-9]+ +[0-9]+ *\)/, "( " at[1] + 20000 " " at[2] + 100000 " )"); moved = 1 } \
		nets && !wired && /^ +NEW M[1-7] \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \) *$$/ { \
			sub(/\(.*$$/, "( " x1 - 50000 " " y1 - 50000 " ) ( " x1 - 40000 " * )"); wired = 1 } \
		{ print } \
		END { if (!moved || !wired) exit 1 }' $(TOP_ROUTED_DEF) > $(ROUTED_BAD_DEF)
	@if $(call check_routed,afd_top,$(ROUTED_BAD_DEF),$(SLICE_LEF)) > $(ROUTED_BAD_DEF:.def=.log) 2>&1; then \
		echo "check_routed passed $(ROUTED_BAD_DEF)"; exit 1; fi
	@grep '^FAIL' $(ROUTED_BAD_DEF:.def=.log)
	@grep -q 'in the keep-out' $(ROUTED_BAD_DEF:.def=.log) && grep -q 'top-level instance .* in u_slice3' $(ROUTED_BAD_DEF:.def=.log)
	@echo "check_routed refused $(ROUTED_BAD_DEF), as it should"
