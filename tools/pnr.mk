# PLACE-AND-ROUTE TOOL
PNR_TOOL := laypnr
PNR_VERSION := $(shell $(PNR_TOOL) --version 2>/dev/null)
PNR_FILES := $(wildcard flow/common/*.tcl) flow/common/spares.tsv
PNR_SETTINGS := $(PNR_VERSION) $(DONT_USE)
PICTURE_TOOL := openroad

# Timer settings of the top's views, which are held to flat sign-off timing
PNR_VIEW_SETTINGS := tools/timing_views.tcl

SLICE_PNR := $(BUILD)/afd_slice
TOP_PNR := $(BUILD)/afd_top

# Hand-over to the rest of the Makefile
SLICE_PLACED_DEF := $(SLICE_PNR)/place/afd_slice.def
SLICE_PLACED_NETLIST := $(SLICE_PNR)/place/afd_slice.v
SLICE_GLOBAL_NETLIST := $(SLICE_PNR)/global/afd_slice.v
TOP_PLACED_DEF := $(TOP_PNR)/place/afd_top.def
SLICE_ROUTED_DEF := $(SLICE_PNR)/final/afd_slice.def
TOP_ROUTED_DEF := $(TOP_PNR)/final/afd_top.def
SLICE_VIEWS := $(SLICE_PNR)/views
SLICE_LEF := $(SLICE_VIEWS)/afd_slice.lef
SLICE_VIEW_LIBS := $(foreach corner,SS TT FF,$(SLICE_VIEWS)/afd_slice_$(corner).lib)

# $(call pnr_run,LEVEL,STAGE,SCRIPT,ENVIRONMENT) runs one stage in a session of
# its own and keeps its log beside the stage's database.
pnr_run = mkdir -p $(BUILD)/$(1)/$(2) && \
	echo "$(2) of $(1), log in $(BUILD)/$(1)/$(2)/$(2).log" && \
	env $(4) $(PNR_TOOL) -exit flow/$(1)/$(3).tcl > $(BUILD)/$(1)/$(2)/$(2).log 2>&1 \
	|| { grep -E '^Error|ERROR|error' $(BUILD)/$(1)/$(2)/$(2).log | tail -5; exit 1; }

# $(call pnr_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT) declares a stage that
# reruns only when the content of its inputs, scripts or settings changes.
define pnr_stage
$(BUILD)/$(1)/$(2)/inputs.sha256: $(4) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl $(PNR_FILES) FORCE
	@$$(call stamp,$$@,$(4) flow/$(1)/setup.tcl flow/$(1)/$(3).tcl $(PNR_FILES),$(PNR_SETTINGS) $(5))

$(BUILD)/$(1)/$(2)/$(1).odb $(BUILD)/$(1)/$(2)/$(1).def $(BUILD)/$(1)/$(2)/$(1).v &: $(BUILD)/$(1)/$(2)/inputs.sha256
	@$$(call pnr_run,$(1),$(2),$(3),$(5))
endef

# SLICE LAYOUT
SLICE_PNR_ENV := RESULTS=$(SLICE_PNR) NETLIST=$(SLICE_NETLIST) CORNER=SS \
	SDC="$(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE)" DONT_USE_CELLS="$(DONT_USE)"

$(eval $(call pnr_stage,afd_slice,floorplan,floorplan,$(SLICE_NETLIST) $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))
$(eval $(call pnr_stage,afd_slice,pdn,pdn,$(SLICE_PNR)/floorplan/afd_slice.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))
$(eval $(call pnr_stage,afd_slice,global,global_place,$(SLICE_PNR)/pdn/afd_slice.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))
$(eval $(call pnr_stage,afd_slice,place,place,$(SLICE_PNR)/global/afd_slice.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))

$(eval $(call pnr_stage,afd_slice,cts,cts,$(SLICE_PNR)/place/afd_slice.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))
$(eval $(call pnr_stage,afd_slice,route,route,$(SLICE_PNR)/cts/afd_slice.odb $(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(SLICE_PNR_ENV)))
# The final stage (flow/afd_slice/final.tcl: fill and extraction) made
# release 2.0's database. The slice ships that database with a metal fix,
# which eco/fix.mk writes into the final folder, so the stage is not declared.

# Views of the routed slice, one corner a session, from the mode constraints
# alone, so that no driving cell enters the arcs.
$(SLICE_VIEWS)/inputs.sha256: $(SLICE_PNR)/final/afd_slice.odb $(SLICE_SDC_FUNC) flow/afd_slice/views.tcl $(PNR_FILES) FORCE
	@$(call stamp,$@,$(SLICE_PNR)/final/afd_slice.odb $(SLICE_PNR)/final/afd_slice.spef $(SLICE_SDC_FUNC) flow/afd_slice/views.tcl $(PNR_FILES),$(PNR_SETTINGS) $(SLICE_PNR_ENV))

$(SLICE_LEF) $(SLICE_VIEW_LIBS) &: $(SLICE_VIEWS)/inputs.sha256
	@for corner in SS TT FF; do \
		$(call pnr_run,afd_slice,views,views,$(SLICE_PNR_ENV) CORNER=$$corner VIEW_SDC=$(SLICE_SDC_FUNC)) || exit 1; \
		cp $(SLICE_VIEWS)/views.log $(SLICE_VIEWS)/views_$$corner.log; \
	done

# TOP LAYOUT
TOP_PNR_ENV := RESULTS=$(TOP_PNR) NETLIST=$(TOP_NETLIST) CORNER=SS \
	SDC="$(TOP_SDC_FUNC) $(TOP_SDC_DRIVE)" DONT_USE_CELLS="$(DONT_USE)" \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_VIEWS)/afd_slice_SS.lib SLICE_LIBS=$(SLICE_VIEWS)/afd_slice_%c.lib
TOP_PNR_VIEWS := $(SLICE_LEF) $(SLICE_VIEW_LIBS)

$(eval $(call pnr_stage,afd_top,floorplan,floorplan,$(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,pdn,pdn,$(TOP_PNR)/floorplan/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,global,global_place,$(TOP_PNR)/pdn/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,place,place,$(TOP_PNR)/global/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,cts,cts,$(TOP_PNR)/place/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,route,route,$(TOP_PNR)/cts/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))
$(eval $(call pnr_stage,afd_top,final,final,$(TOP_PNR)/route/afd_top.odb $(TOP_SDC_FUNC) $(TOP_SDC_DRIVE) $(TOP_PNR_VIEWS),$(TOP_PNR_ENV)))

# TARGETS
.PHONY: place-slice-global place-slice slice-views place-top place route-slice route-top route \
	check-floorplan check-floorplan-bad check-flow-bad pictures

# Through global placement, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
place-slice-global: $(SLICE_PNR)/global/afd_slice.odb

place-slice: $(SLICE_PLACED_DEF)

slice-views: $(SLICE_LEF) $(SLICE_VIEW_LIBS)

place-top: $(TOP_PLACED_DEF)

place: place-slice place-top

route-slice: $(SLICE_ROUTED_DEF)

route-top: $(TOP_ROUTED_DEF)

route: route-slice route-top

# FLOORPLAN AND SCAN CHECK
CHECK_LEFS := $(KIT_LEFS)
check_floorplan = env CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CHAINS=$(3) CHECK_LEFS="$(CHECK_LEFS) $(4)" \
	$(PICTURE_TOOL) -exit scripts/check_floorplan.tcl

check-floorplan: $(SLICE_PLACED_DEF) $(TOP_PLACED_DEF)
	@$(call check_floorplan,afd_slice,$(SLICE_PLACED_DEF),$(SLICE_PNR)/global/scan_chains.txt,)
	@$(call check_floorplan,afd_top,$(TOP_PLACED_DEF),$(TOP_PNR)/global/scan_chains.txt,$(SLICE_LEF))

# The check must refuse a slice whose first sketch macro is turned to face the
# core edge and whose dec_valid pin moved to the north edge.
CHECK_BAD_DEF := $(BUILD)/check_floorplan/afd_slice_bad.def

$(CHECK_BAD_DEF): $(SLICE_PLACED_DEF)
	mkdir -p $(@D)
	awk '/^DIEAREA/ { top = $$8 } \
		/fakeregfile_128x64/ && !turned { if (!sub(/\) FN ;/, ") N ;")) sub(/\) N ;/, ") FN ;"); turned = 1 } \
		/^ *- dec_valid / { moving = 1 } \
		moving && /FIXED|PLACED/ { sub(/\( *[0-9]+ +[0-9]+ *\)/, "( 20000 " top - 42 " )"); moving = 0 } \
		{ print }' $< > $@

check-floorplan-bad: $(CHECK_BAD_DEF)
	@if $(call check_floorplan,afd_slice,$<,$(SLICE_PNR)/global/scan_chains.txt,) > $(<:.def=.log) 2>&1; then \
		echo "check_floorplan passed $<"; exit 1; fi
	@grep -q 'orientation' $(<:.def=.log) && grep -q 'dec_valid' $(<:.def=.log)
	@echo "check_floorplan refused $<, as it should"

# LAYOUT PICTURES
picture = env QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE=$(2) \
	PICTURE_RESOLUTION=$(4) PICTURE_LAYERS="$(5)" PICTURE_DENSITY=$(6) PICTURE_ROUTING=$(or $(7),false) $(PICTURE_TOOL) -exit scripts/layout_picture.tcl > $(BUILD)/$(notdir $(2:.png=.log)) 2>&1

pictures: runs/afd_slice_place.png runs/afd_top_place.png runs/afd_slice_route.png runs/afd_top_route.png

runs/afd_slice_place.png: $(SLICE_PLACED_DEF) scripts/layout_picture.tcl
	@$(call picture,$<,$@,,0.18,M6,false)

runs/afd_top_place.png: $(TOP_PLACED_DEF) scripts/layout_picture.tcl
	@$(call picture,$<,$@,$(SLICE_LEF),0.6,M7,true)

runs/afd_slice_route.png: $(SLICE_ROUTED_DEF) scripts/layout_picture.tcl
	@$(call picture,$<,$@,,0.25,M3 M4 M5 M6,false,true)

runs/afd_top_route.png: $(TOP_ROUTED_DEF) scripts/layout_picture.tcl
	@$(call picture,$<,$@,$(SLICE_LEF),0.6,M2 M3 M4 M5 M6 M7,false,true)

# FLOW CHECKS ON BAD INPUTS
# Global placement of the slice must stop on each of these faults: an endpoint
# without a constraint (no output delay on dec_*), a constraint that matches
# nothing, illegal macros (off the pitch, overlapping, out of the core) and a
# cut supply (no connection rules, one macro's ground open).
FLOW_BAD := $(BUILD)/check_flow
FLOW_BAD_FAULTS := unconstrained unmatched macro supply

$(FLOW_BAD)/unconstrained.sdc: $(SLICE_SDC_FUNC)
	@mkdir -p $(@D)
	sed '/set_output_delay.*dec_\*/d' $< > $@

$(FLOW_BAD)/unmatched.sdc: $(SLICE_SDC_FUNC)
	@mkdir -p $(@D)
	{ cat $<; echo '# A bound on a port that the slice does not have.'; echo 'set_false_path -to [get_ports no_such_port]'; } > $@

$(FLOW_BAD)/%/pdn/afd_slice.odb: $(SLICE_PNR)/pdn/afd_slice.odb scripts/spoil_slice.tcl
	@mkdir -p $(@D)
	@case $* in \
		unconstrained|unmatched) cp $< $@ ;; \
		*) env CORNER=SS SPOIL_FROM=$< SPOIL_TO=$@ SPOIL_FAULT=$* $(PNR_TOOL) -exit scripts/spoil_slice.tcl > $(FLOW_BAD)/spoil_$*.log 2>&1 ;; \
	esac

