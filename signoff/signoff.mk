# ============================================================================
# signoff/signoff.mk
# Sign-off runs of every release and their own checks
# ============================================================================

LEVELS          := dde_partition dde_top
EXCISE_CONFIG   := dde_top_excise
SIGNOFF_CONFIGS := $(LEVELS) $(EXCISE_CONFIG)
SIGNOFF_JOBS    ?= 8
PLACED_DEF_dde_partition = $(call pnr_results,dde_partition)/3_3_place_gp.def
EARLY_INPUT_dde_partition = $(PLACED_DEF_dde_partition)
EARLY_INPUT_dde_top       = $(BUILD)/synth/dde_top/synth.v

.PHONY: lock $(SIGNOFF_CONFIGS:%=signoff-function-%) $(LEVELS:%=early-%) mutants mutants-$(EXCISE_CONFIG)

lock:
	signoff lock

# Bench, coverage, design description and lock
$(SIGNOFF_CONFIGS:%=signoff-function-%): signoff-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

# Heavy work lock
# Sign-off's proofs that clear a mutant (equivalent, or set aside) stop at a
# fixed processor time, and their processor time grows with the load beside
# them, so a proof near its limit decides in one run and not in the next.
# The mutants steps therefore run with a fixed job count and alone: they take
# this machine-wide lock exclusively, and whole runs and every step of make
# signoff take it shared. A mutants step waits for a make signoff on the
# same machine to end.
HEAVY_LOCK   := /tmp/senlis-dde.heavy.lock
HEAVY_WORK    = flock -s $(HEAVY_LOCK)
ALONE         = flock -x $(HEAVY_LOCK)
SIGNOFF_LOCK  = $(HEAVY_WORK)
MUTANTS_JOBS := 8

# Mutants of the whole RTL, drawn at the top
mutants:
	$(ALONE) signoff run signoff/dde_top.toml -j $(MUTANTS_JOBS) --only mutants \
	  --out $(BUILD)/signoff/dde_top.mutants

mutants-$(EXCISE_CONFIG):
	$(ALONE) signoff run signoff/$(EXCISE_CONFIG).toml -j $(MUTANTS_JOBS) --only mutants \
	  --out $(BUILD)/signoff/$(EXCISE_CONFIG).mutants

# The ECO's configuration reads the patched sources, and its whole run
# the patched netlist too
signoff-function-$(EXCISE_CONFIG) mutants-$(EXCISE_CONFIG): eco-sources
signoff-run-$(EXCISE_CONFIG): eco-sources synth-eco

# Constraints and taps before routing
$(LEVELS:%=early-%): early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# ============================================================================
# Sign-off runs
# ============================================================================

.PHONY: signoff $(SIGNOFF_CONFIGS:%=signoff-run-%)
$(SIGNOFF_CONFIGS:%=signoff-run-%): signoff-run-%:
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

# ============================================================================
# Own checks of the ECO's layout
# ============================================================================

# Each check runs again in a make of its own, reading the ECO's sign-off
# outputs and layout in place of release 1.0's top and writing to its own
# folder. Stage margins are left out, because the ECO starts from the routed
# top and has no placement, clock tree or global route stage to compare.
EXCISE_OWNCHECK        := $(BUILD)/owncheck-excise
EXCISE_OWN_CHECKS      := owncheck-flat owncheck-rc owncheck-ir owncheck-scan owncheck-antenna check-xprop-netlist
EXCISE_OWNCHECK_INPUTS  = SIGNOFF_OUT_dde_top=$(BUILD)/signoff/$(EXCISE_CONFIG) \
  LAYOUTS_dde_top=$(ECO_LAYOUT) STAGES_dde_top=$(ECO_LAYOUT) OWNCHECK=$(EXCISE_OWNCHECK) \
  ANTENNA_OUT=$(EXCISE_OWNCHECK)/antenna ANTENNA_LEVELS=dde_top ANTENNA_GDS_dde_top=$(ECO_LAYOUT)/6_final.gds

.PHONY: owncheck-excise $(EXCISE_OWN_CHECKS:%=%-excise)
$(EXCISE_OWN_CHECKS:%=%-excise): %-excise:
	$(MAKE) --no-print-directory $* $(EXCISE_OWNCHECK_INPUTS)

