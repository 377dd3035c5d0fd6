# CONTROL CLASS MUTANTS
# Class 7 is never dropped. Each mutant is made by sed on a copy of the RTL,
# and the slice's control run and the top's snapshot run must both fail on
# it and pass on an unchanged copy.
CONTROL_CLASS := $(BUILD)/control_class
CONTROL_CLASS_SLICE_BENCH := tb/afd_model_pkg.sv tb/afd_bench_pkg.sv tb/afd_slice_tb.sv
CONTROL_CLASS_TOP_BENCH := tb/afd_model_pkg.sv tb/afd_bench_pkg.sv tb/afd_top_bench_pkg.sv tb/afd_top_tb.sv

# $(call control_class_copy,NAME) copies the RTL into NAME's folder and
# writes the file lists of both benches there.
control_class_copy = rm -rf $(CONTROL_CLASS)/$(1) && mkdir -p $(CONTROL_CLASS)/$(1)/rtl && \
	cp $(TOP_RTL) $(CONTROL_CLASS)/$(1)/rtl/ && \
	printf '%s\n' $(addprefix $(CONTROL_CLASS)/$(1)/,$(SLICE_RTL)) $(SRAM_MODELS) $(CONTROL_CLASS_SLICE_BENCH) \
		> $(CONTROL_CLASS)/$(1)/slice.f && \
	printf '%s\n' $(addprefix $(CONTROL_CLASS)/$(1)/,$(TOP_RTL)) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) $(CONTROL_CLASS_TOP_BENCH) \
		> $(CONTROL_CLASS)/$(1)/top.f

# $(call control_class_edit,NAME,FILE,EXPRESSION) applies one sed expression
# to NAME's copy of FILE, and fails when the expression changes nothing.
control_class_edit = sed -e "$(3)" $(2) > $(CONTROL_CLASS)/$(1)/$(2) && \
	if cmp -s $(2) $(CONTROL_CLASS)/$(1)/$(2); then \
		echo "control-class: $(1): the expression $(3) matches nothing in $(2)"; exit 1; fi

# $(call control_class_run,NAME,LEVEL,TEST,VERDICT) runs one bench on NAME's
# copy and fails unless its verdict is VERDICT. A run that ends without the
# bench's own verdict fails the target whatever was expected.
control_class_run = $(call simulate,$(CONTROL_CLASS)/$(1)/$(2).f,afd_$(2)_tb,+test=$(3),$(CONTROL_CLASS)/$(1)/$(2)_$(3).log); \
	case "$$(tail -n 1 $(CONTROL_CLASS)/$(1)/$(2)_$(3).log)" in \
		"BENCH PASS") verdict=pass; test $$status -eq 0 || verdict=fail;; \
		"BENCH FAIL") verdict=fail;; \
		*) echo "control-class: $(1): the $(2) bench gave no verdict"; exit 1;; \
	esac; \
	if [ $$verdict != $(4) ]; then echo "control-class: $(1): the $(2) run +test=$(3) should $(4)"; exit 1; fi

.PHONY: control-class

control-class:
	@$(call control_class_copy,unchanged)
	@$(call control_class_run,unchanged,slice,control,pass)
	@$(call control_class_run,unchanged,top,snapshot,pass)
	@$(call control_class_copy,no_exemption)
	@$(call control_class_edit,no_exemption,rtl/afd_slice.sv,s/queue\[2:0\] != CONTROL_CLASS/1'b1/)
	@$(call control_class_run,no_exemption,slice,control,fail)
	@$(call control_class_run,no_exemption,top,snapshot,fail)
	@$(call control_class_copy,class_6)
	@$(call control_class_edit,class_6,rtl/afd_pkg.sv,s/CONTROL_CLASS = 3'd7;/CONTROL_CLASS = 3'd6;/)
	@$(call control_class_run,class_6,slice,control,fail)
	@$(call control_class_run,class_6,top,snapshot,fail)
	@echo "control-class: both mutants failed both runs, and the unchanged copy passed them"
