# SPARE CELLS
# Spare cells in both levels, put into the free sites of the routed layouts by the spare stage of
# release 1.2: the slice and the top as their flows lay them out, each with every other cell fixed.
# The plan is in the plan of record, section Spare cells, and its figures in eco/1.2/spares.toml.
# The top stage reads the views of the slice with its spares. The spares join no scan chain.
SPARE_DIR := $(BUILD)/spares
SPARE_PLAN_FILE := eco/1.2/spares.toml
SPARE_SLICE := $(SPARE_DIR)/ldpc_slice
SPARE_TOP := $(SPARE_DIR)/ldpc_decoder
SPARE_SLICE_FINAL := $(SPARE_SLICE)/final
SPARE_TOP_FINAL := $(SPARE_TOP)/final
SPARE_LEF = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef
SPARE_SCRIPTS := scripts/spare_plan.py scripts/layout_def.py scripts/picture_top.py
SPARE_FLOW_INPUTS = $(FLOW_COMMON) tools/tools.mk $(wildcard tools/hooks/*.tcl) flow/spares/spares.tcl flow/spares/held_wires.tcl tools/eco_hooks.tcl

.PHONY: spares spares-slice spares-top spares-final spares-checks spares-list spares-picture

# PLAN
# Each level's plan comes from its released final DEF.
$(SPARE_SLICE)/spares/plan.sha: $(SLICE_FINAL)/ldpc_slice.def $(SPARE_PLAN_FILE) $(SPARE_SCRIPTS) FORCE
	$(call stamp,$(SLICE_FINAL)/ldpc_slice.def $(SPARE_PLAN_FILE) $(SPARE_SCRIPTS),,$(LIB_DIR)/TT/*)

$(SPARE_SLICE)/spares/plan.tcl: $(SPARE_SLICE)/spares/plan.sha
	python3 scripts/spare_plan.py --def $(SLICE_FINAL)/ldpc_slice.def --lef $(SPARE_LEF) \
	  --liberty '$(LIB_DIR)/TT/*.lib' --plan $(SPARE_PLAN_FILE) --level ldpc_slice \
	  --json $(@D)/plan.json --tcl $@ --goals $(@D)/spares.toml

$(SPARE_TOP)/spares/plan.sha: $(TOP)/finish/finish.odb $(SPARE_PLAN_FILE) $(SPARE_SCRIPTS) FORCE
	$(call stamp,$(TOP_FINAL)/ldpc_decoder.def $(SPARE_PLAN_FILE) $(SPARE_SCRIPTS),,$(LIB_DIR)/TT/*)

$(SPARE_TOP)/spares/plan.tcl: $(SPARE_TOP)/spares/plan.sha
	python3 scripts/spare_plan.py --def $(TOP_FINAL)/ldpc_decoder.def --lef $(SPARE_LEF) $(SLICE_FINAL)/ldpc_slice.lef \
	  --liberty '$(LIB_DIR)/TT/*.lib' --plan $(SPARE_PLAN_FILE) --level ldpc_decoder \
	  --json $(@D)/plan.json --tcl $@ --goals $(@D)/spares.toml

# STAGE
# The rules that run the layout tool are in tools/spares.mk.
spares-slice: $(SPARE_SLICE)/spares/spares.odb
spares-top: $(SPARE_TOP)/spares/spares.odb

$(SPARE_SLICE)/spares/spares.sha: $(SPARE_SLICE)/spares/plan.tcl $(SLICE_FINAL)/ldpc_slice.odb $(SPARE_FLOW_INPUTS) FORCE
	$(call stamp,$(SPARE_SLICE)/spares/plan.tcl $(SLICE_FINAL)/ldpc_slice.odb $(SLICE_FINAL)/ldpc_slice.spef \
	  constraints/ldpc_slice.sdc flow/ldpc_slice/settings.tcl $(SPARE_FLOW_INPUTS),,$(CORNER_LIB_FILES))

$(SPARE_TOP)/spares/spares.sha: $(SPARE_TOP)/spares/plan.tcl $(TOP)/finish/finish.odb $(SPARE_SLICE_FINAL)/views.done \
  $(SPARE_FLOW_INPUTS) FORCE
	$(call stamp,$(SPARE_TOP)/spares/plan.tcl $(TOP_FINAL)/ldpc_decoder.odb $(TOP_FINAL)/ldpc_decoder.spef \
	  $(TOP_SDC) flow/ldpc_decoder/settings.tcl flow/ldpc_decoder/flow_exceptions.tcl $(SPARE_FLOW_INPUTS) \
	  $(SPARE_SLICE_FINAL)/ldpc_slice.lef $(VIEW_CORNERS:%=$(SPARE_SLICE_FINAL)/ldpc_slice_%.lib),,$(CORNER_LIB_FILES))

# GDS, CHAINS AND CLOCK LAYERS
$(SPARE_SLICE_FINAL)/gds.done: $(SPARE_SLICE)/spares/spares.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd design=$(SPARE_SLICE_FINAL)/ldpc_slice.def -rd top=ldpc_slice \
	  -rd platform=$(PLATFORM_DIR) -rd out=$(SPARE_SLICE_FINAL)/ldpc_slice.gds > $(SPARE_SLICE_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_SLICE_FINAL)/gds.log; exit 1; }
	touch $@

$(SPARE_TOP_FINAL)/gds.done: $(SPARE_TOP)/spares/spares.odb $(SPARE_SLICE_FINAL)/gds.done flow/ldpc_decoder/gds_merge.py
	klayout -zz -r flow/ldpc_decoder/gds_merge.py -rd design=$(SPARE_TOP_FINAL)/ldpc_decoder.def \
	  -rd top=ldpc_decoder -rd platform=$(PLATFORM_DIR) -rd blocks=$(SPARE_SLICE_FINAL)/ldpc_slice.gds \
	  -rd out=$(SPARE_TOP_FINAL)/ldpc_decoder.gds > $(SPARE_TOP_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARE_TOP_FINAL)/gds.log; exit 1; }
	touch $@

# The spares join no chain, so the chains are those of the layouts that they went into.
$(SPARE_SLICE)/scan/chains.txt: $(SPARE_SLICE)/spares/spares.odb $(BUILD)/ldpc_slice/scan/chains.txt
	@mkdir -p $(@D)
	cp $(BUILD)/ldpc_slice/scan/chains.txt $@

$(SPARE_TOP)/scan/chains.txt: $(SPARE_TOP)/spares/spares.odb $(TOP)/scan/scan.odb
	@mkdir -p $(@D)
	cp $(TOP)/scan/chains.txt $@

spares-clock-layers: $(SPARE_SLICE)/spares/spares.odb $(SPARE_TOP)/spares/spares.odb
	python3 scripts/clock_layers.py --def $(SPARE_SLICE_FINAL)/ldpc_slice.def --clock $(CLOCKS_ldpc_slice) --lowest $(CLOCK_LOWEST_ldpc_slice) \
	  --report $(SPARE_SLICE_FINAL)/clock_layers.rpt
	python3 scripts/clock_layers.py --def $(SPARE_TOP_FINAL)/ldpc_decoder.def --clock $(CLOCKS_ldpc_decoder) --lowest $(CLOCK_LOWEST_ldpc_decoder) \
	  --report $(SPARE_TOP_FINAL)/clock_layers.rpt

spares: $(SPARE_SLICE_FINAL)/views.done $(SPARE_SLICE_FINAL)/gds.done $(SPARE_SLICE)/scan/chains.txt \
  $(SPARE_TOP_FINAL)/views.done $(SPARE_TOP_FINAL)/gds.done $(SPARE_TOP)/scan/chains.txt spares-clock-layers

# SPARE REPORT AND LIST
# Checks each level's spares against its plan and the released layout, and writes the figures and
# the spare list of the hand-off. Exits 1 on a miss.
SPARE_REPORT_LEF = $(SPARE_LEF) $(SLICE_FINAL)/ldpc_slice.lef

spares-report: spares
	python3 scripts/spare_report.py --start-def $(SLICE_FINAL)/ldpc_slice.def --def $(SPARE_SLICE_FINAL)/ldpc_slice.def \
	  --plan $(SPARE_SLICE)/spares/plan.json --plan-toml $(SPARE_PLAN_FILE) --lef $(SPARE_REPORT_LEF) \
	  --netlist $(SPARE_SLICE_FINAL)/ldpc_slice.v --json $(SPARE_SLICE)/spares/report.json \
	  --list $(SPARE_SLICE_FINAL)/ldpc_slice_spares.tsv
	python3 scripts/spare_report.py --start-def $(TOP_FINAL)/ldpc_decoder.def --def $(SPARE_TOP_FINAL)/ldpc_decoder.def \
	  --plan $(SPARE_TOP)/spares/plan.json --plan-toml $(SPARE_PLAN_FILE) --lef $(SPARE_REPORT_LEF) \
	  --netlist $(SPARE_TOP_FINAL)/ldpc_decoder.v --json $(SPARE_TOP)/spares/report.json \
	  --list $(SPARE_TOP_FINAL)/ldpc_decoder_spares.tsv

# OWN CHECKS
# On the slice and the top with their spare cells, and their sign-off runs. The spare flops are the
# only registers off the chains besides the reset synchronizers, at the top also under the slices.
SPARE_SLICE_SIGNOFF := $(BUILD)/signoff/ldpc_slice-1v2
SPARE_TOP_SIGNOFF := $(BUILD)/signoff/ldpc_decoder-1v4
SPARE_CHECK_SETTINGS := SLICE_DEF=$(SPARE_SLICE_FINAL)/ldpc_slice.def TOP_DEF=$(SPARE_TOP_FINAL)/ldpc_decoder.def \
  SLICE_LEF=$(SPARE_SLICE_FINAL)/ldpc_slice.lef SLICE_NETLIST=$(SPARE_SLICE_FINAL)/ldpc_slice.v \
  TOP_NETLIST=$(SPARE_TOP_FINAL)/ldpc_decoder.v SLICE_CHAINS=$(SPARE_SLICE)/scan/chains.txt \
  TOP_CHAINS=$(SPARE_TOP)/scan/chains.txt SPARE_OFF_CHAIN='spare_g* u_slice*/spare_g*' \
  RESET_RTL_DIR=$(V14_TREE)/rtl RESET_NETLIST=$(TOP)/synth/netlist.v RESET_TB_DIR=$(V14_TREE)/tests/reset \
  FLAT_TOP_NETLIST=$(SPARE_TOP_SIGNOFF)/layout/final.v FLAT_SLICE_NETLIST=$(SPARE_SLICE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF='$(SPARE_TOP_SIGNOFF)/parasitics/$$(FLAT_CORNER).spef' \
  FLAT_SLICE_SPEF='$(SPARE_SLICE_SIGNOFF)/parasitics/$$(FLAT_CORNER).spef' FLAT_SDC=$(TOP_SDC) \
  FLAT_TOP_BUILD=$(SPARE_TOP) FLAT_SLICE_VIEWS=$(SPARE_SLICE_FINAL) \
  TOP_SIGNOFF_REPORT=$(SPARE_TOP_SIGNOFF)/report.json SLICE_SIGNOFF_REPORT=$(SPARE_SLICE_SIGNOFF)/report.json \
  CLOCK_SLEW_SLICE_SIGNOFF=$(SPARE_SLICE_SIGNOFF) CLOCK_SLEW_TOP_SIGNOFF=$(SPARE_TOP_SIGNOFF) \
  CLOCK_SLEW_SLICE_VIEWS=$(SPARE_SLICE_FINAL) CHECKS_DIR=$(BUILD)/checks_1v4

spares-checks:
	$(MAKE) --no-print-directory checks $(SPARE_CHECK_SETTINGS)

# PICTURES
# The spare and tie cells of each level over its released cells, drawn at least three pixels wide.
spares-picture:
	python3 scripts/eco_picture.py --def $(SPARE_SLICE_FINAL)/ldpc_slice.def --start-def $(SLICE_FINAL)/ldpc_slice.def \
	  --lef '$(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' $(KIT_LEF)/fakeram7_64x256.lef --whole --least-pixels 3 \
	  --added-text "spare and tie cells" --width 420 \
	  --label "ldpc_slice 1.2, final DEF of commit $(LAYOUT_COMMIT)" --out runs/ldpc_slice_spares.png
	python3 scripts/eco_picture.py --def $(SPARE_TOP_FINAL)/ldpc_decoder.def --start-def $(TOP_FINAL)/ldpc_decoder.def \
	  --lef '$(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' $(KIT_LEF)/fakeram7_64x256.lef $(SLICE_FINAL)/ldpc_slice.lef \
	  --whole --least-pixels 3 --added-text "spare and tie cells" --width 900 \
	  --label "ldpc_decoder 1.4, final DEF of commit $(LAYOUT_COMMIT)" --out runs/ldpc_decoder_spares.png
