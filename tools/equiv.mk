# ============================================================================
# tools/equiv.mk
# eqcheck proofs of the partition and top netlists
# ============================================================================

EQUIV_THREADS ?= $(THREADS)
EQUIV_DIR     := $(BUILD)/equiv

# Wall budget of one proof in seconds. Each proof here takes about a
# second, so the budget only stops a search that has gone astray.
EQUIV_WALL    ?= 120

# Placed partition, the last database of the flow in continuous integration
EQUIV_PLACE_LAYOUT ?= $(call pnr_results,dde_partition)/3_3_place_gp.odb

# Scan ports and the kit's scan data pin
EQUIV_SCAN_ENABLE   := scan_en
EQUIV_SCAN_OUTPUTS  := scan_out
EQUIV_SCAN_DATA_PIN := SCD

EQUIV_CLOCKS_dde_partition := core_clk
EQUIV_CLOCKS_dde_top       := core_clk hclk

# ============================================================================
# Keys of each job
# ============================================================================

# The reference holds gatesyn's word cells, which every job reads under
# coarse_cells. Its assertions are left out.
EQUIV_KEYS := coarse_cells=true

# Partition after synthesis
EQUIV_KEYS_dde_partition_synth := registers=paired

# Placed partition
# scan_en is held low, and the scan outputs are taken off the reference and
# the netlist. The chains are stitched across the gated clocks, so the
# control rule would see crossings that the RTL lacks. The netlist as
# written is therefore proved without that rule, and the rule is kept in a
# second job whose scan data pins are tied to scan_en again, as before
# stitching.
EQUIV_KEYS_dde_partition_place      := registers=paired control_rule=off
EQUIV_CONSTANTS_dde_partition_place := $(EQUIV_SCAN_ENABLE)=0
EQUIV_KEYS_dde_partition_controls      := registers=paired
EQUIV_CONSTANTS_dde_partition_controls := $(EQUIV_SCAN_ENABLE)=0
EQUIV_KEYS_dde_partition_fault      := $(EQUIV_KEYS_dde_partition_place)
EQUIV_CONSTANTS_dde_partition_fault := $(EQUIV_CONSTANTS_dde_partition_place)

# Placed partition of release 2.1, from the grade's sources
# Its spare flops feed the chains and have no partner in the RTL, so the
# netlist as written is left undecided (unmatched registers, exit 2). The
# proof ties the scan data pins to scan_en, as the controls job does, which
# leaves the spares unobservable with scan_en held low.
EQUIV_SPARE_LAYOUT ?= $(BUILD)/pnr/dde_partition_spare/results/ihp-sg13g2/dde_partition/spare/3_3_place_gp.odb
EQUIV_KEYS_dde_partition_spare      := registers=paired
EQUIV_CONSTANTS_dde_partition_spare := $(EQUIV_SCAN_ENABLE)=0

# Top after synthesis, with the partition as a black box
# Its two clocks need control_rule off. The AHB ready register resets to 1
# and is held inverted, because the kit has no flip-flop with a set.
# Pairing it with its complement needs plain controls, which the scan-mode
# reset multiplexers are not, so the registers are left free.
EQUIV_KEYS_dde_top_synth := mode=settled control_rule=off

# ============================================================================
# Steps of one job
# ============================================================================

equiv_folder = $(EQUIV_DIR)/$(1)/$(2)

# Libraries of a level, as synthesis reads them
equiv_libraries = $(PLATFORM_OUT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS_$(1)),$(SRAM_HOME)/lib/$(macro)_slow_1p08V_125C.lib)

# $(1) level, $(2) job, $(3) ports taken off the reference, $(4) sources in
# place of the level's release ones
define equiv_reference
	rm -rf $(call equiv_folder,$(1),$(2))
	mkdir -p $(call equiv_folder,$(1),$(2))/in
	$(SYNTH) ref --top $(1) \
	  $(addprefix --lib ,$(call equiv_libraries,$(1))) \
	  $(addprefix --blackbox ,$(BLACK_BOXES_$(1))) \
	  $(addprefix --remove-port ,$(3)) \
	  --ignore-assertions --threads $(EQUIV_THREADS) \
	  --findings $(call equiv_folder,$(1),$(2))/in/ref.findings \
	  -o $(call equiv_folder,$(1),$(2))/in/ref.v \
	  $(or $(4),$(call synth_sources,$(1))) > $(call equiv_folder,$(1),$(2))/reference.log 2>&1 \
	  || (tail -5 $(call equiv_folder,$(1),$(2))/reference.log; exit 1)
endef

