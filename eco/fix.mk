# METAL FIX OF THE SLICE
# The slice ships the databases of release 2.0 with one functional change,
# made in metal alone. The registers whose next state differs between the
# synthesis of release 2.0 and that of the current RTL are rebuilt from spare
# cells, by a patch that scripts/spare_patch.py writes and eco/ keeps. The
# patch is applied to the slice's base database and to its ECO database, each
# as a round of its own.
FIX := $(BUILD)/fix
FIX_CHANGED := $(FIX)/changed_registers.txt
FIX_START_NETLIST := $(START_BUILD)/afd_slice/synth/afd_slice.v
FIX_NET_PREFIX := class7_fix
FIX_ROUND_FILES := eco/afd_slice_fix.tcl $(ECO_ROUND_FILES)
FIX_PATCH_FILES := scripts/spare_patch.py scripts/check_spares.py

.PHONY: fix fix-patches fix-patch-bad

# CHANGED REGISTERS
$(FIX)/changed.sha256: $(FIX_START_NETLIST) $(SLICE_NETLIST) FORCE
	@$(call stamp,$@,$(FIX_START_NETLIST) $(SLICE_NETLIST) tools/changed_registers.py $(EQUIV_FILES),$(EQUIV_VERSION))

$(FIX_CHANGED): $(FIX)/changed.sha256
	@echo "registers changed since release 2.0, in $@"
	@$(call changed_registers,afd_slice,$(FIX_START_NETLIST),$(SLICE_NETLIST),clk,$@)
	@grep -v '^#' $@

# $(call metal_fix,KEY,START,START_SPEF,SDC,PATCH,TARGET,EXTRACTION)
# declares the fix of one slice database: its spare list, the patch as the
# script writes it now (which the sign-off compares with the kept one), the
# round that applies the kept patch, the comparison of the nets with the
# start, the extraction and the reports through the new nets.
define metal_fix
$(FIX)/$(1)/spares.tsv: $(2)/afd_slice.def $(SPARE_MIX) scripts/check_spares.py
	@mkdir -p $$(@D)
	@python3 scripts/check_spares.py --def $(2)/afd_slice.def --lef $(KIT_LEFS) --mix $(SPARE_MIX) \
		--reach $(SLICE_SPARE_REACH) --list $$@ --report $(FIX)/$(1)/spares.rpt > /dev/null

$(FIX)/$(1)/patch.tsv: $(FIX_CHANGED) $(SLICE_NETLIST) $(2)/afd_slice.def $(FIX)/$(1)/spares.tsv $(FIX_PATCH_FILES)
	@python3 scripts/spare_patch.py --changed $(FIX_CHANGED) --synth $(SLICE_NETLIST) --def $(2)/afd_slice.def \
		--lef $(KIT_LEFS) --liberty $(SLOW_LIBS) $(MACRO_LIBS) --spares $(FIX)/$(1)/spares.tsv \
		--reach $(SLICE_SPARE_REACH) --prefix $(FIX_NET_PREFIX) --out $$@

$(FIX)/$(1)/inputs.sha256: $(2)/afd_slice.odb $(2)/afd_slice.def $(subst %c,SS,$(3)) $(subst %c,FF,$(3)) $(5) $(4) $(FIX_ROUND_FILES) FORCE
	@$$(call stamp,$$@,$(2)/afd_slice.odb $(2)/afd_slice.def $(subst %c,SS,$(3)) $(subst %c,FF,$(3)) $(5) $(4) $(FIX_ROUND_FILES),$(PNR_SETTINGS) $(7))

