# VIEWS OF THE TOP
# afd_top goes to the chip as one hard block, so each revision gets a LEF
# and a Liberty view at SS, TT and FF, written as the slice's are. The views
# read the routed database and the slice's views as they stand and never
# start the layout stages, so no layout file is a prerequisite. The stamp
# holds their content. The top's DEF is extracted again as the sign-off
# extracts it, since the router's own extraction left the views up to 16 ps
# away from flat timing at the ports.
TOP_VIEW_CORNERS := SS TT FF

# CHECK OF THE VIEWS
# Each view is timed in a wrapper of one instance with the revision's
# functional and drive constraints, setup at SS and hold at FF, and its worst
# slack per port group and clock is compared with flat timing of the same
# revision at the same ports. With both made from the same extraction they
# agreed within 3 ps on the base, so the tolerance is 5 ps.
TOP_VIEW_CHECKS := $(BUILD)/top_views
TOP_VIEW_TOLERANCE := 5

# $(call check_top_view,DIR,VIEW_DIR,SDC_FUNC,REVISION) runs the check at SS,
# with the LEF, and at FF into DIR against the flat slacks there, and fails
# unless both pass.
check_top_view = failed=; \
	for corner in SS FF; do \
		lef=; if [ $$corner = SS ]; then lef=CHECK_LEF=$(2)/afd_top.lef; fi; \
		env FLOW_HOME=$(FLOW_HOME) CHECK_CORNER=$$corner CHECK_VIEW=$(2)/afd_top_$$corner.lib $$lef CHECK_WRAPPER=$(1)/wrapper.v \
			CHECK_FLAT=$(1)/flat_$$corner.txt CHECK_SDC="$(3) $(TOP_SDC_DRIVE)" CHECK_SUMMARY=$(1)/view_$$corner.txt \
			CHECK_TOLERANCE=$(TOP_VIEW_TOLERANCE) $(TIMING_TOOL) -no_init -exit scripts/check_top_views.tcl \
			> $(1)/view_$$corner.log 2>&1 || failed=1; \
		grep -q "^$$corner [a-z]* PASS " $(1)/view_$$corner.txt 2>/dev/null || failed=1; \
	done; \
	{ echo "Views of afd_top, $(4), against flat timing, slacks in ps, tolerance $(TOP_VIEW_TOLERANCE) ps"; \
		echo "views: $(2)"; \
		for corner in SS FF; do cat $(1)/view_$$corner.txt 2>/dev/null || echo "$$corner FAIL no result"; done; } > $(1)/check_top_views.txt; \
	cat $(1)/check_top_views.txt; \
	if [ -n "$$failed" ]; then echo "check of the views of afd_top, $(4), fails"; exit 1; fi; \
	echo "the views of afd_top, $(4), agree with flat timing"

# $(call top_views,SUFFIX,NAME,RESULTS,SLICE_VIEWS,SDC_FUNC,SLICE_SIGNOFF,TOP_SIGNOFF,REVISION,VIEWS)
# declares the views of the database in RESULTS/final for one revision in
# VIEWS and top-viewsSUFFIX,
# and in the check's folder NAME the flat port slacks from the two sign-off
# runs named and check-top-viewsSUFFIX.
define top_views
$(9)/inputs.sha256: $(5) $(PNR_VIEW_SETTINGS) FORCE
	@for file in $(3)/final/afd_top.odb $(3)/final/afd_top.def $(4)/afd_slice.lef $(TOP_VIEW_CORNERS:%=$(4)/afd_slice_%.lib); do \
		test -e $$$$file || { echo "views of afd_top, $(8): no $$$$file"; exit 1; }; done
	@$$(call stamp,$$@,$(3)/final/afd_top.odb $(3)/final/afd_top.def $(4)/afd_slice.lef $(TOP_VIEW_CORNERS:%=$(4)/afd_slice_%.lib) \
		$(5) flow/afd_top/views.tcl $(PNR_VIEW_SETTINGS) scripts/extract.tcl $(PNR_FILES),$(PNR_SETTINGS))

