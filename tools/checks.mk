# OWN CHECKS: SIMULATION AND FLAT TIMING
# The root Makefile holds the checks that need no tool. Outputs go to $(CHECKS_DIR).
CHECKS_DIR := $(BUILD)/checks
CHECK_TIMEOUT := 1800
CHECK_THREADS := 3
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := rtl/models/fakeram7_64x256.sv

.PHONY: check-reset check-reset-rtl check-reset-netlist check-scan check-scan-slice check-scan-top \
  check-flat-session

# Fails unless the run exits 0 and prints the PASS line; $(1) log, $(2) PASS line.
define judge_log
	status=$$?; grep -E '^(PASS|FAIL|unknown|chain|error)' $(1) | tail -n 24; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)' $(1); then echo "FAIL: see $(1)"; exit 1; fi
endef

# KIT CELL MODELS
$(CHECKS_DIR)/cells/files.f: scripts/checks/cell_models.py
	python3 scripts/checks/cell_models.py --kit $(KIT_MODELS) --out $(@D)

# RESET SIMULATION
# Four states, with every flop starting unknown. The netlist run takes the slices as RTL.
RESET_RTL_DIR ?= rtl
RESET_NETLIST ?= $(BUILD)/ldpc_decoder/synth/netlist.v
RESET_OUT ?= $(CHECKS_DIR)/reset
RESET_TB_DIR ?= tests/reset
RESET_RTL_FILES = $(RESET_RTL_DIR)/ldpc_pkg.sv $(RESET_RTL_DIR)/ldpc_shift_pkg.sv \
  $(filter-out %_pkg.sv,$(wildcard $(RESET_RTL_DIR)/*.sv))

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@mkdir -p $(RESET_OUT)
	@printf '%s\n' $(RESET_RTL_FILES) $(SRAM_MODEL) tb/cells/ICGx1_ASAP7_75t_R.sv $(RESET_TB_DIR)/ldpc_reset_tb.sv > $(RESET_OUT)/rtl.f
	@echo "reset simulation, RTL"
	@timeout $(CHECK_TIMEOUT) $(SIM) sim -f $(RESET_OUT)/rtl.f --top ldpc_reset_tb > $(RESET_OUT)/rtl.log 2>&1; \
	$(call judge_log,$(RESET_OUT)/rtl.log,PASS reset)

check-reset-netlist: $(CHECKS_DIR)/cells/files.f
	@for file in $(RESET_NETLIST); do test -f $$file || { echo "FAIL reset: missing netlist $$file"; exit 1; }; done
	@mkdir -p $(RESET_OUT)
	@printf '%s\n' $(RESET_NETLIST) $(filter-out %/ldpc_decoder.sv,$(RESET_RTL_FILES)) $(SRAM_MODEL) \
	  $(RESET_TB_DIR)/ldpc_reset_tb.sv > $(RESET_OUT)/netlist.f
	@echo "reset simulation, netlist $(RESET_NETLIST)"
	@timeout $(CHECK_TIMEOUT) $(SIM) sim -nospecify -f $(CHECKS_DIR)/cells/files.f -f $(RESET_OUT)/netlist.f \
	  --top ldpc_reset_tb > $(RESET_OUT)/netlist.log 2>&1; \
	$(call judge_log,$(RESET_OUT)/netlist.log,PASS reset)

# CORE RESET AT A SERVING EDGE
# The routed top with its delays at one corner and the slices as RTL. A short core reset is swept
# across the edge that serves a waiting counter read and the edge that takes an LLR beat. The
# testbench checks each read's outcome. Timing checks only report, so each flop takes its input as
# it stands at its clock edge, and a report of a register without reset whose setup or hold window
# the reset reaches fails the check. COUNTER_RESET_BUILD names the top's build folder, whose final
# folder holds the database, netlist and parasitics.
COUNTER_RESET_BUILD ?= $(BUILD)/spares/ldpc_decoder
COUNTER_RESET_SLICE_VIEWS ?= $(BUILD)/spares/ldpc_slice/final
COUNTER_RESET_CORNER ?= SS
COUNTER_RESET_OUT ?= $(CHECKS_DIR)/counter_reset
COUNTER_RESET_FILES = $(COUNTER_RESET_BUILD)/final/ldpc_decoder.odb $(COUNTER_RESET_BUILD)/final/ldpc_decoder.v \
  $(COUNTER_RESET_BUILD)/final/ldpc_decoder.spef $(COUNTER_RESET_SLICE_VIEWS)/ldpc_slice.lef \
  $(COUNTER_RESET_SLICE_VIEWS)/ldpc_slice_$(COUNTER_RESET_CORNER).lib
COUNTER_RESET_WATCH := u_counters.hold u_counters.answered u_llr_stager.stage_buffer u_llr_stager.stage_beat \
  u_llr_stager.stage_data u_llr_stager.u_stage_gate

.PHONY: check-counter-reset

check-counter-reset: $(CHECKS_DIR)/cells/files.f
	@for file in $(COUNTER_RESET_FILES); do test -f $$file || { echo "FAIL counter reset: missing $$file"; exit 1; }; done
	@mkdir -p $(COUNTER_RESET_OUT)
	@rm -f $(COUNTER_RESET_OUT)/violations.tsv
	@echo "core reset at a serving edge, layout $(COUNTER_RESET_BUILD), $(COUNTER_RESET_CORNER)"
	@DATABASE=$(COUNTER_RESET_BUILD)/final/ldpc_decoder.odb SPEF=$(COUNTER_RESET_BUILD)/final/ldpc_decoder.spef \
	  SDF=$(COUNTER_RESET_OUT)/ldpc_decoder.sdf CORNER=$(COUNTER_RESET_CORNER) SLICE_VIEWS=$(COUNTER_RESET_SLICE_VIEWS) \
	  THREADS=$(CHECK_THREADS) $(PNR) -threads $(CHECK_THREADS) -exit scripts/checks/write_sdf.tcl \
	  > $(COUNTER_RESET_OUT)/sdf.log 2>&1 || { tail -n 20 $(COUNTER_RESET_OUT)/sdf.log; echo "FAIL counter reset: no delays"; exit 1; }
	@printf '%s\n' $(COUNTER_RESET_BUILD)/final/ldpc_decoder.v $(filter-out %/ldpc_decoder.sv,$(RESET_RTL_FILES)) \
	  $(SRAM_MODEL) tests/counter_reset/ldpc_counter_reset_tb.sv > $(COUNTER_RESET_OUT)/files.f
	@timeout $(CHECK_TIMEOUT) $(SIM) sim -tchk_report $(COUNTER_RESET_OUT)/violations.tsv \
	  -sdf max:ldpc_counter_reset_tb.dut=$(COUNTER_RESET_OUT)/ldpc_decoder.sdf \
	  -f $(CHECKS_DIR)/cells/files.f -f $(COUNTER_RESET_OUT)/files.f --top ldpc_counter_reset_tb \
	  > $(COUNTER_RESET_OUT)/sim.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|outcome|[0-9]+ (beat )?trials|poppy: warning)' $(COUNTER_RESET_OUT)/sim.log; \
	windows=0; python3 scripts/checks/reset_windows.py --report $(COUNTER_RESET_OUT)/violations.tsv \
	  --log $(COUNTER_RESET_OUT)/sim.log --scope ldpc_counter_reset_tb.dut --watch $(COUNTER_RESET_WATCH) || windows=1; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS counter read' $(COUNTER_RESET_OUT)/sim.log || [ $$windows -ne 0 ]; then \
	  echo "FAIL core reset at a serving edge: see $(COUNTER_RESET_OUT)"; exit 1; fi

# NETLIST FROM A DEF
# For stages that write only a DEF. NETLIST_LEF names extra LEFs, such as the slice abstract.
$(CHECKS_DIR)/netlists/%.v: FORCE
	@test -f $(NETLIST_DEF) || { echo "FAIL: missing $(NETLIST_DEF)"; exit 1; }
	@mkdir -p $(@D)
	DEF=$(NETLIST_DEF) EXTRA_LEF="$(NETLIST_LEF)" NETLIST=$@ \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/checks/write_netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# SCAN SHIFT SIMULATION
# SCAN_NETLISTS lists the level's netlist first, then those of its blocks. SCAN_RECORDS gives
# MODULE=chains.txt for each level.
SCAN_OUT ?= $(CHECKS_DIR)/scan
SCAN_OFF_CHAIN ?=

check-scan: $(CHECKS_DIR)/cells/files.f
	@for file in $(SCAN_NETLISTS); do test -f $$file || { echo "FAIL scan: missing netlist $$file"; exit 1; }; done
	@mkdir -p $(SCAN_OUT)
	python3 scripts/checks/scan_chains.py --netlist $(SCAN_NETLISTS) --top $(SCAN_TOP) \
	  $(addprefix --record ,$(SCAN_RECORDS)) $(addprefix --off-chain ,$(SCAN_OFF_CHAIN)) \
	  --bench $(SCAN_OUT)/scan_shift_tb.sv --report $(SCAN_OUT)/chains.rpt
	@echo "scan shift simulation, $(SCAN_TOP)"
	@timeout $(CHECK_TIMEOUT) $(SIM) sim -nospecify -f $(CHECKS_DIR)/cells/files.f $(SRAM_MODEL) $(SCAN_NETLISTS) \
	  $(SCAN_OUT)/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_OUT)/sim.log 2>&1; \
	$(call judge_log,$(SCAN_OUT)/sim.log,PASS scan shift)

SLICE_NETLIST ?= $(BUILD)/ldpc_slice/final/ldpc_slice.v
TOP_NETLIST ?= $(BUILD)/ldpc_decoder/final/ldpc_decoder.v
SLICE_CHAINS ?= $(BUILD)/ldpc_slice/scan/chains.txt
TOP_CHAINS ?= $(BUILD)/ldpc_decoder/scan/chains.txt
SPARE_OFF_CHAIN ?=

check-scan-slice:
	$(MAKE) --no-print-directory check-scan SCAN_TOP=ldpc_slice SCAN_NETLISTS=$(SLICE_NETLIST) \
	  SCAN_RECORDS=ldpc_slice=$(SLICE_CHAINS) SCAN_OUT=$(CHECKS_DIR)/scan_slice SCAN_OFF_CHAIN="$(SPARE_OFF_CHAIN)"

check-scan-top:
	$(MAKE) --no-print-directory check-scan SCAN_TOP=ldpc_decoder SCAN_NETLISTS="$(TOP_NETLIST) $(SLICE_NETLIST)" \
	  SCAN_RECORDS="ldpc_decoder=$(TOP_CHAINS) ldpc_slice=$(SLICE_CHAINS)" SCAN_OUT=$(CHECKS_DIR)/scan_top \
	  SCAN_OFF_CHAIN="u_core_reset_sync.* u_apb_reset_sync.* $(SPARE_OFF_CHAIN)"

# FLAT TIMING SESSION
# One session a corner. FLAT_STAGE=final reads the sign-off run's netlists and parasitics of both
# levels; early reads placed netlists with ideal clocks and no parasitics.
# The port delays refer to the register nearest the mean clock arrival. Flat, that search would
# take the slices' registers in too, and a shift of the mean by 0.06 ps moved the reference of the
# 1.1 top's llr_ready into u_slice2, with 48 ps less common-path credit. So the final stage first
# resolves the constraints on the top's own database with the slices as blocks, as sign-off reads
# them, and times the flat design with the resolved copy.
FLAT_STAGE ?= final
FLAT_CORNER ?= SS
FLAT_OUT = $(CHECKS_DIR)/flat_$(FLAT_STAGE)/$(FLAT_CORNER)
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/ldpc_decoder/layout/final.v
FLAT_SLICE_NETLIST ?= $(BUILD)/signoff/ldpc_slice/layout/final.v
FLAT_TOP_SPEF ?= $(BUILD)/signoff/ldpc_decoder/parasitics/$(FLAT_CORNER).spef
FLAT_SLICE_SPEF ?= $(BUILD)/signoff/ldpc_slice/parasitics/$(FLAT_CORNER).spef
FLAT_SDC ?= constraints/ldpc_decoder.sdc
FLAT_TOP_BUILD ?= $(BUILD)/ldpc_decoder
FLAT_SLICE_VIEWS ?= $(BUILD)/ldpc_slice/final

check-flat-session:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/timing.txt $(FLAT_OUT)/arrivals.txt $(FLAT_OUT)/resolved.sdc
	@if [ "$(FLAT_STAGE)" = final ]; then \
	  LEVEL=ldpc_decoder BUILD_DIR=$(FLAT_TOP_BUILD) CORNER=$(FLAT_CORNER) MODE=func SDC=$(FLAT_SDC) \
	    SPEF=$(FLAT_TOP_SPEF) BLOCK_LEF=$(FLAT_SLICE_VIEWS)/ldpc_slice.lef \
	    BLOCK_LIB=$(FLAT_SLICE_VIEWS)/ldpc_slice_$(FLAT_CORNER).lib OUT=$(FLAT_OUT)/resolved.sdc \
	    THREADS=$(CHECK_THREADS) LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit flow/handoff/write_sdc.tcl \
	    > $(FLAT_OUT)/resolve.log 2>&1; \
	  if [ $$? -ne 0 ] || [ ! -s $(FLAT_OUT)/resolved.sdc ] || grep -q 'not found' $(FLAT_OUT)/resolve.log; then \
	    echo "FAIL flat timing: the constraints were not resolved, see $(FLAT_OUT)/resolve.log"; exit 1; fi; \
	  grep -m1 -o -- '-clock \[get_clocks {core_clk}\] .*-reference_pin \[get_pins {[^}]*}\]' $(FLAT_OUT)/resolved.sdc \
	    | sed 's/.*{\(.*\)}\]$$/core_clk port delays refer to \1/'; \
	fi
	@CORNER=$(FLAT_CORNER) STAGE=$(FLAT_STAGE) OUT=$(FLAT_OUT) LIB_DIR=$(LIB_DIR) \
	  SDC=$(if $(filter final,$(FLAT_STAGE)),$(FLAT_OUT)/resolved.sdc,$(FLAT_SDC)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	  TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	  timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) -exit scripts/checks/flat_timing.tcl \
	  > $(FLAT_OUT)/session.log 2>&1; status=$$?; grep -E '^(FAIL|flat timing)' $(FLAT_OUT)/session.log; \
	  if [ $$status -ne 0 ] || [ ! -s $(FLAT_OUT)/arrivals.txt ]; then echo "FAIL flat timing: see $(FLAT_OUT)/session.log"; exit 1; fi

# CLOCK SLEW
# Every pin of a clock net of each level, tree buffers' inputs included, on sign-off's netlist and
# parasitics at every corner in both modes, against the specification's 50 ps on clock nets
# (scripts/checks/clock_slew.tcl). The top reads the slice views of the same corner.
CLOCK_SLEW_SLICE_SIGNOFF ?= $(BUILD)/signoff/ldpc_slice
CLOCK_SLEW_TOP_SIGNOFF ?= $(BUILD)/signoff/ldpc_decoder
CLOCK_SLEW_SLICE_VIEWS ?= $(BUILD)/ldpc_slice/final
CLOCK_SLEW_LIMIT_PS := 50
CLOCK_SLEW_OUT ?= $(CHECKS_DIR)/clock_slew

.PHONY: check-clock-slew clock-slew-run

check-clock-slew:
	@mkdir -p $(CLOCK_SLEW_OUT); status=0; \
	for level in ldpc_slice ldpc_decoder; do \
	  if [ $$level = ldpc_slice ]; then run=$(CLOCK_SLEW_SLICE_SIGNOFF); else run=$(CLOCK_SLEW_TOP_SIGNOFF); fi; \
	  for corner in SS TT FF; do \
	    extra=; if [ $$level = ldpc_decoder ]; then extra=$(CLOCK_SLEW_SLICE_VIEWS)/ldpc_slice_$$corner.lib; fi; \
	    for mode in func shift; do \
	      $(MAKE) --no-print-directory clock-slew-run CLOCK_SLEW_NETLIST=$$run/layout/final.v CLOCK_SLEW_TOP=$$level \
	        CLOCK_SLEW_SPEF=$$run/parasitics/$$corner.spef CLOCK_SLEW_SDC=constraints/$$level.sdc \
	        CLOCK_SLEW_EXTRA_LIB="$$extra" CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_MODE=$$mode \
	        CLOCK_SLEW_REPORT=$(CLOCK_SLEW_OUT)/$${level}_$${corner}_$$mode || status=1; \
	    done; \
	  done; \
	done; exit $$status

# One level at one corner in one mode; the report and log go to CLOCK_SLEW_REPORT.txt and .log.
clock-slew-run:
	@mkdir -p $(dir $(CLOCK_SLEW_REPORT)); \
	LIB_DIR=$(LIB_DIR) CORNER=$(CLOCK_SLEW_CORNER) MODE=$(CLOCK_SLEW_MODE) NETLIST=$(CLOCK_SLEW_NETLIST) \
	  TOP=$(CLOCK_SLEW_TOP) SPEF=$(CLOCK_SLEW_SPEF) SDC=$(CLOCK_SLEW_SDC) EXTRA_LIB="$(CLOCK_SLEW_EXTRA_LIB)" \
	  LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) OUT=$(CLOCK_SLEW_REPORT).txt timeout $(CHECK_TIMEOUT) \
	  $(PNR) -threads $(CHECK_THREADS) -exit scripts/checks/clock_slew.tcl > $(CLOCK_SLEW_REPORT).log 2>&1; \
	rc=$$?; line=$$(grep -E '^(PASS|FAIL) clock slew' $(CLOCK_SLEW_REPORT).log | tail -n 1); \
	if [ $$rc -ne 0 ] || [ "$${line#PASS}" = "$$line" ]; then \
	  echo "$(CLOCK_SLEW_TOP) $${line:-FAIL clock slew: no verdict, see $(CLOCK_SLEW_REPORT).log}"; exit 1; fi; \
	echo "$(CLOCK_SLEW_TOP) $$line"