owncheck-excise:
	scripts/run_steps.sh $(EXCISE_OWN_CHECKS:%=%-excise)

# ============================================================================
# 150 MHz grade
# ============================================================================

# Both levels of the grade, with every own check on their layouts. The
# checks read the grade's sign-off outputs, layouts and constraints, and
# write to a folder of their own.
GRADE_CONFIGS       := dde_partition_150 dde_top_150
GRADE_OWNCHECK      := $(BUILD)/owncheck-150
GRADE_OWN_CHECKS    := owncheck-flat owncheck-rc owncheck-margins owncheck-ir owncheck-scan owncheck-antenna \
  check-xprop-netlist
GRADE_OWNCHECK_INPUTS = SIGNOFF_OUT_dde_partition=$(BUILD)/signoff/dde_partition_150 \
  SIGNOFF_OUT_dde_top=$(BUILD)/signoff/dde_top_150 \
  LAYOUTS_dde_partition=$(call pnr_final,dde_partition_150) STAGES_dde_partition=$(call pnr_results,dde_partition_150) \
  LAYOUTS_dde_top=$(call pnr_final,dde_top_150) STAGES_dde_top=$(call pnr_results,dde_top_150) \
  OWN_SDC_dde_partition=constraints/dde_partition_150 OWN_SDC_dde_top=constraints/dde_top_150 \
  OWNCHECK=$(GRADE_OWNCHECK) ANTENNA_OUT=$(GRADE_OWNCHECK)/antenna \
  ANTENNA_GDS_dde_partition=$(call pnr_final,dde_partition_150)/6_final.gds \
  ANTENNA_GDS_dde_top=$(call pnr_final,dde_top_150)/6_final.gds
GRADE_PLACED_CHECKS := check-west-dde_top_150

.PHONY: $(GRADE_CONFIGS:%=signoff-function-%) $(GRADE_CONFIGS:%=signoff-run-%) \
  $(GRADE_CONFIGS:%=early-%) owncheck-150 $(GRADE_OWN_CHECKS:%=%-150)
$(GRADE_CONFIGS:%=signoff-function-%): signoff-function-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

# Lock and design description alone, for continuous integration
.PHONY: $(GRADE_CONFIGS:%=signoff-design-%)
$(GRADE_CONFIGS:%=signoff-design-%): signoff-design-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/$*.design

$(GRADE_CONFIGS:%=signoff-run-%): signoff-run-%: grade-sources synth-%
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$*

# The grade's partition from its placed DEF, its top from the netlist
EARLY_INPUT_dde_partition_150 = $(call pnr_results,dde_partition_150)/3_3_place_gp.def
EARLY_INPUT_dde_top_150       = $(BUILD)/synth/dde_top_150/synth.v
$(GRADE_CONFIGS:%=early-%): early-%: grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

$(GRADE_OWN_CHECKS:%=%-150): %-150:
	$(MAKE) --no-print-directory $* $(GRADE_OWNCHECK_INPUTS)

owncheck-150:
	scripts/run_steps.sh $(GRADE_OWN_CHECKS:%=%-150) $(GRADE_PLACED_CHECKS:%=%-6_final)

# ============================================================================
# Release 2.1
# ============================================================================

# The grade with spare cells. Its design descriptions come from the grade's
# sources, and its whole runs read the grade's netlists, which it lays out
# again.
SPARE_CONFIGS := dde_partition_spare dde_top_spare

.PHONY: $(SPARE_CONFIGS:%=signoff-function-%) $(SPARE_CONFIGS:%=signoff-design-%) \
  $(SPARE_CONFIGS:%=signoff-run-%) $(SPARE_CONFIGS:%=early-%)
$(SPARE_CONFIGS:%=signoff-function-%): signoff-function-%: spare-sources grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	  --out $(BUILD)/signoff/$*.function

$(SPARE_CONFIGS:%=signoff-design-%): signoff-design-%: spare-sources grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only lock,design --out $(BUILD)/signoff/$*.design

