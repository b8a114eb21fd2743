# SLICE VIEWS
# The top reads u_slice0 to u_slice3 as one macro: an abstract LEF and a Liberty view for each corner,
# written from the placed slice until the routed one exists. The slice itself is built with LEVEL=ldpc_slice.
SLICE_SDC ?= constraints/ldpc_slice.sdc
SLICE_BUILD := $(BUILD)/ldpc_slice
SLICE_FINAL := $(SLICE_BUILD)/final
VIEW_CORNERS := SS TT FF
SLICE_VIEW_FILES := $(SLICE_FINAL)/ldpc_slice.lef $(VIEW_CORNERS:%=$(SLICE_FINAL)/ldpc_slice_%.lib)
ABSTRACT_INPUTS := flow/ldpc_slice/abstract.tcl flow/ldpc_slice/settings.tcl $(SLICE_SDC) $(FLOW_COMMON)
export SLICE_VIEWS := $(SLICE_FINAL)

.PHONY: abstract top-picture
abstract: $(SLICE_FINAL)/abstract.done

# The placed slice is summed but not a prerequisite, so that a top build never reruns slice stages
# under the top's settings.
$(SLICE_FINAL)/abstract.sha: $(ABSTRACT_INPUTS) FORCE
	$(call stamp,$(ABSTRACT_INPUTS),$(VIEW_CORNERS),$(SLICE_BUILD)/place/place.odb $(VIEW_CORNERS:%=$(LIB_DIR)/%/*))

$(SLICE_FINAL)/abstract.done: $(SLICE_FINAL)/abstract.sha
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=ldpc_slice BUILD_DIR=$(SLICE_BUILD) SDC=$(SLICE_SDC) VIEW_STAGE=place CORNER=$$corner THREADS=$(PNR_THREADS) \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/ldpc_slice/abstract.tcl \
	    > $(SLICE_FINAL)/abstract_$$corner.log 2>&1 || { tail -n 30 $(SLICE_FINAL)/abstract_$$corner.log; exit 1; }; \
	done; \
	echo "abstract $$(( $$(date +%s) - start )) s" > $(SLICE_FINAL)/runtime.txt
	touch $@

$(SLICE_VIEW_FILES): $(SLICE_FINAL)/abstract.done ;

# TOP STAGES
# The stamps sum the slice views, so a new abstract reruns the top from its floorplan.
ifeq ($(LEVEL),ldpc_decoder)
$(B)/floorplan/floorplan.sha $(B)/pdn/pdn.sha $(B)/place/place.sha: $(SLICE_VIEW_FILES)
endif

# PICTURE
top-picture: $(BUILD)/ldpc_decoder/place/place.def flow/ldpc_decoder/picture.tcl $(SLICE_FINAL)/ldpc_slice.lef
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(BUILD)/ldpc_decoder/place/picture.png \
	  openroad -exit flow/ldpc_decoder/picture.tcl > $(BUILD)/ldpc_decoder/place/picture.log 2>&1
	cp $(BUILD)/ldpc_decoder/place/picture.png runs/ldpc_decoder_place.png
