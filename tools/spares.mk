# SPARE STAGE
# The layout tool's runs of the spare stage and of the views of both levels with their spares. The other rules are in
# eco/1.2/rules.mk.
define spare_stage
	@start=$$(date +%s); \
	LEVEL=$(1) BUILD_DIR=$(2) SDC=$(3) THREADS=$(PNR_THREADS) SPARE_START=$(4) SPARE_PLAN=$(2)/spares/plan.tcl \
	  SLICE_VIEWS=$(SPARE_SLICE_FINAL) $(PNR) -threads $(PNR_THREADS) -exit flow/spares/spares.tcl \
	  > $(2)/spares/spares.log 2>&1 || { tail -n 30 $(2)/spares/spares.log; exit 1; }; \
	if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(2)/spares/spares.log; then \
	  echo "a constraint names an object that does not exist"; exit 1; fi; \
	grep '^spares:' $(2)/spares/spares.log; \
	echo "spares $$(( $$(date +%s) - start )) s" > $(2)/spares/runtime.txt
endef

$(SPARE_SLICE)/spares/spares.odb: $(SPARE_SLICE)/spares/spares.sha
	$(call spare_stage,ldpc_slice,$(SPARE_SLICE),constraints/ldpc_slice.sdc,$(SLICE_FINAL)/ldpc_slice)

$(SPARE_TOP)/spares/spares.odb: $(SPARE_TOP)/spares/spares.sha
	$(call spare_stage,ldpc_decoder,$(SPARE_TOP),$(TOP_SDC),$(TOP_FINAL)/ldpc_decoder)

# One session a corner, as for the released views.
$(SPARE_SLICE_FINAL)/views.done: $(SPARE_SLICE)/spares/spares.odb flow/ldpc_slice/abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=ldpc_slice BUILD_DIR=$(SPARE_SLICE) SDC=constraints/ldpc_slice.sdc CORNER=$$corner THREADS=$(PNR_THREADS) \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_slice/abstract.tcl > $(@D)/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

$(SPARE_TOP_FINAL)/views.done: $(SPARE_TOP)/spares/spares.odb flow/ldpc_decoder/abstract.tcl
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=ldpc_decoder BUILD_DIR=$(SPARE_TOP) SDC=$(TOP_SDC) CORNER=$$corner THREADS=$(PNR_THREADS) \
	    SLICE_VIEWS=$(SPARE_SLICE_FINAL) $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_decoder/abstract.tcl \
	    > $(@D)/abstract_$$corner.log 2>&1 || { tail -n 30 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
	touch $@