# Release 2.1's whole runs apply the release bars, under which nothing may
# be open, so that the closing run's sign-off of release 2.1 is also its
# release run.
$(SPARE_CONFIGS:%=signoff-run-%): signoff-run-%: spare-sources grade-sources
	$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$*

signoff-run-dde_partition_spare: synth-dde_partition_150
signoff-run-dde_top_spare: synth-dde_top_150

# The partition from its placed DEF, the top from the grade's netlist
EARLY_INPUT_dde_partition_spare = $(call pnr_results,dde_partition_spare)/3_3_place_gp.def
EARLY_INPUT_dde_top_spare       = $(BUILD)/synth/dde_top_150/synth.v
$(SPARE_CONFIGS:%=early-%): early-%: spare-sources grade-sources
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --early $(EARLY_INPUT_$*) \
	  --out $(BUILD)/signoff/$*.early

# Own checks on both layouts, from release 2.1's sign-off outputs and
# constraints, into a folder of their own
SPARE_OWNCHECK      := $(BUILD)/owncheck-spare
SPARE_OWN_CHECKS    := $(GRADE_OWN_CHECKS)
SPARE_OWNCHECK_INPUTS = SIGNOFF_OUT_dde_partition=$(BUILD)/signoff/dde_partition_spare \
  SIGNOFF_OUT_dde_top=$(BUILD)/signoff/dde_top_spare \
  LAYOUTS_dde_partition=$(call pnr_final,dde_partition_spare) STAGES_dde_partition=$(call pnr_results,dde_partition_spare) \
  LAYOUTS_dde_top=$(call pnr_final,dde_top_spare) STAGES_dde_top=$(call pnr_results,dde_top_spare) \
  OWN_SDC_dde_partition=constraints/dde_partition_spare OWN_SDC_dde_top=constraints/dde_top_spare \
  OWNCHECK=$(SPARE_OWNCHECK) ANTENNA_OUT=$(SPARE_OWNCHECK)/antenna \
  ANTENNA_GDS_dde_partition=$(call pnr_final,dde_partition_spare)/6_final.gds \
  ANTENNA_GDS_dde_top=$(call pnr_final,dde_top_spare)/6_final.gds
SPARE_PLACED_CHECKS := check-spare-dde_partition_spare check-spare-dde_top_spare check-west-dde_top_spare

.PHONY: owncheck-spare $(SPARE_OWN_CHECKS:%=%-spare)
$(SPARE_OWN_CHECKS:%=%-spare): %-spare:
	$(MAKE) --no-print-directory $* $(SPARE_OWNCHECK_INPUTS)

owncheck-spare:
	scripts/run_steps.sh $(SPARE_OWN_CHECKS:%=%-spare) $(SPARE_PLACED_CHECKS:%=%-6_final)

# Placed-design checks on a final layout
.PHONY: $(GRADE_PLACED_CHECKS:%=%-6_final) $(SPARE_PLACED_CHECKS:%=%-6_final)
$(GRADE_PLACED_CHECKS:%=%-6_final) $(SPARE_PLACED_CHECKS:%=%-6_final): %-6_final:
	$(MAKE) --no-print-directory $* CHECK_STAGE=6_final

# ============================================================================
# Release digests
# ============================================================================

# Each release's final files as make names them, compared with the digests
# recorded in signoff/release_digests.txt. A release still in its closing
# run has no record yet: its step records the files into the build folder
# in place of a compare, and says so. Take the release off DIGESTS_PENDING
# once its lines are committed.
RELEASES        := 1.0 1.1 2.0 2.1 2.2 3.0 3.1
DIGESTS_PENDING :=
DIGEST_DRAFT     = $(BUILD)/digests/release_digests.txt
DIGESTS          = python3 scripts/release_digests.py --build $(BUILD)

# $(1): role, $(2): layout folder, $(3): kinds of file
digest_files = $(foreach kind,$(3),$(1).$(kind)=$(2)/6_final.$(kind))

DIGEST_FILES_1.0 = $(call digest_files,partition,$(call pnr_final,dde_partition),def sdc) \
  $(call digest_files,top,$(call pnr_final,dde_top),def sdc)
