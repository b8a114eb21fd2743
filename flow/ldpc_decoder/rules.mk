# SLICE VIEWS
# The top reads u_slice0 to u_slice3 as one macro: the abstract LEF, the Liberty view of each corner
# and the GDS of the release 1.2 slice, which is the released slice with its spare cells. The slice's
# own flow (make finish views gds LEVEL=ldpc_slice) must have run first, because a top build exports
# the top's constraints and settings. The spare stage's rules name them explicitly.
SLICE_FINAL := $(BUILD)/ldpc_slice/final
TOP_SLICE_FINAL := $(BUILD)/spares/ldpc_slice/final
VIEW_CORNERS := SS TT FF
SLICE_VIEW_FILES := $(TOP_SLICE_FINAL)/ldpc_slice.lef $(VIEW_CORNERS:%=$(TOP_SLICE_FINAL)/ldpc_slice_%.lib)
export SLICE_VIEWS := $(TOP_SLICE_FINAL)

$(SLICE_VIEW_FILES): $(TOP_SLICE_FINAL)/views.done ;

$(TOP_SLICE_FINAL)/ldpc_slice.gds: $(TOP_SLICE_FINAL)/gds.done ;

# TOP STAGES
# The stamps sum the slice views, so new views rerun the top from its floorplan.
ifeq ($(LEVEL),ldpc_decoder)
$(B)/floorplan/floorplan.sha $(B)/pdn/pdn.sha $(B)/place/place.sha: $(SLICE_VIEW_FILES)
$(B)/place/place.sha $(B)/scan/scan.sha $(B)/cts/cts.sha $(B)/route/route.sha $(B)/eco/eco.sha \
  $(B)/finish/finish.sha: flow/ldpc_decoder/flow_exceptions.tcl flow/ldpc_decoder/regions.tcl

# ECO
# Repair on the extracted routes, then the touched nets are routed again. Fill reads its result.
.PHONY: eco
eco: $(B)/eco/eco.odb

$(B)/eco/eco.sha: $(B)/route/route.odb flow/ldpc_decoder/eco.tcl tools/hooks/routed_repair.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(CORNER_LIB_FILES))

$(B)/finish/finish.sha: $(B)/eco/eco.odb
endif

TOP := $(BUILD)/ldpc_decoder
TOP_FINAL := $(TOP)/final
TOP_SDC := constraints/ldpc_decoder.sdc

.PHONY: top-picture top-stage-picture top-congestion top-gds top-slack top-signoff

# CONGESTION
# Share of each 5.4 um tile's tracks that the global route's guides take, worst layer.
top-congestion: $(TOP)/route/route.odb flow/ldpc_decoder/congestion_map.py
	python3 flow/ldpc_decoder/congestion_map.py --guides $(TOP)/route/route.guide \
	  --width $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(TOP)/route/route.def) \
	  --height $$(awk '/^DIEAREA/ {print $$8 / 1000}' $(TOP)/route/route.def) \
	  --out runs/ldpc_decoder_congestion.png

# GDS
# The top's DEF with the kit's cells, the slice's GDS and the SRAM outlines.
top-gds: $(TOP)/finish/finish.odb $(TOP_SLICE_FINAL)/ldpc_slice.gds flow/ldpc_decoder/gds_merge.py
	klayout -zz -r flow/ldpc_decoder/gds_merge.py -rd design=$(TOP_FINAL)/ldpc_decoder.def \
	  -rd top=ldpc_decoder -rd platform=$(PLATFORM_DIR) -rd blocks=$(TOP_SLICE_FINAL)/ldpc_slice.gds \
	  -rd out=$(TOP_FINAL)/ldpc_decoder.gds > $(TOP_FINAL)/gds.log 2>&1 || { tail -n 20 $(TOP_FINAL)/gds.log; exit 1; }

# SIGN-OFF
# Slack and electrical checks between layouts, and the whole run once the slice has passed its own.
top-slack: $(TOP)/finish/finish.odb
	signoff run signoff/ldpc_decoder_1v4.toml --only slack,electrical --out $(BUILD)/signoff/ldpc_decoder.slack -j 4

top-signoff:
	signoff run signoff/ldpc_decoder_1v4.toml -j 8

# PICTURE
# The released top, with its spare cells, and each slice's placement drawn in at its four instances,
# coloured by unit. It reads the final DEFs as they stand and never rebuilds them. LAYOUT_COMMIT
# names the commit that the layout was built from, for the picture's source line.
LAYOUT_COMMIT ?= $(shell git rev-parse --short HEAD)
top-picture: scripts/picture_top.py scripts/layout_def.py
	python3 scripts/picture_top.py --def $(SPARE_TOP_FINAL)/ldpc_decoder.def --slice-def $(TOP_SLICE_FINAL)/ldpc_slice.def \
	  --slice-lef $(TOP_SLICE_FINAL)/ldpc_slice.lef --platform $(PLATFORM_DIR) \
	  --label "ldpc_decoder, final DEF of commit $(LAYOUT_COMMIT), with the placement of its ldpc_slice" \
	  --out runs/ldpc_decoder_units.png

# The run records' pictures of a stage's database, with the slices as outlines. STAGE picks the
# stage, place by default.
STAGE ?= place
top-stage-picture: $(TOP)/$(STAGE)/$(STAGE).odb flow/ldpc_decoder/picture.tcl $(SLICE_FINAL)/ldpc_slice.lef
	QT_QPA_PLATFORM=offscreen DEF=$(TOP)/$(STAGE)/$(STAGE).def IMAGE=$(TOP)/$(STAGE)/picture.png \
	  openroad -exit flow/ldpc_decoder/picture.tcl > $(TOP)/$(STAGE)/picture.log 2>&1
	convert $(TOP)/$(STAGE)/picture.png -resize 800x -colors 64 PNG8:runs/ldpc_decoder_$(STAGE).png

# BUMP POINTS
# Rewrites the IR analysis's bump points in signoff/ldpc_decoder_1v4.toml from the routed DEF's M9 straps.
# The centres of the first VDD and VSS bumps are in um from the die origin.
BUMP_VDD := 14.455 30
BUMP_VSS := 36.33 55
.PHONY: top-bumps integration-tables
top-bumps: $(TOP)/finish/finish.odb
	python3 scripts/bump_sources.py --def $(TOP_FINAL)/ldpc_decoder.def --config signoff/ldpc_decoder_1v4.toml \
	  --width $$(awk '/^DIEAREA/ {print $$7 / 1000}' $(TOP_FINAL)/ldpc_decoder.def) \
	  --height $$(awk '/^DIEAREA/ {print $$8 / 1000}' $(TOP_FINAL)/ldpc_decoder.def) \
	  --vdd $(BUMP_VDD) --vss $(BUMP_VSS)

# INTEGRATION TABLES
# The outline, pin, keep-out, strap and bump tables of the integration notes, from the routed top.
# Like the picture, it reads the final DEFs as they stand.
integration-tables: scripts/integration_tables.py scripts/layout_def.py scripts/bump_sources.py
	python3 scripts/integration_tables.py --def $(TOP_FINAL)/ldpc_decoder.def \
	  --slice-def $(SLICE_FINAL)/ldpc_slice.def --slice-lef $(SLICE_FINAL)/ldpc_slice.lef \
	  --sram-lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef --settings flow/ldpc_decoder/settings.tcl \
	  --config signoff/ldpc_decoder_1v4.toml --vdd $(BUMP_VDD) --vss $(BUMP_VSS) \
	  --layout $(LAYOUT_COMMIT) --out $(BUILD)/integration_tables.rst
