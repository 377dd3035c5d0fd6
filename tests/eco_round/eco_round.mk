# ECO ROUND TEST
# A round on a copy of the routed base slice at 1.052 ns whose changes move
# cells and wires, which no shipped round does. Nothing of it ships.
ECO_ROUND_TEST := $(BUILD)/tests/eco_round
ECO_ROUND_TEST_START := $(ECO_ROUND_TEST)/start
ECO_ROUND_TEST_RUN := $(ECO_ROUND_TEST)/test_round
ECO_ROUND_TEST_DEF := $(ECO_ROUND_TEST_RUN)/final/afd_slice.def
ECO_ROUND_TEST_NETLIST := $(ECO_ROUND_TEST_RUN)/final/afd_slice.v
ECO_ROUND_TEST_SDC := $(ECO950)/constraints/afd_slice_func.sdc $(SLICE_SDC_DRIVE)
ECO_ROUND_TEST_FILES := tests/eco_round/afd_slice_round.tcl $(ECO_ROUND_FILES)
ECO_ROUND_TEST_SPEF := $(foreach corner,SS FF,$(subst %c,$(corner),$(ECO_SLICE_SPEF)))

$(ECO_ROUND_TEST)/inputs.sha256: $(SLICE_PNR)/final/afd_slice.odb $(ECO950)/constraints/afd_slice_func.sdc $(ECO_ROUND_TEST_FILES) FORCE
	@$(call stamp,$@,$(SLICE_PNR)/final/afd_slice.odb $(ECO_ROUND_TEST_SPEF) $(ECO_ROUND_TEST_SDC) $(ECO_ROUND_TEST_FILES),$(PNR_SETTINGS))

# The round starts from copies, so that a run of the base or of its sign-off
# at the same time cannot change its inputs halfway. Reports of an earlier
# run are removed first, because the checks read them.
$(ECO_ROUND_TEST_DEF) $(ECO_ROUND_TEST_NETLIST) &: $(ECO_ROUND_TEST)/inputs.sha256
	@rm -rf $(ECO_ROUND_TEST_START) $(ECO_ROUND_TEST_RUN)
	@mkdir -p $(ECO_ROUND_TEST_START)
	@cp $(SLICE_PNR)/final/afd_slice.odb $(ECO_ROUND_TEST_START)/
	@for corner in SS FF; do cp $(subst %c,$$corner,$(ECO_SLICE_SPEF)) $(ECO_ROUND_TEST_START)/$$corner.spef; done
	@$(call eco_round,tests/eco_round/afd_slice_round.tcl,$(ECO_ROUND_TEST_START),$(ECO_ROUND_TEST_START)/%c.spef,$(ECO_ROUND_TEST_SDC),$(ECO_ROUND_TEST_RUN),DONT_USE_CELLS="$(DONT_USE)")
	@grep -E '^(worst path|resize|buffer|clone|legalization|routing|round end)' $(ECO_ROUND_TEST_RUN)/round.log

$(ECO_ROUND_TEST_RUN)/final/afd_slice.spef: $(ECO_ROUND_TEST_DEF) scripts/extract.tcl
	@$(call eco_extract,$<,$@,)

$(ECO_ROUND_TEST_RUN)/summary.txt: $(ECO_ROUND_TEST_NETLIST) $(ECO_ROUND_TEST_RUN)/final/afd_slice.spef $(ECO_REPORT_FILES)
	@echo "reports of the test round, in $(@D)"
	@$(call eco_report,afd_slice,$(@D),$<,$(ECO_ROUND_TEST_RUN)/final/afd_slice.spef,$(ECO_ROUND_TEST_SDC),$(afd_slice_SHIFT_SDC),,950 MHz)

# The proof's verdict is kept as a line of text for the checks, which read
# it with the other reports.
$(ECO_ROUND_TEST_RUN)/proof.txt: TOOL_THREADS := 4
$(ECO_ROUND_TEST_RUN)/proof.txt: $(ECO_ROUND_TEST_NETLIST) $(SLICE_FINAL_NETLIST)
	@if verdict=$$( $(call prove_netlists,afd_slice,$(SLICE_FINAL_NETLIST),$<,clk,,$(ECO_ROUND_TEST)/equiv/afd_slice.log) ); then \
		echo "passes: $$verdict" > $@; else echo "fails: $$verdict" > $@; fi

