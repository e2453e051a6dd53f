# FLOW
# A stage reruns when the content of one of its inputs changes. Its .hash file is rewritten only then.
FLOW_THREADS ?= 8
export FLOW_THREADS
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -no_init -no_splash -python
RTL := $(wildcard rtl/*.sv)
KIT := flow/lib/platform.tcl
OPEN := flow/lib/open.tcl $(KIT)
SLICE := build/vpu_slice
TOP := build/bluster_vpu
TOP_FINAL := $(TOP)/6_final

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice final-slice abstract-slice check-slice
.PHONY: synth-top floorplan-top place-top cts-top route-top final-top check-top layout FORCE
.SECONDARY:

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/3_pdn.odb
place-slice: $(SLICE)/4_place.odb
cts-slice: $(SLICE)/5_cts.odb
route-slice: $(SLICE)/6_2_route.odb
final-slice: $(SLICE)/6_final.gds abstract-slice
abstract-slice: $(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib $(SLICE)/vpu_slice_TT.lib $(SLICE)/vpu_slice_FF.lib
check-slice: $(SLICE)/4_place.odb
	BLOCK=vpu_slice $(OPENROAD) scripts/check_floorplan.tcl

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_2_route.odb
final-top: $(TOP)/6_final.gds
check-top: $(TOP)/4_place.odb
	BLOCK=bluster_vpu $(OPENROAD) scripts/check_floorplan.tcl

FORCE:

# SYNTHESIS
build/%/1_synth.hash: $(RTL) flow/lib/synth.tcl $(KIT) flow/%/setup.tcl FORCE
	@mkdir -p $(@D)/reports
	@flow/lib/stamp.sh $@ SYNTHESIS $(filter-out FORCE,$^)

build/%/1_synth.v: build/%/1_synth.hash
	BLOCK=$* $(YOSYS) -c flow/lib/synth.tcl > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)
	@grep -A2 "Chip area" $(@D)/reports/synth_stat.txt || true

# FLOORPLAN
build/%/2_floorplan.hash: build/%/1_synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl $(OPEN) \
		flow/%/setup.tcl flow/%/floorplan.tcl constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ FLOORPLAN $(filter-out FORCE,$^)

build/%/2_floorplan.odb: build/%/2_floorplan.hash
	BLOCK=$* $(OPENROAD) flow/lib/floorplan.tcl > $(@D)/2_floorplan.log 2>&1 || (tail -20 $(@D)/2_floorplan.log; exit 1)

# POWER GRID
build/%/3_pdn.hash: build/%/2_floorplan.odb flow/lib/pdn.tcl $(OPEN) flow/%/setup.tcl flow/%/pdn.tcl FORCE
	@flow/lib/stamp.sh $@ FLOORPLAN $(filter-out FORCE,$^)

build/%/3_pdn.odb: build/%/3_pdn.hash
	BLOCK=$* $(OPENROAD) flow/lib/pdn.tcl > $(@D)/3_pdn.log 2>&1 || (tail -20 $(@D)/3_pdn.log; exit 1)

# PLACEMENT
build/%/4_place.hash: build/%/3_pdn.odb flow/lib/place.tcl flow/lib/place_repair.tcl flow/lib/spares.tcl flow/lib/feedthroughs.tcl \
		flow/lib/scan_stitch.tcl flow/lib/port_buffers.tcl $(OPEN) \
		flow/%/setup.tcl constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ PLACEMENT $(filter-out FORCE,$^)

build/%/4_place.odb: build/%/4_place.hash
	BLOCK=$* $(OPENROAD) flow/lib/place.tcl > $(@D)/4_place.log 2>&1 || (tail -20 $(@D)/4_place.log; exit 1)
	BLOCK=$* $(OPENROAD) flow/lib/place_repair.tcl > $(@D)/4_place_repair.log 2>&1 || (tail -20 $(@D)/4_place_repair.log; exit 1)
	@grep -E "^(Design area|worst slack|tns)" $(@D)/4_place_repair.log

# CLOCK TREE
build/%/5_cts.hash: build/%/4_place.odb flow/lib/cts.tcl flow/lib/clock_balance.tcl $(OPEN) flow/%/setup.tcl \
		flow/%/clock.tcl constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ "CLOCK TREE" $(filter-out FORCE,$^)

build/%/5_cts.odb: build/%/5_cts.hash
	BLOCK=$* $(OPENROAD) flow/lib/cts.tcl > $(@D)/5_cts.log 2>&1 || (tail -20 $(@D)/5_cts.log; exit 1)
	@grep -E "^(slack|tns)" $(@D)/5_cts.log

# GLOBAL ROUTE
build/%/6_1_grt.hash: build/%/5_cts.odb flow/lib/global_route.tcl $(OPEN) flow/%/setup.tcl \
		constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ ROUTING $(filter-out FORCE,$^)

build/%/6_1_grt.odb: build/%/6_1_grt.hash
	BLOCK=$* $(OPENROAD) flow/lib/global_route.tcl > $(@D)/6_1_grt.log 2>&1 || (tail -20 $(@D)/6_1_grt.log; exit 1)
	@grep -E "^(slack|tns)|Total +[0-9]" $(@D)/6_1_grt.log | tail -6

# The top repairs at SS alone up to here. Hold is then fixed in each mode and corner in a session of its own, the
# fast corner first, and setup at SS in func last. Ahead of them flow/lib/setup_critical.tcl lists the nets near
# setup at SS that the func hold passes hold, and gives the memory inputs on such nets a buffer of their own. A pin
# access check follows, ahead of detailed routing.
$(TOP)/6_1_grt.hash: flow/lib/repair.tcl flow/lib/setup_critical.tcl flow/lib/pin_access.tcl

$(TOP)/6_1_grt.odb: $(TOP)/6_1_grt.hash
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/global_route.tcl > $(@D)/6_1_grt.log 2>&1 || (tail -20 $(@D)/6_1_grt.log; exit 1)
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/setup_critical.tcl > $(@D)/6_1_setup_critical.log 2>&1 \
	  || { tail -20 $(@D)/6_1_setup_critical.log; rm -f $@; exit 1; }
	@grep "^setup_critical" $(@D)/6_1_setup_critical.log
	for pass in FF:func FF:shift SS:shift SS:func; do \
	  corner=$${pass%:*}; mode=$${pass#*:}; \
	  BLOCK=bluster_vpu CORNER=$$corner MODE=$$mode SETUP_CRITICAL=$(@D)/setup_critical_nets.txt $(OPENROAD) flow/lib/repair.tcl \
	    > $(@D)/6_1_repair_$${mode}_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/6_1_repair_$${mode}_$$corner.log; rm -f $@; exit 1; }; \
	done
	@grep -E "^(slack|tns|repair:)|Total +[0-9]" $(@D)/6_1_grt.log $(@D)/6_1_repair_*.log
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/pin_access.tcl > $(@D)/6_1_pin_access.log 2>&1 \
	  || { tail -20 $(@D)/6_1_pin_access.log; rm -f $@; exit 1; }
	@grep "^pin_access" $(@D)/6_1_pin_access.log

# DETAILED ROUTE
build/%/6_2_route.hash: build/%/6_1_grt.odb flow/lib/route.tcl $(OPEN) flow/%/setup.tcl FORCE
	@flow/lib/stamp.sh $@ "DETAILED ROUTE" $(filter-out FORCE,$^)

build/%/6_2_route.odb: build/%/6_2_route.hash
	BLOCK=$* $(OPENROAD) flow/lib/route.tcl > $(@D)/6_2_route.log 2>&1 || (tail -20 $(@D)/6_2_route.log; exit 1)
	@grep -E "Total number of violations|DRT-0198" $(@D)/6_2_route.log | tail -1

# At the top, markers that the router leaves are routed again with their pins' neighbours in an incremental route.
$(TOP)/6_2_route.hash: flow/lib/route_fix.tcl

$(TOP)/6_2_route.odb: $(TOP)/6_2_route.hash
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/route.tcl > $(@D)/6_2_route.log 2>&1 || (tail -20 $(@D)/6_2_route.log; exit 1)
	@grep -E "Total number of violations|DRT-0198" $(@D)/6_2_route.log | tail -1
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/route_fix.tcl > $(@D)/6_2_route_fix.log 2>&1 \
	  || { tail -20 $(@D)/6_2_route_fix.log; rm -f $@; exit 1; }
	@grep "^route_fix" $(@D)/6_2_route_fix.log

# ECO
# Threshold swaps alone, which move no wire, on the routed database: setup and slew at SS, then hold in each mode
# at each corner, then a last report at both corners. Each pass is a session of its own.
build/%/6_3_eco.hash: build/%/6_2_route.odb flow/lib/eco.tcl flow/lib/extract.tcl $(OPEN) flow/%/setup.tcl \
		constraints/%.func.sdc constraints/%.shift.sdc FORCE
	@flow/lib/stamp.sh $@ "DETAILED ROUTE" $(filter-out FORCE,$^)

ECO_PASSES := setup:func:SS hold:func:FF hold:shift:FF hold:func:SS hold:shift:SS check:func:SS check:func:FF

build/%/6_3_eco.odb: build/%/6_3_eco.hash
	for pass in $(ECO_PASSES); do \
	  set -- $$(echo $$pass | tr : ' '); \
	  BLOCK=$* PASS=$$1 MODE=$$2 CORNER=$$3 $(OPENROAD) flow/lib/eco.tcl > $(@D)/6_3_eco_$$1_$$2_$$3.log 2>&1 \
	    || { tail -20 $(@D)/6_3_eco_$$1_$$2_$$3.log; rm -f $@; exit 1; }; \
	done
	@grep -h "^eco:" $(@D)/6_3_eco_*.log | grep -v " -> "

# At the top, every input pin within 10 ps of its slew limit first gets a buffer, and the split nets an incremental
# route, in a stage of its own, so that a change to the ECO's passes alone does not route again.
$(TOP)/6_3_buffer.hash: $(TOP)/6_2_route.odb flow/lib/eco_buffer.tcl flow/lib/extract.tcl $(OPEN) \
		flow/bluster_vpu/setup.tcl constraints/bluster_vpu.func.sdc FORCE
	@flow/lib/stamp.sh $@ "DETAILED ROUTE" $(filter-out FORCE,$^)

$(TOP)/6_3_buffer.odb: $(TOP)/6_3_buffer.hash
	rm -f $(@D)/reports/eco_buffer_access.txt $(@D)/6_3_buffer_try*.log
	BLOCK=bluster_vpu $(OPENROAD) flow/lib/eco_buffer.tcl > $(@D)/6_3_buffer.log 2>&1 \
	  || for try in 2 3 4 5; do \
	       pins=$$(cat $(@D)/reports/eco_buffer_access.txt 2>/dev/null | wc -l); \
	       test "$$pins" -gt "$${last:-0}" || { tail -20 $(@D)/6_3_buffer.log; rm -f $@; exit 1; }; \
	       last=$$pins; mv $(@D)/6_3_buffer.log $(@D)/6_3_buffer_try$$((try - 1)).log; \
	       BLOCK=bluster_vpu ECO_REROUTE=$(@D)/reports/eco_buffer_access.txt ECO_SPEF_READY=1 \
	         $(OPENROAD) flow/lib/eco_buffer.tcl > $(@D)/6_3_buffer.log 2>&1 && break; \
	       test $$try -lt 5 || { tail -20 $(@D)/6_3_buffer.log; rm -f $@; exit 1; }; \
	     done
	@grep "^eco_buffer: .*\(nets\|markers\|access\)" $(@D)/6_3_buffer.log

$(TOP)/6_3_eco.hash: $(TOP)/6_3_buffer.odb

$(TOP)/6_3_eco.odb: $(TOP)/6_3_eco.hash
	for pass in $(ECO_PASSES); do \
	  set -- $$(echo $$pass | tr : ' '); \
	  BLOCK=bluster_vpu ECO_ROUTED=6_3_buffer PASS=$$1 MODE=$$2 CORNER=$$3 $(OPENROAD) flow/lib/eco.tcl \
	    > $(@D)/6_3_eco_$$1_$$2_$$3.log 2>&1 || { tail -20 $(@D)/6_3_eco_$$1_$$2_$$3.log; rm -f $@; exit 1; }; \
	done
	@grep -h "^eco:" $(@D)/6_3_eco_*.log | grep -v " -> "

# FINAL DATABASE, NETLIST, PARASITICS AND GDS
build/%/6_final.hash: build/%/6_3_eco.odb flow/lib/final.tcl flow/lib/report.tcl $(OPEN) flow/%/setup.tcl \
		constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ ROUTING $(filter-out FORCE,$^)

# Timing is reported in one session a corner, as sign-off reads it. The GDS is written last and stands for the
# stage: make took the other outputs of a pattern rule with several targets for out of date on every run.
build/%/6_final.odb build/%/6_final.v build/%/6_final.spef: build/%/6_final.gds ;

build/%/6_final.gds: build/%/6_final.hash
	BLOCK=$* $(OPENROAD) flow/lib/final.tcl > $(@D)/6_final.log 2>&1 || (tail -20 $(@D)/6_final.log; exit 1)
	for corner in SS FF; do \
	  BLOCK=$* CORNER=$$corner $(OPENROAD) flow/lib/report.tcl > $(@D)/6_report_$$corner.log 2>&1 \
	    || { tail -20 $(@D)/6_report_$$corner.log; exit 1; }; \
	done
	@grep -E "^(slack|tns)" $(@D)/6_report_SS.log $(@D)/6_report_FF.log

$(TOP)/6_final.hash: $(SLICE)/6_final.gds

# SLICE VIEWS
# Written from the routed slice with its extracted parasitics.
$(SLICE)/abstract.hash: $(SLICE)/6_final.odb $(SLICE)/6_final.spef flow/lib/abstract.tcl $(OPEN) \
		flow/vpu_slice/setup.tcl constraints/vpu_slice.func.sdc FORCE
	@flow/lib/stamp.sh $@ ROUTING $(filter-out FORCE,$^)

# One session for each corner, since a view written with several corners loaded takes the slow clock-to-output.
$(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib $(SLICE)/vpu_slice_TT.lib $(SLICE)/vpu_slice_FF.lib &: $(SLICE)/abstract.hash
	for corner in SS TT FF; do \
	  BLOCK=vpu_slice CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl > $(SLICE)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/abstract_$$corner.log; exit 1; }; \
	done
	@grep -h "clock slew" $(SLICE)/abstract_TT.log

$(TOP)/2_floorplan.hash: $(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib

# BUMP SOURCES
# The source points of the top's drop analysis, written into signoff/bluster_vpu.toml from the top's database.
.PHONY: bump-sources
bump-sources:
	@test -f $(TOP_FINAL).odb || { echo "$(TOP_FINAL).odb is missing"; exit 1; }
	DATABASE=$(TOP_FINAL).odb $(OPENROAD) scripts/bump_sources.tcl > $(TOP)/bump_sources.log 2>&1 \
	  || { tail -5 $(TOP)/bump_sources.log; exit 1; }
	@grep "^bump_sources" $(TOP)/bump_sources.log

# LAYOUT
layout: final-slice final-top runs/vpu_slice.png runs/bluster_vpu.png

runs/vpu_slice.png: $(SLICE)/6_final.gds flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $@

runs/bluster_vpu.png: $(TOP_FINAL).gds flow/lib/picture.py
	$(PYTHON_EXE) flow/lib/picture.py $< $@

# CHECKS
# make ci is the test command of the README. Each signoff run has its own folder, since a run empties it.
SIGNOFF ?= signoff
PYTHON_EXE ?= python3
SIGNOFF_CORES ?= 6
CI := build/ci

.PHONY: ci ci-function-top ci-function-slice ci-flow-slice ci-early-top bench signoff

ci: ci-function-top ci-function-slice ci-flow-slice ci-early-top
	@echo "ci: 5 passed, 0 failed"

ci-function-top:
	$(SIGNOFF) run signoff/bluster_vpu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/bluster_vpu-function

ci-function-slice:
	$(SIGNOFF) run signoff/vpu_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(CI)/vpu_slice-function

ci-flow-slice: $(SLICE)/4_place.odb
	BLOCK=vpu_slice $(OPENROAD) scripts/check_floorplan.tcl
	$(SIGNOFF) run signoff/vpu_slice.toml --early $(SLICE)/4_place.odb --out $(CI)/vpu_slice-early

ci-early-top: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/bluster_vpu.toml --early $(TOP)/1_synth.v --out $(CI)/bluster_vpu-early

bench:
	$(SIGNOFF) run signoff/bluster_vpu.toml --only design,bench -j $(SIGNOFF_CORES) --out $(CI)/bluster_vpu-bench

# Whole runs, the slice's ahead of the top's, since the top's levels check reads the slice's verdict, then the own
# checks and the hand-off: latency simulation, bus plan, views and pin map. With make -j 2 the slice's run goes
# on beside the top's flow.
.PHONY: signoff-slice signoff-top

signoff-slice: final-slice
	$(SIGNOFF) run signoff/vpu_slice.toml -j $(SIGNOFF_CORES) --out build/signoff/vpu_slice

signoff-top: final-top signoff-slice
	$(MAKE) bump-sources
	$(SIGNOFF) run signoff/bluster_vpu.toml -j $(SIGNOFF_CORES) --out build/signoff/bluster_vpu

signoff: signoff-top
	$(MAKE) own-checks
	$(MAKE) latency bus-plan handoff pin-map spares

# PICTURES
# Committed under runs/; the boxes come from the database and klayout draws them.
runs/%_place.png: build/%/4_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	ODB=$< BOXES=build/$*/place.boxes $(OPENROAD) scripts/layout_boxes.tcl > build/$*/pictures.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/place.boxes $@

runs/%_final.png: build/%/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	ODB=$< BOXES=build/$*/final.boxes $(OPENROAD) scripts/layout_boxes.tcl > build/$*/pictures.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/final.boxes $@

pictures: runs/vpu_slice_place.png runs/bluster_vpu_place.png runs/bluster_vpu_final.png

# OWN CHECKS
# Each check reads the newest database of a level as it stands. The databases are not prerequisites, since a
# check must never start the flow, and a missing one fails the check that reads it.
CHECKS := build/checks
CHECK_THREADS ?= 4
IVERILOG ?= iverilog -g2012
STA ?= sta -no_init -exit -threads $(CHECK_THREADS)
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STAGE_DBS := 4_place.odb 5_cts.odb 6_1_grt.odb 6_2_route.odb 6_final.odb
SLICE_DB ?= $(or $(lastword $(wildcard $(addprefix $(SLICE)/,$(STAGE_DBS)))),$(SLICE)/4_place.odb)
TOP_DB ?= $(or $(lastword $(wildcard $(addprefix $(TOP)/,$(STAGE_DBS)))),$(TOP)/4_place.odb)
DB_vpu_slice = $(SLICE_DB)
DB_bluster_vpu = $(TOP_DB)

.PHONY: own-checks scan-shift reset-xcheck reset-xcheck-netlist flat-timing measure-targets

own-checks: scan-shift reset-xcheck reset-xcheck-netlist flat-timing measure-targets

# Netlists leave out cells without a function. The kit has RVT models only, so simulation reads every
# flavour as RVT.
$(CHECKS)/%/netlist.v: FORCE
	@mkdir -p $(@D)
	@test -f $(DB_$*) || { echo "$(DB_$*) is missing"; exit 1; }
	echo 'write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $@' | $(OPENROAD) -db $(DB_$*) /dev/stdin > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; exit 1; }
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $@ > $(@D)/netlist_rvt.v

