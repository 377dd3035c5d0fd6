# SIMULATOR
SIM_TOOL := poppy
SIM_THREADS := 4
SIM_SEED ?= 1
SIM_NO_TIMING := -nospecify
sim_define = +define+$(1)
sim_file_list = -f $(1)

# $(call simulate,FILE_LIST,BENCH,OPTIONS,LOG) runs a bench in four states from
# an unknown start and prints its last line with the run time. The exit status
# is the simulator's, and the log ends with the bench's verdict.
simulate = start=$$(date +%s%N); status=0; \
	$(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
		$(3) > $(4) 2>&1 || status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "$(2): $$(tail -n 1 $(4)) (exit $$status, $$elapsed ms, log in $(4))"

# KIT AND MACRO MODELS
# The kit has cell models for RVT only. Copies renamed for LVT and SLVT are
# made in the build folder, because their function is the same.
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_FILES := $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) $(KIT_CELL_MODELS)/empty.v
CLOCK_GATE_MODEL := $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODELS := models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv
CELL_COPIES := $(BUILD)/scan_shift/cells
CELL_MODELS := $(KIT_CELL_FILES) \
	$(foreach vt,L SL,$(patsubst $(KIT_CELL_MODELS)/%.v,$(CELL_COPIES)/%_$(vt).v,$(KIT_CELL_FILES)))

$(CELL_COPIES)/%_L.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CELL_COPIES)/%_SL.v: $(KIT_CELL_MODELS)/%.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Layout outputs that the netlist runs read. The layout include sets the first
# two, and the chain order files come with the global placement of each level.
SLICE_PLACED_NETLIST ?= $(BUILD)/afd_slice/place/afd_slice.v
TOP_PLACED_NETLIST ?= $(BUILD)/afd_top/place/afd_top.v
SLICE_SCAN_ORDER ?= $(BUILD)/afd_slice/global/scan_chains.txt
TOP_SCAN_ORDER ?= $(BUILD)/afd_top/global/scan_chains.txt

.PHONY: reset-x reset-x-bad reset-x-placed scan-shift-slice scan-shift-top scan-shift-bad