$(FIX)/$(1)/final/afd_slice.odb $(FIX)/$(1)/final/afd_slice.def $(FIX)/$(1)/final/afd_slice.v &: $(FIX)/$(1)/inputs.sha256 $(FIX)/$(1)/spares.tsv
	@python3 scripts/spare_patch.py --check $(5) --changed $(FIX_CHANGED) --synth $(SLICE_NETLIST) --def $(2)/afd_slice.def \
		--lef $(KIT_LEFS) --liberty $(SLOW_LIBS) $(MACRO_LIBS) --spares $(FIX)/$(1)/spares.tsv \
		--reach $(SLICE_SPARE_REACH) --prefix $(FIX_NET_PREFIX)
	@rm -rf $(FIX)/$(1)/final
	@$$(call eco_round,eco/afd_slice_fix.tcl,$(2),$(3),$(4),$(FIX)/$(1),FIX_PATCH=$(5) FIX_EXTRACTION=$(7) DONT_USE_CELLS="$(DONT_USE)")
	@grep -E '^(round|routing)' $(FIX)/$(1)/round.log
	@python3 scripts/compare_nets.py --start $(2)/afd_slice.def --patched $(FIX)/$(1)/final/afd_slice.def \
		--touched $(FIX)/$(1)/touched_nets.txt --report $(FIX)/$(1)/nets.tsv

$(FIX)/$(1)/final/afd_slice.spef: $(FIX)/$(1)/final/afd_slice.def scripts/extract.tcl
	@$$(if $$(filter flow,$(7)),test -s $$@,$$(call eco_extract,$$<,$$@,))

$(FIX)/$(1)/summary.txt: $(FIX)/$(1)/final/afd_slice.v $(FIX)/$(1)/final/afd_slice.spef $(5) $(ECO_REPORT_FILES)
	@echo "reports of the fix of $(6), in $$(@D)"
	@$$(call eco_report,afd_slice,$$(@D),$$<,$(FIX)/$(1)/final/afd_slice.spef,$(4),$$(afd_slice_SHIFT_SDC),ECO_THROUGH=$(FIX_NET_PREFIX)_*,$(6))

$(FIX)/$(1)/start/summary.txt: $(2)/afd_slice.v $(2)/afd_slice.spef $(ECO_REPORT_FILES)
	@echo "reports of release 2.0's $(6) database, in $$(@D)"
	@$$(call eco_report,afd_slice,$$(@D),$$<,$(2)/afd_slice.spef,$(4),$$(afd_slice_SHIFT_SDC),,$(6))

fix: $(FIX)/$(1)/summary.txt $(FIX)/$(1)/start/summary.txt
fix-patches: $(FIX)/$(1)/patch.tsv
endef

