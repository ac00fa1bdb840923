SLACK_CHECK := $(RESULTS)/slack
SIGNOFF_OUT ?= build/signoff/ctu

# Every session judges its figures twice, against the limits and against lowered ones, so the lowered
# case runs whatever the main result. A session that ends before its NEGATIVE line fails, and with
# lowered as the fourth argument only the lowered case counts.
define check_clock_tree
mkdir -p $(CLOCK_CHECK)$(if $(6),_$(notdir $(6))); \
failed=0; rejected=0; sessions=0; \
for corner in $(1); do for mode in $(2); do \
  sessions=$$((sessions + 1)); \
  log=$(CLOCK_CHECK)$(if $(6),_$(notdir $(6)))/$${corner}_$$mode.log; \
  spef=$(if $(6),$(6)_$$(echo $$corner | sed s/tt_025C_1v80/ss_100C_1v60/).spef,$(HANDOFF)/ctu_$$corner.spef); \
  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_ODB=$(if $(5),$(5),$(RESULTS)/$(FINAL).odb) \
    CHECK_SPEF=$$spef CHECK_DIR=$(CLOCK_CHECK)$(if $(6),_$(notdir $(6))) \
    $(OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL|NEGATIVE|(ss|tt|ff)_)' $$log; \
  grep -q '^NEGATIVE PASS' $$log && rejected=$$((rejected + 1)); \
  grep -qE '^NEGATIVE (PASS|FAIL)' $$log || { tail -n 5 $$log; echo "$$corner $$mode: no result"; failed=1; }; \
done; done; \
echo "$(3): lowered limits rejected in $$rejected of $$sessions sessions"; \
[ $$rejected -eq $$sessions ] || { echo "$(3): FAIL, a lowered limit passed or a session ended early"; exit 1; }; \
[ "$(4)" = lowered ] || [ $$failed -eq 0 ] || { echo "$(3): FAIL"; exit 1; }; \
echo "$(3): PASS"
endef

# scan_en and test_mode with both pins free, against their shift budget and the capture bound on scan_en, one
# session per corner; every session also judges a raised input delay and cut bounds, which must fail. $(1) is
# the database and $(2) the folder of its per-corner SPEF, empty for the placement estimate.
define check_test_pins
mkdir -p $(TEST_PINS_CHECK); \
failed=0; rejected=0; sessions=0; \
for corner in $(CORNERS); do \
  sessions=$$((sessions + 1)); \
  log=$(TEST_PINS_CHECK)/$${corner}$(if $(2),,_estimate).log; \
  CHECK_CORNER=$$corner CHECK_ODB=$(1) CHECK_SPEF=$(if $(2),$(2)/ctu_$$corner.spef) \
    $(OPENROAD) scripts/check_test_pins.tcl > $$log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL|NEGATIVE|corner|(ss|tt|ff)_| )' $$log; \
  grep -q '^NEGATIVE PASS' $$log && rejected=$$((rejected + 1)); \
  grep -qE '^NEGATIVE (PASS|FAIL)' $$log || { tail -n 5 $$log; echo "$$corner: no result"; failed=1; }; \
done; \
echo "$(3): lowered case rejected in $$rejected of $$sessions sessions"; \
[ $$rejected -eq $$sessions ] || { echo "$(3): FAIL, a lowered case passed or a session ended early"; exit 1; }; \
[ $$failed -eq 0 ] || { echo "$(3): FAIL"; exit 1; }; \
echo "$(3): PASS"
endef

TEST_PINS_CHECK := $(RESULTS)/test_pins
.PHONY: check-test-pins check-test-pins-estimate
check-test-pins: views
	@$(call check_test_pins,$(RESULTS)/$(FINAL).odb,$(HANDOFF),check-test-pins)

# The same on a database before the hand-off views (ESTIMATE_DB, by default the tree stage's) with the
# placement estimate, whose figures are marked ESTIMATE on every line.
ESTIMATE_DB ?= $(RESULTS)/4_cts.odb
check-test-pins-estimate:
	@$(call check_test_pins,$(ESTIMATE_DB),,check-test-pins-estimate)

# flow and per-mode slack of the final database against a sign-off run's timing reports
.PHONY: compare-slack
compare-slack: views
	SLACK_ODB=$(RESULTS)/$(FINAL).odb SLACK_SPEF=$(HANDOFF) SLACK_SIGNOFF=$(SIGNOFF_OUT) SLACK_DIR=$(SLACK_CHECK) \
	  tclsh scripts/compare_slack.tcl
