SHELL := /bin/bash
.DEFAULT_GOAL := place

LEVEL ?= ldpc_slice
BUILD := build
B := $(BUILD)/$(LEVEL)
SLOW_CORNER := SS
LIB_DIR ?= $(BUILD)/lib
SDC := constraints/$(LEVEL).sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export LEVEL LIB_DIR SLOW_CORNER SDC PLATFORM_DIR
export BUILD_DIR := $(B)

include tools/tools.mk

# RTL FILE LIST
# Packages first. The SRAM model is for simulation only; synthesis takes the macro from its Liberty view.
RTL_PACKAGES := $(wildcard rtl/ldpc_pkg.sv rtl/ldpc_shift_pkg.sv)
RTL_FILES := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv))
SYNTH_BLACKBOX := $(if $(filter ldpc_slice,$(LEVEL)),,blackbox=ldpc_slice)

# CONTENT STAMPS
# A stage reruns when the sum over its inputs changes, not their dates. The stamp is only
# rewritten when the sum differs, so make sees it as new exactly then.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The top is synthesized from the patched tree of the current release.
include eco/1.4/rules.mk
SYNTH_RTL_FILES = $(if $(filter ldpc_decoder,$(LEVEL)),$(V14_RTL_FILES),$(RTL_FILES))