$(9)/afd_top.lef $(TOP_VIEW_CORNERS:%=$(9)/afd_top_%.lib) $(9)/afd_top.spef &: $(9)/inputs.sha256
	@mkdir -p $(9)
	@echo "extraction of afd_top, $(8), log in $(9)/afd_top_extract.log"
	@$$(call eco_extract,$(3)/final/afd_top.def,$(9)/afd_top.spef,$(4)/afd_slice.lef)
	@for corner in $(TOP_VIEW_CORNERS); do \
		echo "views of afd_top, $(8), $$$$corner, log in $(9)/views_$$$$corner.log"; \
		env FLOW_HOME=$(FLOW_HOME) RESULTS=$(3) VIEWS=$(9) CORNER=$$$$corner SLICE_LEF=$(4)/afd_slice.lef SLICE_LIBS=$(4)/afd_slice_%c.lib \
			VIEW_SDC=$(5) VIEW_SPEF=$(9)/afd_top.spef VIEW_TIMER_SETTINGS=$(PNR_VIEW_SETTINGS) $(PNR_TOOL) -exit flow/afd_top/views.tcl > $(9)/views_$$$$corner.log 2>&1 \
			|| { grep -E '^Error|ERROR|error' $(9)/views_$$$$corner.log | tail -5; exit 1; }; \
	done
	@grep -h '^views:' $(9)/views_SS.log

top-views$(1): $(9)/afd_top.lef $(TOP_VIEW_CORNERS:%=$(9)/afd_top_%.lib)

$(TOP_VIEW_CHECKS)/$(2)/flat.sha256: $(5) FORCE
	@$$(call stamp,$$@,$(BUILD)/signoff/$(6)/layout/final.v $(BUILD)/signoff/$(7)/layout/final.v \
		$(foreach corner,SS FF,$(BUILD)/signoff/$(6)/parasitics/$(corner).spef $(BUILD)/signoff/$(7)/parasitics/$(corner).spef) \
		$(5) $(TOP_SDC_DRIVE) scripts/flat_ports.tcl scripts/port_slacks.tcl flow/common/kit.tcl,)

$(TOP_VIEW_CHECKS)/$(2)/flat_SS.txt $(TOP_VIEW_CHECKS)/$(2)/flat_FF.txt &: $(TOP_VIEW_CHECKS)/$(2)/flat.sha256
	@for corner in SS FF; do \
		echo "flat port slacks, $(8), $$$$corner, log in $(TOP_VIEW_CHECKS)/$(2)/flat_$$$$corner.log"; \
		env FLOW_HOME=$(FLOW_HOME) FLAT_CORNER=$$$$corner FLAT_PORTS=$(TOP_VIEW_CHECKS)/$(2)/flat_$$$$corner.txt \
			FLAT_SLICE_NETLIST=$(BUILD)/signoff/$(6)/layout/final.v FLAT_TOP_NETLIST=$(BUILD)/signoff/$(7)/layout/final.v \
			FLAT_SLICE_SPEF=$(BUILD)/signoff/$(6)/parasitics/%c.spef FLAT_TOP_SPEF=$(BUILD)/signoff/$(7)/parasitics/%c.spef \
			FLAT_SDC="$(5) $(TOP_SDC_DRIVE)" $(TIMING_TOOL) -no_init -exit scripts/flat_ports.tcl \
			> $(TOP_VIEW_CHECKS)/$(2)/flat_$$$$corner.log 2>&1 \
			|| { grep '^flat ports' $(TOP_VIEW_CHECKS)/$(2)/flat_$$$$corner.log | tail -3; exit 1; }; \
		test -s $(TOP_VIEW_CHECKS)/$(2)/flat_$$$$corner.txt; \
	done

check-top-views$(1): $(9)/afd_top.lef $(TOP_VIEW_CORNERS:%=$(9)/afd_top_%.lib) $(TOP_VIEW_CHECKS)/$(2)/flat_SS.txt $(TOP_VIEW_CHECKS)/$(2)/flat_FF.txt
	@$$(call check_top_view,$(TOP_VIEW_CHECKS)/$(2),$(9),$(5),$(8))
endef

# BASE
TOP_VIEWS := $(TOP_PNR)/views
TOP_LEF := $(TOP_VIEWS)/afd_top.lef
TOP_VIEW_LIBS := $(TOP_VIEW_CORNERS:%=$(TOP_VIEWS)/afd_top_%.lib)
$(eval $(call top_views,,base,$(TOP_PNR),$(SLICE_VIEWS),$(TOP_SDC_FUNC),afd_slice,afd_top,870 MHz,$(TOP_VIEWS)))

