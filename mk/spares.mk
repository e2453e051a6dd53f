# SPARE CELLS
# The tables of spare cells in doc/, with the distance from every register to the nearest unused spare of each kind,
# held on each level's final database.
SPARE_REACH_vpu_slice := 20
SPARE_REACH_bluster_vpu := 40

.PHONY: spares spares-vpu_slice spares-bluster_vpu

spares: spares-vpu_slice spares-bluster_vpu

# Arguments: level, database, log, settings
define SPARE_RUN
@test -s $(2) || { echo "spares: $(2) is missing or empty"; exit 1; }
DATABASE=$(2) $(4) $(OPENROAD) scripts/spares.tcl > $(CHECKS)/$(1)/$(3) 2>&1 || { grep "^spares" $(CHECKS)/$(1)/$(3); exit 1; }
@grep "^spares" $(CHECKS)/$(1)/$(3)
endef

spares-vpu_slice:
	@mkdir -p $(CHECKS)/vpu_slice
	$(call SPARE_RUN,vpu_slice,$(SLICE)/6_final.odb,spares.log,REACH=$(SPARE_REACH_vpu_slice) OUTPUT=doc/spares_vpu_slice_table.rst)

spares-bluster_vpu:
	@mkdir -p $(CHECKS)/bluster_vpu
	$(call SPARE_RUN,bluster_vpu,$(TOP)/6_final.odb,spares.log,REACH=$(SPARE_REACH_bluster_vpu) OUTPUT=doc/spares_bluster_vpu_table.rst)
