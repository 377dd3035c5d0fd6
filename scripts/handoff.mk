# HAND-OFF
# Every revision of both levels under build/handoff/REVISION/LEVEL, from the
# routed databases and the sign-off runs that judged them. The manifest lists
# every file with its checksum and the run that made it. Parasitics come from
# the sign-off's extraction, and each mode's constraints as the sign-off read
# them at SS.
HANDOFF := $(BUILD)/handoff

.PHONY: handoff

# $(call handoff_level,REVISION,LEVEL,LAYOUT_DIR,SIGNOFF_NAME,VIEWS_DIR)
handoff_level = dir=$(HANDOFF)/$(1)/$(2); mkdir -p $$dir; \
	report=$(BUILD)/signoff/$(4)/report.json; \
	test -e $$report || { echo "handoff: no sign-off run $(4) in $(BUILD)/signoff"; exit 1; }; \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $$report); \
	put() { cp $$1 $$dir/$$2 && printf '%s\t%s\t%s\n' "$(1)/$(2)/$$2" "$$(sha256sum < $$dir/$$2 | cut -c1-16)" "$$3" >> $(HANDOFF)/manifest.tsv; }; \
	for kind in odb def v; do put $(3)/$(2).$$kind $(2).$$kind "layout $(3)"; done; \
	put $(3)/$(2).gds $(2).gds "GDS merge $(3)/$(2)_gds.log"; \
	for corner in SS TT FF; do \
		put $(BUILD)/signoff/$(4)/parasitics/$$corner.spef $(2)_$$corner.spef "sign-off run $(4), $$verdict"; done; \
	for mode in func shift; do \
		put $(BUILD)/signoff/$(4)/timing/$$mode/SS/effective.sdc $(2)_$$mode.sdc "sign-off run $(4), $$verdict"; done; \
	if [ -n "$(5)" ]; then \
		put $(5)/$(2).lef $(2).lef "views $(5)"; \
		for corner in SS TT FF; do put $(5)/$(2)_$$corner.lib $(2)_$$corner.lib "views $(5)/views_$$corner.log"; done; \
	fi

handoff:
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	@printf 'file\tsha256 (first 16)\tmade by\n' > $(HANDOFF)/manifest.tsv
	@$(call handoff_level,base,afd_slice,$(SLICE_PNR)/final,afd_slice,$(SLICE_VIEWS))
	@$(call handoff_level,base,afd_top,$(TOP_PNR)/final,afd_top,$(TOP_VIEWS))
	@$(call handoff_level,eco,afd_slice,$(ECO_SLICE),afd_slice_eco,$(ECO_SLICE_VIEWS))
	@$(call handoff_level,eco,afd_top,$(ECO_TOP),afd_top_eco,$(ECO_TOP_VIEW_DIR))
	@$(call handoff_level,eco_950,afd_slice,$(ECO950_SLICE),afd_slice_950,$(ECO950_SLICE_VIEWS))
	@$(call handoff_level,eco_950,afd_top,$(ECO950_TOP),afd_top_950,$(ECO950_TOP_VIEW_DIR))
	@printf 'commit\t%s%s\n' "$$(git rev-parse --short HEAD)" "$$(git diff --quiet HEAD || echo ' with local changes')" >> $(HANDOFF)/manifest.tsv
	@echo "hand-off in $(HANDOFF), $$(($$(wc -l < $(HANDOFF)/manifest.tsv) - 2)) files listed in $(HANDOFF)/manifest.tsv"
