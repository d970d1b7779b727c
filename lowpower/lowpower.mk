# ============================================================================
# lowpower/lowpower.mk
# Release 3.1: power recovery on the compact outline
# ============================================================================

# Release 3.1 is release 3.0 with less power on the same workload. Its
# sources are release 3.0's with this folder's RTL and bench patches on top.
# Its design descriptions name the grade's period, release 2.1's
# constraints and this release's layout settings.
LOWPOWER         := lowpower
LOWPOWER_SRC     := $(BUILD)/$(LOWPOWER)/src
LOWPOWER_PATCHES := $(COMPACT_PATCHES) $(sort $(wildcard $(LOWPOWER)/*.patch)) $(LOWPOWER)/reset/rtl.patch
LOWPOWER_DESIGNS := dde_partition dde_top
LOWPOWER_LEVELS  := $(LOWPOWER_DESIGNS:%=%_$(LOWPOWER))
LOWPOWER_DESIGN_dde_partition := $(LOWPOWER_SRC)/designs/dde_partition.json
LOWPOWER_DESIGN_dde_top       := $(LOWPOWER_SRC)/designs/dde_top.json

.PHONY: $(LOWPOWER)-sources
$(LOWPOWER)-sources: $(LOWPOWER_DESIGN_dde_top)

$(BUILD)/$(LOWPOWER)/sources.stamp: $(ECO_DESIGN) FORCE
	$(STAMP) $@ $(ECO_SRC) $(LOWPOWER_PATCHES) grade/grade_design.py $(COMPACT)/compact_design.py

$(LOWPOWER_DESIGN_dde_top): $(BUILD)/$(LOWPOWER)/sources.stamp
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_RELEASED)) $(LOWPOWER_SRC)/
	for patch in $(LOWPOWER_PATCHES); do \
	  patch --quiet --forward --no-backup-if-mismatch -p1 -d $(LOWPOWER_SRC) < $$patch || exit 1; \
	done
	! find $(LOWPOWER_SRC) -name '*.rej' | grep .
	for design in $(LOWPOWER_DESIGNS); do \
	  python3 grade/grade_design.py --design $(LOWPOWER_SRC)/designs/$$design.json --sources $(ECO_SRC) $(LOWPOWER_SRC) \
	    --period $(GRADE_PERIOD) --level $${design}_$(SPARE) || exit 1; \
	  python3 $(COMPACT)/compact_design.py --design $(LOWPOWER_SRC)/designs/$$design.json \
	    --config flow/$${design}_$(LOWPOWER)/config.mk || exit 1; \
	done

# ============================================================================
# Synthesis
# ============================================================================

# The release script with release 2.1's constraints, at the grade's period
lowpower_sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LOWPOWER_DESIGN_$(1)))

.PHONY: $(LOWPOWER_LEVELS:%=synth-%)
$(LOWPOWER_LEVELS:%=synth-%): synth-%: $(BUILD)/synth/%/synth.v

define lowpower_synth
$(BUILD)/synth/$(1)_$(LOWPOWER)/inputs.stamp: $(LOWPOWER_DESIGN_dde_top) $(PLATFORM_OUT)/config.mk FORCE
	$(STAMP) $$@ $(PLATFORM_OUT) constraints/$(1)_$(SPARE).func.sdc $(SYNTH_SCRIPT) $(LOWPOWER_SRC)/rtl $(LOWPOWER_DESIGN_$(1))

$(BUILD)/synth/$(1)_$(LOWPOWER)/synth.v: $(BUILD)/synth/$(1)_$(LOWPOWER)/inputs.stamp
	mkdir -p $$(@D)
	printf '%s\n' $$(call lowpower_sources,$(1)) > $$(@D)/sources.txt
	PLATFORM_DIR=$(abspath $(PLATFORM_OUT)) \
	MACRO_LIBS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)" \
	MACRO_LEFS="$(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lef/$(macro).lef)" \
	BLACK_BOXES="$(BLACK_BOXES_$(1))" \
	SYNTH_SDC=constraints/$(1)_$(SPARE).func.sdc \
	THREADS=$(THREADS) \
	$(SYNTH_RUN) $(1) $$(@D)/sources.txt $$(@D) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	cat $$(@D)/cell_classes.txt
endef

$(foreach design,$(LOWPOWER_DESIGNS),$(eval $(call lowpower_synth,$(design))))

# ============================================================================
# Layout
# ============================================================================

# Each level lays out its netlist in a build folder and flow variant of its
# own. The top takes the release's own partition views.
PNR_DESIGN_dde_partition_$(LOWPOWER)    := dde_partition
PNR_DESIGN_dde_top_$(LOWPOWER)          := dde_top
BASE_VARIANT_dde_partition_$(LOWPOWER)  := $(LOWPOWER)
BASE_VARIANT_dde_top_$(LOWPOWER)        := $(LOWPOWER)
PNR_THREADS_dde_partition_$(LOWPOWER)   := 8
PNR_THREADS_dde_top_$(LOWPOWER)         := 4
NETLIST_dde_partition_$(LOWPOWER)       := $(BUILD)/synth/dde_partition_$(LOWPOWER)/synth.v
NETLIST_dde_top_$(LOWPOWER)             := $(BUILD)/synth/dde_top_$(LOWPOWER)_base/synth.v
SDC_STEM_dde_partition_$(LOWPOWER)      := constraints/dde_partition_$(SPARE)
SDC_STEM_dde_top_$(LOWPOWER)            := constraints/dde_top_$(SPARE)
SDC_dde_partition_$(LOWPOWER)           := $(SDC_STEM_dde_partition_$(LOWPOWER)).func.sdc
SDC_dde_top_$(LOWPOWER)                 := $(SDC_STEM_dde_top_$(LOWPOWER)).func.sdc
PARTITION_OF_dde_top_$(LOWPOWER)        := dde_partition_$(LOWPOWER)
ECO_VARIANT_dde_top_$(LOWPOWER)         := $(LOWPOWER)_eco
FINAL_VARIANT_dde_partition_$(LOWPOWER) := $(LOWPOWER)
FINAL_VARIANT_dde_top_$(LOWPOWER)       := $(LOWPOWER)_reset

$(foreach level,$(LOWPOWER_LEVELS),$(eval $(call pnr_level,$(level))))
$(foreach level,$(LOWPOWER_LEVELS),$(eval $(call pnr_routed,$(level))))

.PHONY: abstract-dde_partition_$(LOWPOWER)
abstract-dde_partition_$(LOWPOWER): $(call partition_lef,dde_partition_$(LOWPOWER))

# Release 3.1 views of both levels
$(eval $(call pnr_views,dde_partition_$(LOWPOWER),$(FINAL_VARIANT_dde_partition_$(LOWPOWER)),dde_partition-3.1))
$(eval $(call pnr_views,dde_top_$(LOWPOWER),$(FINAL_VARIANT_dde_top_$(LOWPOWER)),dde_top-3.1))

views: views-dde_partition-3.1 views-dde_top-3.1

# Pictures of both routed levels, 800 pixels wide
.PHONY: pictures-$(LOWPOWER)
pictures-$(LOWPOWER): $(LOWPOWER_LEVELS:%=route-%)
	$(foreach level,$(LOWPOWER_LEVELS),convert $(call pnr_work,$(level))/$(call pnr_design,$(level))_6_final.png -resize 800x \
	  doc/pictures/$(level)_routed.png &&) true

# ============================================================================
# Sign-off
# ============================================================================

LOWPOWER_CONFIGS := $(LOWPOWER_LEVELS)

.PHONY: $(LOWPOWER_CONFIGS:%=signoff-function-%) $(LOWPOWER_CONFIGS:%=signoff-design-%) \
  $(LOWPOWER_CONFIGS:%=signoff-run-%) $(LOWPOWER_CONFIGS:%=early-%) mutants-dde_top_$(LOWPOWER)
$(LOWPOWER_CONFIGS:%=signoff-function-%): signoff-function-%: $(LOWPOWER)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

$(LOWPOWER_CONFIGS:%=signoff-design-%): signoff-design-%: $(LOWPOWER)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/$*.design

# The default draw, and draws of other seeds (MUTANTS_SEED)
MUTANTS_SEED ?=
mutants-dde_top_$(LOWPOWER): $(LOWPOWER)-sources
	$(ALONE) signoff run signoff/dde_top_$(LOWPOWER).toml -j $(MUTANTS_JOBS) --only mutants \
	  $(if $(MUTANTS_SEED),--seed $(MUTANTS_SEED)) \
	  --out $(BUILD)/signoff/dde_top_$(LOWPOWER).mutants$(MUTANTS_SEED)

# The whole runs apply the release bars, under which nothing may be open.
# The top's power goal is open (signoff/pending), so the top runs without
# them and ends SIGNOFF OPEN.
RELEASE_BARS_dde_partition_$(LOWPOWER) := --release
RELEASE_BARS_dde_top_$(LOWPOWER)       :=
$(LOWPOWER_CONFIGS:%=signoff-run-%): signoff-run-%: $(LOWPOWER)-sources synth-%
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(RELEASE_BARS_$*) --out $(BUILD)/signoff/$*

# The partition from its placed DEF, the top from its netlist
EARLY_INPUT_dde_partition_$(LOWPOWER) = $(call pnr_results,dde_partition_$(LOWPOWER))/3_3_place_gp.def
EARLY_INPUT_dde_top_$(LOWPOWER)       = $(BUILD)/synth/dde_top_$(LOWPOWER)/synth.v
$(LOWPOWER_CONFIGS:%=early-%): early-%: $(LOWPOWER)-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# Power of a placed layout
# Sign-off's power check stops on a layout without routes (extraction finds
# no routed net), after its simulation has written the activity of the
# placed netlist. scripts/placed_power.tcl takes that activity with wires
# estimated from placement. POWER_STAGE names the stage (3_place default).
POWER_STAGE ?= 3_place
POWER_LEFS_dde_partition = $(PLATFORM_OUT)/lef/sg13g2_tech.lef $(PLATFORM_OUT)/lef/sg13g2_stdcell.lef \
  $(SRAM_HOME)/lef/$(MACROS_dde_partition).lef
POWER_LIBS_dde_partition = $(PLATFORM_OUT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SRAM_HOME)/lib/$(MACROS_dde_partition)_typ_1p20V_25C.lib
POWER_LEFS_dde_top = $(POWER_LEFS_dde_partition) $(SRAM_HOME)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(call partition_lef,$(1))
POWER_LIBS_dde_top = $(POWER_LIBS_dde_partition) $(SRAM_HOME)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(call pnr_results,$(1))/dde_partition_typ.lib
power_out = $(BUILD)/signoff/$(1).power-$(POWER_STAGE)

.PHONY: $(LOWPOWER_CONFIGS:%=power-placed-%) $(COMPACT_CONFIGS:%=power-placed-%)
$(LOWPOWER_CONFIGS:%=power-placed-%) $(COMPACT_CONFIGS:%=power-placed-%): power-placed-%:
	-$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only power -D stage=$(POWER_STAGE) \
	  -D layout=$(call pnr_results,$*) \
	  --out $(call power_out,$*) > $(call power_out,$*).log 2>&1
	grep -q 'extraction found no routed net' $(call power_out,$*).log || { tail -5 $(call power_out,$*).log; exit 1; }
	POWER_LEVEL=$*-$(POWER_STAGE) POWER_PLATFORM=$(PLATFORM_OUT) \
	POWER_LEFS="$(call POWER_LEFS_$(call pnr_design,$*),$(PARTITION_OF_$*))" \
	POWER_LIBS="$(call POWER_LIBS_$(call pnr_design,$*),$(PARTITION_OF_$*))" \
	POWER_DEF=$(call power_out,$*)/layout/final.def POWER_ACTIVITY=$(call power_out,$*)/activity/activity.tcl \
	POWER_REPORT=$(call power_out,$*)/instances.tsv \
	  openroad -exit -no_init scripts/placed_power.tcl > $(call power_out,$*)/placed_power.log 2>&1 || \
	  { tail -3 $(call power_out,$*)/placed_power.log; exit 1; }
	grep '^PASS placed power' $(call power_out,$*)/placed_power.log

# The same on the placed top of release 3.1 with no activity must fail
PLACED_FAULT = $(BUILD)/signoff/placed_power_fault
.PHONY: power-placed-fault
power-placed-fault:
	rm -rf $(PLACED_FAULT) && mkdir -p $(PLACED_FAULT)
	test -f $(call power_out,dde_top_$(LOWPOWER))/layout/final.def
	printf 'namespace eval ::so {}\n' > $(PLACED_FAULT)/activity.tcl
	! POWER_LEVEL=fault POWER_PLATFORM=$(PLATFORM_OUT) \
	POWER_LEFS="$(call POWER_LEFS_dde_top,dde_partition_$(LOWPOWER))" \
	POWER_LIBS="$(call POWER_LIBS_dde_top,dde_partition_$(LOWPOWER))" \
	POWER_DEF=$(call power_out,dde_top_$(LOWPOWER))/layout/final.def POWER_ACTIVITY=$(PLACED_FAULT)/activity.tcl \
	POWER_REPORT=$(PLACED_FAULT)/instances.tsv \
	  openroad -exit -no_init scripts/placed_power.tcl > $(PLACED_FAULT)/placed_power.log 2>&1
	grep '^FAIL placed power fault: activity on 0 of [0-9]* output pins' $(PLACED_FAULT)/placed_power.log

# The kit's extra DRC rules, which the release bars leave out at this size,
# on the final layouts of releases 3.0 and 3.1
.PHONY: $(LOWPOWER_CONFIGS:%=drc-extra-%) $(COMPACT_CONFIGS:%=drc-extra-%)
$(LOWPOWER_CONFIGS:%=drc-extra-%) $(COMPACT_CONFIGS:%=drc-extra-%): drc-extra-%:
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only drc --out $(BUILD)/signoff/$*.drc_extra

# The bench's runs on release 3.1's RTL with the checks of the read that
# the table leaves out and of the partitions' gated write registers. They
# read names inside the design, which sign-off's bench may not, so they
# run here in a build of their own.
HOLD_CHECK_DIR := $(BUILD)/bench/hold-check
.PHONY: bench-hold-check
bench-hold-check: BENCH_PERIOD := $(GRADE_PERIOD)
bench-hold-check: $(LOWPOWER)-sources
	mkdir -p $(HOLD_CHECK_DIR)
	python3 -c 'import json; d = json.load(open("$(LOWPOWER_DESIGN_dde_top)")); \
	  print("\n".join(["+define+FUNCTIONAL", "+define+TABLE_HOLD_CHECK"] + "$(BENCH_MODELS)".split() + d["files"] + d["bench"]["files"]))' \
	  > $(HOLD_CHECK_DIR)/bench.f
	python3 -c 'import json; print("\n".join(json.load(open("$(LOWPOWER_DESIGN_dde_top)"))["bench"]["plusargs"]))' \
	  > $(HOLD_CHECK_DIR)/runs.txt
	$(call bench_runs,$(HOLD_CHECK_DIR)/runs,$(SIM_RUN) -f $(HOLD_CHECK_DIR)/bench.f --top dde_tb,$(HOLD_CHECK_DIR)/runs.txt)
	grep -h 'table hold check: \|write gate check: ' $(HOLD_CHECK_DIR)/runs/*.log

# The same checks on two planted faults, one run each: the table's read
# left out whatever the address, and the write register loaded only with
# beat 1
HOLD_FAULTS := table write
.PHONY: bench-hold-check-faults
bench-hold-check-faults: BENCH_PERIOD := $(GRADE_PERIOD)
bench-hold-check-faults: bench-hold-check
	for name in $(HOLD_FAULTS); do \
	  dir=$(HOLD_CHECK_DIR)/fault_$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(LOWPOWER_SRC)/rtl $$dir/rtl || exit 1; \
	  sed -i -f tests/cases/hold_check_$$name.sed $$dir/rtl/dde_delay_gen.sv $$dir/rtl/dde_part_write.sv; \
	  ! diff -rq $(LOWPOWER_SRC)/rtl $$dir/rtl > /dev/null || { echo "fault $$name not planted"; exit 1; }; \
	  sed "s#^$(LOWPOWER_SRC)/rtl/#$$dir/rtl/#" $(HOLD_CHECK_DIR)/bench.f > $$dir/bench.f; \
	  ! $(SIM_RUN) -f $$dir/bench.f --top dde_tb +test=workload +period_ns=$(GRADE_PERIOD) > $$dir/run.log 2>&1 || exit 1; \
	done
	grep -m 1 'beat read of TABLE\[[0-9]*\] left out' $(HOLD_CHECK_DIR)/fault_table/run.log
	grep -m 1 'writes a beat that its gated write register did not load' $(HOLD_CHECK_DIR)/fault_write/run.log
	@echo "PASS bench hold check faults: a read left out at another address and a write register not loaded failed"

# The core_reset run on two planted faults of the register port, one run
# each: release 3.0's view of the core reset (its synchronizer cleared by
# core_rst_n), and ahb_hresp raised in every wait state. The bench reports
# a failing run with BENCH FAIL and may still exit 0, so its log is read.
CORE_RESET_FAULT_DIR := $(BUILD)/bench/core-reset-faults
CORE_RESET_FAULTS    := view wait_response
.PHONY: bench-core-reset-faults
bench-core-reset-faults: $(LOWPOWER)-sources
	mkdir -p $(CORE_RESET_FAULT_DIR)
	python3 -c 'import json; d = json.load(open("$(LOWPOWER_DESIGN_dde_top)")); \
	  print("\n".join(["+define+FUNCTIONAL"] + "$(BENCH_MODELS)".split() + d["files"] + d["bench"]["files"]))' \
	  > $(CORE_RESET_FAULT_DIR)/bench.f
	for name in $(CORE_RESET_FAULTS); do \
	  dir=$(CORE_RESET_FAULT_DIR)/fault_$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r $(LOWPOWER_SRC)/rtl $$dir/rtl || exit 1; \
	  sed -i -f tests/cases/core_reset_$$name.sed $$dir/rtl/dde_ahb_slave.sv; \
	  ! diff -rq $(LOWPOWER_SRC)/rtl $$dir/rtl > /dev/null || { echo "fault $$name not planted"; exit 1; }; \
	  sed "s#^$(LOWPOWER_SRC)/rtl/#$$dir/rtl/#" $(CORE_RESET_FAULT_DIR)/bench.f > $$dir/bench.f; \
	  $(SIM_RUN) -f $$dir/bench.f --top dde_tb +test=core_reset +period_ns=$(GRADE_PERIOD) > $$dir/run.log 2>&1; \
	  grep -q '^BENCH FAIL' $$dir/run.log || { echo "fault $$name: the core_reset run did not fail"; exit 1; }; \
	done
	grep -m 1 'at hclk edge 3 after core_rst_n rises ended OKAY, refused expected' $(CORE_RESET_FAULT_DIR)/fault_view/run.log
	grep -m 1 'table read at hclk edge 1 after core_rst_n falls: ERROR from edge 1 after 1 wait cycles' \
	  $(CORE_RESET_FAULT_DIR)/fault_view/run.log
	grep -m 1 'ERROR response did not end with hresp 1 and hreadyout 1' $(CORE_RESET_FAULT_DIR)/fault_wait_response/run.log
	@echo "PASS bench core reset faults: release 3.0's view of the core reset and ahb_hresp in a wait state failed"

# ============================================================================
# Floorplan checks
# ============================================================================

# The partition through global placement, held to its constraints, macro
# legality and supply connections, then to the floorplan, outline and scan
# targets, as continuous integration runs it
.PHONY: ci-flow-$(LOWPOWER) check-outline-faults-$(LOWPOWER)
ci-flow-$(LOWPOWER): globalplace-dde_partition_$(LOWPOWER)
	$(call pnr_make,dde_partition_$(LOWPOWER)) run RUN_LOG_NAME_STEM=check_placed \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp
	$(call pnr_make,dde_partition_$(LOWPOWER)) run RUN_LOG_NAME_STEM=check_floorplan \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp

# A core and die two rows over the outline must fail the floorplan check
LOWPOWER_OUTLINE_FAULT_LOG = $(call pnr_work,dde_partition_$(LOWPOWER))/check_outline_faults.log
check-outline-faults-$(LOWPOWER): globalplace-dde_partition_$(LOWPOWER)
	! $(call pnr_make,dde_partition_$(LOWPOWER)) run RUN_LOG_NAME_STEM=check_outline_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/outline_rows_fault.tcl) > $(LOWPOWER_OUTLINE_FAULT_LOG) 2>&1
	grep '^FAIL.*core of 175 rows' $(LOWPOWER_OUTLINE_FAULT_LOG)
	grep '^FAIL.*die area 1108700 um2 over' $(LOWPOWER_OUTLINE_FAULT_LOG)

# Spare cells, west strip and drivers of both levels, on the first global
# placement, the legal placement or a final layout (CHECK_STAGE)
SPARE_FAULTS_dde_top_$(LOWPOWER) := $(SPARE_FAULTS_dde_top_$(SPARE))
$(foreach level,$(LOWPOWER_LEVELS),$(eval $(call spare_check,$(level))))
$(eval $(call west_check,dde_top_$(LOWPOWER)))

.PHONY: check-west-dde_top_$(LOWPOWER)-3_place check-west-faults-dde_top_$(LOWPOWER)-3_place
check-west-dde_top_$(LOWPOWER)-3_place check-west-faults-dde_top_$(LOWPOWER)-3_place: %-3_place:
	$(MAKE) --no-print-directory $* CHECK_STAGE=3_place

# ============================================================================
# Own checks
# ============================================================================

# Every own check on both layouts, from release 3.1's sign-off outputs and
# release 2.1's constraints, into a folder of their own
LOWPOWER_OWNCHECK      := $(BUILD)/owncheck-$(LOWPOWER)
LOWPOWER_OWN_CHECKS    := $(GRADE_OWN_CHECKS)
LOWPOWER_OWNCHECK_INPUTS = SIGNOFF_OUT_dde_partition=$(BUILD)/signoff/dde_partition_$(LOWPOWER) \
  SIGNOFF_OUT_dde_top=$(BUILD)/signoff/dde_top_$(LOWPOWER) \
  LAYOUTS_dde_partition=$(call pnr_final,dde_partition_$(LOWPOWER)) STAGES_dde_partition=$(call pnr_results,dde_partition_$(LOWPOWER)) \
  LAYOUTS_dde_top=$(call pnr_final,dde_top_$(LOWPOWER)) STAGES_dde_top=$(call pnr_results,dde_top_$(LOWPOWER)) \
  OWN_SDC_dde_partition=constraints/dde_partition_$(SPARE) OWN_SDC_dde_top=constraints/dde_top_$(SPARE) \
  OWNCHECK=$(LOWPOWER_OWNCHECK) ANTENNA_OUT=$(LOWPOWER_OWNCHECK)/antenna \
  ANTENNA_GDS_dde_partition=$(call pnr_final,dde_partition_$(LOWPOWER))/6_final.gds \
  ANTENNA_GDS_dde_top=$(call pnr_final,dde_top_$(LOWPOWER))/6_final.gds
LOWPOWER_PLACED_CHECKS := $(LOWPOWER_LEVELS:%=check-spare-%) check-west-dde_top_$(LOWPOWER) \
  $(LOWPOWER_LEVELS:%=check-drivers-%)

.PHONY: owncheck-$(LOWPOWER) $(LOWPOWER_OWN_CHECKS:%=%-$(LOWPOWER)) $(LOWPOWER_PLACED_CHECKS:%=%-6_final)
$(LOWPOWER_OWN_CHECKS:%=%-$(LOWPOWER)): %-$(LOWPOWER):
	$(MAKE) --no-print-directory $* $(LOWPOWER_OWNCHECK_INPUTS)

$(LOWPOWER_PLACED_CHECKS:%=%-6_final): %-6_final:
	$(MAKE) --no-print-directory $* CHECK_STAGE=6_final $(if $(findstring dde_top,$*),SPARE_USED=1)

owncheck-$(LOWPOWER):
	scripts/run_steps.sh --log $(LOWPOWER_OWNCHECK)/steps $(LOWPOWER_OWN_CHECKS:%=%-$(LOWPOWER)) \
	  $(LOWPOWER_PLACED_CHECKS:%=%-6_final)

# The placed-design and floorplan checks on their planted faults
LOWPOWER_FAULT_LOG = $(call pnr_work,dde_partition_$(LOWPOWER))/check_faults.log
.PHONY: check-faults-$(LOWPOWER)
check-faults-$(LOWPOWER): globalplace-dde_partition_$(LOWPOWER)
	! $(call pnr_make,dde_partition_$(LOWPOWER)) run RUN_LOG_NAME_STEM=check_placed_faults \
	  RUN_SCRIPT=$(abspath flow/scripts/check_placed.tcl) STAGE=3_3_place_gp \
	  FLOW_SDC_FILE=$(abspath tests/cases/placed_faults.sdc) \
	  CHECK_CASE=$(abspath tests/cases/placed_faults.tcl) > $(LOWPOWER_FAULT_LOG) 2>&1
	for fault in $(PLACED_FAULTS); do grep -q "^FAIL.*$$fault" $(LOWPOWER_FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done
	! $(call pnr_make,dde_partition_$(LOWPOWER)) run RUN_LOG_NAME_STEM=check_floorplan_faults \
	  RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) STAGE=3_3_place_gp \
	  CHECK_CASE=$(abspath tests/cases/floorplan_faults.tcl) > $(LOWPOWER_FAULT_LOG) 2>&1
	for fault in $(FLOORPLAN_FAULTS); do grep -q "^FAIL.*$$fault" $(LOWPOWER_FAULT_LOG) || { echo "missed: $$fault"; exit 1; }; done

# ============================================================================
# Power breakdown
# ============================================================================

# Sign-off's power figures and per-instance list of both levels, grouped by
# unit and by cell class (RELEASE_OUT names the sign-off folders' suffix)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
.PHONY: power-breakdown-$(LOWPOWER) power-breakdown-$(COMPACT)
power-breakdown-$(LOWPOWER) power-breakdown-$(COMPACT): power-breakdown-%:
	$(POWER_BREAKDOWN) --partition $(BUILD)/signoff/dde_partition_$* --top $(BUILD)/signoff/dde_top_$* \
	  --out $(BUILD)/power/$*

# The grouping on a small pair of levels (tests/cases/power_breakdown)
# passes, and fails with a row of the partition changed, with an unparsed
# row and with a top that counts other partitions.
BREAKDOWN_CASE  := tests/cases/power_breakdown
BREAKDOWN_FAULT := $(BUILD)/power/fault
.PHONY: power-breakdown-fault
power-breakdown-fault:
	rm -rf $(BREAKDOWN_FAULT) && mkdir -p $(BREAKDOWN_FAULT)
	$(POWER_BREAKDOWN) --partition $(BREAKDOWN_CASE)/partition --top $(BREAKDOWN_CASE)/top \
	  --out $(BREAKDOWN_FAULT)/clean > $(BREAKDOWN_FAULT)/clean.log
	grep -q '^engine 4.200 mW, partition 1.000 mW each' $(BREAKDOWN_FAULT)/clean.log
	for case in sum unparsed count; do cp -r $(BREAKDOWN_CASE) $(BREAKDOWN_FAULT)/$$case; done
	sed -i 's/\t2e-4\t/\t2e-3\t/' $(BREAKDOWN_FAULT)/sum/partition/power/instances.tsv
	sed -i 's/\t2e-5\t/\tfive\t/' $(BREAKDOWN_FAULT)/unparsed/partition/power/instances.tsv
	sed -i 's/"power_mw": 4.2,/"power_mw": 4.6,/; s/"macro_power_mw": 4.0/"macro_power_mw": 4.4/' \
	  $(BREAKDOWN_FAULT)/count/top/report.json
	for case in sum unparsed count; do \
	  ! $(POWER_BREAKDOWN) --partition $(BREAKDOWN_FAULT)/$$case/partition --top $(BREAKDOWN_FAULT)/$$case/top \
	    --out $(BREAKDOWN_FAULT)/$$case/out > $(BREAKDOWN_FAULT)/$$case.log 2>&1 || exit 1; \
	done
	grep -h '^FAIL power breakdown: .*instances.tsv sums to 2.800 mW, report gives 1.000 mW' $(BREAKDOWN_FAULT)/sum.log
	grep -h '^FAIL power breakdown: .*instances.tsv line 5 unparsed' $(BREAKDOWN_FAULT)/unparsed.log
	grep -h '^FAIL power breakdown: the top counts 4.400 mW of partitions, not 4 x 1.000 mW' $(BREAKDOWN_FAULT)/count.log
	@echo "PASS power breakdown faults: a changed row, an unparsed row and a top counting other partitions failed"

# ============================================================================
# Release 3.1
# ============================================================================

# Both levels' final files, compared with the recorded digests
DIGEST_FILES_3.1 = $(call digest_files,partition,$(call pnr_final,dde_partition_$(LOWPOWER)),def gds sdc) \
  $(call digest_files,top,$(call pnr_final,dde_top_$(LOWPOWER)),def gds sdc)

# Cluster lists of both final layouts for the integration notes
.PHONY: spare-lists-$(LOWPOWER)
spare-lists-$(LOWPOWER):
	mkdir -p doc/spare
	$(foreach level,$(LOWPOWER_LEVELS),$(MAKE) --no-print-directory check-spare-$(level) CHECK_STAGE=6_final \
	  $(if $(findstring dde_top,$(level)),SPARE_USED=1) SPARE_LIST=$(abspath doc/spare/$(level)_clusters.csv) &&) true

# Every step of the release, from its netlists
RELEASE_STEPS_3.1 := route-dde_partition_$(LOWPOWER) abstract-dde_partition_$(LOWPOWER) route-dde_top_$(LOWPOWER) \
  digests-3.1-start digests-3.1 check-drivers-faults-dde_top_$(LOWPOWER) \
  reset-step-dde_top_$(LOWPOWER) reset-step-start-dde_top_$(LOWPOWER) \
  sdf-corners-dde_top_$(LOWPOWER) sdf-corners-fault-dde_top_$(LOWPOWER) \
  core-reset-step-dde_top_$(LOWPOWER) core-reset-step-fault-dde_top_$(LOWPOWER) \
  signoff-run-dde_partition_$(LOWPOWER) signoff-run-dde_top_$(LOWPOWER) \
  $(LOWPOWER_OWN_CHECKS:%=%-$(LOWPOWER)) $(LOWPOWER_PLACED_CHECKS:%=%-6_final) spare-lists-$(LOWPOWER) \
  power-breakdown-$(LOWPOWER) power-breakdown-$(COMPACT) $(COMPACT_LEVELS:%=power-placed-%) \
  $(LOWPOWER_LEVELS:%=power-placed-%) power-placed-fault

include $(LOWPOWER)/reset/reset.mk
include $(LOWPOWER)/reset/reset_step.mk
include $(LOWPOWER)/reset/core_reset_step.mk
