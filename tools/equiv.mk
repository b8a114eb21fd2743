# EQUIVALENCE
# eqcheck proves the netlist of a layout stage (placement by default) against the RTL. Scan is
# held off (scan_en at 0) and scan_out is taken off both sides, because the RTL ties it low and
# the chains are stitched in the layout.
EQUIV := eqcheck
EQUIV_THREADS := 4
EQUIV_WALL_S := 1800
EQUIV_STAGE ?= place
EQUIV_DIR = $(B)/equiv
EQUIV_CLOCKS_ldpc_slice := core_clk
EQUIV_CLOCKS_ldpc_decoder := core_clk apb_clk
EQUIV_CLOCKS = $(EQUIV_CLOCKS_$(LEVEL))
EQUIV_SCAN_OUTPUT := scan_out
comma := ,
space := $(eval) $(eval)

# Standard cells first, the SRAM view last, as in synthesis. eqcheck refuses a path through a
# symbolic link, and build/ may be one, so every path in the job is resolved.
EQUIV_CELL_LIBS = $(filter-out %/fakeram7_64x256.lib,$(wildcard $(LIB_DIR)/$(SLOW_CORNER)/*.lib))
EQUIV_LIBS = $(realpath $(EQUIV_CELL_LIBS) $(LIB_DIR)/$(SLOW_CORNER)/fakeram7_64x256.lib)

.PHONY: equiv
equiv: $(B)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb $(B)/synth/netlist.v tools/equiv.yaml.in
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

# Netlist of the stage, written from its database
	@printf '%s\n' 'source flow/common/kit.tcl' 'read_kit_lef' 'read_db $(B)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb' \
	  'write_verilog $(EQUIV_DIR)/$(EQUIV_STAGE).v' > $(EQUIV_DIR)/write_netlist.tcl
	@$(PNR) -threads $(PNR_THREADS) -exit $(EQUIV_DIR)/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/write_netlist.log; exit 1; }

# A copy without the scan output port. The port must not be the last one of the header.
	@sed -E -e '/^ +$(EQUIV_SCAN_OUTPUT),$$/d' \
	  -e 's/^( *)output (\[[0-9]+:[0-9]+\] )?$(EQUIV_SCAN_OUTPUT);/\1wire \2$(EQUIV_SCAN_OUTPUT);/' \
	  $(EQUIV_DIR)/$(EQUIV_STAGE).v > $(EQUIV_DIR)/in/netlist.v
	@if grep -q -E '(output .*|^ +)$(EQUIV_SCAN_OUTPUT)[,;)]' $(EQUIV_DIR)/in/netlist.v; then \
	  echo "equiv: $(EQUIV_SCAN_OUTPUT) is still a port of $(EQUIV_DIR)/in/netlist.v"; exit 1; fi

# Reference and hints
	@$(SYNTH) ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port $(EQUIV_SCAN_OUTPUT) \
	  $(if $(SYNTH_BLACKBOX),--blackbox ldpc_slice) --findings $(EQUIV_DIR)/findings.txt \
	  -o $(EQUIV_DIR)/in/ref.v $$(cat $(B)/synth/files.f) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp -r $(B)/synth/stages $(EQUIV_DIR)/in/stages

# Job
# Several clocks need the control rule off, which leaves glitches and crossings unchecked.
	@sed -e "s|@TOP@|$(LEVEL)|" \
	  -e "s|@LIBRARIES@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	  -e "s|@CONTROL_RULE@|$(if $(word 2,$(EQUIV_CLOCKS)),off,on)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL_S@|$(EQUIV_WALL_S)|" \
	  tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml

# Only exit 0 is a proof: 2 means no answer within the budget, which can hide a real difference.
	@start=$$(date +%s); \
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log || tail -n 20 run.log; \
	echo "equiv $(LEVEL) exit $$status, $$(( $$(date +%s) - start )) s" | tee runtime.txt; \
	exit $$status
