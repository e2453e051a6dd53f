# SPARE CELLS
# The tables of spare cells in doc/, written from the final database of each level, with the distance from every
# register to the nearest spare of each kind held to the level's reach.
SPARE_REACH_vpu_slice := 20
SPARE_REACH_bluster_vpu := 40
SPARE_LEVELS := vpu_slice bluster_vpu

.PHONY: spares $(addprefix spares-,$(SPARE_LEVELS))

spares: $(addprefix spares-,$(SPARE_LEVELS))

define SPARE_RULE
spares-$(1):
	@mkdir -p $(CHECKS)/$(1)
	@test -s build/$(1)/6_final.odb || { echo "spares: build/$(1)/6_final.odb is missing or empty"; exit 1; }
	DATABASE=build/$(1)/6_final.odb OUTPUT=doc/spares_$(1)_table.rst REACH=$(SPARE_REACH_$(1)) \
	  $(OPENROAD) scripts/spares.tcl > $(CHECKS)/$(1)/spares.log 2>&1 || { grep "^spares" $(CHECKS)/$(1)/spares.log; exit 1; }
	@grep "^spares" $(CHECKS)/$(1)/spares.log
endef
$(foreach level,$(SPARE_LEVELS),$(eval $(call SPARE_RULE,$(level))))
