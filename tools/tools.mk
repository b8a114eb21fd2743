# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# THREADS
# Pinned so that reruns give the same netlist and layout.
SYNTH_THREADS := 6
PNR_THREADS := 6

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VT := R,L
SYNTH_SDC_DIR := /opt/signoff

# SYNTHESIS
# $* is the level. The file list and the black box come from the root Makefile.
$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha
	@start=$$(date +%s); \
	$(SYNTH) $(SYNTH_SCRIPT) top=$* files=$(@D)/files.f libs=$(LIB_DIR)/$(SLOW_CORNER) \
	  sdc=$(SDC) out=$(@D) threads=$(SYNTH_THREADS) vt=$(SYNTH_VT) sdc_dir=$(SYNTH_SDC_DIR) $(SYNTH_BLACKBOX) \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	grep -h "FLOW-040" $(@D)/synth.log

# LAYOUT STAGES
# The target is $(BUILD)/LEVEL/STAGE/STAGE.odb and the script flow/LEVEL/STAGE.tcl, unless
# STAGE_SCRIPT_STAGE names another script of the level.
$(BUILD)/%.odb: $(BUILD)/%.sha
	@start=$$(date +%s); \
	STAGE_DIR=$(@D) THREADS=$(PNR_THREADS) \
	  $(PNR) -threads $(PNR_THREADS) -exit \
	  flow/$(firstword $(subst /, ,$*))/$(or $(STAGE_SCRIPT_$(notdir $*)),$(notdir $*)).tcl \
	  > $(@D)/$(notdir $*).log 2>&1 || { tail -n 30 $(@D)/$(notdir $*).log; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/$(notdir $*).log; then \
	  echo "a constraint names an object that does not exist"; rm -f $@; exit 1; fi; \
	echo "$(notdir $*) $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# SLICE VIEWS
# One session a corner, so that each view keeps its own corner's clock-to-output.
$(BUILD)/%/final/views.done: $(BUILD)/%/final/views.sha
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner THREADS=$(PNR_THREADS) $(PNR) -threads $(PNR_THREADS) -exit flow/$*/abstract.tcl \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s" > $(@D)/views_runtime.txt
	touch $@