DIGEST_FILES_1.1 = $(call digest_files,top,$(ECO_LAYOUT),def sdc)
DIGEST_FILES_2.0 = $(call digest_files,partition,$(call pnr_final,dde_partition_150),def) \
  $(call digest_files,top,$(call pnr_final,dde_top_150),def)
DIGEST_FILES_2.1 = $(call digest_files,partition,$(call pnr_final,dde_partition_spare),def gds sdc) \
  $(call digest_files,top,$(call pnr_final,dde_top_spare),def gds sdc)

.PHONY: $(RELEASES:%=digests-%) digests-fault
$(RELEASES:%=digests-%): digests-%:
	@$(DIGESTS) compare $* $(DIGEST_FILES_$*) $(if $(filter $*,$(DIGESTS_PENDING)),--or-record $(DIGEST_DRAFT))

# A small layout tree of one release in a build folder of its own. Its GDS
# is written twice with other dates, and its record in tests/cases holds
# one wrong digest.
DIGEST_FAULT       := $(BUILD)/digests/fault
DIGEST_FAULT_FILES  = $(call digest_files,block,$(DIGEST_FAULT)/pnr/block,def gds sdc)
DIGESTS_FAULT       = python3 scripts/release_digests.py --build $(DIGEST_FAULT)

# A GDS stream of one empty cell, dated by the six numbers given
fault_gds = python3 -c 'import struct, sys; \
  date = struct.pack(">12h", *(2 * [int(field) for field in sys.argv[1:7]])); \
  record = lambda kind, body=b"": struct.pack(">HH", 4 + len(body), kind) + body; \
  sys.stdout.buffer.write(record(0x0002, struct.pack(">h", 600)) + record(0x0102, date) \
    + record(0x0206, b"BLOCK\0") + record(0x0305, bytes(16)) + record(0x0502, date) \
    + record(0x0606, b"BLOCK\0") + record(0x0700) + record(0x0400))'

digests-fault:
	@rm -rf $(DIGEST_FAULT) && mkdir -p $(DIGEST_FAULT)/pnr/block
	@printf 'VERSION 5.8 ;\nDESIGN block ;\nEND DESIGN\n' > $(DIGEST_FAULT)/pnr/block/6_final.def
	@printf 'create_clock -name core_clk -period 6.666 [get_ports core_clk]\n' > $(DIGEST_FAULT)/pnr/block/6_final.sdc
	@$(fault_gds) $$(date '+%Y %m %d %H %M %S') > $(DIGEST_FAULT)/pnr/block/6_final.gds

	@printf '# No release\n' > $(DIGEST_FAULT)/none.txt
	@$(DIGESTS_FAULT) --record $(DIGEST_FAULT)/none.txt compare fault $(DIGEST_FAULT_FILES) \
	  --or-record $(DIGEST_FAULT)/record.txt > $(DIGEST_FAULT)/record.log
	@grep -q '^NOT COMPARED release digests fault' $(DIGEST_FAULT)/record.log
	@cp $(DIGEST_FAULT)/pnr/block/6_final.gds $(DIGEST_FAULT)/first.gds
	@$(fault_gds) $$(date -d tomorrow '+%Y %m %d %H %M %S') > $(DIGEST_FAULT)/pnr/block/6_final.gds
	@! cmp -s $(DIGEST_FAULT)/first.gds $(DIGEST_FAULT)/pnr/block/6_final.gds
	@$(DIGESTS_FAULT) --record $(DIGEST_FAULT)/record.txt compare fault $(DIGEST_FAULT_FILES) > $(DIGEST_FAULT)/same.log

	@! $(DIGESTS_FAULT) --record tests/cases/release_digests_fault.txt compare fault $(DIGEST_FAULT_FILES) \
	  > $(DIGEST_FAULT)/fault.log
	@grep -h '^FAIL release digests fault block.def: recorded [0-9a-f]*, found [0-9a-f]* in ' $(DIGEST_FAULT)/fault.log
	@test $$(grep -c '^FAIL release digests fault block' $(DIGEST_FAULT)/fault.log) -eq 1
	@test $$(grep -c '^same ' $(DIGEST_FAULT)/fault.log) -eq 2

	@head -c 60 $(DIGEST_FAULT)/pnr/block/6_final.gds > $(DIGEST_FAULT)/cut.gds
	@mv $(DIGEST_FAULT)/cut.gds $(DIGEST_FAULT)/pnr/block/6_final.gds
	@rm $(DIGEST_FAULT)/pnr/block/6_final.sdc
	@! $(DIGESTS_FAULT) --record $(DIGEST_FAULT)/record.txt compare fault $(DIGEST_FAULT_FILES) > $(DIGEST_FAULT)/broken.log
	@grep -h '^FAIL release digests fault block.gds: .*malformed GDS' $(DIGEST_FAULT)/broken.log
	@grep -h '^FAIL release digests fault block.sdc: no file ' $(DIGEST_FAULT)/broken.log
	@! $(DIGESTS_FAULT) --record $(DIGEST_FAULT)/record.txt compare nothing > $(DIGEST_FAULT)/none.log
	@grep -h '^FAIL release digests nothing: .* holds no entry' $(DIGEST_FAULT)/none.log
	@printf 'fault block.def pnr/block/6_final.def 3e9b34eb\n' > $(DIGEST_FAULT)/short.txt
	@! $(DIGESTS_FAULT) --record $(DIGEST_FAULT)/short.txt compare fault > $(DIGEST_FAULT)/short.log
	@grep -h '^FAIL release digests fault: line 1 of .*: digest .3e9b34eb. is not' $(DIGEST_FAULT)/short.log
	@echo "PASS release digests fault: the wrong digest, a cut GDS, a missing file, a missing record and a short digest failed"

