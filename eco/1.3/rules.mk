# RELEASE 1.3
# The error flag STATUS[2] and ID 0x4C44_0102, made in metal only on the 1.2 top: the patch maps
# onto the 1.2 spares and only wires and vias change. The slices are those of 1.2. The plan is in
# the plan of record, section Release 1.3.
V13_DIR := $(BUILD)/eco13
V13_TREE := $(V13_DIR)/tree
V13_TOP := $(V13_DIR)/ldpc_decoder
V13_FINAL := $(V13_TOP)/final
V13_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/1.3/*.patch))
V13_SDC := $(V13_TREE)/constraints/ldpc_decoder.sdc
V13_RTL_FILES = $(RTL_FILES:%=$(V13_TREE)/%)

.PHONY: eco13-tree eco13-synth eco13 eco13-clock-layers eco13-masks eco13-checks eco13-mask-test eco13-picture eco13-report eco13-spare-list

# PATCHED TREE
# The 1.1 patches first, then those of 1.3.
eco13-tree: $(V13_DIR)/tree.done

$(V13_DIR)/tree.sha: $(V13_PATCHES) $(ECO_SOURCES) eco/1.3/rules.mk scripts/eco_design.py FORCE
	$(call stamp,$(filter-out FORCE,$^))

$(V13_DIR)/tree.done: $(V13_DIR)/tree.sha
	rm -rf $(V13_TREE)
	mkdir -p $(V13_TREE)
	cp --parents $(ECO_SOURCES) $(V13_TREE)
	for file in $(V13_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(V13_TREE) < $$file || exit 1; done
	python3 scripts/eco_design.py --design $(V13_TREE)/design.json --tree $(V13_TREE) --out $(V13_DIR)/design.json
	touch $@

# SYNTHESIS
# The rule is in tools/eco13.mk.
eco13-synth: $(V13_TOP)/synth/netlist.v

$(V13_TOP)/synth/inputs.sha: $(V13_DIR)/tree.done $(SYNTH_SCRIPT) tools/tools.mk tools/eco13.mk $(LIB_STAMP) \
  $(if $(LIB_STAMP),$(BUILD)/lib/done) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(V13_RTL_FILES) > $(@D)/files.f
	$(call stamp,$(V13_RTL_FILES) $(V13_SDC) $(SYNTH_SCRIPT) tools/tools.mk tools/eco13.mk,$(SYNTH_VT) blackbox=ldpc_slice,$(LIB_FILES))

# FUNCTIONAL PATCH
# The netlist update's result (tools/eco13.mk) against the released 1.2 netlist: the scan structure
# is counted and left out, and the rest is written as a module over released nets.
V13_PATCH := $(V13_TOP)/patch
V13_RELEASED := $(SPARE_TOP_FINAL)/ldpc_decoder
V13_FLAG_SPARE := spare_g006_ff_1

$(V13_PATCH)/update_patch.v: $(V13_PATCH)/updated.v scripts/eco13_patch.py
	python3 scripts/eco13_patch.py extract --released $(V13_RELEASED).v --updated $< \
	  --liberty '$(LIB_DIR)/$(SLOW_CORNER)/asap7sc7p5t_*.lib' --verilog $@ --json $(@D)/update_patch.json

# The patch that is mapped is written by hand at gate level on the spares (eco/1.3/patch.v), over
# released nets that reach the APB registers, because the netlist update's patch reads the decode
# at the west end (plan of record, section Release 1.3). The update's patch stays in the record.
$(V13_PATCH)/mapped.v: eco/1.3/patch.v $(V13_PATCH)/update_patch.v $(V13_RELEASED).v scripts/eco13_patch.py
	python3 scripts/eco13_patch.py hand --source eco/1.3/patch.v --released $(V13_RELEASED).v \
	  --liberty '$(LIB_DIR)/$(SLOW_CORNER)/asap7sc7p5t_*.lib' --update $(V13_PATCH)/update_patch.json \
	  --verilog $@.new --json $(@D)/patch.json
	mv $@.new $@

# MAPPING
# The gate-level patch onto its spares, with the flag's spare flop and its chain link. Writes the edit script, the endpoints, the new chain record and the
# mapping record.
$(V13_PATCH)/edits.tcl: $(V13_PATCH)/mapped.v scripts/eco13_patch.py $(SPARE_TOP)/scan/chains.txt
	python3 scripts/eco13_patch.py map --patch $(V13_PATCH)/patch.json --mapped $(V13_PATCH)/mapped.v \
	  --released $(V13_RELEASED).v --def $(V13_RELEASED).def --spares $(SPARE_TOP_FINAL)/ldpc_decoder_spares.tsv \
	  --liberty '$(LIB_DIR)/$(SLOW_CORNER)/asap7sc7p5t_*.lib' --chains $(SPARE_TOP)/scan/chains.txt --chain 20 \
	  --flag-spare $(V13_FLAG_SPARE) --tcl $@.new --json $(@D)/map.json --chains-out $(@D)/chains.txt \
	  --endpoints $(@D)/endpoints.txt --goals $(@D)/goals.toml
	mv $@.new $@

# METAL-ONLY STAGE
# The rule that runs the layout tool is in tools/eco13.mk.
eco13: $(V13_FINAL)/views.done $(V13_FINAL)/gds.done $(V13_TOP)/scan/chains.txt eco13-clock-layers

$(V13_TOP)/eco13/eco13.sha: $(V13_PATCH)/edits.tcl $(SPARE_TOP)/spares/spares.odb flow/eco13/eco13.tcl \
  $(SPARE_SLICE_FINAL)/views.done $(SPARE_FLOW_INPUTS) FORCE
	$(call stamp,$(V13_PATCH)/edits.tcl $(V13_PATCH)/endpoints.txt $(V13_RELEASED).odb $(V13_RELEASED).spef \
	  flow/eco13/eco13.tcl $(V13_SDC) flow/ldpc_decoder/settings.tcl flow/ldpc_decoder/flow_exceptions.tcl \
	  $(FLOW_COMMON) $(SPARE_SLICE_FINAL)/ldpc_slice.lef $(VIEW_CORNERS:%=$(SPARE_SLICE_FINAL)/ldpc_slice_%.lib),,$(CORNER_LIB_FILES))

# GDS, CHAINS AND CLOCK LAYERS
$(V13_FINAL)/gds.done: $(V13_TOP)/eco13/eco13.odb $(SPARE_SLICE_FINAL)/gds.done flow/ldpc_decoder/gds_merge.py
	klayout -zz -r flow/ldpc_decoder/gds_merge.py -rd design=$(V13_FINAL)/ldpc_decoder.def \
	  -rd top=ldpc_decoder -rd platform=$(PLATFORM_DIR) -rd blocks=$(SPARE_SLICE_FINAL)/ldpc_slice.gds \
	  -rd out=$(V13_FINAL)/ldpc_decoder.gds > $(V13_FINAL)/gds.log 2>&1 \
	  || { tail -n 20 $(V13_FINAL)/gds.log; exit 1; }
	touch $@

$(V13_TOP)/scan/chains.txt: $(V13_TOP)/eco13/eco13.odb
	@mkdir -p $(@D)
	cp $(V13_PATCH)/chains.txt $@

eco13-clock-layers: $(V13_TOP)/eco13/eco13.odb
	python3 scripts/clock_layers.py --def $(V13_FINAL)/ldpc_decoder.def --lowest $(CLOCK_LOWEST_ldpc_decoder) \
	  --report $(V13_FINAL)/clock_layers.rpt

# MASK COMPARISON
# The 1.2 and 1.3 top GDS, layer by layer. Only the signal layers M2 to M7 and their vias may
# change, and M1 only as the bottom enclosures of changed V1 vias.
MASK_LYT := $(PLATFORM_DIR)/KLayout/asap7.lyt
MASK_ALLOWED := V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
MASK_WITHIN := M1:V1:0.05

eco13-masks: $(V13_FINAL)/mask_compare.rpt

$(V13_FINAL)/mask_compare.rpt: $(V13_FINAL)/gds.done $(SPARE_TOP_FINAL)/gds.done scripts/mask_compare.py
	python3 scripts/mask_compare.py --old $(SPARE_TOP_FINAL)/ldpc_decoder.gds --new $(V13_FINAL)/ldpc_decoder.gds \
	  --top ldpc_decoder --lyt $(MASK_LYT) --allowed $(MASK_ALLOWED) --within $(MASK_WITHIN) \
	  --report $@.new --json $(V13_FINAL)/mask_compare.json
	mv $@.new $@

# OWN CHECKS ON 1.3
# The 1.2 checks on the 1.3 top with the 1.2 slices, its chain record with the flag's link, and the
# 1.3 tree around it in the reset simulation. The flag's spare flop is on chain 20; the other spare
# flops stay off the chains.
V13_SIGNOFF := $(BUILD)/signoff/ldpc_decoder-1v3
V13_CHECK_SETTINGS := SLICE_DEF=$(SPARE_SLICE_FINAL)/ldpc_slice.def TOP_DEF=$(V13_FINAL)/ldpc_decoder.def \
  SLICE_LEF=$(SPARE_SLICE_FINAL)/ldpc_slice.lef SLICE_NETLIST=$(SPARE_SLICE_FINAL)/ldpc_slice.v \
  TOP_NETLIST=$(V13_FINAL)/ldpc_decoder.v SLICE_CHAINS=$(SPARE_SLICE)/scan/chains.txt \
  TOP_CHAINS=$(V13_TOP)/scan/chains.txt SPARE_OFF_CHAIN='spare_g* u_slice*/spare_g*' \
  RESET_RTL_DIR=$(V13_TREE)/rtl RESET_NETLIST=$(V13_TOP)/synth/netlist.v RESET_TB_DIR=$(V13_TREE)/tests/reset \
  FLAT_TOP_NETLIST=$(V13_SIGNOFF)/layout/final.v FLAT_SLICE_NETLIST=$(SPARE_SLICE_SIGNOFF)/layout/final.v \
  FLAT_TOP_SPEF='$(V13_SIGNOFF)/parasitics/$$(FLAT_CORNER).spef' \
  FLAT_SLICE_SPEF='$(SPARE_SLICE_SIGNOFF)/parasitics/$$(FLAT_CORNER).spef' FLAT_SDC=$(V13_SDC) \
  FLAT_TOP_BUILD=$(V13_TOP) FLAT_SLICE_VIEWS=$(SPARE_SLICE_FINAL) \
  TOP_SIGNOFF_REPORT=$(V13_SIGNOFF)/report.json SLICE_SIGNOFF_REPORT=$(SPARE_SLICE_SIGNOFF)/report.json \
  CHECKS_DIR=$(BUILD)/checks_1v3

