# SYNTHESIS OF THE 1.1 TOP
# The patched tree's RTL with the slice as a black box, by the same script and settings as the
# released top.
$(ECO_TOP)/synth/netlist.v: $(ECO_TOP)/synth/inputs.sha
	@start=$$(date +%s); \
	$(SYNTH) $(SYNTH_SCRIPT) top=ldpc_decoder files=$(@D)/files.f libs=$(LIB_DIR)/$(SLOW_CORNER) \
	  sdc=$(ECO_SDC) out=$(@D) threads=$(SYNTH_THREADS) vt=$(SYNTH_VT) sdc_dir=$(SYNTH_SDC_DIR) blackbox=ldpc_slice \
	  > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt; \
	grep -h "FLOW-040" $(@D)/synth.log
