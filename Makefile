# FLOW
# A stage reruns when the content of one of its inputs changes. Its .hash file is rewritten only then.
FLOW_THREADS ?= 8
export FLOW_THREADS
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
RTL := $(wildcard rtl/*.sv)
KIT := flow/lib/platform.tcl
OPEN := flow/lib/open.tcl $(KIT)
SLICE := build/vpu_slice
TOP := build/bluster_vpu

.PHONY: synth-slice floorplan-slice place-slice cts-slice abstract-slice check-slice
.PHONY: synth-top floorplan-top place-top check-top FORCE
.SECONDARY:

synth-slice: $(SLICE)/1_synth.v
floorplan-slice: $(SLICE)/3_pdn.odb
place-slice: $(SLICE)/4_place.odb
cts-slice: $(SLICE)/5_cts.odb
abstract-slice: $(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib $(SLICE)/vpu_slice_TT.lib $(SLICE)/vpu_slice_FF.lib
check-slice: $(SLICE)/4_place.odb
	BLOCK=vpu_slice $(OPENROAD) scripts/check_floorplan.tcl

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb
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
build/%/4_place.hash: build/%/3_pdn.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl $(OPEN) \
		flow/%/setup.tcl constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ PLACEMENT $(filter-out FORCE,$^)

build/%/4_place.odb: build/%/4_place.hash
	BLOCK=$* $(OPENROAD) flow/lib/place.tcl > $(@D)/4_place.log 2>&1 || (tail -20 $(@D)/4_place.log; exit 1)
	@grep -E "^(Design area|worst slack|tns)" $(@D)/4_place.log

# CLOCK TREE
build/%/5_cts.hash: build/%/4_place.odb flow/lib/cts.tcl $(OPEN) flow/%/setup.tcl flow/%/clock.tcl \
		constraints/%.func.sdc FORCE
	@flow/lib/stamp.sh $@ PLACEMENT $(filter-out FORCE,$^)

build/%/5_cts.odb: build/%/5_cts.hash
	BLOCK=$* $(OPENROAD) flow/lib/cts.tcl > $(@D)/5_cts.log 2>&1 || (tail -20 $(@D)/5_cts.log; exit 1)
	@grep -E "^(worst slack|tns)" $(@D)/5_cts.log

# SLICE ABSTRACT
# Written after the clock tree, since a placed block without one gives the top a clock path of over 1 ns.
$(SLICE)/abstract.hash: $(SLICE)/5_cts.odb flow/lib/abstract.tcl $(OPEN) flow/vpu_slice/setup.tcl \
		constraints/vpu_slice.func.sdc FORCE
	@flow/lib/stamp.sh $@ PLACEMENT $(filter-out FORCE,$^)

# One session for each corner, since a view written with several corners loaded takes the slow clock-to-output.
$(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib $(SLICE)/vpu_slice_TT.lib $(SLICE)/vpu_slice_FF.lib &: $(SLICE)/abstract.hash
	for corner in SS TT FF; do \
	  BLOCK=vpu_slice CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl > $(SLICE)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE)/abstract_$$corner.log; exit 1; }; \
	done

$(TOP)/2_floorplan.hash: $(SLICE)/vpu_slice.lef $(SLICE)/vpu_slice_SS.lib