LIB_STAMP := $(if $(filter $(BUILD)/lib,$(LIB_DIR)),$(BUILD)/lib/lib.sha)
LIB_FILES = $(LIB_DIR)/$(SLOW_CORNER)/*
FLOW_COMMON := $(wildcard flow/common/*.tcl)
FLOW_SETTINGS := $(wildcard flow/$(LEVEL)/settings.tcl)

.PHONY: FORCE lib synth floorplan pdn place scan cts route finish views gds clock-layers signoff signoff-level slack check picture early clean
FORCE:

# LIBERTY
lib: $(BUILD)/lib/done

$(BUILD)/lib/lib.sha: scripts/derive_liberty.py FORCE
	$(call stamp,scripts/derive_liberty.py)

$(BUILD)/lib/done: $(BUILD)/lib/lib.sha
	python3 scripts/derive_liberty.py --out $(BUILD)/lib
	touch $@

# SYNTHESIS
synth: $(B)/synth/netlist.v

$(B)/synth/inputs.sha: $(SYNTH_RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LIB_STAMP) $(if $(LIB_STAMP),$(BUILD)/lib/done) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNTH_RTL_FILES) > $(@D)/files.f
	$(call stamp,$(SYNTH_RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_BLACKBOX),$(LIB_FILES))

# LAYOUT
# Each stage reads the previous stage's database and writes its own database and DEF.
floorplan: $(B)/floorplan/floorplan.odb
pdn: $(B)/pdn/pdn.odb
place: $(B)/place/place.odb

LAYOUT_INPUTS = $(SDC) $(FLOW_COMMON) $(FLOW_SETTINGS) tools/tools.mk $(wildcard tools/hooks/*.tcl)

$(B)/floorplan/floorplan.sha: $(B)/synth/netlist.v flow/$(LEVEL)/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

$(B)/pdn/pdn.sha: $(B)/floorplan/floorplan.odb flow/$(LEVEL)/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

$(B)/place/place.sha: $(B)/pdn/pdn.odb flow/$(LEVEL)/place.tcl $(wildcard flow/$(LEVEL)/feedthrough.tcl) $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

# Scan chains are stitched by location on the placed design.
STAGE_SCRIPT_scan := scan_stitch
scan: $(B)/scan/scan.odb
cts: $(B)/cts/cts.odb
route: $(B)/route/route.odb
finish: $(B)/finish/finish.odb

$(B)/scan/scan.sha: $(B)/place/place.odb flow/$(LEVEL)/scan_stitch.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

CORNER_LIB_FILES = $(LIB_DIR)/SS/* $(LIB_DIR)/TT/* $(LIB_DIR)/FF/*

$(B)/cts/cts.sha: $(B)/scan/scan.odb flow/$(LEVEL)/cts.tcl scripts/clock_balance_view.py $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(CORNER_LIB_FILES))

$(B)/route/route.sha: $(B)/cts/cts.odb flow/$(LEVEL)/route.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(CORNER_LIB_FILES))

$(B)/finish/finish.sha: $(B)/route/route.odb flow/$(LEVEL)/finish.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(CORNER_LIB_FILES))

# HAND-OFF VIEWS
# The finish stage also writes final/LEVEL.def, .odb and .v. The abstract and one Liberty view
# per corner are written from it, and the GDS merges the kit's cell layouts into its DEF.
VIEW_CORNERS := SS TT FF
FINAL := $(B)/final
views: $(FINAL)/views.done
gds: $(FINAL)/gds.done

$(FINAL)/views.sha: $(B)/finish/finish.odb flow/$(LEVEL)/abstract.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_CORNERS),$(CORNER_LIB_FILES))

# The top's rules keep a guard on the slice GDS path itself, so the merge is tracked by its own file.
$(FINAL)/gds.done: $(B)/finish/finish.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(FINAL)/$(LEVEL).def -rd top=$(LEVEL) \
	  -rd platform=$(PLATFORM_DIR) -rd out=$(FINAL)/$(LEVEL).gds > $(FINAL)/gds.log 2>&1 || { tail -n 20 $(FINAL)/gds.log; exit 1; }
	touch $@

# CLOCK LAYERS
# Exits 1 if a net of any clock above the last buffer level has wire below M5 in the slice or M6 at
# the top, or if a clock port is missing.
CLOCK_LOWEST_ldpc_slice := M5
CLOCK_LOWEST_ldpc_decoder := M6
CLOCKS_ldpc_slice := core_clk
CLOCKS_ldpc_decoder := core_clk apb_clk
clock-layers: $(B)/finish/finish.odb
	python3 scripts/clock_layers.py --def $(FINAL)/$(LEVEL).def --clock $(CLOCKS_$(LEVEL)) --lowest $(CLOCK_LOWEST_$(LEVEL)) \
	  --report $(FINAL)/clock_layers.rpt

# SIGN-OFF
# signoff rebuilds both levels from the RTL to GDS and runs the sign-off command on each, the slice
# first because the top's levels check reads the slice's verdict, then the project's own checks.
# Release 1.5 signs off the slice and the top of release 1.4 laid out again with the clock slew
# repair on their routes, each with the spare cells put in afterwards, under the configurations
# ldpc_slice-1v2 and ldpc_decoder-1v4. Earlier releases build from their release commits (README,
# section Release).
# Every step runs even after a failure, so one call lists all misses; the exit status is the worst.
# SIGNOFF_FLAGS is --record while closing, so that a run renews runs/signoff.csv.
SIGNOFF_FLAGS ?= --record
RELEASE := 1.5

signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=ldpc_slice lib finish views gds clock-layers || status=1; \
	$(MAKE) --no-print-directory LEVEL=ldpc_decoder finish top-gds clock-layers || status=1; \
	$(MAKE) --no-print-directory LEVEL=ldpc_decoder spares spares-report || status=1; \
	signoff run signoff/ldpc_slice_1v2.toml -j 6 $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/ldpc_decoder_1v4.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory spares-checks || status=1; \
	exit $$status

# RELEASE
# From a fresh clone with an empty build folder: both levels signed off at the release bars, the
# own checks, and the hand-off build. Figures are compared with the committed runs/signoff.csv,
# not recorded. The log and the start and end times go to build/release.
.PHONY: release
release:
	@mkdir -p $(BUILD)/release; status=0; \
	echo "commit $$(git rev-parse HEAD)" > $(BUILD)/release/times.txt; \
	echo "start $$(date -u +%FT%TZ)" >> $(BUILD)/release/times.txt; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	echo "signoff-end $$(date -u +%FT%TZ) status $$status" >> $(BUILD)/release/times.txt; \
	$(MAKE) --no-print-directory handoff || status=1; \
	echo "end $$(date -u +%FT%TZ) status $$status" >> $(BUILD)/release/times.txt; \
	exit $$status

signoff-level: $(FINAL)/gds.done $(FINAL)/views.done
	signoff run signoff/$(LEVEL).toml -j 6 --record

slack: $(B)/finish/finish.odb
	signoff run signoff/$(LEVEL).toml --only slack,electrical --out $(BUILD)/signoff/$(LEVEL).slack -j 6

# HAND-OFF
# Views, netlists, parasitics and constraints of both levels for chip integration, with a manifest,
# in build/handoff. It builds no layout: a missing or stale input fails the target. The parasitics
# are sign-off's, from the release's sign-off run of each level unless SLICE_SIGNOFF or TOP_SIGNOFF
# names another run. Both levels come with their spare cells and a spare list each.
HANDOFF_THREADS := 4
SLICE_SIGNOFF ?= $(BUILD)/signoff/ldpc_slice-1v2
TOP_SIGNOFF ?= $(BUILD)/signoff/ldpc_decoder-1v4
HANDOFF_LEVELS = --slice-build $(SPARE_DIR) --top-build $(SPARE_DIR) --top-sdc $(TOP_SDC) \
  --spare-list ldpc_slice=$(SPARE_SLICE_FINAL)/ldpc_slice_spares.tsv \
  --spare-list ldpc_decoder=$(SPARE_TOP_FINAL)/ldpc_decoder_spares.tsv

.PHONY: handoff
handoff:
	python3 scripts/handoff.py build --build $(BUILD) --out $(BUILD)/handoff --lib-dir $(LIB_DIR) \
	  --platform $(PLATFORM_DIR) --pnr "$(PNR) -threads $(HANDOFF_THREADS)" --threads $(HANDOFF_THREADS) \
	  --signoff ldpc_slice=$(SLICE_SIGNOFF) --signoff ldpc_decoder=$(TOP_SIGNOFF) --release $(RELEASE) $(HANDOFF_LEVELS)

# CHECKS
check: $(B)/place/place.odb
	$(PNR) -threads $(PNR_THREADS) -exit flow/common/check_floorplan.tcl

early: $(B)/place/place.odb
	signoff run signoff/$(LEVEL).toml --early $(B)/place/place.def

# PICTURE
picture: runs/$(LEVEL)_place.png

runs/$(LEVEL)_place.png: $(B)/place/place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(B)/place/place.def IMAGE=$(B)/place/picture.png \
	  openroad -exit flow/common/picture.tcl > $(B)/place/picture.log 2>&1
	convert $(B)/place/picture.png -resize 600x600 -colors 32 PNG8:$@

clean:
	rm -rf $(B)

include flow/ldpc_decoder/rules.mk
include eco/1.2/rules.mk
include tools/spares.mk

# OWN CHECKS
# Targets of the requirements that the sign-off command does not judge. Each exits 1 on a miss
# and on a missing input. checks-early runs them on the placed or scan-stitched DEFs.
include tools/checks.mk

# EQUIVALENCE
# The placed netlist of LEVEL against the RTL, or that of another stage with EQUIV_STAGE=scan.
include tools/equiv.mk

CHECK_CORNERS := SS FF
KIT_LEF := $(PLATFORM_DIR)/lef
SLICE_DEF ?= $(BUILD)/ldpc_slice/final/ldpc_slice.def
TOP_DEF ?= $(BUILD)/ldpc_decoder/final/ldpc_decoder.def
SLICE_LEF ?= $(BUILD)/ldpc_slice/final/ldpc_slice.lef
CHECK_TARGETS := check-reset check-counter-reset check-scan-slice check-scan-top check-flat check-clock-slew check-slvt \
  check-floorplan-targets check-ir

.PHONY: checks checks-early flat-sessions check-flat check-clock check-flat-slack check-slvt \
  check-floorplan-targets check-ir

checks:
	@failed=""; for target in $(CHECK_TARGETS); do \
	  echo "== $$target"; $(MAKE) -k --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

flat-sessions:
	@for corner in $(CHECK_CORNERS); do $(MAKE) --no-print-directory check-flat-session FLAT_CORNER=$$corner || exit 1; done

check-flat: check-clock check-flat-slack

# Insertion from the top pin, the share up to a slice pin and skew over all core_clk sinks.
check-clock: flat-sessions
	@status=0; for corner in $(CHECK_CORNERS); do \
	  python3 scripts/checks/flat_clock.py --dir $(CHECKS_DIR)/flat_$(FLAT_STAGE)/$$corner \
	    --insertion-ps 595 --slice-pin-ps 250 --skew-ps 100 || status=1; done; exit $$status

check-flat-slack: flat-sessions
	@status=0; for corner in $(CHECK_CORNERS); do \
	  python3 scripts/checks/flat_slack.py --dir $(CHECKS_DIR)/flat_$(FLAT_STAGE)/$$corner || status=1; done; exit $$status

check-slvt:
	python3 scripts/checks/slvt_share.py --limit-pct 25 $(SLICE_DEF) $(TOP_DEF)

check-floorplan-targets:
	python3 scripts/checks/floorplan_targets.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) \
	  --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef $(SLICE_LEF) \
	  --settings flow/ldpc_slice/settings.tcl --channel-um 12

# The levels' shares of the 3% are 1.0% in the slice and 2.0% at the top.
TOP_SIGNOFF_REPORT ?= $(BUILD)/signoff/ldpc_decoder/report.json
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/ldpc_slice/report.json

check-ir:
	python3 scripts/checks/ir_levels.py --total-pct 3.0 \
	  --level ldpc_slice=$(SLICE_SIGNOFF_REPORT)=1.0 \
	  --level ldpc_decoder=$(TOP_SIGNOFF_REPORT)=2.0

# EARLY CHECKS
EARLY_SLICE_DEF ?= $(BUILD)/ldpc_slice/scan/scan.def
EARLY_TOP_DEF ?= $(BUILD)/ldpc_decoder/place/place.def
EARLY_SLICE_NETLIST := $(CHECKS_DIR)/netlists/ldpc_slice_early.v
EARLY_TOP_NETLIST := $(CHECKS_DIR)/netlists/ldpc_decoder_early.v
EARLY_SETTINGS := SLICE_DEF=$(EARLY_SLICE_DEF) TOP_DEF=$(EARLY_TOP_DEF) FLAT_STAGE=early \
  SLICE_NETLIST=$(EARLY_SLICE_NETLIST) FLAT_SLICE_NETLIST=$(EARLY_SLICE_NETLIST) FLAT_TOP_NETLIST=$(EARLY_TOP_NETLIST)

$(EARLY_SLICE_NETLIST): NETLIST_DEF = $(EARLY_SLICE_DEF)
$(EARLY_TOP_NETLIST): NETLIST_DEF = $(EARLY_TOP_DEF)
$(EARLY_TOP_NETLIST): NETLIST_LEF = $(SLICE_LEF)

checks-early: $(EARLY_SLICE_NETLIST) $(EARLY_TOP_NETLIST)
	@failed=""; for target in check-reset check-scan-slice check-flat check-slvt check-floorplan-targets; do \
	  echo "== $$target (early)"; $(MAKE) -k --no-print-directory $$target $(EARLY_SETTINGS) || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "early checks failed:$$failed"; exit 1; fi; echo "early checks passed"
