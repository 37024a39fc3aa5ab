# Layout checks and pictures outside sign-off, included by the Makefile

# The partition's routed picture of release 1.1 for doc/floorplan.rst
.PHONY: doc-picture-ddp_tap
doc-picture-ddp_tap:
	test -f $(TAP_ECO_FINAL)/ddp_tap.def || { echo "doc-picture-ddp_tap: no $(TAP_ECO_FINAL)/ddp_tap.def"; exit 1; }
	LAYOUT_LEFS="$(TAP_LEFS)" LAYOUT_DEF=$(TAP_ECO_FINAL)/ddp_tap.def LAYOUT_PNG=doc/ddp_tap_routed.png \
		LAYOUT_PNG_WIDTH=800 $(PICTURE_RUN) -threads $(TOOL_THREADS) flow/common/layout_picture.tcl
	test -s doc/ddp_tap_routed.png

# Off-grid Metal1 pins of a GDS, by default the top's final one
# The kit's offgrid table runs on a copy with the kit's SRAM macros emptied, so that it sees the design's own
# layout only, and the count by cell covers the whole hierarchy, macros included, with no limit on items.
OFFGRID_GDS ?= $(BUILD_DIR)/ostia_ddp_eco/final/ostia_ddp.gds
OFFGRID_DIR ?= $(BUILD_DIR)/offgrid/ostia_ddp
OFFGRID_MACROS := RM_IHPSG13_*
OFFGRID_COPY = $(OFFGRID_DIR)/$(basename $(notdir $(OFFGRID_GDS)))_no_macros.gds
KIT_DRC_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: offgrid-ostia_ddp
offgrid-ostia_ddp:
	test -f $(OFFGRID_GDS) || { echo "offgrid: no $(OFFGRID_GDS)"; exit 1; }
	rm -rf $(OFFGRID_DIR)
	mkdir -p $(OFFGRID_DIR)/kit_drc
	$(PYTHON) scripts/offgrid_by_cell.py $(OFFGRID_GDS) --exempt '$(OFFGRID_MACROS)' --empty-copy $(OFFGRID_COPY)
	kit=0; $(PYTHON) $(KIT_DRC_DIR)/run_drc.py --path=$(OFFGRID_COPY) --table=offgrid --run_mode=deep --mp=1 \
		--density_thr=$(TOOL_THREADS) --run_dir=$(OFFGRID_DIR)/kit_drc > $(OFFGRID_DIR)/kit_drc.log 2>&1 || kit=$$?; \
	grep -q 'Executing rule metal1_pin_Offgrid' $(OFFGRID_DIR)/kit_drc.log || \
		{ echo "offgrid: the kit's rule did not run"; kit=1; }; \
	grep -E 'Violated rules|DRC Check|ERROR' $(OFFGRID_DIR)/kit_drc.log; \
	echo "offgrid: $$(cat $(OFFGRID_DIR)/kit_drc/*.lyrdb | grep -c '<item>') items from the kit's offgrid table"; \
	count=0; $(PYTHON) scripts/offgrid_by_cell.py $(OFFGRID_GDS) --exempt '$(OFFGRID_MACROS)' \
		--report $(OFFGRID_DIR)/by_cell.tsv || count=$$?; \
	echo "offgrid: kit's offgrid table without the macros exited $$kit, count by cell exited $$count"; \
	test $$kit -eq 0 -a $$count -eq 0