# $(1) layout, $(2) netlist, $(3) ports taken off, $(4) pins tied to a port
define equiv_netlist
	NETLIST_LAYOUT=$(1) NETLIST_FILE=$(2) \
	NETLIST_REMOVE_PORTS="$(3)" NETLIST_TIE_PINS="$(4)" \
	  $(OPENROAD_EXE) -exit -no_splash scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
	  || (tail -5 $(2:.v=.log); exit 1)
endef

# $(1) level, $(2) job
define equiv_job
	$(PYTHON_EXE) tools/equiv/write_job.py --top $(1) \
	  --golden in/ref.v in/ref.v.boxes --candidate in/net.v in/ref.v.boxes \
	  --liberty $(call equiv_libraries,$(1)) --clock $(EQUIV_CLOCKS_$(1)) \
	  --key $(EQUIV_KEYS) $(EQUIV_KEYS_$(1)_$(2)) \
	  --constant $(EQUIV_CONSTANTS_$(1)_$(2)) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
	  $(call equiv_folder,$(1),$(2))/job.yaml
endef

# $(1) level, $(2) job, $(3) the one exit code that passes
# eqcheck refuses paths through a symbolic link, so it runs in the real
# folder. Exit 0 passes only with an EQUIVALENT verdict in its log.
define equiv_prove
	cd $$(realpath $(call equiv_folder,$(1),$(2))) && { \
	  $(EQUIV) --config job.yaml > proof.log 2>&1; status=$$?; \
	  sed -n 's/.*\] Verdict: /$(1) $(2): /p' proof.log; \
	  test $$status -eq $(3) || { echo "$(1) $(2): exit $$status, not $(3)"; exit 1; }; \
	  test $(3) -ne 0 || grep -q '\] Verdict: EQUIVALENT (exit 0)' proof.log; }
endef

# ============================================================================
# Targets
# ============================================================================

.PHONY: equiv equiv-synth-dde_partition equiv-place-dde_partition \
  equiv-fault-dde_partition equiv-synth-dde_top equiv-place-dde_partition_spare

equiv: equiv-synth-dde_partition equiv-place-dde_partition equiv-fault-dde_partition \
  equiv-synth-dde_top

equiv-synth-dde_partition equiv-synth-dde_top: equiv-synth-%: $(BUILD)/synth/%/synth.v
	$(call equiv_reference,$*,synth,)
	cp $< $(call equiv_folder,$*,synth)/in/net.v
	$(call equiv_job,$*,synth)
	$(call equiv_prove,$*,synth,0)

equiv-place-dde_partition: $(EQUIV_PLACE_LAYOUT)
	$(call equiv_reference,dde_partition,place,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,place)/in/net.v,$(EQUIV_SCAN_OUTPUTS),)
	$(call equiv_job,dde_partition,place)
	$(call equiv_prove,dde_partition,place,0)
	$(call equiv_reference,dde_partition,controls,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,controls)/in/net.v,$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_DATA_PIN) $(EQUIV_SCAN_ENABLE))
	$(call equiv_job,dde_partition,controls)
	$(call equiv_prove,dde_partition,controls,0)

# The placed netlist with one gate changed must be found unequal (exit 1)
equiv-fault-dde_partition: $(EQUIV_PLACE_LAYOUT) tests/cases/equiv_and_to_or.sed
	$(call equiv_reference,dde_partition,fault,$(EQUIV_SCAN_OUTPUTS))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,fault)/in/placed.v,$(EQUIV_SCAN_OUTPUTS),)
	sed -f tests/cases/equiv_and_to_or.sed $(call equiv_folder,dde_partition,fault)/in/placed.v \
	  > $(call equiv_folder,dde_partition,fault)/in/net.v
	test $$(diff $(call equiv_folder,dde_partition,fault)/in/placed.v \
	  $(call equiv_folder,dde_partition,fault)/in/net.v | grep -c '^>') -eq 1
	$(call equiv_job,dde_partition,fault)
	$(call equiv_prove,dde_partition,fault,1)

equiv-place-dde_partition_spare: $(EQUIV_SPARE_LAYOUT) grade-sources
	$(call equiv_reference,dde_partition,spare,$(EQUIV_SCAN_OUTPUTS),$(call grade_sources,dde_partition))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,spare)/in/net.v,$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_DATA_PIN) $(EQUIV_SCAN_ENABLE))
	$(call equiv_job,dde_partition,spare)
	$(call equiv_prove,dde_partition,spare,0)