# RESET X CHECK
# Each level's bench must end with RESET-X PASS and exit 0. The bad run leaves
# one input undriven and must end with RESET-X FAIL naming an unknown output.
RESET_X := $(BUILD)/reset_x
RESET_X_SLICE_FILES := $(SLICE_RTL) $(SRAM_MODELS) tests/reset_x/afd_slice_reset_x_tb.sv
RESET_X_TOP_FILES := $(TOP_RTL) $(SRAM_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x/afd_top_reset_x_tb.sv

reset_x_pass = $(call simulate,$(RESET_X)/$(1)$(2).f,$(1)_reset_x_tb,$(SIM_NO_TIMING),$(RESET_X)/$(1)$(2).log); \
	test $$status -eq 0 && test "$$(tail -n 1 $(RESET_X)/$(1)$(2).log)" = "RESET-X PASS $(1)"

reset_x_fail = $(call simulate,$(RESET_X)/$(1).f,$(1)_reset_x_tb,$(SIM_NO_TIMING) $(call sim_define,RESET_X_UNDRIVEN),$(RESET_X)/$(1)_bad.log); \
	test $$status -ne 0 && tail -n 1 $(RESET_X)/$(1)_bad.log | grep -q '^RESET-X FAIL $(1): .* unknown in'

reset-x:
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(RESET_X_SLICE_FILES) > $(RESET_X)/afd_slice.f
	@printf '%s\n' $(RESET_X_TOP_FILES) > $(RESET_X)/afd_top.f
	@$(call reset_x_pass,afd_slice,)
	@$(call reset_x_pass,afd_top,)

reset-x-bad:
	@mkdir -p $(RESET_X)
	@printf '%s\n' $(RESET_X_SLICE_FILES) > $(RESET_X)/afd_slice.f
	@printf '%s\n' $(RESET_X_TOP_FILES) > $(RESET_X)/afd_top.f
	@$(call reset_x_fail,afd_slice)
	@$(call reset_x_fail,afd_top)
	@echo "reset-x-bad: both benches reported the undriven input's unknown output, as they should"

# The same benches on the placed netlists, with the chains stitched and
# scan_en low.
reset-x-placed: $(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) $(CELL_MODELS)
	@mkdir -p $(RESET_X)
	@printf '%s\n' rtl/afd_pkg.sv $(CELL_MODELS) $(SRAM_MODELS) $(SLICE_PLACED_NETLIST) \
		tests/reset_x/afd_slice_reset_x_tb.sv > $(RESET_X)/afd_slice_placed.f
	@printf '%s\n' $(TOP_PACKAGES) $(CELL_MODELS) $(SRAM_MODELS) $(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) \
		tests/reset_x/afd_top_reset_x_tb.sv > $(RESET_X)/afd_top_placed.f
	@$(call reset_x_pass,afd_slice,_placed)
	@$(call reset_x_pass,afd_top,_placed)

# SCAN SHIFT
# Chain lengths come from the order file that scan stitching writes. At the
# top, chain 4s + c is chain c of slice s. The scan flip-flops of the netlist
# are counted too, so that one left off every chain is found.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_SHIFT_BENCH := tests/scan_shift/scan_shift_check.sv
SCAN_SLICES := 8
count_scan_flops = grep -E '^ *SDF[A-Za-z0-9]*_ASAP7_75t_' $(1) | grep -cv ' spare_'

$(SCAN_SHIFT)/afd_slice_chains.f: $(SLICE_PLACED_NETLIST) $(SLICE_SCAN_ORDER)
	@mkdir -p $(@D)
	awk '$$1 == "chain" { bit = $$2; gsub(/[^0-9]/, "", bit); print "+scan_length" bit "=" $$5; count++ } \
		END { print "+scan_chains=" count }' $(SLICE_SCAN_ORDER) > $@
	echo "+scan_flops=$$($(call count_scan_flops,$(SLICE_PLACED_NETLIST)))" >> $@

$(SCAN_SHIFT)/afd_top_chains.f: $(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) $(SLICE_SCAN_ORDER) $(TOP_SCAN_ORDER)
	@mkdir -p $(@D)
	awk 'FNR == NR { if ($$1 == "chain") { bit = $$2; gsub(/[^0-9]/, "", bit); slice[bit] = $$5; per++ } next } \
		$$1 == "chain" { bit = $$2; gsub(/[^0-9]/, "", bit); print "+scan_length" bit "=" $$5; own++ } \
		END { for (s = 0; s < $(SCAN_SLICES); s++) for (c = 0; c < per; c++) print "+scan_length" (s * per + c) "=" slice[c]; \
			print "+scan_chains=" ($(SCAN_SLICES) * per + own) }' $(SLICE_SCAN_ORDER) $(TOP_SCAN_ORDER) > $@
	echo "+scan_flops=$$(( $$($(call count_scan_flops,$(TOP_PLACED_NETLIST))) + \
		$(SCAN_SLICES) * $$($(call count_scan_flops,$(SLICE_PLACED_NETLIST))) ))" >> $@

scan_shift_run = printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(SCAN_SHIFT_BENCH) tests/scan_shift/$(1)_scan_shift_tb.sv \
		> $(SCAN_SHIFT)/$(1)$(3).f && \
	$(call simulate,$(SCAN_SHIFT)/$(1)$(3).f,$(1)_scan_shift_tb,$(call sim_file_list,$(SCAN_SHIFT)/$(1)_chains.f) $(SIM_NO_TIMING),$(SCAN_SHIFT)/$(1)$(3).log)

scan-shift-slice: $(SLICE_PLACED_NETLIST) $(SCAN_SHIFT)/afd_slice_chains.f $(CELL_MODELS)
	@$(call scan_shift_run,afd_slice,$(SLICE_PLACED_NETLIST),); \
	test $$status -eq 0 && tail -n 1 $(SCAN_SHIFT)/afd_slice.log | grep -q '^SCAN-SHIFT PASS afd_slice:'

scan-shift-top: $(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST) $(SCAN_SHIFT)/afd_top_chains.f $(CELL_MODELS)
	@$(call scan_shift_run,afd_top,$(SLICE_PLACED_NETLIST) $(TOP_PLACED_NETLIST),); \
	test $$status -eq 0 && tail -n 1 $(SCAN_SHIFT)/afd_top.log | grep -q '^SCAN-SHIFT PASS afd_top:'

# The bad netlist has members 200 and 500 of slice chain 1 swapped on their
# scan inputs, so that chain is 300 flip-flops short and must be refused.
SCAN_BROKEN_NETLIST := $(SCAN_SHIFT)/afd_slice_broken.v

$(SCAN_BROKEN_NETLIST): $(SLICE_PLACED_NETLIST) $(SLICE_SCAN_ORDER) tests/scan_shift/break_chain.tcl
	@mkdir -p $(@D)
	tclsh tests/scan_shift/break_chain.tcl $(SLICE_PLACED_NETLIST) $(SLICE_SCAN_ORDER) 1 200 500 $@

scan-shift-bad: $(SCAN_BROKEN_NETLIST) $(SCAN_SHIFT)/afd_slice_chains.f $(CELL_MODELS)
	@$(call scan_shift_run,afd_slice,$(SCAN_BROKEN_NETLIST),_broken); \
	test $$status -ne 0 && tail -n 1 $(SCAN_SHIFT)/afd_slice_broken.log | grep -q '^SCAN-SHIFT FAIL afd_slice: .* chain 1 expected'
	@echo "scan-shift-bad: the broken chain was refused, as it should be"