eco13-checks: eco13-masks
	$(MAKE) --no-print-directory checks $(V13_CHECK_SETTINGS)

# The mask comparison is seen to fail on 1.1 against 1.2, whose spares changed the base layers.
eco13-mask-test: $(ECO_FINAL)/gds.done $(SPARE_TOP_FINAL)/gds.done scripts/mask_compare.py
	@mkdir -p $(V13_DIR)/mask_test
	@if python3 scripts/mask_compare.py --old $(ECO_FINAL)/ldpc_decoder.gds --new $(SPARE_TOP_FINAL)/ldpc_decoder.gds \
	  --top ldpc_decoder --lyt $(MASK_LYT) --allowed $(MASK_ALLOWED) --within $(MASK_WITHIN) \
	  --report $(V13_DIR)/mask_test/1v1_1v2.rpt --json $(V13_DIR)/mask_test/1v1_1v2.json > $(V13_DIR)/mask_test/1v1_1v2.log 2>&1; \
	then echo "FAIL: the mask comparison passed 1.1 against 1.2"; exit 1; fi
	@tail -n 1 $(V13_DIR)/mask_test/1v1_1v2.rpt
	@grep -q '^mask comparison: FAIL: .*GATE' $(V13_DIR)/mask_test/1v1_1v2.rpt \
	  || { echo "FAIL: the comparison of 1.1 against 1.2 did not fail on the base layers"; exit 1; }

