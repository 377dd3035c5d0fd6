# SPARE CELLS
# The mix, ties, share and reach of each level's spares, and the list that a
# fix script reads. Like the other routed checks, these read the layouts as
# they stand and start no layout stage.
SPARES := $(BUILD)/spares
SPARE_MIX := flow/common/spares.tsv
SLICE_SPARE_REACH := 30
TOP_SPARE_REACH := 50

# $(call check_spares,NAME,DEF,REACH,MORE_LEFS)
check_spares = mkdir -p $(SPARES) && python3 scripts/check_spares.py --def $(2) --lef $(KIT_LEFS) $(4) \
	--mix $(SPARE_MIX) --reach $(3) --list $(SPARES)/$(1).tsv --report $(SPARES)/$(1).rpt

.PHONY: check-spares check-spares-placed check-spares-bad

check-spares:
	@for def in $(SLICE_ROUTED_DEF) $(TOP_ROUTED_DEF) $(SLICE_LEF); do \
		test -e $$def || { echo "check-spares: no $$def"; exit 1; }; done
	@failed=; \
	$(call check_spares,afd_slice,$(SLICE_ROUTED_DEF),$(SLICE_SPARE_REACH),) || failed=1; \
	$(call check_spares,afd_top,$(TOP_ROUTED_DEF),$(TOP_SPARE_REACH),$(SLICE_LEF)) || failed=1; \
	if [ -n "$$failed" ]; then echo "check-spares fails"; exit 1; fi

check-spares-placed: $(SLICE_PLACED_DEF)
	@$(call check_spares,afd_slice_placed,$<,$(SLICE_SPARE_REACH),)

# The check must refuse a slice that lost one cluster. SPARES_BAD_DEF names
# the layout it is taken from: the routed slice, or the placed one in CI.
SPARES_BAD_CLUSTER := row1
SPARES_BAD_DEF ?= $(SLICE_ROUTED_DEF)

check-spares-bad:
	@test -e $(SPARES_BAD_DEF) || { echo "check-spares-bad: no $(SPARES_BAD_DEF)"; exit 1; }
	@mkdir -p $(SPARES)
	@grep -q -- '- spare_$(SPARES_BAD_CLUSTER)_' $(SPARES_BAD_DEF) || { echo "check-spares-bad: no cluster $(SPARES_BAD_CLUSTER)"; exit 1; }
	@awk '/^COMPONENTS/ { components = 1 } /^END COMPONENTS/ { components = 0 } \
		components && /^ *- spare_$(SPARES_BAD_CLUSTER)_/ { dropping = 1 } \
		!dropping { print } \
		dropping && /;[ \t]*$$/ { dropping = 0 }' $(SPARES_BAD_DEF) > $(SPARES)/afd_slice_bad.def
	@if $(call check_spares,afd_slice_bad,$(SPARES)/afd_slice_bad.def,$(SLICE_SPARE_REACH),) > $(SPARES)/afd_slice_bad.log 2>&1; then \
		echo "check_spares passed a slice without cluster $(SPARES_BAD_CLUSTER)"; exit 1; fi
	@grep -q 'um from the nearest' $(SPARES)/afd_slice_bad.log || { echo "check-spares-bad: no reach fault"; cat $(SPARES)/afd_slice_bad.log; exit 1; }
	@echo "check_spares refused a slice without cluster $(SPARES_BAD_CLUSTER), as it should:"
	@grep -m3 'FAULT.*um from the nearest' $(SPARES)/afd_slice_bad.log

# PICTURES
# The spares of each level marked on its routed GDS, from the lists of the
# last spare check.
.PHONY: spare-pictures

spare-pictures: runs/afd_slice_spares.png runs/afd_top_spares.png

runs/afd_slice_spares.png: $(SLICE_GDS) $(SLICE_ROUTED_DEF) $(SPARES)/afd_slice.tsv scripts/eco_picture.py
	@klayout -zz -rd layout_gds=$(SLICE_GDS) -rd layout_def=$(SLICE_ROUTED_DEF) -rd changes=$(SPARES)/afd_slice.tsv \
		-rd width=260 -rd out=$@ -r scripts/eco_picture.py

runs/afd_top_spares.png: $(TOP_GDS) $(TOP_ROUTED_DEF) $(SPARES)/afd_top.tsv scripts/eco_picture.py
	@klayout -zz -rd layout_gds=$(TOP_GDS) -rd layout_def=$(TOP_ROUTED_DEF) -rd changes=$(SPARES)/afd_top.tsv \
		-rd width=1000 -rd out=$@ -r scripts/eco_picture.py

# COST OF A FIX
# The slack that a fix takes when it puts one spare gate into a path, for
# wires of 0 to 50 um a side, at SS.
.PHONY: spare-stage

spare-stage:
	@mkdir -p $(SPARES)
	@env SPARE_LIBS="$(SLOW_LIBS)" SPARE_STAGE_DIR=$(SPARES) $(TIMING_TOOL) -no_init -exit scripts/spare_stage.tcl > $(SPARES)/stage.log 2>&1 \
		|| { tail -5 $(SPARES)/stage.log; exit 1; }
	@grep '^spare stage' $(SPARES)/stage.log
