# Margao-VP build

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM = offscreen
PYTHON_EXE ?= /opt/eda/bin/python3

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
REPORTS := $(FLOW)/reports
STAMP := python3 flow/scripts/stamp.py
OPENROAD := openroad -exit -no_init

DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Settings and constraints as the design description names them
# A speed grade's or derivative's settings source the 800 MHz ones and give some values again.
export SETTINGS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["config"])')

# The queue depth is the vq_depth of those settings, or of the 800 MHz ones when they do not give it again
VQ_DEPTH ?= $(firstword $(shell sed -n 's/^set vq_depth //p' $(SETTINGS) flow/settings.tcl))
SDC := $(shell python3 -c 'import json; print(json.load(open("design.json"))["flow"]["sdc"][0])')
SDC_FILES := $(SDC) $(dir $(SDC))func.sdc
SETTINGS_FILES := $(sort flow/settings.tcl $(SETTINGS))
COMMON := flow/common.tcl $(SETTINGS_FILES)

SYNTH_V := $(FLOW)/1_synth.v
FLOORPLAN_ODB := $(FLOW)/2_floorplan.odb
SCAN_ODB := $(FLOW)/3_1_scan.odb
GP_ODB := $(FLOW)/3_3_place_gp.odb
LEGAL_ODB := $(FLOW)/3_4_legal.odb
PLACE_ODB := $(FLOW)/3_5_place.odb
CTS_ODB := $(FLOW)/4_cts.odb
ROUTE_ODB := $(FLOW)/5_1_route.odb
ECO_ODB := $(FLOW)/5_2_eco.odb
FINAL_ODB := $(FLOW)/6_final.odb
FINAL_VIEWS := $(FLOW)/6_final.gds $(FLOW)/6_final.def $(FLOW)/6_final.v
LIBERTY := $(FLOW)/lib/unpacked

# Release 1.1 is release 1.0's database with a functional ECO and spare cells
# Its RTL and test changes are eco/release11.patch, which make applies to a copy of the sources.
RELEASE10_DIGEST := 77b08d532023e079cf2befc2924dfad08c6333f95d6d42e438741c67f8afa75f
RELEASE11 := build/release11
RELEASE11_SRC := $(RELEASE11)/src
RELEASE11_SYNTH := $(RELEASE11_SRC)/build/flow/1_synth.v
PATCH_ODB := $(FLOW)/7_1_patch.odb
ECO_PLACE_ODB := $(FLOW)/7_2_place.odb
SPARES_ODB := $(FLOW)/7_3_spares.odb
ECO_ROUTE_ODB := $(FLOW)/7_4_route.odb
REPAIR_ODB := $(FLOW)/7_5_repair.odb
RELEASE11_ODB := $(FLOW)/8_final.odb
RELEASE11_VIEWS := $(FLOW)/8_final.gds $(FLOW)/8_final.def $(FLOW)/8_final.v

# Release 1.2 is release 1.1's database with a metal-only ECO built from the spare cells
# Its RTL and test changes are eco/release12.patch, which make applies after eco/release11.patch.
RELEASE11_DIGEST := 6503990f1ed8ba685e0bb5b5a7869f7d3cc4ea642d9c947bb8638d10e63e99ed
RELEASE12 := build/release12
RELEASE12_SRC := $(RELEASE12)/src
RELEASE12_SYNTH := $(RELEASE12_SRC)/build/flow/1_synth.v
METAL_PATCH_ODB := $(FLOW)/9_1_patch.odb
METAL_TIMING := $(REPORTS)/9_2_timing.txt
METAL_ROUTE_ODB := $(FLOW)/9_3_route.odb
RELEASE12_ODB := $(FLOW)/10_final.odb
RELEASE12_VIEWS := $(FLOW)/10_final.gds $(FLOW)/10_final.def $(FLOW)/10_final.v
RELEASE12_DIGEST := a774c517b387187b78cf106502ba90df368df3182d80752f5234748b402f6ec3
RELEASE12_GDS_DIGEST := 5fade44d91036ecf97183bf05dabb03e57b4a31242eca6c0521f5cd03236c4bb