$(ECO_ROUND_TEST_RUN)/frozen.log: $(ECO_ROUND_TEST_DEF) $(SLICE_ROUTED_DEF) scripts/check_frozen.tcl
	@tclsh scripts/check_frozen.tcl afd_slice $(SLICE_ROUTED_DEF) $< "fakeregfile_*" > $@ 2>&1 || true

ECO_ROUND_TEST_OUTPUTS := $(ECO_ROUND_TEST_DEF) $(ECO_ROUND_TEST_RUN)/summary.txt $(ECO_ROUND_TEST_RUN)/proof.txt \
	$(ECO_ROUND_TEST_RUN)/frozen.log tests/eco_round/check_round.tcl

.PHONY: eco-round-test eco-round-test-bad

eco-round-test: $(ECO_ROUND_TEST_OUTPUTS)
	@tclsh tests/eco_round/check_round.tcl $(SLICE_ROUTED_DEF) $(ECO_ROUND_TEST_DEF) $(ECO_ROUND_TEST_RUN) \
		$(ECO_ROUND_TEST_RUN)/frozen.log | tee $(ECO_ROUND_TEST)/checks.log

# The checks must refuse a copy of the round's DEF in which the first
# unchanged logic cell stands one site (54 nm) to the east and the first
# horizontal M2 segment of an untouched net lies one 36 nm step to the north,
# as the router moves a neighbour when its wires are not held.
ECO_ROUND_BAD := $(ECO_ROUND_TEST)/bad

eco-round-test-bad: $(ECO_ROUND_TEST_OUTPUTS)
	@mkdir -p $(ECO_ROUND_BAD)
	@awk -F '\t' 'FNR == NR { changed[$$2] = 1; next } \
		/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && !moved && match($$0, /^ *- [^ ]+ [^ ]+ .*PLACED \( [0-9]+ /) { \
			split($$0, words, " "); \
			if (!(words[2] in changed) && words[3] !~ /^(FILLER|TAPCELL)/) { \
				match($$0, /PLACED \( [0-9]+ /); x = substr($$0, RSTART + 9, RLENGTH - 10); \
				$$0 = substr($$0, 1, RSTART + 8) (x + 54) substr($$0, RSTART + RLENGTH - 1); moved = words[2] } } \
		FNR != NR { print } \
		END { if (!moved) exit 1; print "displaced " moved > "/dev/stderr" }' \
		$(ECO_ROUND_TEST_RUN)/changes.tsv $(ECO_ROUND_TEST_DEF) > $(ECO_ROUND_BAD)/displaced.def
	@awk 'FNR == NR { touched[$$1] = 1; next } \
		/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
		inside && match($$0, /^ *- [^ ]+/) { split($$0, words, " "); net = words[2] } \
		inside && !moved && !(net in touched) && match($$0, /NEW M2 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
			split(substr($$0, RSTART, RLENGTH), words, " "); \
			sub(/\( [0-9]+ [0-9]+ \)/, "( " words[4] " " (words[5] + 36) " )"); moved = net } \
		FNR != NR { print } \
		END { if (!moved) exit 1; print "moved a wire of " moved > "/dev/stderr" }' \
		$(ECO_ROUND_TEST_RUN)/touched_nets.txt $(ECO_ROUND_BAD)/displaced.def > $(ECO_ROUND_BAD)/afd_slice.def
	@tclsh scripts/check_frozen.tcl afd_slice $(SLICE_ROUTED_DEF) $(ECO_ROUND_BAD)/afd_slice.def "fakeregfile_*" > $(ECO_ROUND_BAD)/frozen.log 2>&1 || true
	@if tclsh tests/eco_round/check_round.tcl $(SLICE_ROUTED_DEF) $(ECO_ROUND_BAD)/afd_slice.def $(ECO_ROUND_TEST_RUN) \
		$(ECO_ROUND_BAD)/frozen.log > $(ECO_ROUND_BAD)/checks.log; then \
		echo "check_round passed $(ECO_ROUND_BAD)/afd_slice.def"; exit 1; fi
	@grep -E '^(PASS|FAIL)' $(ECO_ROUND_BAD)/checks.log | cut -c1-200
	@grep -q '^FAIL placement' $(ECO_ROUND_BAD)/checks.log && grep -q '^FAIL changed instances' $(ECO_ROUND_BAD)/checks.log \
		&& grep -q '^FAIL untouched wires' $(ECO_ROUND_BAD)/checks.log
	@echo "check_round refused $(ECO_ROUND_BAD)/afd_slice.def, as it should"
