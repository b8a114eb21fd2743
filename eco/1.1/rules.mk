# RELEASE 1.1
# The change comes as patches to a copy of the sources in build/eco1/tree, never to the checkout.
# The 1.1 top is the released 1.0 top with the change grafted on by a functional ECO: the changed
# registers' cones come from a synthesis of the patched RTL, and the slices are not touched.
ECO_DIR := $(BUILD)/eco1
ECO_TREE := $(ECO_DIR)/tree
ECO_TOP := $(ECO_DIR)/ldpc_decoder
ECO_FINAL := $(ECO_TOP)/final
ECO_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.sv tb/pending model/*.py \
  constraints/*.sdc tests/reset/*.sv design.json))
ECO_SDC := $(ECO_TREE)/constraints/ldpc_decoder.sdc
ECO_RTL_FILES = $(RTL_FILES:%=$(ECO_TREE)/%)
RELEASE_TOP := $(TOP)/final/ldpc_decoder

.PHONY: eco-tree eco-synth eco eco-views eco-gds eco-chains eco-clock-layers eco-final eco-checks eco-picture

# PATCHED TREE
eco-tree: $(ECO_DIR)/tree.done

$(ECO_DIR)/tree.sha: $(ECO_PATCHES) $(ECO_SOURCES) eco/1.1/rules.mk scripts/eco_design.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp --parents $(ECO_SOURCES) $(ECO_TREE)
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_TREE) < $$file || exit 1; done
	python3 scripts/eco_design.py --design $(ECO_TREE)/design.json --tree $(ECO_TREE) --out $(ECO_DIR)/design.json
	touch $@

# SYNTHESIS
# The rule is in tools/eco.mk.
eco-synth: $(ECO_TOP)/synth/netlist.v

$(ECO_TOP)/synth/inputs.sha: $(ECO_DIR)/tree.done $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk $(LIB_STAMP) \
  $(if $(LIB_STAMP),$(BUILD)/lib/done) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(ECO_RTL_FILES) > $(@D)/files.f
	$(call stamp,$(ECO_RTL_FILES) $(ECO_SDC) $(SYNTH_SCRIPT) tools/tools.mk tools/eco.mk,$(SYNTH_VT) blackbox=ldpc_slice,$(LIB_FILES))

# PATCH
# The released top's netlist against the patched synthesis, at the slow corner's functions.
$(ECO_TOP)/eco1/patch.sha: $(ECO_TOP)/synth/netlist.v $(TOP)/finish/finish.odb scripts/eco_patch.py scripts/eco_frozen.py FORCE
	$(call stamp,$(ECO_TOP)/synth/netlist.v $(RELEASE_TOP).v scripts/eco_patch.py scripts/eco_frozen.py,,$(LIB_FILES))

$(ECO_TOP)/eco1/patch.tcl: $(ECO_TOP)/eco1/patch.sha
	python3 scripts/eco_patch.py --old $(RELEASE_TOP).v --new $(ECO_TOP)/synth/netlist.v \
	  --liberty '$(LIB_DIR)/$(SLOW_CORNER)/*.lib' --hold scan_en=0 scan_mode=0 \
	  --scan-pair DFFHQNx1=SDFHx1 DFFHQNx2=SDFHx2 DFFHQNx3=SDFHx3 --prefix eco1_ \
	  --out $(ECO_TOP)/eco1/patch.json > $(ECO_TOP)/eco1/patch.log || { cat $(ECO_TOP)/eco1/patch.log; exit 1; }
	python3 scripts/eco_frozen.py --patch $(ECO_TOP)/eco1/patch.json --out $(ECO_TOP)/eco1/frozen.toml
	cat $(ECO_TOP)/eco1/patch.log

# LAYOUT
# Starts from the released top's final database and writes the 1.1 top's final DEF, database,
# netlists and parasitics.
eco: $(ECO_TOP)/eco1/eco1.odb

$(ECO_TOP)/eco1/eco1.sha: $(ECO_TOP)/eco1/patch.tcl $(TOP)/finish/finish.odb flow/ldpc_decoder/eco1.tcl \
  tools/eco_hooks.tcl $(ECO_DIR)/tree.done $(LAYOUT_INPUTS) FORCE
	$(call stamp,$(ECO_TOP)/eco1/patch.tcl $(RELEASE_TOP).odb flow/ldpc_decoder/eco1.tcl tools/eco_hooks.tcl $(ECO_SDC) \
	  $(filter-out $(SDC) FORCE,$(LAYOUT_INPUTS)) flow/ldpc_decoder/flow_exceptions.tcl,,$(CORNER_LIB_FILES))

$(ECO_TOP)/eco1/eco1.odb: $(ECO_TOP)/eco1/eco1.sha
	@start=$$(date +%s); \
	LEVEL=ldpc_decoder BUILD_DIR=$(ECO_TOP) SDC=$(ECO_SDC) THREADS=$(PNR_THREADS) ECO_START=$(RELEASE_TOP).odb \
	  ECO_PATCH=$(ECO_TOP)/eco1/patch.tcl ECO_UPPER_CLOCK_NETS=$(TOP)/cts/upper_clock_nets.txt \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_decoder/eco1.tcl > $(@D)/eco1.log 2>&1 \
	  || { tail -n 30 $(@D)/eco1.log; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/eco1.log; then \
	  echo "a constraint names an object that does not exist"; rm -f $@; exit 1; fi; \
	grep '^eco:' $(@D)/eco1.log; \
	echo "eco1 $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# VIEWS, GDS, CHAINS AND CLOCK LAYERS
eco-views: $(ECO_FINAL)/views.done
eco-gds: $(ECO_FINAL)/gds.done
eco-chains: $(ECO_TOP)/scan/chains.txt

$(ECO_FINAL)/views.done: $(ECO_TOP)/eco1/eco1.odb flow/ldpc_decoder/abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=ldpc_decoder BUILD_DIR=$(ECO_TOP) SDC=$(ECO_SDC) CORNER=$$corner THREADS=$(PNR_THREADS) \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_decoder/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

$(ECO_FINAL)/gds.done: $(ECO_TOP)/eco1/eco1.odb $(SLICE_FINAL)/ldpc_slice.gds flow/ldpc_decoder/gds_merge.py
	klayout -zz -r flow/ldpc_decoder/gds_merge.py -rd design=$(ECO_FINAL)/ldpc_decoder.def \
	  -rd top=ldpc_decoder -rd platform=$(PLATFORM_DIR) -rd blocks=$(SLICE_FINAL)/ldpc_slice.gds \
	  -rd out=$(ECO_FINAL)/ldpc_decoder.gds > $(ECO_FINAL)/gds.log 2>&1 || { tail -n 20 $(ECO_FINAL)/gds.log; exit 1; }
	touch $@

# The added flops stand in the removed register's place in its chain, in name order.
$(ECO_TOP)/scan/chains.txt: $(ECO_TOP)/eco1/eco1.odb $(TOP)/scan/scan.odb scripts/eco_chains.py
	@mkdir -p $(@D)
	python3 scripts/eco_chains.py --chains $(TOP)/scan/chains.txt --patch $(ECO_TOP)/eco1/patch.json --out $@

eco-clock-layers: $(ECO_TOP)/eco1/eco1.odb
	python3 scripts/clock_layers.py --def $(ECO_FINAL)/ldpc_decoder.def --lowest $(CLOCK_LOWEST_ldpc_decoder) \
	  --report $(ECO_FINAL)/clock_layers.rpt

eco-final: eco-views eco-gds eco-chains eco-clock-layers

# OWN CHECKS ON THE 1.1 TOP
# The same targets as for 1.0, on the 1.1 top's layout, netlist, chains and sign-off run, with the
# patched RTL around it in the reset simulation.
ECO_SIGNOFF := $(BUILD)/signoff/ldpc_decoder-eco1
ECO_CHECK_SETTINGS := TOP_DEF=$(ECO_FINAL)/ldpc_decoder.def TOP_NETLIST=$(ECO_FINAL)/ldpc_decoder.v \
  TOP_CHAINS=$(ECO_TOP)/scan/chains.txt RESET_RTL_DIR=$(ECO_TREE)/rtl RESET_NETLIST=$(ECO_TOP)/synth/netlist.v \
  RESET_TB_DIR=$(ECO_TREE)/tests/reset FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF='$(ECO_SIGNOFF)/parasitics/$$(FLAT_CORNER).spef' FLAT_SDC=$(ECO_SDC) FLAT_TOP_BUILD=$(ECO_TOP) \
  TOP_SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json CHECKS_DIR=$(BUILD)/checks_eco1

eco-checks:
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

# PICTURE
# The changed area of the 1.1 top: released cells grey, added cells red, removed cells outlined.
eco-picture: scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_FINAL)/ldpc_decoder.def --start-def $(RELEASE_TOP).def \
	  --lef '$(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' $(KIT_LEF)/fakeram7_64x256.lef $(SLICE_FINAL)/ldpc_slice.lef \
	  --label "ldpc_decoder 1.1, final DEF of commit $(LAYOUT_COMMIT)" --out runs/ldpc_decoder_eco1.png
