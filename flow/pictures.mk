# Floorplan pictures for the documents, drawn from the layouts under build/
# Release 3.0's pictures in doc/ were drawn by this target at commit 48e6c8d, which builds that release.

PICTURE_THREADS ?= 2
PICTURE_WIDTH_TOP ?= 2800
PICTURE_WIDTH_TAP ?= 2400
PICTURE_LEFS = $(TOP20_LEFS) $(filter-out $(TOP20_LEFS),$(SRAM_LEFS))
PICTURE_TOP_ROUTED = $(TOP20_FINAL)/ostia_ddp.def
PICTURE_TOP_PLACED = $(TOP20_LAYOUT)/3_place.def
PICTURE_TAP_ROUTED = $(TAP_ECO_FINAL)/ddp_tap.def
PICTURE_TOP_ROUTED_3_1 = $(TOP31_FINAL)/ostia_ddp.def
PICTURE_TOP_PLACED_3_1 = $(TOP31_LAYOUT)/3_place.def
PICTURE_TAP_ROUTED_3_1 = $(TAP31_FINAL)/ddp_tap.def
PICTURE_INPUTS = $(PICTURE_TOP_ROUTED) $(PICTURE_TOP_PLACED) $(PICTURE_TAP_ROUTED) $(PICTURE_LEFS) \
	$(PICTURE_TOP_ROUTED_3_1) $(PICTURE_TOP_PLACED_3_1) $(PICTURE_TAP_ROUTED_3_1)

# Qt draws the names and the legend, which needs the hidden views of -z: under -zz, text crashes KLayout.
FLOORPLAN_PICTURE = QT_QPA_PLATFORM=offscreen $(KLAYOUT_EXE) -z -nc -rx -r scripts/floorplan_picture.py \
	-rd threads=$(PICTURE_THREADS) -rd 'lefs=$(PICTURE_LEFS)'

.PHONY: doc-pictures
doc-pictures:
	@test -n "$(KLAYOUT_EXE)" || { echo "doc-pictures: KLayout is not installed"; exit 1; }
	@for file in $(PICTURE_INPUTS); do test -f $$file || { echo "doc-pictures: no $$file"; exit 1; }; done
	@test ! $(TOP20_RESULTS)/3_place.odb -nt $(PICTURE_TOP_PLACED) || \
		{ echo "doc-pictures: $(PICTURE_TOP_PLACED) is older than the placed database (make def-ostia_ddp_2_0)"; exit 1; }
	@test ! $(TOP31_RESULTS)/3_place.odb -nt $(PICTURE_TOP_PLACED_3_1) || \
		{ echo "doc-pictures: $(PICTURE_TOP_PLACED_3_1) is older than the placed database (make def-ostia_ddp_3_1)"; exit 1; }
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TOP_ROUTED) -rd tap_def=$(PICTURE_TAP_ROUTED) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_routed.png \
		-rd 'title=ostia_ddp release 2.0, routed top level (final layout)'
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TOP_PLACED) -rd tap_def=$(PICTURE_TAP_ROUTED) -rd routed=0 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_2_0_placed.png \
		-rd 'title=ostia_ddp release 2.0, top level after placement, before the clock tree'
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TAP_ROUTED) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TAP) -rd png=doc/ddp_tap_routed.png \
		-rd 'title=ddp_tap, the partition of release 2.0 with its spare cells, routed, at R0 as u_tap0 is placed'
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TOP_ROUTED_3_1) -rd tap_def=$(PICTURE_TAP_ROUTED_3_1) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_3_1_routed.png \
		-rd 'title=ostia_ddp release 3.1 (6.667 ns), routed top level (final layout)'
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TOP_PLACED_3_1) -rd tap_def=$(PICTURE_TAP_ROUTED_3_1) -rd routed=0 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_3_1_placed.png \
		-rd 'title=ostia_ddp release 3.1 (6.667 ns), top level after placement, before the clock tree'
	$(FLOORPLAN_PICTURE) -rd def=$(PICTURE_TAP_ROUTED_3_1) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TAP) -rd png=doc/ddp_tap_3_1_routed.png \
		-rd 'title=ddp_tap release 3.1 (6.667 ns), routed, at R0 as u_tap0 is placed'

# Release 4.0, the half-rate derivative: both routed levels and the placed top
PICTURE_LEFS_4_0 = $(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEF) $(SRAM_LEFS_SP) $(BUILD_DIR)/ddp_tap_sp/views/ddp_tap.lef
PICTURE_TOP_ROUTED_4_0 = $(BUILD_DIR)/ostia_ddp_sp/final/ostia_ddp.def
PICTURE_TOP_PLACED_4_0 = $(TOPSP_LAYOUT)/3_place.def
PICTURE_TAP_ROUTED_4_0 = $(BUILD_DIR)/ddp_tap_sp/final/ddp_tap.def
FLOORPLAN_PICTURE_4_0 = QT_QPA_PLATFORM=offscreen $(KLAYOUT_EXE) -z -nc -rx -r scripts/floorplan_picture.py \
	-rd threads=$(PICTURE_THREADS) -rd 'lefs=$(PICTURE_LEFS_4_0)'

.PHONY: doc-pictures-4.0
doc-pictures-4.0:
	@test -n "$(KLAYOUT_EXE)" || { echo "doc-pictures-4.0: KLayout is not installed"; exit 1; }
	@for file in $(PICTURE_TOP_ROUTED_4_0) $(PICTURE_TOP_PLACED_4_0) $(PICTURE_TAP_ROUTED_4_0) $(PICTURE_LEFS_4_0); do \
		test -f $$file || { echo "doc-pictures-4.0: no $$file"; exit 1; }; done
	$(FLOORPLAN_PICTURE_4_0) -rd def=$(PICTURE_TOP_ROUTED_4_0) -rd tap_def=$(PICTURE_TAP_ROUTED_4_0) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_sp_routed.png \
		-rd 'title=ostia_ddp_sp release 4.0 (half rate, single-port memories), routed top level (final layout)'
	$(FLOORPLAN_PICTURE_4_0) -rd def=$(PICTURE_TOP_PLACED_4_0) -rd tap_def=$(PICTURE_TAP_ROUTED_4_0) -rd routed=0 \
		-rd width=$(PICTURE_WIDTH_TOP) -rd png=doc/ostia_ddp_sp_placed.png \
		-rd 'title=ostia_ddp_sp release 4.0, top level after placement, before the clock tree'
	$(FLOORPLAN_PICTURE_4_0) -rd def=$(PICTURE_TAP_ROUTED_4_0) -rd routed=1 \
		-rd width=$(PICTURE_WIDTH_TAP) -rd png=doc/ddp_tap_sp_routed.png \
		-rd 'title=ddp_tap_sp release 4.0, routed, at R0 as u_tap0 is placed'
