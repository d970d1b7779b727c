# ============================================================================
# checks/antenna.mk
# Strict antenna check on both levels' GDS
# ============================================================================

# Neither sign-off nor the kit's antenna deck sees nets that cross a
# partition's edge. The check runs a stricter copy of the kit's deck, written
# into the build folder at run time, and allows ratios up to ANTENNA_LIMIT
# against the deck's own limit of 200.
ANTENNA_OUT               ?= $(BUILD)/owncheck/antenna
ANTENNA_LEVELS            := dde_partition dde_top
ANTENNA_GDS_dde_partition ?= $(BUILD)/pnr/dde_partition/results/ihp-sg13g2/dde_partition/base/6_final.gds
ANTENNA_GDS_dde_top       ?= $(BUILD)/pnr/dde_top/results/ihp-sg13g2/dde_top/eco/6_final.gds
ANTENNA_KIT_DECK          ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_LIMIT             ?= 220
ANTENNA_THREADS           ?= 1
ANTENNA_TIMEOUT           ?= 5400
ANTENNA_PYTHON            ?= $(or $(PYTHON_EXE),python3)

# $(1): level, $(2): GDS, $(3): top cell, $(4): time-out in s, $(5): folder
antenna_run = python3 checks/antenna/antenna_check.py --level $(1) --gds $(2) --top $(3) \
  --out $(or $(5),$(ANTENNA_OUT)/$(1)) --kit-deck $(ANTENNA_KIT_DECK) --limit $(ANTENNA_LIMIT) \
  --threads $(ANTENNA_THREADS) --timeout $(4)

# Verdict lines of a run, or a failure when it printed none
# $(1): log, $(2): level
antenna_verdict = grep -h '^\(PASS\|FAIL\) \|^  ' $(1) || true; \
  grep -q '^\(PASS\|FAIL\) antenna strict $(2):' $(1) || echo "FAIL antenna strict $(2): no verdict, see $(1)"

.PHONY: owncheck-antenna owncheck-antenna-fault

# ============================================================================
# Both levels, side by side
# ============================================================================

owncheck-antenna:
	@mkdir -p $(ANTENNA_OUT)
	@pids=""; \
	$(foreach level,$(ANTENNA_LEVELS), \
	  $(call antenna_run,$(level),$(ANTENNA_GDS_$(level)),$(level),$(ANTENNA_TIMEOUT)) \
	    > $(ANTENNA_OUT)/$(level).verdict 2>&1 & pids="$$pids $$!";) \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach level,$(ANTENNA_LEVELS),$(call antenna_verdict,$(ANTENNA_OUT)/$(level).verdict,$(level));) \
	exit $$status

# ============================================================================
# Planted fault
# ============================================================================

# An inverter on 400 um of Metal2 whose diode joins only through Metal3
# (ratio about 331), one at about 210 that may stand, and one short net
ANTENNA_FAULT := $(ANTENNA_OUT)/fault

owncheck-antenna-fault:
	@rm -rf $(ANTENNA_FAULT) && mkdir -p $(ANTENNA_FAULT)
	@$(ANTENNA_PYTHON) tests/cases/antenna_long_wire.py $(ANTENNA_FAULT)/antenna_fault.gds
	@! $(call antenna_run,fault,$(ANTENNA_FAULT)/antenna_fault.gds,antenna_fault,120) > $(ANTENNA_FAULT)/run.log 2>&1
	@grep -h '^FAIL antenna strict fault: 2 violations, worst ratio 3[0-9][0-9]\.[0-9] (limit $(ANTENNA_LIMIT)), 1 over $(ANTENNA_LIMIT)$$' \
	  $(ANTENNA_FAULT)/run.log
	@awk '$$1 == "0.715,0.960" && $$2 == "Metal2" && $$4 > $(ANTENNA_LIMIT) {fault = 1} \
	  $$1 == "0.715,8.520" && $$4 > 200 && $$4 <= $(ANTENNA_LIMIT) {margin = 1} \
	  $$1 == "0.715,16.080" {short = 1} \
	  END {exit !(fault && margin && !short)}' $(ANTENNA_FAULT)/fault.txt
	@! $(call antenna_run,missing,$(ANTENNA_FAULT)/missing.gds,antenna_fault,120,$(ANTENNA_FAULT)/missing) > $(ANTENNA_FAULT)/missing.log 2>&1
	@grep -h '^FAIL antenna strict missing: no GDS at ' $(ANTENNA_FAULT)/missing.log
	@echo "PASS antenna strict fault: the long wire at 0.715,0.960 failed on Metal2"

# ============================================================================
# Where the violations are
# ============================================================================

# Each location of a level's report as instance, pin and net, from the DEF
# beside each GDS. A gate inside a partition at the top is named through the
# partition's DEF, with the top's net at its port.
ANTENNA_LEFS              ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(dir $(ANTENNA_GDS_dde_partition))dde_partition.lef
antenna_def                = $(dir $(ANTENNA_GDS_$(1)))6_final.def

.PHONY: owncheck-antenna-locate
owncheck-antenna-locate:
	@$(foreach level,$(ANTENNA_LEVELS), \
	  $(ANTENNA_PYTHON) checks/antenna/locate_gates.py --gds $(ANTENNA_GDS_$(level)) --top $(level) \
	    --def $(call antenna_def,$(level)) \
	    $(if $(filter dde_top,$(level)),--block dde_partition=$(call antenna_def,dde_partition)) \
	    $(addprefix --lef ,$(ANTENNA_LEFS)) $(ANTENNA_OUT)/$(level)/$(level).txt \
	    > $(ANTENNA_OUT)/$(level)/$(level).where || exit 1; \
	  echo "$(level): $$(wc -l < $(ANTENNA_OUT)/$(level)/$(level).where) located, $(ANTENNA_OUT)/$(level)/$(level).where";)