# ============================================================================
# Whole sign-off of all releases
# ============================================================================

OWN_CHECKS := owncheck-flat owncheck-rc owncheck-margins owncheck-ir owncheck-scan owncheck-antenna \
  check-xprop check-xprop-netlist

# Each release from its layout: the layout levels, the digest compare, then
# the sign-off runs and own checks that start from them
RELEASE_STEPS_1.0 := route-dde_partition abstract-dde_partition route-dde_top digests-1.0 \
  ci-flow check-faults equiv-place-dde_partition equiv-fault-dde_partition early-dde_partition \
  signoff-run-dde_partition signoff-run-dde_top $(OWN_CHECKS) owncheck-planted
RELEASE_STEPS_1.1 := route-excise digests-1.1 signoff-run-$(EXCISE_CONFIG) $(EXCISE_OWN_CHECKS:%=%-excise)
RELEASE_STEPS_2.0 := route-dde_partition_150 abstract-dde_partition_150 route-dde_top_150 digests-2.0 \
  early-dde_partition_150 check-west-dde_top_150-3_place check-west-faults-dde_top_150-3_place \
  signoff-run-dde_partition_150 signoff-run-dde_top_150 $(GRADE_OWN_CHECKS:%=%-150) \
  $(GRADE_PLACED_CHECKS:%=%-6_final)
RELEASE_STEPS_2.1 := route-dde_partition_spare abstract-dde_partition_spare route-dde_top_spare digests-2.1 \
  check-spare-dde_partition_spare check-spare-faults-dde_partition_spare equiv-place-dde_partition_spare \
  early-dde_partition_spare check-west-dde_top_spare-3_place check-west-faults-dde_top_spare-3_place \
  signoff-run-dde_partition_spare signoff-run-dde_top_spare $(SPARE_OWN_CHECKS:%=%-spare) \
  $(SPARE_PLACED_CHECKS:%=%-6_final) spare-lists

# Release 2.2's, 3.0's and 3.1's steps come from eco/faults/faults.mk,
# compact/compact.mk and lowpower/lowpower.mk, which are read later. Until
# they define them, those releases have no steps and are left out of the
# summary line.
RELEASE_STEPS_2.2 ?=
RELEASE_STEPS_3.0 ?=
RELEASE_STEPS_3.1 ?=

# Three chains of releases. Release 1.1 builds on release 1.0's routed top
# and release 2.2 on release 2.1's. Releases 2.0, 3.0 and 3.1 lay out their
# own netlists, so they stand where the chains come out about even.
CHAINS       := 1.x 2.x 3.x
CHAIN_1.x    := 1.0 1.1
CHAIN_2.x    := 2.0 2.1 2.2
CHAIN_3.x    := 3.0 3.1
SIGNOFF_LOGS := $(BUILD)/signoff-steps