# PICTURE
# The APB registers and the spare groups beside them, with the spares that the patch uses and the wires that
# were routed again.
eco13-picture: scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(V13_FINAL)/ldpc_decoder.def --start-def $(V13_RELEASED).def \
	  --lef '$(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef' $(KIT_LEF)/fakeram7_64x256.lef $(SPARE_SLICE_FINAL)/ldpc_slice.lef \
	  --marked $(V13_PATCH)/used_spares.txt --nets $(V13_PATCH)/touched_nets.txt --window 340 0 450 40 \
	  --added-text "spares used by the patch" --least-pixels 3 --width 1000 \
	  --label "ldpc_decoder 1.3, final DEF of commit $(LAYOUT_COMMIT)" --out runs/ldpc_decoder_1v3.png

# RECORD TABLES
# The patch, the spares used and left, the wire added on each patch net and the stage's timing
# before and after, as tables for the run record.
eco13-report: $(V13_TOP)/eco13/eco13.odb scripts/eco13_report.py
	python3 scripts/eco13_report.py --patch-dir $(V13_PATCH) --stage-dir $(V13_TOP)/eco13 \
	  --start-def $(V13_RELEASED).def --def $(V13_FINAL)/ldpc_decoder.def --out $(V13_PATCH)/report.rst

# SPARE LIST
# The 1.2 top's list with the spares that the patch uses marked, checked against the 1.3 netlist
# and DEF.
eco13-spare-list: $(V13_FINAL)/ldpc_decoder_spares.tsv

$(V13_FINAL)/ldpc_decoder_spares.tsv: $(V13_PATCH)/edits.tcl $(V13_TOP)/eco13/eco13.odb $(SPARE_TOP_FINAL)/ldpc_decoder_spares.tsv \
  scripts/spare_list13.py scripts/handoff.py
	python3 scripts/spare_list13.py --spares $(SPARE_TOP_FINAL)/ldpc_decoder_spares.tsv --map $(V13_PATCH)/map.json \
	  --released-netlist $(V13_RELEASED).v --out $@.new
	python3 scripts/handoff.py check-spares --netlist $(V13_FINAL)/ldpc_decoder.v --def $(V13_FINAL)/ldpc_decoder.def \
	  --level ldpc_decoder --platform $(PLATFORM_DIR) $@.new
	mv $@.new $@
