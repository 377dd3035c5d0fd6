# HAND-OFF
# Each database of both levels under build/handoff/DATABASE/LEVEL, from the
# routed databases and the sign-off runs that judged them, with the views and
# constraints of each clock that the database serves. The base serves 870 MHz.
# The ECO database serves 900 and 950 MHz, and its views and constraints for
# each clock lie in a folder of their own. The manifest lists every file with
# its checksum and the run that made it. Parasitics come from the sign-off's
# extraction, and each mode's constraints as the sign-off read them at SS.
# Each database carries the list of its spare cells that the spare check wrote.
# The slice's databases carry the patch of their metal fix, and the hand-off
# the scripts that write and check such a patch.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# $(call handoff_put,DIR,FILE,NAME,MADE_BY)
handoff_put = cp $(2) $(1)/$(3) && \
	printf '%s\t%s\t%s\n' "$(patsubst $(HANDOFF)/%,%,$(1))/$(3)" "$$(sha256sum < $(1)/$(3) | cut -c1-16)" "$(4)" >> $(HANDOFF)/manifest.tsv

# $(call handoff_verdict,SIGNOFF_NAME) is the shell's text of the run's verdict.
handoff_verdict = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(BUILD)/signoff/$(1)/report.json)

# $(call handoff_database,DATABASE,LEVEL,LAYOUT_DIR,SIGNOFF_NAME)
handoff_database = mkdir -p $(HANDOFF)/$(1)/$(2) && \
	test -e $(BUILD)/signoff/$(4)/report.json || { echo "handoff: no sign-off run $(4) in $(BUILD)/signoff"; exit 1; }; \
	for kind in odb def v; do $(call handoff_put,$(HANDOFF)/$(1)/$(2),$(3)/$(2).$$kind,$(2).$$kind,layout $(3)) || exit 1; done; \
	$(call handoff_put,$(HANDOFF)/$(1)/$(2),$(3)/$(2).gds,$(2).gds,GDS merge $(3)/$(2)_gds.log) || exit 1; \
	for corner in SS TT FF; do \
		$(call handoff_put,$(HANDOFF)/$(1)/$(2),$(BUILD)/signoff/$(4)/parasitics/$$corner.spef,$(2)_$$corner.spef,sign-off run $(4)$(comma) $(call handoff_verdict,$(4))) || exit 1; \
	done

# $(call handoff_spares,DATABASE,LEVEL,SPARES_DIR)
handoff_spares = grep -q '^check_spares: pass' $(3)/$(2).rpt 2>/dev/null || { echo "handoff: no passing spare check of $(2) in $(3)"; exit 1; }; \
	$(call handoff_put,$(HANDOFF)/$(1)/$(2),$(3)/$(2).tsv,$(2)_spares.tsv,spare check $(3)/$(2).rpt)

# $(call handoff_views,DIR,LEVEL,SIGNOFF_NAME,VIEWS_DIR)
handoff_views = mkdir -p $(HANDOFF)/$(1) && \
	test -e $(BUILD)/signoff/$(3)/report.json || { echo "handoff: no sign-off run $(3) in $(BUILD)/signoff"; exit 1; }; \
	for mode in func shift; do \
		$(call handoff_put,$(HANDOFF)/$(1),$(BUILD)/signoff/$(3)/timing/$$mode/SS/effective.sdc,$(2)_$$mode.sdc,sign-off run $(3)$(comma) $(call handoff_verdict,$(3))) || exit 1; \
	done; \
	$(call handoff_put,$(HANDOFF)/$(1),$(4)/$(2).lef,$(2).lef,views $(4)) || exit 1; \
	for corner in SS TT FF; do $(call handoff_put,$(HANDOFF)/$(1),$(4)/$(2)_$$corner.lib,$(2)_$$corner.lib,views $(4)/views_$$corner.log) || exit 1; done

# Both clocks of the ECO database must have been judged on the same
# extraction, since one set of parasitics ships for both. The files differ
# only in their date line.
handoff_same_parasitics = for corner in SS TT FF; do \
		diff -q -I '^\*DATE ' $(BUILD)/signoff/$(1)/parasitics/$$corner.spef $(BUILD)/signoff/$(2)/parasitics/$$corner.spef > /dev/null \
			|| { echo "handoff: the parasitics of $(1) and $(2) differ at $$corner"; exit 1; }; \
	done

comma := ,

handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@printf 'file\tsha256 (first 16)\tmade by\n' > $(HANDOFF)/manifest.tsv
	@$(call handoff_database,base,afd_slice,$(SLICE_PNR)/final,afd_slice)
	@$(call handoff_spares,base,afd_slice,$(SPARES))
	@$(call handoff_views,base/afd_slice,afd_slice,afd_slice,$(SLICE_VIEWS))
	@$(call handoff_put,$(HANDOFF)/base/afd_slice,$(FIX_BASE_PATCH),afd_slice_fix.tsv,committed patch $(FIX_BASE_PATCH))
	@$(call handoff_database,base,afd_top,$(TOP_PNR)/final,afd_top)
	@$(call handoff_spares,base,afd_top,$(SPARES))
	@$(call handoff_views,base/afd_top,afd_top,afd_top,$(TOP_VIEWS))
	@$(call handoff_same_parasitics,afd_slice_950,afd_slice_eco)
	@$(call handoff_same_parasitics,afd_top_950,afd_top_eco)
	@$(call handoff_database,eco,afd_slice,$(ECO950_SLICE),afd_slice_950)
	@$(call handoff_spares,eco,afd_slice,$(ECO950)/spares)
	@$(call handoff_put,$(HANDOFF)/eco/afd_slice,$(FIX_ECO_PATCH),afd_slice_fix.tsv,committed patch $(FIX_ECO_PATCH))
	@$(call handoff_views,eco/afd_slice/900mhz,afd_slice,afd_slice_eco,$(ECO_SLICE_VIEWS))
	@$(call handoff_views,eco/afd_slice/950mhz,afd_slice,afd_slice_950,$(ECO950_SLICE_VIEWS))
	@$(call handoff_database,eco,afd_top,$(ECO950_TOP),afd_top_950)
	@$(call handoff_spares,eco,afd_top,$(ECO950)/spares)
	@$(call handoff_views,eco/afd_top/900mhz,afd_top,afd_top_eco,$(ECO_TOP_VIEW_DIR))
	@$(call handoff_views,eco/afd_top/950mhz,afd_top,afd_top_950,$(ECO950_TOP_VIEW_DIR))
	@mkdir -p $(HANDOFF)/scripts
	@for script in scripts/spare_patch.py scripts/check_spares.py; do \
		$(call handoff_put,$(HANDOFF)/scripts,$$script,$$(basename $$script),committed script $$script) || exit 1; done
	@printf 'commit\t%s%s\n' "$$(git rev-parse --short HEAD)" "$$(git diff --quiet HEAD || echo ' with local changes')" >> $(HANDOFF)/manifest.tsv
	@echo "hand-off in $(HANDOFF), $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 2)) files listed in $(HANDOFF)/manifest.tsv"
