SHELL := /bin/bash
.DEFAULT_GOAL := place

LEVEL ?= ldpc_slice
BUILD := build
B := $(BUILD)/$(LEVEL)
SLOW_CORNER := SS
LIB_DIR ?= $(BUILD)/lib
SDC ?= constraints/$(LEVEL).sdc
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

LIB_STAMP := $(if $(filter $(BUILD)/lib,$(LIB_DIR)),$(BUILD)/lib/lib.sha)
LIB_FILES = $(LIB_DIR)/$(SLOW_CORNER)/*
FLOW_COMMON := $(wildcard flow/common/*.tcl)
FLOW_SETTINGS := $(wildcard flow/$(LEVEL)/settings.tcl)

.PHONY: FORCE lib synth floorplan pdn place check picture early clean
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

$(B)/synth/inputs.sha: $(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk $(LIB_STAMP) $(if $(LIB_STAMP),$(BUILD)/lib/done) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $(@D)/files.f
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VT) $(SYNTH_BLACKBOX),$(LIB_FILES))

# LAYOUT
# Each stage reads the previous stage's database and writes its own database and DEF.
floorplan: $(B)/floorplan/floorplan.odb
pdn: $(B)/pdn/pdn.odb
place: $(B)/place/place.odb

LAYOUT_INPUTS = $(SDC) $(FLOW_COMMON) $(FLOW_SETTINGS) tools/tools.mk

$(B)/floorplan/floorplan.sha: $(B)/synth/netlist.v flow/$(LEVEL)/floorplan.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

$(B)/pdn/pdn.sha: $(B)/floorplan/floorplan.odb flow/$(LEVEL)/pdn.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

$(B)/place/place.sha: $(B)/pdn/pdn.odb flow/$(LEVEL)/place.tcl $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),,$(LIB_FILES))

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
