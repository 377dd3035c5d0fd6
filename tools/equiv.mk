# $(call prove_netlists,TOP,GOLDEN,CANDIDATE,CLOCKS,BLOCK_LIBERTY,LOG) proves two
# netlists of one level equal register by register, in every mode, with the
# register files and any hardened block compared at their pins.
# It refuses a path through a link, so every path is resolved first.
prove_netlists = mkdir -p $(dir $(6)) && \
	$(EQUIV_TOOL) $$(realpath $(2)) $$(realpath $(3)) --top $(1) --paired $(foreach clock,$(4),--clock $(clock)) \
	$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS) $(5),--lib $$(realpath $(lib))) --threads $(TOOL_THREADS) --wall $(EQUIV_BUDGET_S) \
	--report $$(realpath $(dir $(6)))/$(notdir $(6:.log=.json)) --log $$(realpath $(dir $(6)))/$(notdir $(6)) > $(6:.log=.out) 2>&1 || { tail -5 $(6:.log=.out); exit 1; }; \
	grep -m1 -E '^(EQUIVALENT|NOT-EQUIVALENT)' $(6:.log=.out)