# Steps that more than one release reads. They are built once, before any
# release, and each release's steps then take their outputs as built
# (make -o), so that no rule that empties or rewrites them runs twice at
# once.
SHARED_STEPS := platform eco-sources synth-eco grade-sources spare-sources faults-sources compact-sources lowpower-sources \
  synth-dde_partition synth-dde_top synth-dde_partition_150 synth-dde_top_150
SHARED_BUILT  = $(PLATFORM_OUT)/config.mk $(ECO_DESIGN) $(ECO_SYNTH)/synth.v $(GRADE_DESIGN_dde_top) \
  $(GRADE_DESIGNS:%=$(SPARE_DESIGNS)/%.json) $(FAULTS_DESIGN) $(COMPACT_DESIGN_dde_top) $(LOWPOWER_DESIGN_dde_top) \
  $(foreach level,dde_partition dde_top dde_partition_150 dde_top_150,$(BUILD)/synth/$(level)/synth.v)

# Side by side, the three chains share the machine's 15 cores and 47 GB.
# Each chain runs one step at a time, so at most three whole sign-off runs
# go at once, each with 5 jobs, and the layout levels keep their own thread
# counts. Every step holds the heavy work lock shared.
SIGNOFF_SIDE_JOBS := 5

# Mutants steps that CI leaves to make signoff. They run once the shared
# steps are built and before the chains start, alone. The chains start even
# when one of them fails, and the summary line counts it.
SIGNOFF_MUTANT_STEPS := mutants-$(EXCISE_CONFIG)
SIGNOFF_FIRST        ?=

.PHONY: signoff signoff-shared signoff-mutants $(RELEASES:%=signoff-%) $(CHAINS:%=signoff-%)
signoff-shared:
	$(HEAVY_WORK) scripts/run_steps.sh --log $(SIGNOFF_LOGS)/shared $(SHARED_STEPS)

signoff-mutants: signoff-shared
	-scripts/run_steps.sh --log $(SIGNOFF_LOGS)/mutants $(SHARED_BUILT:%=--old %) $(SIGNOFF_MUTANT_STEPS)

# One release, or one chain of them. Each step runs even when one before
# it fails, and the summary counts them.
$(RELEASES:%=signoff-%) $(CHAINS:%=signoff-%): signoff-%: signoff-shared $(SIGNOFF_FIRST)
	$(HEAVY_WORK) scripts/run_steps.sh --log $(SIGNOFF_LOGS)/$* $(SHARED_BUILT:%=--old %) \
	  $(foreach release,$(or $(CHAIN_$*),$*),$(RELEASE_STEPS_$(release)))

# Releases whose steps are defined
SIGNOFF_RELEASES = $(strip $(foreach release,$(RELEASES),$(if $(strip $(RELEASE_STEPS_$(release))),$(release))))

# The mutants steps, then both chains side by side. Each chain prints its
# summary when it ends, and the summary in its log folder shows the steps
# done so far.
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(CHAINS:%=signoff-%) SIGNOFF_JOBS=$(SIGNOFF_SIDE_JOBS) \
	  SIGNOFF_FIRST=signoff-mutants; \
	status=$$?; \
	! grep -q "^FAIL" $(SIGNOFF_LOGS)/mutants/summary.txt || status=1; \
	grep -h "^NOT COMPARED" $(CHAINS:%=$(SIGNOFF_LOGS)/%/digests-*.log) 2>/dev/null; \
	$(if $(filter-out $(SIGNOFF_RELEASES),$(RELEASES)),echo "No steps defined for release $(filter-out $(SIGNOFF_RELEASES),$(RELEASES))";) \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "Sign-off of releases $(SIGNOFF_RELEASES): $$((elapsed / 3600)) h $$((elapsed % 3600 / 60)) min," \
	  "$$([ $$status -eq 0 ] && echo 'every step passed' || echo 'FAIL, see the summaries above')"; \
	exit $$status
