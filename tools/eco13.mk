# SYNTHESIS OF THE 1.3 TOP
# As for the 1.1 top: the patched tree's RTL with the slice as a black box.
$(V13_TOP)/synth/netlist.v: $(V13_TOP)/synth/inputs.sha
	@start=$$(date +%s); \
	$(SYNTH) $(SYNTH_SCRIPT) top=ldpc_decoder files=$(@D)/files.f libs=$(LIB_DIR)/$(SLOW_CORNER) \
	  sdc=$(V13_SDC) out=$(@D) threads=$(SYNTH_THREADS) vt=$(SYNTH_VT) sdc_dir=$(SYNTH_SDC_DIR) blackbox=ldpc_slice \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	grep -h "FLOW-040" $(@D)/synth.log

# NETLIST UPDATE
# The layout tool's netlist update of a copy of the 1.2 top, read by scripts/eco13_patch.py. Its
# summary lines (ECO-0020, -0022, -0023) are kept in update.txt.
$(V13_TOP)/patch/updated.v: $(V13_TOP)/synth/netlist.v $(SPARE_TOP)/spares/spares.odb tools/eco13_update.tcl
	@mkdir -p $(@D)
	LEVEL=ldpc_decoder THREADS=$(PNR_THREADS) SLOW_CORNER=$(SLOW_CORNER) SLICE_VIEWS=$(SPARE_SLICE_FINAL) \
	  ECO_START=$(SPARE_TOP_FINAL)/ldpc_decoder.odb NEW_NETLIST=$(V13_TOP)/synth/netlist.v UPDATED_NETLIST=$@.new \
	  $(PNR) -threads $(PNR_THREADS) -exit tools/eco13_update.tcl > $(@D)/update.log 2>&1 \
	  || { tail -n 30 $(@D)/update.log; exit 1; }
	grep -E '^\[INFO ECO-00(20|22|23)\]|^update:' $(@D)/update.log > $(@D)/update.txt
	cat $(@D)/update.txt
	mv $@.new $@

# METAL-ONLY STAGE
$(V13_TOP)/eco13/eco13.odb: $(V13_TOP)/eco13/eco13.sha
	@start=$$(date +%s); \
	LEVEL=ldpc_decoder BUILD_DIR=$(V13_TOP) SDC=$(V13_SDC) THREADS=$(PNR_THREADS) ECO_START=$(V13_RELEASED) \
	  ECO_EDITS=$(V13_PATCH)/edits.tcl ECO_ENDPOINTS=$(V13_PATCH)/endpoints.txt SLICE_VIEWS=$(SPARE_SLICE_FINAL) \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/eco13/eco13.tcl > $(@D)/eco13.log 2>&1 \
	  || { tail -n 30 $(@D)/eco13.log; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(@D)/eco13.log; then \
	  echo "a constraint names an object that does not exist"; exit 1; fi; \
	grep '^eco13:' $(@D)/eco13.log; \
	cp $(V13_FINAL)/ldpc_decoder.odb $@; \
	echo "eco13 $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# One session a corner, as for the released views.
$(V13_FINAL)/views.done: $(V13_TOP)/eco13/eco13.odb flow/ldpc_decoder/abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=ldpc_decoder BUILD_DIR=$(V13_TOP) SDC=$(V13_SDC) CORNER=$$corner THREADS=$(PNR_THREADS) \
	    SLICE_VIEWS=$(SPARE_SLICE_FINAL) $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_decoder/abstract.tcl \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@