# SCAN SHIFT
# The top walks each slice instance with the chain lengths found in the slice, so the slice goes first.
scan-shift: $(CHECKS)/vpu_slice/netlist.v $(CHECKS)/bluster_vpu/netlist.v
	BLOCK=vpu_slice DATABASE=$(SLICE_DB) $(OPENROAD) scripts/scan_shift.tcl > $(CHECKS)/vpu_slice/scan_trace.log 2>&1 \
	  || { tail -20 $(CHECKS)/vpu_slice/scan_trace.log; exit 1; }
	@grep -E "^(chain|all|clock roots|FAIL|scan_shift)" $(CHECKS)/vpu_slice/scan_trace.log
	$(IVERILOG) -DDUT=vpu_slice -DCHAINS=4 -o $(CHECKS)/vpu_slice/scan_shift.vvp scripts/scan_shift_tb.sv \
	  $(CHECKS)/vpu_slice/netlist_rvt.v macros/fakeregfile_128x64.sv $(KIT_MODELS)/asap7sc7p5t_*.v 2> $(CHECKS)/vpu_slice/scan_compile.log \
	  || { cat $(CHECKS)/vpu_slice/scan_compile.log; exit 1; }
	vvp -n $(CHECKS)/vpu_slice/scan_shift.vvp +chains=$(CHECKS)/vpu_slice/chains.txt > $(CHECKS)/vpu_slice/scan_shift.log \
	  || { tail -20 $(CHECKS)/vpu_slice/scan_shift.log; exit 1; }
	@grep -E "^(chain|scan_shift)" $(CHECKS)/vpu_slice/scan_shift.log
	BLOCK=bluster_vpu DATABASE=$(TOP_DB) $(OPENROAD) scripts/scan_shift.tcl > $(CHECKS)/bluster_vpu/scan_trace.log 2>&1 \
	  || { tail -30 $(CHECKS)/bluster_vpu/scan_trace.log; exit 1; }
	@grep -E "^(chain|all|clock roots|FAIL|scan_shift)" $(CHECKS)/bluster_vpu/scan_trace.log
	$(IVERILOG) -DDUT=bluster_vpu -DCHAINS=22 -o $(CHECKS)/bluster_vpu/scan_shift.vvp scripts/scan_shift_tb.sv \
	  $(CHECKS)/bluster_vpu/netlist_rvt.v $(CHECKS)/vpu_slice/netlist_rvt.v macros/*.sv $(KIT_MODELS)/asap7sc7p5t_*.v \
	  2> $(CHECKS)/bluster_vpu/scan_compile.log \
	  || { cat $(CHECKS)/bluster_vpu/scan_compile.log; exit 1; }
	vvp -n $(CHECKS)/bluster_vpu/scan_shift.vvp +chains=$(CHECKS)/bluster_vpu/chains.txt > $(CHECKS)/bluster_vpu/scan_shift.log \
	  || { tail -30 $(CHECKS)/bluster_vpu/scan_shift.log; exit 1; }
	@grep -E "^(chain|scan_shift)" $(CHECKS)/bluster_vpu/scan_shift.log

# FOUR-STATE RESET
# The RTL keeps the kit's clock gate, whose model is a UDP that Icarus reads.
reset-xcheck:
	@mkdir -p $(CHECKS)/reset
	$(IVERILOG) -o $(CHECKS)/reset/rtl.vvp scripts/reset_xcheck_tb.sv rtl/vpu_pkg.sv $(filter-out rtl/vpu_pkg.sv,$(RTL)) \
	  macros/*.sv $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2> $(CHECKS)/reset/rtl_compile.log \
	  || { cat $(CHECKS)/reset/rtl_compile.log; exit 1; }
	vvp -n $(CHECKS)/reset/rtl.vvp > $(CHECKS)/reset/rtl.log || { tail -20 $(CHECKS)/reset/rtl.log; exit 1; }
	@tail -1 $(CHECKS)/reset/rtl.log

reset-xcheck-netlist: $(CHECKS)/vpu_slice/netlist.v $(CHECKS)/bluster_vpu/netlist.v
	@mkdir -p $(CHECKS)/reset
	@echo "netlists from $(TOP_DB) and $(SLICE_DB)"
	$(IVERILOG) -o $(CHECKS)/reset/netlist.vvp scripts/reset_xcheck_tb.sv $(CHECKS)/bluster_vpu/netlist_rvt.v \
	  $(CHECKS)/vpu_slice/netlist_rvt.v macros/*.sv $(KIT_MODELS)/asap7sc7p5t_*.v 2> $(CHECKS)/reset/netlist_compile.log \
	  || { cat $(CHECKS)/reset/netlist_compile.log; exit 1; }
	vvp -n $(CHECKS)/reset/netlist.vvp > $(CHECKS)/reset/netlist.log || { tail -20 $(CHECKS)/reset/netlist.log; exit 1; }
	@tail -1 $(CHECKS)/reset/netlist.log

# FLAT TIMING
# Parasitics are read once both levels have their final database. Every mode and corner runs, and the target
# fails at the end if any of them failed. With parasitics, port delays count from the pin that the top's own
# session picks (scripts/port_reference.tcl).
FLAT_FINAL := $(and $(filter %/6_final.odb,$(SLICE_DB)),$(filter $(TOP_FINAL).odb,$(TOP_DB)))
flat-timing: $(CHECKS)/vpu_slice/netlist.v $(CHECKS)/bluster_vpu/netlist.v
	@mkdir -p $(CHECKS)/flat
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    reference=; \
	    if [ -n "$(FLAT_FINAL)" ]; then \
	      reference=$(CHECKS)/flat/reference_$${mode}_$$corner.txt; \
	      BLOCK=bluster_vpu FINAL=$(notdir $(TOP_FINAL)) MODE=$$mode CORNER=$$corner FLOW_THREADS=$(CHECK_THREADS) $(OPENROAD) scripts/port_reference.tcl \
	        > $(CHECKS)/flat/reference_$${mode}_$$corner.log 2>&1 || { failed=1; tail -5 $(CHECKS)/flat/reference_$${mode}_$$corner.log; }; \
	      grep "^port_reference: " $(CHECKS)/flat/reference_$${mode}_$$corner.log > $$reference || true; \
	    fi; \
	    MODE=$$mode CORNER=$$corner SLICE_NETLIST=$(CHECKS)/vpu_slice/netlist.v TOP_NETLIST=$(CHECKS)/bluster_vpu/netlist.v \
	      $(if $(FLAT_FINAL),SLICE_SPEF=$(SLICE)/6_final.spef TOP_SPEF=$(TOP_FINAL).spef) PORT_REFERENCE=$$reference \
	      $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$${mode}_$$corner.log 2>&1 \
	      || { failed=1; echo "$$mode at $$corner failed, see $(CHECKS)/flat/$${mode}_$$corner.log"; }; \
	    sed -n '/^flat_timing: /,$$p' $(CHECKS)/flat/$${mode}_$$corner.log; \
	  done; \
	done; \
	exit $$failed

# TARGETS
measure-targets:
	@mkdir -p $(CHECKS)/vpu_slice $(CHECKS)/bluster_vpu
	BLOCK=vpu_slice DATABASE=$(SLICE_DB) $(OPENROAD) scripts/measure_targets.tcl > $(CHECKS)/vpu_slice/targets.log 2>&1 \
	  || { tail -20 $(CHECKS)/vpu_slice/targets.log; exit 1; }
	@grep -E "^(SLVT|utilization|channel|FAIL|measure_targets)" $(CHECKS)/vpu_slice/targets.log
	BLOCK=bluster_vpu DATABASE=$(TOP_DB) $(OPENROAD) scripts/measure_targets.tcl > $(CHECKS)/bluster_vpu/targets.log 2>&1 \
	  || { tail -20 $(CHECKS)/bluster_vpu/targets.log; exit 1; }
	@grep -E "^(SLVT|utilization|channel|IR drop|FAIL|measure_targets)" $(CHECKS)/bluster_vpu/targets.log

# HAND-OFF
# Bus plan, netlist latency simulation and the views for chip integration, one file each under mk/.
include $(wildcard mk/*.mk)
