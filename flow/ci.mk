# CI on every landing: the bench, coverage and mutants, the flow through global placement with its checks,
# the early sign-off run on the placed database and the floorplan check, each counted in one closing line.
CI := build/ci
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_THREADS := 6

.PHONY: ci ci-function ci-early ci-floorplan

ci:
	@mkdir -p $(CI)
	@rm -f $(CI)/*.result
	@$(MAKE) --no-print-directory ci-function > $(CI)/function.log 2>&1; echo $$? > $(CI)/function.result
	@$(MAKE) --no-print-directory ci-flow > $(CI)/flow.log 2>&1; echo $$? > $(CI)/flow.result
	@$(MAKE) --no-print-directory ci-early > $(CI)/early.log 2>&1; echo $$? > $(CI)/early.result
	@$(MAKE) --no-print-directory ci-floorplan > $(CI)/floorplan.log 2>&1; echo $$? > $(CI)/floorplan.result
	@for step in function flow early floorplan; do \
	    echo "== $$step"; tail -n 25 $(CI)/$$step.log; \
	done
	@passed=0; failed=0; \
	for step in function flow early floorplan; do \
	    if [ "$$(cat $(CI)/$$step.result)" = 0 ]; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# lock, design, bench, coverage and mutants; anything but SIGNOFF PARTIAL with every check passed fails
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# constraints and taps of the placed database in every mode and corner
ci-early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $< --out build/signoff/ci-early

ci-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) -db $< scripts/check_floorplan.tcl
