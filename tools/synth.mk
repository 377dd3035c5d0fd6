# SYNTHESIS AND EQUIVALENCE TOOLS
SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
TOOL_THREADS := 8
EQUIV_BUDGET_S := 1800

# Share of the clock that synthesis aims at: 1111 ps of 1149, the period of the
# timing ECO, so that the base layout starts with that margin.
SYNTH_AIM := 0.967

SYNTH_FILES := tools/synth.tcl tools/synth.mk
EQUIV_FILES := tools/eqcheck.tcl tools/synth.mk

# A new release of either tool redoes the stages that it runs.
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQUIV_TOOL) --version 2>/dev/null)

# $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOXES,BLOCK_LIBERTY,RESETS)
synthesize = $(SYNTH_TOOL) tools/synth.tcl top $(1) out $(2) \
	rtl "$(3)" sdc "$(4)" blackboxes "$(5)" blocks "$(6)" resets "$(7)" \
	liberty "$(SLOW_LIBS)" macros "$(MACRO_LIBS)" lef "$(KIT_LEFS)" rc "$(KIT_RC)" \
	dont_use "$(DONT_USE)" aim $(SYNTH_AIM) threads $(TOOL_THREADS) > $(2)/synth.log 2>&1 \
	|| { grep -E 'ERROR|Warning' $(2)/synth.log | tail -20; exit 1; }

# $(call prove,TOP,NETLIST,STAGES,RTL,WORK,CLOCKS,CONSTANTS,REMOVED_PORTS,BLACKBOXES)
prove = tclsh tools/eqcheck.tcl top $(1) netlist $(2) stages $(3) rtl "$(4)" work $(5) \
	clocks "$(6)" constants "$(7)" remove "$(8)" blackboxes "$(9)" \
	liberty "$(SLOW_LIBS)" macros "$(MACRO_LIBS)" budget $(EQUIV_BUDGET_S) threads $(TOOL_THREADS) \
	> $(5).log 2>&1 || { grep -E 'Verdict|ERROR|exit' $(5).log | tail -5; exit 1; }

# TOOL CHECK
# Every tool that a make target runs must be on the path, and prints its version.
tools-check:
	@for tool in $(SYNTH_TOOL) $(EQUIV_TOOL) $(PNR_TOOL) $(PICTURE_TOOL) poppy signoff; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTH_TOOL) $(SYNTH_VERSION)"
	@echo "$(EQUIV_TOOL) $(EQUIV_VERSION)"
	@echo "$(PNR_TOOL) $(PNR_VERSION)"