# The speed grade at 900 MHz is a new implementation of release 1.2's RTL, built in a copy of its own
GRADE900 := build/grade900
GRADE900_SRC := $(GRADE900)/src
GRADE900_FLOW := $(GRADE900_SRC)/build/flow
GRADE900_STAGES := synth floorplan scan place cts route eco finish

# The derivative with a 24-entry validation queue is a new implementation of release 1.2's RTL at that depth, built
# in a copy of its own
Q24 := build/q24
Q24_SRC := $(Q24)/src
Q24_FLOW := $(Q24_SRC)/build/flow
Q24_STAGES := synth floorplan scan place cts route eco finish
Q24_PATCHES := eco/release11.patch eco/release12.patch $(wildcard q24/rtl.patch)


.PHONY: all depth-check synth floorplan scan place cts route eco finish release11-sources release11-synth patch eco-place \
  spares eco-route repair release11 release12-sources release12-synth metal-patch metal-timing metal-route release12 \
  grade900-sources grade900 $(addprefix grade900-,$(GRADE900_STAGES)) q24-sources q24 $(addprefix q24-,$(Q24_STAGES)) FORCE
all: finish release11 release12 grade900 q24

synth: $(SYNTH_V)
floorplan: $(FLOORPLAN_ODB)
scan: $(SCAN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
route: $(ROUTE_ODB)
eco: $(ECO_ODB)
patch: $(PATCH_ODB)
eco-place: $(ECO_PLACE_ODB)
spares: $(SPARES_ODB)
eco-route: $(ECO_ROUTE_ODB)
repair: $(REPAIR_ODB)
finish: $(FINAL_ODB)
release11: $(RELEASE11_ODB)
metal-patch: $(METAL_PATCH_ODB)
metal-timing: $(METAL_TIMING)
metal-route: $(METAL_ROUTE_ODB)
release12: $(RELEASE12_ODB)
	$(call compare_digest,$(RELEASE12_DIGEST),$(RELEASE12_ODB),release 1.2's (run 11))
	$(call compare_digest,$(RELEASE12_GDS_DIGEST),$(FLOW)/10_final.gds,release 1.2's (run 11))

FORCE:

# Stop unless a file has the digest of a released build
define compare_digest
	@if ! echo "$(1)  $(2)" | sha256sum --check --status; then echo "flow: $(2) differs from $(3)"; exit 1; fi
	@echo "flow: $(2) equals $(3)"
endef

# Run one stage with its log and run time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "flow: $(1) started"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(LOGS)/$(1).log; echo "flow: $(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	touch $(REPORTS)/runtimes.txt; sed -i "/^$(1) /d" $(REPORTS)/runtimes.txt; \
	echo "$(1) $$seconds" >> $(REPORTS)/runtimes.txt; \
	echo "flow: $(1) done in $$seconds s"
endef

# Unpack the slow and fast Liberty of every threshold flavour
LIB_NAMES := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF, \
  asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120 \
  asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))

$(LIBERTY):
	@mkdir -p $(FLOW)/lib
	@for name in $(LIB_NAMES); do \
	  source=$(FLOW_HOME)/platforms/asap7/lib/NLDM/$$name.lib; \
	  if [ -f $$source.gz ]; then gunzip -c $$source.gz > $(FLOW)/lib/$$name.lib; else cp $$source $(FLOW)/lib/$$name.lib; fi; \
	done
	@touch $@

# Synthesis
$(STAMPS)/synth: $(LIBERTY) FORCE
	@$(STAMP) $@ $(DESIGN_FILES) design.json flow/synth.tcl $(SETTINGS_FILES) flow/scripts/unit_cells.py \
	  --value VQ_DEPTH=$(VQ_DEPTH) --value "DESIGN_FILES=$(DESIGN_FILES)"

$(SYNTH_V): $(STAMPS)/synth | $(LIBERTY)
	$(call run_stage,1_synth,DESIGN_FILES="$(DESIGN_FILES)" VQ_DEPTH=$(VQ_DEPTH) NETLIST=$@ yosys -c flow/synth.tcl)
	python3 flow/scripts/unit_cells.py $(FLOW)/1_synth.json $(REPORTS)/1_synth_units.txt \
	  --liberty "$(FLOW)/lib/*_SS_*.lib" "$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_*.lib"

# The netlist's queue depth against the RTL's and the settings'; DEPTH_NETLIST may name another netlist
DEPTH_NETLIST ?= $(SYNTH_V)
depth-check:
	python3 flow/scripts/check_depth.py --netlist $(DEPTH_NETLIST) --settings-depth $(VQ_DEPTH)

# Floorplan, pins, taps and power grid
$(STAMPS)/floorplan: $(SYNTH_V) FORCE
	@$(STAMP) $@ $(SYNTH_V) flow/floorplan.tcl flow/pdn.tcl flow/margao_vp.pins flow/scripts/bumps.py $(COMMON) $(SDC_FILES)

# The netlist's queue depth must be the RTL's and the settings' before the floorplan is laid.
$(FLOORPLAN_ODB): $(STAMPS)/floorplan
	python3 flow/scripts/check_depth.py --netlist $(SYNTH_V) --settings-depth $(VQ_DEPTH)
	$(call run_stage,2_floorplan,NETLIST=$(SYNTH_V) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/floorplan.tcl)

# Scan flop swap
$(STAMPS)/scan: $(FLOORPLAN_ODB) FORCE
	@$(STAMP) $@ $(FLOORPLAN_ODB) flow/scan.tcl $(COMMON)

$(SCAN_ODB): $(STAMPS)/scan
	$(call run_stage,3_1_scan,FLOORPLAN_ODB=$(FLOORPLAN_ODB) ODB=$@ $(OPENROAD) flow/scan.tcl)

# Placement, scan stitch and repair
$(STAMPS)/place: $(SCAN_ODB) FORCE
	@$(STAMP) $@ $(SCAN_ODB) flow/place.tcl flow/spare_groups.tcl flow/mirror.tcl flow/scripts/timing_summary.py $(COMMON) $(SDC_FILES)

# Mirroring reads the legalized database afresh, so that its result does not depend on the repair session
$(GP_ODB) $(PLACE_ODB) &: $(STAMPS)/place
	$(call run_stage,3_place,SCAN_ODB=$(SCAN_ODB) SDC=$(SDC) GP_ODB=$(GP_ODB) ODB=$(LEGAL_ODB) $(OPENROAD) flow/place.tcl)
	$(call run_stage,3_5_mirror,LEGAL_ODB=$(LEGAL_ODB) SDC=$(SDC) ODB=$(PLACE_ODB) $(OPENROAD) flow/mirror.tcl)

# Clock tree
$(STAMPS)/cts: $(PLACE_ODB) FORCE
	@$(STAMP) $@ $(PLACE_ODB) flow/cts.tcl flow/scripts/timing_summary.py $(COMMON) $(SDC_FILES)

$(CTS_ODB): $(STAMPS)/cts
	$(call run_stage,4_cts,PLACE_ODB=$(PLACE_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/cts.tcl)

# Global and detailed routing
$(STAMPS)/route: $(CTS_ODB) FORCE
	@$(STAMP) $@ $(CTS_ODB) flow/route.tcl flow/scripts/timing_summary.py $(COMMON) $(SDC_FILES)

$(ROUTE_ODB): $(STAMPS)/route
	$(call run_stage,5_1_route,CTS_ODB=$(CTS_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/route.tcl)

# ECO on the routed database
# A speed grade whose settings name the repair stage takes release 1.1's repair rounds on its routed database
# (flavour swaps, sizing and buffers, rerouting of the changed nets) and their fill step, in place of release
# 1.0's flavour swaps, which stop on any miss that needs a new cell or wire.
ECO_STAGE := $(shell sed -n 's/^set eco_stage //p' $(SETTINGS))

ifeq ($(ECO_STAGE),repair)
$(STAMPS)/eco: $(ROUTE_ODB) FORCE
	@$(STAMP) $@ $(ROUTE_ODB) flow/eco_repair.tcl flow/eco_route.tcl $(wildcard flow/scripts/eco_*.py) \
	  flow/scripts/timing_summary.py $(COMMON) $(SDC_FILES)

$(ECO_ODB): $(STAMPS)/eco
	$(call run_stage,5_2_eco,IN_ODB=$(ROUTE_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/eco_repair.tcl)

$(STAMPS)/finish: $(ECO_ODB) FORCE
	@$(STAMP) $@ $(ECO_ODB) flow/eco_finish.tcl flow/scripts/stream_gds.py flow/scripts/trim_grid_vias.py \
	  flow/scripts/eco_trim_grid_vias.py $(COMMON) $(SDC_FILES)

$(FINAL_ODB) $(FINAL_VIEWS) &: $(STAMPS)/finish
	$(call run_stage,6_final,IN_ODB=$(ECO_ODB) SDC=$(SDC) ODB=$(FINAL_ODB) $(OPENROAD) flow/eco_finish.tcl)
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/scripts/stream_gds.py $(FLOW)/6_final.def $(FLOW)/6_final.gds)
else
$(STAMPS)/eco: $(ROUTE_ODB) FORCE
	@$(STAMP) $@ $(ROUTE_ODB) flow/eco.tcl flow/scripts/apply_swaps.py flow/scripts/trim_grid_vias.py \
	  flow/scripts/timing_summary.py $(COMMON) $(SDC_FILES)

# The timing session writes the flavour swaps, and a session without extraction applies them to the routed database.
# The grid's V1 arrays then lose the cuts that stand too close to a cell's own V1.
$(ECO_ODB): $(STAMPS)/eco
	$(call run_stage,5_2_eco,ROUTE_ODB=$(ROUTE_ODB) SDC=$(SDC) SWAPS=$(FLOW)/5_2_eco_swaps.txt $(OPENROAD) flow/eco.tcl)
	$(call run_stage,5_2_eco_apply,openroad -python -no_splash -exit flow/scripts/apply_swaps.py $(ROUTE_ODB) \
	  $(FLOW)/5_2_eco_swaps.txt $(FLOW)/5_2_eco_swapped.odb)
	$(call run_stage,5_2_eco_vias,openroad -python -no_splash -exit flow/scripts/trim_grid_vias.py \
	  $(FLOW)/5_2_eco_swapped.odb $@)

# Fill and final views
$(STAMPS)/finish: $(ECO_ODB) FORCE
	@$(STAMP) $@ $(ECO_ODB) flow/finish.tcl flow/scripts/stream_gds.py $(COMMON) $(SDC_FILES)

$(FINAL_ODB) $(FINAL_VIEWS) &: $(STAMPS)/finish
	$(call run_stage,6_final,ECO_ODB=$(ECO_ODB) SDC=$(SDC) ODB=$(FINAL_ODB) $(OPENROAD) flow/finish.tcl)
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/scripts/stream_gds.py $(FLOW)/6_final.def $(FLOW)/6_final.gds)
endif

# Copy the tracked files to $(1)/src with the patches $(2) applied and the bench vectors regenerated
# The copy is refreshed by content, so that its own stamps see only real changes. A speed grade's keys of the
# design description, $(3), go into the copy's design.json before the vectors are made at its periods. With $(4)
# set, the copy's top takes the default VQ_DEPTH of the settings that its design description names.
define copy_sources
	@rm -rf $(1)/new && mkdir -p $(1)/new $(1)/src
	@git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(1)/new
	@for patch in $(2); do patch --quiet -p1 -d $(1)/new < $$patch || exit 1; done
	$(if $(3),@python3 scripts/design_copy.py merge $(1)/new $(3))
	$(if $(4),@python3 scripts/design_copy.py depth $(1)/new)
	@cd $(1)/new && python3 tests/gen/make_cases.py > /dev/null
	@rsync -rc --delete --exclude /build $(1)/new/ $(1)/src/
	@rm -rf $(1)/new
endef

# Release 1.1 sources: the tracked files with eco/release11.patch applied
# The design file for sign-off names the copy's files from the project's root.
release11-sources: FORCE
	$(call copy_sources,$(RELEASE11),eco/release11.patch)
	@python3 scripts/design_copy.py describe $(RELEASE11_SRC) $(RELEASE11)/design.json > /dev/null
	@echo "flow: release 1.1 sources in $(RELEASE11_SRC)"

# Release 1.1 synthesis by the flow's own script, in the copy
release11-synth: release11-sources
	@$(MAKE) --no-print-directory -C $(RELEASE11_SRC) synth

$(RELEASE11_SYNTH): release11-synth

# Functional patch of release 1.0's final database, which must equal run 9's
$(STAMPS)/patch: $(FINAL_ODB) $(RELEASE11_SYNTH) FORCE
	@$(STAMP) $@ $(FINAL_ODB) $(FLOW)/5_1_route.spef $(RELEASE11_SYNTH) flow/eco_patch.py flow/scripts/eco_netlist.py $(COMMON) $(SDC_FILES)

$(PATCH_ODB): $(STAMPS)/patch
	$(call compare_digest,$(RELEASE10_DIGEST),$(FINAL_ODB),release 1.0's (run 9))
	$(call run_stage,7_1_patch,SDC=$(SDC) openroad -python -no_splash -exit flow/eco_patch.py \
	  --start $(FINAL_ODB) --synth $(RELEASE11_SYNTH) --liberty "$(FLOW)/lib/*_SS_*.lib" --out $@ \
	  --report $(REPORTS)/7_1_patch.txt --spef $(FLOW)/5_1_route.spef)

# Placement of the new cells, with every kept cell locked
$(STAMPS)/eco_place: $(PATCH_ODB) FORCE
	@$(STAMP) $@ $(PATCH_ODB) flow/eco_place.tcl flow/eco_leaf.tcl $(COMMON) $(SDC_FILES)

$(ECO_PLACE_ODB): $(STAMPS)/eco_place
	$(call run_stage,7_2_place,IN_ODB=$(PATCH_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/eco_place.tcl)

# Spare cells in free sites
$(STAMPS)/spares: $(ECO_PLACE_ODB) FORCE
	@$(STAMP) $@ $(ECO_PLACE_ODB) flow/eco_spares.tcl flow/spare_groups.tcl flow/eco_leaf.tcl $(COMMON) $(SDC_FILES)

$(SPARES_ODB): $(STAMPS)/spares
	$(call run_stage,7_3_spares,IN_ODB=$(ECO_PLACE_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/eco_spares.tcl)

# Incremental routing of the changed nets
$(STAMPS)/eco_route: $(SPARES_ODB) FORCE
	@$(STAMP) $@ $(SPARES_ODB) $(FINAL_ODB) flow/eco_route.tcl flow/scripts/eco_changed_nets.py $(COMMON) $(SDC_FILES)

$(ECO_ROUTE_ODB): $(STAMPS)/eco_route
	$(call run_stage,7_4_route,IN_ODB=$(SPARES_ODB) REFERENCE_ODB=$(FINAL_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) \
	  flow/eco_route.tcl)

# Timing repair on the routed database
$(STAMPS)/repair: $(ECO_ROUTE_ODB) FORCE
	@$(STAMP) $@ $(ECO_ROUTE_ODB) flow/eco_repair.tcl flow/eco_route.tcl $(wildcard flow/scripts/eco_*.py) $(COMMON) \
	  $(SDC_FILES)

$(REPAIR_ODB): $(STAMPS)/repair
	$(call run_stage,7_5_repair,IN_ODB=$(ECO_ROUTE_ODB) SDC=$(SDC) ODB=$@ $(OPENROAD) flow/eco_repair.tcl)

# Fill and final views of release 1.1
$(STAMPS)/eco_finish: $(REPAIR_ODB) FORCE
	@$(STAMP) $@ $(REPAIR_ODB) flow/eco_finish.tcl flow/scripts/stream_gds.py flow/scripts/trim_grid_vias.py \
	  flow/scripts/eco_trim_grid_vias.py $(COMMON) \
	  $(SDC_FILES)

$(RELEASE11_ODB) $(RELEASE11_VIEWS) &: $(STAMPS)/eco_finish
	$(call run_stage,8_final,IN_ODB=$(REPAIR_ODB) SDC=$(SDC) ODB=$(RELEASE11_ODB) $(OPENROAD) flow/eco_finish.tcl)
	$(call run_stage,8_gds,$(PYTHON_EXE) flow/scripts/stream_gds.py $(FLOW)/8_final.def $(FLOW)/8_final.gds)

# Release 1.2 sources: the tracked files with both patches applied
release12-sources: FORCE
	$(call copy_sources,$(RELEASE12),eco/release11.patch eco/release12.patch)
	@python3 scripts/design_copy.py describe $(RELEASE12_SRC) $(RELEASE12)/design.json > /dev/null
	@echo "flow: release 1.2 sources in $(RELEASE12_SRC)"

# Release 1.2 synthesis by the flow's own script, in the copy
release12-synth: release12-sources
	@$(MAKE) --no-print-directory -C $(RELEASE12_SRC) synth

$(RELEASE12_SYNTH): release12-synth

# Speed grade at 900 MHz: release 1.2's sources with the settings and constraints of grade900/, in a copy of
# their own with its own build folder. Its design description is release 1.2's with the keys of
# grade900/design_changes.json and the copy's vectors. Its RTL changes are grade900/rtl.patch, which may touch
# rtl/ alone.
grade900-sources: release12-sources
	@if grep '^+++ ' grade900/rtl.patch | grep -v '^+++ b/rtl/[^/]*$$'; then \
	  echo "flow: grade900/rtl.patch changes files outside rtl/"; exit 1; \
	fi
	$(call copy_sources,$(GRADE900),eco/release11.patch eco/release12.patch grade900/rtl.patch,grade900/design_changes.json)
	@python3 scripts/design_copy.py describe $(GRADE900_SRC) $(GRADE900)/design.json --changes grade900/design_changes.json \
	  --base $(RELEASE12)/design.json
	@echo "flow: speed grade sources in $(GRADE900_SRC)"

# Each stage runs in the copy. The bump feed points that its floorplan writes must equal the committed ones.
$(addprefix grade900-,$(GRADE900_STAGES)): grade900-%: grade900-sources
	@$(MAKE) --no-print-directory -C $(GRADE900_SRC) $*
	@if [ -f $(GRADE900_FLOW)/ir/margao_vp_900.bumps.toml ] && \
	  ! cmp -s $(GRADE900_FLOW)/ir/margao_vp_900.bumps.toml signoff/margao_vp_900.bumps.toml; then \
	  echo "flow: $(GRADE900_FLOW)/ir/margao_vp_900.bumps.toml differs from signoff/margao_vp_900.bumps.toml"; exit 1; \
	fi

grade900: grade900-place

# Derivative with a 24-entry validation queue: release 1.2's sources with the settings and constraints of q24/, in
# a copy of its own with its own build folder. Its design description is release 1.2's with the keys of
# q24/design_changes.json and the copy's vectors, which the generators make at the copy's depth. The copy's top
# takes its default VQ_DEPTH from q24/settings.tcl. RTL changes, if any, are q24/rtl.patch, which may touch rtl/
# alone.

q24-sources: release12-sources
	@if [ -f q24/rtl.patch ] && grep '^+++ ' q24/rtl.patch | grep -v '^+++ b/rtl/[^/]*$$'; then \
	  echo "flow: q24/rtl.patch changes files outside rtl/"; exit 1; \
	fi
	$(call copy_sources,$(Q24),$(Q24_PATCHES),q24/design_changes.json,depth)
	@python3 scripts/design_copy.py describe $(Q24_SRC) $(Q24)/design.json --changes q24/design_changes.json \
	  --base $(RELEASE12)/design.json
	@echo "flow: derivative sources in $(Q24_SRC)"

# Each stage runs in the copy. The bump feed points that its floorplan writes must equal the committed ones.
$(addprefix q24-,$(Q24_STAGES)): q24-%: q24-sources
	@$(MAKE) --no-print-directory -C $(Q24_SRC) $*
	@if [ -f $(Q24_FLOW)/ir/margao_vp_q24.bumps.toml ] && \
	  ! cmp -s $(Q24_FLOW)/ir/margao_vp_q24.bumps.toml signoff/margao_vp_q24.bumps.toml; then \
	  echo "flow: $(Q24_FLOW)/ir/margao_vp_q24.bumps.toml differs from signoff/margao_vp_q24.bumps.toml"; exit 1; \
	fi

q24: q24-finish

# Metal-only patch of release 1.1's final database, which must equal run 10's
# The start's parasitics are extracted first, in a session of their own, since extraction rewrites wires in memory.
$(STAMPS)/metal_patch: $(RELEASE11_ODB) $(RELEASE12_SYNTH) FORCE
	@$(STAMP) $@ $(RELEASE11_ODB) $(RELEASE12_SYNTH) flow/metal_patch.py flow/metal_route.py flow/metal_extract.tcl \
	  flow/scripts/eco_netlist.py $(COMMON) $(SDC_FILES)

$(METAL_PATCH_ODB): $(STAMPS)/metal_patch
	$(call compare_digest,$(RELEASE11_DIGEST),$(RELEASE11_ODB),release 1.1's (run 10))
	$(call run_stage,9_0_extract,IN_ODB=$(RELEASE11_ODB) SPEF=$(FLOW)/9_0_start.spef $(OPENROAD) flow/metal_extract.tcl)
	$(call run_stage,9_1_patch,SDC=$(SDC) openroad -python -no_splash -exit flow/metal_patch.py \
	  --start $(RELEASE11_ODB) --spef $(FLOW)/9_0_start.spef --synth $(RELEASE12_SYNTH) \
	  --liberty "$(FLOW)/lib/*_SS_*.lib" --out $@ --report $(REPORTS)/9_1_patch.txt \
	  --spares $(REPORTS)/9_1_patch_spares.tsv --nets $(REPORTS)/9_1_patch_nets.json)

# Timing of the patch before routing, with the new branches estimated
$(STAMPS)/metal_timing: $(METAL_PATCH_ODB) FORCE
	@$(STAMP) $@ $(METAL_PATCH_ODB) $(RELEASE11_ODB) flow/metal_timing.tcl flow/scripts/spef_without.py $(COMMON) \
	  $(SDC_FILES)

# The same figures of release 1.1, on its extraction alone, stand beside them.
$(METAL_TIMING): $(STAMPS)/metal_timing
	python3 flow/scripts/spef_without.py $(FLOW)/9_0_start.spef $(REPORTS)/9_1_patch_nets.json $(FLOW)/9_2_kept.spef
	$(call run_stage,9_2_reference,IN_ODB=$(RELEASE11_ODB) SPEF=$(FLOW)/9_0_start.spef SDC=$(SDC) \
	  OUT=$(REPORTS)/9_2_reference.txt $(OPENROAD) flow/metal_timing.tcl)
	$(call run_stage,9_2_timing,IN_ODB=$(METAL_PATCH_ODB) SPEF=$(FLOW)/9_2_kept.spef SDC=$(SDC) \
	  NETS=$(REPORTS)/9_1_patch_nets.json OUT=$(REPORTS)/9_2_patched.txt $(OPENROAD) flow/metal_timing.tcl)
	@join $(REPORTS)/9_2_reference.txt $(REPORTS)/9_2_patched.txt | \
	  awk 'BEGIN {print "figure release_1.1 patched"} {print} $$3 < 0 {bad = 1} END {exit bad}' > $@.new || \
	  { cat $@.new; echo "flow: the patch misses timing before routing"; exit 1; }
	@mv $@.new $@ && cat $@

# Routing of the new branches, with every other wire held
$(STAMPS)/metal_route: $(METAL_PATCH_ODB) $(METAL_TIMING) FORCE
	@$(STAMP) $@ $(METAL_PATCH_ODB) $(REPORTS)/9_1_patch_nets.json flow/metal_route.py $(COMMON)

$(METAL_ROUTE_ODB): $(STAMPS)/metal_route
	$(call run_stage,9_3_route,openroad -python -no_splash -exit flow/metal_route.py --in $(METAL_PATCH_ODB) \
	  --nets $(REPORTS)/9_1_patch_nets.json --out $@ --report $(REPORTS)/9_3_route.txt)

# Final views of release 1.2
$(STAMPS)/metal_finish: $(METAL_ROUTE_ODB) FORCE
	@$(STAMP) $@ $(METAL_ROUTE_ODB) flow/metal_finish.tcl flow/scripts/stream_gds.py $(COMMON) $(SDC_FILES)

$(RELEASE12_ODB) $(RELEASE12_VIEWS) &: $(STAMPS)/metal_finish
	$(call run_stage,10_final,IN_ODB=$(METAL_ROUTE_ODB) SDC=$(SDC) ODB=$(RELEASE12_ODB) $(OPENROAD) flow/metal_finish.tcl)
	$(call run_stage,10_gds,$(PYTHON_EXE) flow/scripts/stream_gds.py $(FLOW)/10_final.def $(FLOW)/10_final.gds)

# Project checks and sign-off
include checks.mk
