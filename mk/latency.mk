# NETLIST LATENCY
# The final netlists of both levels run one ALU, two MUL and two DOT commands, each alone, and the testbench
# counts edges from the command handshake to the write enable at the slices' bank macros. LATENCY_ARGS passes
# plusargs to the run, for example +alu_bound=10 to see the check fail.
#
# The simulation is zero-delay, so it counts cycles and does not time paths, which is sign-off's job. The kit's
# cell models have specify blocks and OpenSTA can write an SDF file of the flat design, but an annotated Icarus
# run would still run none of the flops' timing checks, and the bank and queue macro models have no specify
# block to take their 218 ps clock-to-output. One annotated try was stopped after 31 minutes spent on the SDF's
# 215,911 interconnect delays.
LATENCY := $(CHECKS)/latency
LATENCY_ARGS ?=

.PHONY: latency

latency: $(CHECKS)/vpu_slice/netlist.v $(CHECKS)/bluster_vpu/netlist.v
	@mkdir -p $(LATENCY)
	@echo "netlists from $(TOP_DB) and $(SLICE_DB)"
	$(IVERILOG) -o $(LATENCY)/netlist.vvp scripts/latency_tb.sv $(CHECKS)/bluster_vpu/netlist_rvt.v \
	  $(CHECKS)/vpu_slice/netlist_rvt.v macros/*.sv $(KIT_MODELS)/asap7sc7p5t_*.v 2> $(LATENCY)/compile.log \
	  || { cat $(LATENCY)/compile.log; exit 1; }
	vvp -n $(LATENCY)/netlist.vvp $(LATENCY_ARGS) > $(LATENCY)/netlist.log 2>&1 \
	  || { tail -20 $(LATENCY)/netlist.log; exit 1; }
	@grep -E "^(latency|FAIL|[A-Z]+ int)" $(LATENCY)/netlist.log
	@test $$(grep -c "^latency: .* cycles, bound [0-9]*, pass$$" $(LATENCY)/netlist.log) -eq 5 \
	  || { echo "FAIL latency: not every figure was read"; exit 1; }
	@! grep -q "^FAIL" $(LATENCY)/netlist.log || { echo "FAIL latency: see $(LATENCY)/netlist.log"; exit 1; }
	@grep -q "^latency: 5 of 5 commands within bounds" $(LATENCY)/netlist.log \
	  || { echo "FAIL latency: the run did not finish"; exit 1; }