# Release 3.0's partition, placed on the compact outline, against release
# 2.2's patched sources. With one gate changed it must be found unequal.
EQUIV_COMPACT_LAYOUT ?= $(BUILD)/pnr/dde_partition_compact/results/ihp-sg13g2/dde_partition/compact/3_3_place_gp.odb
EQUIV_KEYS_dde_partition_compact          := registers=paired
EQUIV_CONSTANTS_dde_partition_compact     := $(EQUIV_SCAN_ENABLE)=0
EQUIV_KEYS_dde_partition_compact_fault      := $(EQUIV_KEYS_dde_partition_place)
EQUIV_CONSTANTS_dde_partition_compact_fault := $(EQUIV_CONSTANTS_dde_partition_place)

.PHONY: equiv-place-dde_partition_compact equiv-fault-dde_partition_compact
equiv-place-dde_partition_compact: $(EQUIV_COMPACT_LAYOUT) compact-sources
	$(call equiv_reference,dde_partition,compact,$(EQUIV_SCAN_OUTPUTS),$(call compact_sources,dde_partition))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,compact)/in/net.v,$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_DATA_PIN) $(EQUIV_SCAN_ENABLE))
	$(call equiv_job,dde_partition,compact)
	$(call equiv_prove,dde_partition,compact,0)

equiv-fault-dde_partition_compact: $(EQUIV_COMPACT_LAYOUT) compact-sources tests/cases/equiv_and_to_or.sed
	$(call equiv_reference,dde_partition,compact_fault,$(EQUIV_SCAN_OUTPUTS),$(call compact_sources,dde_partition))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,compact_fault)/in/placed.v,$(EQUIV_SCAN_OUTPUTS),)
	sed -f tests/cases/equiv_and_to_or.sed $(call equiv_folder,dde_partition,compact_fault)/in/placed.v \
	  > $(call equiv_folder,dde_partition,compact_fault)/in/net.v
	test $$(diff $(call equiv_folder,dde_partition,compact_fault)/in/placed.v \
	  $(call equiv_folder,dde_partition,compact_fault)/in/net.v | grep -c '^>') -eq 1
	$(call equiv_job,dde_partition,compact_fault)
	$(call equiv_prove,dde_partition,compact_fault,1)

# Release 3.1's partition, placed, against release 3.1's sources. With one
# gate changed it must be found unequal.
EQUIV_LOWPOWER_LAYOUT ?= $(BUILD)/pnr/dde_partition_lowpower/results/ihp-sg13g2/dde_partition/lowpower/3_3_place_gp.odb
EQUIV_KEYS_dde_partition_lowpower          := registers=paired
EQUIV_CONSTANTS_dde_partition_lowpower     := $(EQUIV_SCAN_ENABLE)=0
EQUIV_KEYS_dde_partition_lowpower_fault      := $(EQUIV_KEYS_dde_partition_place)
EQUIV_CONSTANTS_dde_partition_lowpower_fault := $(EQUIV_CONSTANTS_dde_partition_place)

.PHONY: equiv-place-dde_partition_lowpower equiv-fault-dde_partition_lowpower
equiv-place-dde_partition_lowpower: $(EQUIV_LOWPOWER_LAYOUT) lowpower-sources
	$(call equiv_reference,dde_partition,lowpower,$(EQUIV_SCAN_OUTPUTS),$(call lowpower_sources,dde_partition))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,lowpower)/in/net.v,$(EQUIV_SCAN_OUTPUTS),$(EQUIV_SCAN_DATA_PIN) $(EQUIV_SCAN_ENABLE))
	$(call equiv_job,dde_partition,lowpower)
	$(call equiv_prove,dde_partition,lowpower,0)

equiv-fault-dde_partition_lowpower: $(EQUIV_LOWPOWER_LAYOUT) lowpower-sources tests/cases/equiv_and_to_or.sed
	$(call equiv_reference,dde_partition,lowpower_fault,$(EQUIV_SCAN_OUTPUTS),$(call lowpower_sources,dde_partition))
	$(call equiv_netlist,$<,$(call equiv_folder,dde_partition,lowpower_fault)/in/placed.v,$(EQUIV_SCAN_OUTPUTS),)
	sed -f tests/cases/equiv_and_to_or.sed $(call equiv_folder,dde_partition,lowpower_fault)/in/placed.v \
	  > $(call equiv_folder,dde_partition,lowpower_fault)/in/net.v
	test $$(diff $(call equiv_folder,dde_partition,lowpower_fault)/in/placed.v \
	  $(call equiv_folder,dde_partition,lowpower_fault)/in/net.v | grep -c '^>') -eq 1
	$(call equiv_job,dde_partition,lowpower_fault)
	$(call equiv_prove,dde_partition,lowpower_fault,1)
