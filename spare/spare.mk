# ============================================================================
# spare/spare.mk
# Release 2.1: the 150 MHz grade with spare cells
# ============================================================================

# Release 2.1 lays out the grade's netlists again, with spare cell clusters
# at both levels and every data net held to 1.0 ns of slew. Its sources and
# syntheses are release 2.0's.
SPARE         := spare
SPARE_LEVELS  := dde_partition_$(SPARE) dde_top_$(SPARE)

# Design descriptions of the grade, naming release 2.1's settings and
# constraints
SPARE_DESIGNS := $(BUILD)/$(SPARE)/designs

.PHONY: spare-sources
spare-sources: $(GRADE_DESIGNS:%=$(SPARE_DESIGNS)/%.json)

$(SPARE_DESIGNS)/%.json: $(GRADE_DESIGN_dde_top) grade/grade_design.py
	mkdir -p $(@D)
	cp $(GRADE_SRC)/designs/$*.json $@
	python3 grade/grade_design.py --design $@ --sources $(GRADE_SRC) $(GRADE_SRC) \
	  --period $(GRADE_PERIOD) --level $*_$(SPARE)

PNR_DESIGN_dde_partition_$(SPARE)    := dde_partition
PNR_DESIGN_dde_top_$(SPARE)          := dde_top
BASE_VARIANT_dde_partition_$(SPARE)  := $(SPARE)
BASE_VARIANT_dde_top_$(SPARE)        := $(SPARE)
PNR_THREADS_dde_partition_$(SPARE)   := 8
PNR_THREADS_dde_top_$(SPARE)         := 4
NETLIST_dde_partition_$(SPARE)       := $(NETLIST_dde_partition_$(GRADE))
NETLIST_dde_top_$(SPARE)             := $(NETLIST_dde_top_$(GRADE))
SDC_dde_partition_$(SPARE)           := constraints/dde_partition_$(SPARE).func.sdc
SDC_dde_top_$(SPARE)                 := constraints/dde_top_$(SPARE).func.sdc
PARTITION_OF_dde_top_$(SPARE)        := dde_partition_$(SPARE)
ECO_VARIANT_dde_top_$(SPARE)         := $(SPARE)_eco
FINAL_VARIANT_dde_partition_$(SPARE) := $(SPARE)
FINAL_VARIANT_dde_top_$(SPARE)       := $(SPARE)_eco

$(foreach level,$(SPARE_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(SPARE_LEVELS),$(eval $(call pnr_routed,$(level))))

.PHONY: abstract-dde_partition_$(SPARE)
abstract-dde_partition_$(SPARE): $(call partition_lef,dde_partition_$(SPARE))

# Release 2.1 views of both levels
$(eval $(call pnr_views,dde_partition_$(SPARE),$(FINAL_VARIANT_dde_partition_$(SPARE)),dde_partition-2.1))
$(eval $(call pnr_views,dde_top_$(SPARE),$(FINAL_VARIANT_dde_top_$(SPARE)),dde_top-2.1))

views: views-dde_partition-2.1 views-dde_top-2.1

# Pictures of both routed levels, 800 pixels wide
.PHONY: pictures-$(SPARE)
pictures-$(SPARE): $(SPARE_LEVELS:%=route-%)
	$(foreach level,$(SPARE_LEVELS),convert $(call pnr_work,$(level))/$(call pnr_design,$(level))_6_final.png -resize 800x \
	  doc/pictures/$(level)_routed.png &&) true