check-flow-bad: $(foreach fault,$(FLOW_BAD_FAULTS),$(FLOW_BAD)/$(fault)/pdn/afd_slice.odb) $(FLOW_BAD)/unconstrained.sdc $(FLOW_BAD)/unmatched.sdc
	@for fault in $(FLOW_BAD_FAULTS); do \
		sdc=$(SLICE_SDC_FUNC); if [ -e $(FLOW_BAD)/$$fault.sdc ]; then sdc=$(FLOW_BAD)/$$fault.sdc; fi; \
		if env $(SLICE_PNR_ENV) RESULTS=$(FLOW_BAD)/$$fault SDC="$$sdc $(SLICE_SDC_DRIVE)" \
			$(PNR_TOOL) -exit flow/afd_slice/global_place.tcl > $(FLOW_BAD)/$$fault.log 2>&1; then \
			echo "global placement took the $$fault fault"; exit 1; fi; \
		grep -h '^Error' $(FLOW_BAD)/$$fault.log | cut -c1-240; \
	done
	@grep -q 'endpoints have no timing constraint' $(FLOW_BAD)/unconstrained.log
	@grep -q 'no_such_port matches nothing' $(FLOW_BAD)/unmatched.log
	@grep -q 'off the M4 track pitch' $(FLOW_BAD)/macro.log && grep -q 'overlaps' $(FLOW_BAD)/macro.log && grep -q 'leaves the core' $(FLOW_BAD)/macro.log
	@grep -q 'supply pins are unconnected' $(FLOW_BAD)/supply.log
	@echo "global placement refused every fault, as it should"
