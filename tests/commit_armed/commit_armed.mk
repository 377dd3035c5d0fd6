# STALE COMMIT REQUEST AT THE CORE'S RESET RELEASE
# The commit crossing with the two reset synchronizers of afd_top, run at each
# revision's clock with rst_n low for its minimum of 8 cycles, and again with
# the fabric's synchronizer of rst_n resolving one hclk cycle late. Every run
# must end with COMMIT-ARMED PASS, so no request from before a reset is taken
# after it. With every synchronizer on time the request is withdrawn before the
# core leaves reset, and armed is never needed. The bad runs take armed out of
# copy, as the sign-off's drawn mutant does. That mutant passes with every
# synchronizer on time and must fail with the late one.
COMMIT_ARMED := $(BUILD)/commit_armed
COMMIT_ARMED_RTL := rtl/afd_pkg.sv rtl/afd_top_pkg.sv rtl/afd_sync.sv rtl/afd_reset_sync.sv rtl/afd_clock_gate.sv
COMMIT_ARMED_BENCH := $(CLOCK_GATE_MODEL) tests/commit_armed/afd_commit_armed_tb.sv
COMMIT_ARMED_CLOCKS := 1.149 1.111 1.052

# $(call commit_armed_run,LIST,LOG,PLUSARGS,VERDICT,LINE_PATTERN) runs the
# bench on LIST's files and fails unless the last line is VERDICT and the line
# before it matches LINE_PATTERN.
commit_armed_run = $(call simulate,$(COMMIT_ARMED)/$(1).f,afd_commit_armed_tb,$(3),$(COMMIT_ARMED)/$(2).log); \
	test "$$(tail -n 1 $(COMMIT_ARMED)/$(2).log)" = "COMMIT-ARMED $(4)" \
		|| { echo "commit-armed: $(2) should end with COMMIT-ARMED $(4)"; exit 1; }; \
	tail -n 2 $(COMMIT_ARMED)/$(2).log | head -n 1 | grep -Eq '$(5)' \
		|| { echo "commit-armed: $(2) does not report '$(5)'"; exit 1; }

.PHONY: commit-armed commit-armed-bad

$(COMMIT_ARMED)/rtl.f: $(COMMIT_ARMED_RTL) rtl/afd_top_commit_cdc.sv $(COMMIT_ARMED_BENCH)
	@mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(COMMIT_ARMED)/mutant.f: $(COMMIT_ARMED_RTL) rtl/afd_top_commit_cdc.sv $(COMMIT_ARMED_BENCH)
	@mkdir -p $(@D)
	sed 's/request_core && armed && !acknowledge/request_core \&\& 1'"'"'b1 \&\& !acknowledge/' rtl/afd_top_commit_cdc.sv \
		> $(COMMIT_ARMED)/afd_top_commit_cdc_mutant.sv
	@if cmp -s rtl/afd_top_commit_cdc.sv $(COMMIT_ARMED)/afd_top_commit_cdc_mutant.sv; then \
		echo "commit-armed: the mutant's expression matches nothing"; exit 1; fi
	printf '%s\n' $(COMMIT_ARMED_RTL) $(COMMIT_ARMED)/afd_top_commit_cdc_mutant.sv $(COMMIT_ARMED_BENCH) > $@

commit-armed: $(COMMIT_ARMED)/rtl.f
	@for period in $(COMMIT_ARMED_CLOCKS); do \
		$(call commit_armed_run,rtl,rtl_$$period,+period_ns=$$period,PASS, 0 cycles with a stale request) || exit 1; \
		$(call commit_armed_run,rtl,rtl_late_$$period,+period_ns=$$period +late_sync,PASS, [1-9][0-9]* cycles with a stale request) || exit 1; \
	done

commit-armed-bad: $(COMMIT_ARMED)/mutant.f
	@$(call commit_armed_run,mutant,mutant_1.052,+period_ns=1.052,PASS, 0 copies after a reset)
	@$(call commit_armed_run,mutant,mutant_late_1.149,+period_ns=1.149 +late_sync,FAIL, [1-9][0-9]* copies after a reset)
	@echo "commit-armed-bad: without armed a request from before the reset was taken after it with the late synchronizer, as it should"