# 900 MHZ
ECO_TOP_VIEW_DIR := $(ECO)/afd_top/views
ECO_TOP_LEF := $(ECO_TOP_VIEW_DIR)/afd_top.lef
ECO_TOP_VIEW_LIBS := $(TOP_VIEW_CORNERS:%=$(ECO_TOP_VIEW_DIR)/afd_top_%.lib)
$(eval $(call top_views,-eco,eco,$(ECO_TOP_RESULTS),$(ECO_SLICE_VIEWS),$(ECO_TOP_SDC_FUNC),afd_slice_eco,afd_top_eco,900 MHz,$(ECO_TOP_VIEW_DIR)))

# 950 MHZ
ECO950_TOP_VIEW_DIR := $(ECO950)/afd_top/views
ECO950_TOP_LEF := $(ECO950_TOP_VIEW_DIR)/afd_top.lef
ECO950_TOP_VIEW_LIBS := $(TOP_VIEW_CORNERS:%=$(ECO950_TOP_VIEW_DIR)/afd_top_%.lib)
$(eval $(call top_views,-950,950,$(ECO950_TOP_RESULTS),$(ECO950_SLICE_VIEWS),$(ECO950_TOP_SDC_FUNC),afd_slice_950,afd_top_950,950 MHz,$(ECO950_TOP_VIEW_DIR)))

.PHONY: top-views top-views-eco top-views-950 check-top-views check-top-views-eco check-top-views-950 check-top-views-bad

# The check must refuse a copy of the base's views whose SS clock-to-output
# arcs of dec0_drop are 200 ps late and whose LEF obstructs M4 over the
# whole outline.
TOP_VIEW_BAD := $(TOP_VIEW_CHECKS)/bad

check-top-views-bad: $(TOP_LEF) $(TOP_VIEW_LIBS) $(TOP_VIEW_CHECKS)/base/flat_SS.txt $(TOP_VIEW_CHECKS)/base/flat_FF.txt
	@mkdir -p $(TOP_VIEW_BAD)
	@awk 'index($$0, "pin(\"dec0_drop\")") { inside = 1; print; next } \
		inside && /^ *(pin|bus)\(/ { inside = 0 } \
		inside && /cell_(rise|fall)\(/ { table = 1 } \
		table && /"/ { text = $$0; $$0 = ""; \
			while (match(text, /-?[0-9]+(\.[0-9]+)?/)) { \
				$$0 = $$0 substr(text, 1, RSTART - 1) (substr(text, RSTART, RLENGTH) + 200); text = substr(text, RSTART + RLENGTH) } \
			$$0 = $$0 text; changed++ } \
		table && /}/ { table = 0 } \
		{ print } \
		END { if (!changed) exit 1 }' $(TOP_VIEWS)/afd_top_SS.lib > $(TOP_VIEW_BAD)/afd_top_SS.lib
	@awk '/^ *SIZE / { width = $$2; height = $$4 } \
		/^ *OBS/ { obstructions = 1 } \
		{ print } \
		obstructions && /^ *LAYER M4 ;/ { print "     RECT 0 0 " width " " height " ;"; changed = 1 } \
		END { if (!changed) exit 1 }' $(TOP_LEF) > $(TOP_VIEW_BAD)/afd_top.lef
	@cp $(TOP_VIEWS)/afd_top_FF.lib $(TOP_VIEW_CHECKS)/base/flat_SS.txt $(TOP_VIEW_CHECKS)/base/flat_FF.txt $(TOP_VIEW_BAD)/
	@if ( $(call check_top_view,$(TOP_VIEW_BAD),$(TOP_VIEW_BAD),$(TOP_SDC_FUNC),870 MHz with damaged views) ) \
		> $(TOP_VIEW_BAD)/check.log 2>&1; then \
		cat $(TOP_VIEW_BAD)/check.log; echo "the check passed the views in $(TOP_VIEW_BAD)"; exit 1; fi
	@grep '^  FAIL' $(TOP_VIEW_BAD)/check_top_views.txt
	@grep -q '^  FAIL dec_out clk: the view.s setup slack .* differs from flat timing' $(TOP_VIEW_BAD)/check_top_views.txt
	@grep -q '^  FAIL the LEF leaves .* open at the north-east corner' $(TOP_VIEW_BAD)/check_top_views.txt
	@echo "the check refused the views in $(TOP_VIEW_BAD), as it should"