# BASE
FIX_BASE_PATCH := eco/afd_slice_fix_base.tsv
$(eval $(call metal_fix,base,$(START_SLICE),$(START_SLICE)/afd_slice.spef,$(SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(FIX_BASE_PATCH),870 MHz,flow))

# The fixed base is the slice's final database, in place of the flow's last
# stage. Its constraints are release 2.0's, as the change touches none.
$(SLICE_PNR)/final/afd_slice.odb $(SLICE_PNR)/final/afd_slice.def $(SLICE_PNR)/final/afd_slice.v $(SLICE_PNR)/final/afd_slice.spef $(SLICE_PNR)/final/afd_slice.sdc &: \
		$(FIX)/base/final/afd_slice.odb $(FIX)/base/final/afd_slice.def $(FIX)/base/final/afd_slice.v $(FIX)/base/final/afd_slice.spef $(START_SLICE)/afd_slice.sdc
	@mkdir -p $(SLICE_PNR)/final
	@$(foreach file,odb def v spef,$(call copy_changed,$(FIX)/base/final/afd_slice.$(file),$(SLICE_PNR)/final/afd_slice.$(file)) && ) \
		$(call copy_changed,$(START_SLICE)/afd_slice.sdc,$(SLICE_PNR)/final/afd_slice.sdc)
	@echo "afd_slice at 870 MHz: release 2.0's base with the metal fix"

# ECO DATABASE
# The 900 and 950 MHz revisions share the ECO database, which their rounds
# built from release 2.0's base. It takes the same fix, extracted as its
# rounds were.
FIX_ECO_PATCH := eco/afd_slice_fix_eco.tsv
$(eval $(call metal_fix,eco,$(START_ECO_SLICE),$(START_ECO_SLICE)/afd_slice.spef,$(ECO950_SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(FIX_ECO_PATCH),950 MHz,rounds))

# The ECO database serves 900 MHz too, and is timed at that clock before and
# after the fix.
$(FIX)/eco_900/summary.txt: $(FIX)/eco/final/afd_slice.v $(FIX)/eco/final/afd_slice.spef $(ECO_REPORT_FILES)
	@echo "reports of the fix of 900 MHz, in $(@D)"
	@$(call eco_report,afd_slice,$(@D),$<,$(FIX)/eco/final/afd_slice.spef,$(ECO_SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(afd_slice_SHIFT_SDC),ECO_THROUGH=$(FIX_NET_PREFIX)_*,900 MHz)

$(FIX)/eco_900/start/summary.txt: $(START_ECO_SLICE)/afd_slice.v $(START_ECO_SLICE)/afd_slice.spef $(ECO_REPORT_FILES)
	@echo "reports of release 2.0's 900 MHz database, in $(@D)"
	@$(call eco_report,afd_slice,$(@D),$<,$(START_ECO_SLICE)/afd_slice.spef,$(ECO_SLICE_SDC_FUNC) $(SLICE_SDC_DRIVE),$(afd_slice_SHIFT_SDC),,900 MHz)

fix: $(FIX)/eco_900/summary.txt $(FIX)/eco_900/start/summary.txt

# BAD PATCHES
# The check must refuse a patch that names a cell missing from the spare list
# and one whose last gate, the one at the register, is taken from a cluster
# at the south edge, out of reach of the register.
FIX_BAD := $(FIX)/bad
FIX_BAD_CLUSTER := fill5

fix-patch-bad: $(FIX)/base/spares.tsv $(FIX_CHANGED)
	@mkdir -p $(FIX_BAD)
	@first=$$(awk -F'\t' '$$1 == "spare" { print $$2; exit }' $(FIX_BASE_PATCH)); \
		last=$$(awk -F'\t' '$$1 == "spare" { name = $$2; kind = $$3 } END { print name, kind }' $(FIX_BASE_PATCH)); \
		test -n "$$first" || { echo "fix-patch-bad: no spare in $(FIX_BASE_PATCH)"; exit 1; }; \
		sed "s/\b$$first\b/$${first%_*}_9/g" $(FIX_BASE_PATCH) > $(FIX_BAD)/unlisted.tsv; \
		set -- $$last; sed "s/\b$$1\b/spare_$(FIX_BAD_CLUSTER)_$$2_0/g" $(FIX_BASE_PATCH) > $(FIX_BAD)/far.tsv
	@for bad in unlisted far; do \
		if python3 scripts/spare_patch.py --check $(FIX_BAD)/$$bad.tsv --changed $(FIX_CHANGED) --synth $(SLICE_NETLIST) \
			--def $(START_SLICE)/afd_slice.def --lef $(KIT_LEFS) --liberty $(SLOW_LIBS) $(MACRO_LIBS) \
			--spares $(FIX)/base/spares.tsv --reach $(SLICE_SPARE_REACH) --prefix $(FIX_NET_PREFIX) > $(FIX_BAD)/$$bad.log 2>&1; then \
			echo "spare_patch passed $(FIX_BAD)/$$bad.tsv"; exit 1; fi; \
	done
	@grep -q 'is not in the spare list' $(FIX_BAD)/unlisted.log && grep -q 'out of the .* reach' $(FIX_BAD)/far.log
	@echo "spare_patch refused both bad patches, as it should:"
	@grep -h '^FAULT' $(FIX_BAD)/unlisted.log $(FIX_BAD)/far.log | sort -u

# PICTURE
# The fixed base slice with the spares that the fix used and the registers
# that they serve marked.
.PHONY: fix-picture

fix-picture: runs/afd_slice_fix.png

$(FIX)/base/marked.tsv: $(FIX_BASE_PATCH)
	@mkdir -p $(@D)
	@{ echo instance; awk -F'\t' '$$1 == "spare" { print $$2; print $$5 }' $< | sort -u; } > $@

runs/afd_slice_fix.png: $(SLICE_GDS) $(SLICE_ROUTED_DEF) $(FIX)/base/marked.tsv scripts/eco_picture.py
	@klayout -zz -rd layout_gds=$(SLICE_GDS) -rd layout_def=$(SLICE_ROUTED_DEF) -rd changes=$(FIX)/base/marked.tsv \
		-rd width=260 -rd out=$@ -r scripts/eco_picture.py
