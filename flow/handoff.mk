VIEWS_CHECK := $(RESULTS)/views_check
PIN_TABLE := doc/pin_order.rst

.PHONY: pin-table check-pin-order check-pin-order-negative check-views check-views-negative

# the committed pin table, written from the final database
pin-table:
	PIN_DB=$(RESULTS)/$(FINAL).odb PIN_TABLE=$(PIN_TABLE) $(OPENROAD) scripts/pin_table.tcl

# The placed database holds the floorplan's pins, so CI compares the committed table with it.
# PIN_ODB=$(RESULTS)/$(FINAL).odb compares the final layout instead.
PIN_ODB ?= $(RESULTS)/3_place.odb
check-pin-order: place
	PIN_TABLE_CHECK=1 PIN_DB=$(PIN_ODB) PIN_TABLE=$(PIN_TABLE) $(OPENROAD) scripts/pin_table.tcl

# the check must reject a copy of the table with hit_data[1] moved by one track
check-pin-order-negative: place
	@mkdir -p $(VIEWS_CHECK)
	@awk '$$1 == "hit_data[1]" { $$0 = sprintf("%-16s %-6s %-6s %10.3f %6s", $$1, $$2, $$3, $$4 + 0.68, $$5) } { print }' \
	  $(PIN_TABLE) > $(VIEWS_CHECK)/pin_order_moved.rst
	@cmp -s $(PIN_TABLE) $(VIEWS_CHECK)/pin_order_moved.rst && { echo "check-pin-order-negative: no pin was moved"; exit 1; } || true
	@if PIN_TABLE_CHECK=1 PIN_DB=$(PIN_ODB) PIN_TABLE=$(VIEWS_CHECK)/pin_order_moved.rst \
	    $(OPENROAD) scripts/pin_table.tcl > $(VIEWS_CHECK)/pin_order_negative.log 2>&1; then \
	  echo "check-pin-order-negative: the moved pin passed"; exit 1; \
	elif ! grep -q '^FAIL line' $(VIEWS_CHECK)/pin_order_negative.log; then \
	  tail -n 5 $(VIEWS_CHECK)/pin_order_negative.log; echo "check-pin-order-negative: the run failed for another reason"; exit 1; \
	else \
	  grep '^FAIL' $(VIEWS_CHECK)/pin_order_negative.log; echo "check-pin-order-negative: the moved pin was rejected"; \
	fi

# hand-off views read back through LEF and Liberty, and the model's port slacks against the flat run's
check-views: views
	@mkdir -p $(VIEWS_CHECK)
	@failed=0; \
	for corner in $(CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_ODB=$(RESULTS)/$(FINAL).odb CHECK_SPEF=$(HANDOFF)/ctu_$$corner.spef \
	    CHECK_OUT=$(VIEWS_CHECK)/flat_$$corner.tsv $(OPENROAD) scripts/flat_port_slacks.tcl \
	    > $(VIEWS_CHECK)/flat_$$corner.log 2>&1 || { tail -n 5 $(VIEWS_CHECK)/flat_$$corner.log; failed=1; continue; }; \
	  CHECK_CORNER=$$corner CHECK_FLAT=$(VIEWS_CHECK)/flat_$$corner.tsv CHECK_VIEWS=$(HANDOFF) CHECK_DIR=$(VIEWS_CHECK) \
	    CHECK_PIN_TABLE=$(PIN_TABLE) \
	    $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/views_$$corner.log 2>&1 || failed=1; \
	  sed -n '/^readback/p; /^Error/p; /against the flat run/,$$p' $(VIEWS_CHECK)/views_$$corner.log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; echo "check-views: PASS"

# The comparison must reject a copy of the model whose trig_word[0] clock-to-output table is scaled by
# 1.1, set against the slacks of the model as written, which check-views leaves in its folder, and the
# readback must reject the pin table with hit_data[1] moved (check-pin-order-negative).
check-views-negative: views check-pin-order-negative
	@mkdir -p $(VIEWS_CHECK)/negative
	@test -f $(VIEWS_CHECK)/model_ss_100C_1v60.tsv || { echo "check-views-negative: run check-views first"; exit 1; }
	@failed=0; \
	for case in damaged moved; do \
	  if [ $$case = damaged ]; then damage=1; table=$(PIN_TABLE); expected='^FAIL trig_word\[0\] setup'; \
	  else damage=; table=$(VIEWS_CHECK)/pin_order_moved.rst; expected='^FAIL port hit_data\[1\] is at'; fi; \
	  if CHECK_DAMAGE=$$damage CHECK_CORNER=ss_100C_1v60 CHECK_FLAT=$(VIEWS_CHECK)/model_ss_100C_1v60.tsv \
	      CHECK_VIEWS=$(HANDOFF) CHECK_DIR=$(VIEWS_CHECK)/negative CHECK_PIN_TABLE=$$table \
	      $(OPENROAD) scripts/check_views.tcl > $(VIEWS_CHECK)/negative/$$case.log 2>&1; then \
	    echo "check-views-negative: the $$case case passed"; failed=1; \
	  elif ! grep -q "$$expected" $(VIEWS_CHECK)/negative/$$case.log; then \
	    tail -n 5 $(VIEWS_CHECK)/negative/$$case.log; echo "check-views-negative: the $$case case failed for another reason"; failed=1; \
	  else \
	    grep '^FAIL' $(VIEWS_CHECK)/negative/$$case.log; echo "check-views-negative: the $$case case was rejected"; \
	  fi; \
	done; \
	exit $$failed
