# Release 1.1 of the partition: spare cells on the 1.0 routed layout, as a flow variant of its own
# Included by the Makefile after flow/handoff.mk

TAP_ECO_VARIANT := eco
TAP_ECO := $(BUILD_DIR)/ddp_tap_eco
TAP_ECO_FINAL := $(TAP_ECO)/final
TAP_ECO_FLOW = $(TAP_FLOW) FLOW_VARIANT=$(TAP_ECO_VARIANT)
TAP_ECO_RESULTS := $(TAP_WORK)/results/ihp-sg13g2/ddp_tap/$(TAP_ECO_VARIANT)
TAP_ECO_STAGE_DIRS := $(foreach kind,logs objects reports results,$(TAP_WORK)/$(kind)/ihp-sg13g2/ddp_tap/$(TAP_ECO_VARIANT))
TAP_ECO_START := $(TAP_RESULTS)/6_final.odb $(TAP_RESULTS)/6_final.sdc $(TAP_RESULTS)/6_final.def
TAP_ECO_SCRIPTS := flow/ddp_tap/eco.tcl flow/ddp_tap/eco.mk flow/common/spare_cells.tcl flow/common/lefdef.py \
	scripts/spare_list.py scripts/eco_compare.py $(TAP_FLOW_CONFIG)

.PHONY: eco-ddp_tap
eco-ddp_tap: $(TAP_ECO_FINAL)/ddp_tap.gds

# The release 1.0 layout comes from layout-ddp_tap with TAP_STAGE=finish, which the ECO does not
# start on its own (flow/handoff.mk stops on a missing database or DEF in the same way).
$(TAP_RESULTS)/6_final.sdc:
	@echo "eco: $@ is missing: run make layout-ddp_tap TAP_STAGE=finish"
	@exit 1

# The ECO runs again only when the content of its start or of its scripts changes.
$(TAP_ECO)/inputs.sha: $(TAP_ECO_START) $(TAP_ECO_SCRIPTS)
	mkdir -p $(@D)
	cat $^ | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Spares placed and tied, tie nets routed, fill, then the flow's own final report and GDS on the
# variant. The GDS is copied last, so that it stands only for a whole run.
$(TAP_ECO_FINAL)/ddp_tap.gds: $(TAP_ECO)/inputs.sha
	rm -rf $(TAP_ECO_STAGE_DIRS) $(TAP_ECO_FINAL)
	ECO_START_ODB=$(abspath $(TAP_RESULTS)/6_final.odb) ECO_START_SDC=$(abspath $(TAP_RESULTS)/6_final.sdc) \
		$(TAP_ECO_FLOW) RUN_SCRIPT=$(abspath flow/ddp_tap/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(TAP_ECO_FLOW) do-6_report do-gds
	mkdir -p $(TAP_ECO_FINAL)
	for view in odb def v; do cp $(TAP_ECO_RESULTS)/6_final.$$view $(TAP_ECO_FINAL)/ddp_tap.$$view; done
	$(PYTHON) scripts/spare_list.py --def $(TAP_ECO_FINAL)/ddp_tap.def --out $(TAP_ECO_FINAL)/ddp_tap_spares.tsv
	$(PYTHON) scripts/eco_compare.py --before $(TAP_RESULTS)/6_final.def --after $(TAP_ECO_FINAL)/ddp_tap.def \
		--rerouted $(TAP_ECO)/rerouted_nets.txt | tee $(TAP_ECO)/changes.txt
	cp $(TAP_ECO_RESULTS)/6_final.gds $@
