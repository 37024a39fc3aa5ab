# Bench of release 1.2 at other clk periods, included by the Makefile

# A probe that records a known limit, not a gate: bench runs that fail at a period are listed in the summary
# and printed, and the target fails only where a period's sign-off run did not run.
CLOCK_RATIO_DIR := $(BUILD_DIR)/clock_ratio
CLOCK_RATIO_CONFIG ?= signoff/ostia_ddp_1_2.toml
CLOCK_RATIO_PERIODS ?= 10 8.4 7.143 6.667
CLOCK_RATIO_CHECKS := design,bench

.PHONY: clock-ratio
clock-ratio:
	mkdir -p $(CLOCK_RATIO_DIR)
	echo "$(CLOCK_RATIO_CONFIG) at commit $$(git rev-parse --short HEAD), --only $(CLOCK_RATIO_CHECKS)" \
		> $(CLOCK_RATIO_DIR)/summary.txt
	missing=""; \
	for period in $(CLOCK_RATIO_PERIODS); do \
		out=$(CLOCK_RATIO_DIR)/$$period; \
		rm -rf $$out; \
		config=$$($(PYTHON) scripts/clock_ratio.py copy --config $(CLOCK_RATIO_CONFIG) --period $$period --out $$out) || \
			{ missing="$$missing $$period"; continue; }; \
		status=0; \
		$(SIGNOFF) run $$config --only $(CLOCK_RATIO_CHECKS) -j $(TOOL_THREADS) --out $$out/signoff \
			> $$out/signoff.log 2>&1 || status=$$?; \
		$(PYTHON) scripts/clock_ratio.py summary --report $$out/signoff/report.json --status $$status \
			--checks $(CLOCK_RATIO_CHECKS) --period $$period --summary $(CLOCK_RATIO_DIR)/summary.txt || \
			missing="$$missing $$period"; \
	done; \
	echo "clock-ratio: summary in $(CLOCK_RATIO_DIR)/summary.txt"; \
	test -z "$$missing" || { echo "clock-ratio: the sign-off run did not run at$$missing ns"; exit 1; }
