# $(call prove_netlists,TOP,GOLDEN,CANDIDATE,CLOCKS,BLOCK_LIBERTY,LOG) proves two
# netlists of one level equal register by register, in every mode, with the
# register files and any hardened block compared at their pins.
# It refuses a path through a link, so every path is resolved first.
prove_netlists = mkdir -p $(dir $(6)) && \
	$(EQUIV_TOOL) $$(realpath $(2)) $$(realpath $(3)) --top $(1) --paired $(foreach clock,$(4),--clock $(clock)) \
	$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS) $(5),--lib $$(realpath $(lib))) --threads $(TOOL_THREADS) --wall $(EQUIV_BUDGET_S) \
	--report $$(realpath $(dir $(6)))/$(notdir $(6:.log=.json)) --log $$(realpath $(dir $(6)))/$(notdir $(6)) > $(6:.log=.out) 2>&1 || { tail -5 $(6:.log=.out); exit 1; }; \
	grep -m1 -E '^(EQUIVALENT|NOT-EQUIVALENT)' $(6:.log=.out)

# $(call changed_registers,TOP,GOLDEN,CANDIDATE,CLOCKS,LIST) proves two
# netlists of one level register by register and lists in LIST each register
# whose next state differs. A difference at an output, or no answer, fails.
changed_registers = mkdir -p $(dir $(5)) && \
	{ $(EQUIV_TOOL) $$(realpath $(2)) $$(realpath $(3)) --top $(1) --paired $(foreach clock,$(4),--clock $(clock)) \
	$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $$(realpath $(lib))) --threads $(TOOL_THREADS) --wall $(EQUIV_BUDGET_S) \
	--report $$(realpath $(dir $(5)))/$(notdir $(5:.txt=.json)) > $(5:.txt=.out) 2>&1; test $$? -le 1; } && \
	python3 tools/changed_registers.py $(5:.txt=.json) > $(5)
