# Sign-off runs and project checks

SIGNOFF_CONFIG ?= signoff/margao_vp.toml
FLOORPLAN_ODB ?= build/flow/2_floorplan.odb
PLACED_ODB ?= build/flow/3_3_place_gp.odb
SCAN_STATE ?=
OPENROAD_PYTHON = openroad -python -no_splash -exit
MACRO_LIBS = build/views/fakeregfile_128x64.lib build/views/fakeregfile_64x64.lib

.PHONY: views signoff-quick early check-floorplan check-utilization checks grade900-checks grade900-baseline grade900-routed \
  grade900-closure grade900-drop-check grade900-hazards grade900-handoff check-depth check-march \
  check-march-variants check-march-netlist ci handoff signoff margins drc-windows picture q24-depth-check q24-checks \
  q24-power q24-drop-check q24-closure q24-handoff

# Run-time macro Liberty
views: $(MACRO_LIBS)

$(MACRO_LIBS) &: scripts/strip_macro_liberty.py
	python3 scripts/strip_macro_liberty.py --out build/views

# Sign-off on the sources, of release 1.0 and of the ECOs' patched copies
ECO_CONFIG ?= signoff/margao_vp_eco.toml
METAL_CONFIG ?= signoff/margao_vp_metal.toml
GRADE900_CONFIG ?= signoff/margao_vp_900.toml
Q24_CONFIG ?= signoff/margao_vp_q24.toml
signoff-quick: $(MACRO_LIBS) release11-sources release12-sources grade900-sources q24-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick_eco
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick_metal
	signoff run $(GRADE900_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick_900
	signoff run $(Q24_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/quick_q24

# Constraints and taps on the placed database
early: $(PLACED_ODB) $(MACRO_LIBS)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Floorplan and scan targets
check-floorplan: $(FLOORPLAN_ODB) $(PLACED_ODB)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_ODB) --placed $(PLACED_ODB) $(SCAN_STATE)

check-utilization: $(FLOORPLAN_ODB) $(PLACED_ODB)
	$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py --floorplan $(FLOORPLAN_ODB) --design $(PLACED_ODB)

checks: check-floorplan check-utilization

# The speed grade's constraints, taps, floorplan and utilization on its placed database
# Its utilization is its own netlist on the fixed outline, held to the 800 MHz band.
GRADE900_PLACED ?= $(GRADE900_FLOW)/3_5_place.odb
grade900-checks: grade900-place $(MACRO_LIBS)
	signoff run $(GRADE900_CONFIG) --early $(GRADE900_PLACED) --out build/signoff/early_900
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(GRADE900_FLOW)/2_floorplan.odb \
	  --placed $(GRADE900_PLACED) --settings grade900/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py --floorplan $(GRADE900_FLOW)/2_floorplan.odb \
	  --design $(GRADE900_PLACED) --settings grade900/settings.tcl

# Baseline figures of the speed grade: the drop at floorplan, worst setup by path class after placement and after
# the clock tree beside release 1.0's at 800 MHz, and a global route of both clock-tree databases with their
# congestion maps. SIGNED names a func_SS.tsv of scripts/path_margins.py to add sign-off's 800 MHz column.
BASELINE ?= build/baseline900
GRADE900_DIE := $(shell sed -n 's/^set die_size {\(.*\)}$$/\1/p' grade900/settings.tcl)
SIGNED ?=
SIGNED_TITLE ?= 800 MHz signed off (1.2)
SIGNED_COLUMN = $(if $(SIGNED),--signed $(SIGNED) --signed-title "$(SIGNED_TITLE)")
grade900-baseline: grade900-cts $(PLACE_ODB) $(CTS_ODB)
	@mkdir -p $(BASELINE)
	python3 scripts/floorplan_drop.py --flow $(GRADE900_FLOW) --bumps signoff/margao_vp_900.bumps.toml \
	  --width $(word 1,$(GRADE900_DIE)) --height $(word 2,$(GRADE900_DIE)) --picture $(BASELINE)/floorplan_drop.png --summary $(BASELINE)/floorplan_drop.txt
	python3 scripts/placed_margins.py --design "900 MHz placed" $(GRADE900_FLOW)/3_5_place.odb grade900/constraints \
	  grade900/settings.tcl --design "800 MHz placed (1.0)" $(PLACE_ODB) constraints flow/settings.tcl $(SIGNED_COLUMN) \
	  --work $(BASELINE)/margins --rst $(BASELINE)/placed_margins.rst --title "after placement"
	python3 scripts/placed_margins.py --tree --design "900 MHz clock tree" $(GRADE900_FLOW)/4_cts.odb \
	  grade900/constraints grade900/settings.tcl --design "800 MHz clock tree (1.0)" $(CTS_ODB) constraints \
	  flow/settings.tcl $(SIGNED_COLUMN) --work $(BASELINE)/margins_cts --rst $(BASELINE)/cts_margins.rst \
	  --title "after the clock tree"
	SETTINGS=grade900/settings.tcl ODB=$(GRADE900_FLOW)/4_cts.odb SDC=grade900/constraints/func.sdc \
	  OUT=$(BASELINE)/grt900 openroad -exit -no_init -no_splash scripts/global_route_trial.tcl > $(BASELINE)/grt900.log
	python3 scripts/congestion_map.py $(BASELINE)/grt900 --picture $(BASELINE)/grt900/congestion.png
	ODB=$(CTS_ODB) SDC=constraints/func.sdc OUT=$(BASELINE)/grt800 openroad -exit -no_init -no_splash \
	  scripts/global_route_trial.tcl > $(BASELINE)/grt800.log
	python3 scripts/congestion_map.py $(BASELINE)/grt800 --picture $(BASELINE)/grt800/congestion.png
	ODB=$(GRADE900_FLOW)/3_5_place.odb OUT=$(BASELINE)/margao_vp_900_placed.jpg openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl

# Sign-off's timing, electrical, power and drop checks on the speed grade's routed database, and its margins by
# path class. The drop is read on a copy with the supplies of the routing repair's cells connected.
GRADE900_ROUTED ?= $(GRADE900_FLOW)/5_1_route.odb
# A baseline's checks may fail, but each must have run: signoff's exit 1 is a FAIL verdict, and every check named
# must have passed or failed.
define ran_checks
	@python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	bad = [name for name in sys.argv[2:] if checks.get(name, {}).get("status") not in ("pass", "fail")]; \
	sys.exit("signoff: %s did not run" % ", ".join(bad) if bad else 0)' $(1)/report.json $(2)
endef

grade900-routed: grade900-route $(MACRO_LIBS)
	@mkdir -p $(BASELINE)
	signoff run $(GRADE900_CONFIG) --only slack,clocks,electrical,power -D odb=$(GRADE900_ROUTED) \
	  --out build/signoff/routed_900; test $$? -le 1
	$(call ran_checks,build/signoff/routed_900,slack clocks electrical power)
	SETTINGS=grade900/settings.tcl ODB=$(GRADE900_ROUTED) OUT=$(BASELINE)/5_1_route_connected.odb \
	  openroad -exit -no_init -no_splash scripts/connect_supplies.tcl > $(BASELINE)/connect_supplies.log
	signoff run $(GRADE900_CONFIG) --only ir -D odb=$(BASELINE)/5_1_route_connected.odb \
	  --out build/signoff/routed_900_ir; test $$? -le 1
	$(call ran_checks,build/signoff/routed_900_ir,ir)
	python3 scripts/path_margins.py --signoff-out build/signoff/routed_900 --work $(BASELINE)/margins_routed \
	  --rst $(BASELINE)/routed_margins.rst --title "run 13, the speed grade routed as it stands" --max-delay 1111

# Records of the speed grade's closure: margins by path class from its last full sign-off run, a global route of
# its clock-tree database with the congestion map, and the layout picture
CLOSURE ?= build/closure900
grade900-closure: $(MACRO_LIBS)
	@mkdir -p $(CLOSURE)
	python3 scripts/path_margins.py --signoff-out build/signoff/margao_vp_900 --work $(CLOSURE)/margins \
	  --rst $(CLOSURE)/margins.rst --title "run 17, the speed grade at sign-off" --max-delay 1111
	SETTINGS=grade900/settings.tcl ODB=$(GRADE900_FLOW)/4_cts.odb SDC=grade900/constraints/func.sdc \
	  OUT=$(CLOSURE)/grt openroad -exit -no_init -no_splash scripts/global_route_trial.tcl > $(CLOSURE)/grt.log
	python3 scripts/congestion_map.py $(CLOSURE)/grt --picture $(CLOSURE)/grt/congestion.png
	ODB=$(GRADE900_FLOW)/6_final.odb OUT=$(CLOSURE)/margao_vp_900_routed.jpg openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl

# The floorplan's drop analysis on the speed grade's final placement and the instance powers of its last full
# sign-off run, at sign-off's 0.7 V, against that run's own ir figures. It runs in a scratch copy of the speed
# grade's sources, since the floorplan stage writes its build folder.
DROP_CHECK ?= build/dropcheck
grade900-drop-check: $(MACRO_LIBS)
	@rm -rf $(DROP_CHECK) && mkdir -p $(DROP_CHECK)/build/flow/reports
	cp -r $(GRADE900_SRC)/flow $(GRADE900_SRC)/grade900 $(DROP_CHECK)/
	ln -s $(abspath $(GRADE900_FLOW)/lib) $(DROP_CHECK)/build/flow/lib
	printf 'source grade900/settings.tcl\nset drop_reference_odb %s\nset drop_reference_power %s\nset drop_voltage 0.7\n' \
	  $(abspath $(GRADE900_FLOW)/6_final.odb) $(abspath build/signoff/margao_vp_900/power/instances.tsv) \
	  > $(DROP_CHECK)/settings.tcl
	cd $(DROP_CHECK) && SETTINGS=settings.tcl NETLIST=$(abspath $(GRADE900_FLOW)/1_synth.v) \
	  SDC=grade900/constraints/flow.sdc ODB=build/flow/2_floorplan.odb openroad -exit -no_init flow/floorplan.tcl \
	  > floorplan.log 2>&1 || { tail -n 20 floorplan.log; exit 1; }
	python3 scripts/drop_compare.py $(DROP_CHECK)/build/flow/reports/2_floorplan_ir.txt \
	  build/signoff/margao_vp_900/report.json

# Hazards of the speed grade's commit read-ahead, counted on the bench's runs at both queue depths
grade900-hazards: grade900-sources
	python3 tests/hazards/run_hazards.py --root $(GRADE900_SRC) --work build/hazards/check

# Formal comparison of the speed grade's validation queue with release 1.2's, proved by induction at both queue
# depths (outside make ci for its run time, about 40 minutes)
grade900-formal: grade900-sources
	python3 tests/formal/run_vq_miter.py --mode prove --engine "smtbmc yices" --cycles 1 --vq-depth 32 --seconds 2400
	python3 tests/formal/run_vq_miter.py --mode prove --engine "smtbmc yices" --cycles 1 --vq-depth 24 --seconds 1800

# Bench at the smallest queue depth that the specification accepts, on every release
check-depth: release11-sources release12-sources grade900-sources
	python3 tests/depth/run_depth.py --work build/depth
	cd $(RELEASE11_SRC) && python3 tests/depth/run_depth.py --work build/depth
	cd $(RELEASE12_SRC) && python3 tests/depth/run_depth.py --work build/depth
	cd $(GRADE900_SRC) && python3 tests/depth/run_depth.py --work build/depth

# March C- against the macro models' faults, and the wrong marches on the RTL
check-march: release11-sources release12-sources
	python3 tests/bist/march_faults.py
	cd $(RELEASE11_SRC) && python3 tests/bist/march_faults.py
	cd $(RELEASE12_SRC) && python3 tests/bist/march_faults.py

check-march-variants:
	python3 tests/bist/march_variants.py --work build/bist/variants

# A reversed march synthesized and simulated against an unchanged netlist
check-march-netlist:
	python3 tests/bist/march_netlist.py --work build/bist/netlist

# The derivative's depth check: its netlist against its RTL and settings, then release 1.2's 32-deep netlist against
# the same, which must fail
q24-depth-check: q24-synth release12-synth
	@$(MAKE) --no-print-directory -C $(Q24_SRC) depth-check
	@if $(MAKE) --no-print-directory -C $(Q24_SRC) depth-check DEPTH_NETLIST=$(abspath $(RELEASE12_SYNTH)); then \
	  echo "check_depth: FAIL, the check passed release 1.2's 32-deep netlist against the derivative"; exit 1; \
	fi
	@echo "check_depth: stopped release 1.2's 32-deep netlist against the derivative, as it must"

# The derivative's constraints, taps, floorplan and utilization on its placed database
# Its utilization is its own netlist on its fixed outline, held to the 800 MHz band.
Q24_PLACED ?= $(Q24_FLOW)/3_5_place.odb
q24-checks: q24-place $(MACRO_LIBS)
	signoff run $(Q24_CONFIG) --early $(Q24_PLACED) --out build/signoff/early_q24
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(Q24_FLOW)/2_floorplan.odb \
	  --placed $(Q24_PLACED) --settings q24/settings.tcl
	$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py --floorplan $(Q24_FLOW)/2_floorplan.odb \
	  --design $(Q24_PLACED) --settings q24/settings.tcl

# Instance powers of a database of the derivative before routing, Q24_POWER_ODB, for the calibrated drop analysis
# Sign-off's power check needs a routed database and stops at extraction on this one, after it has simulated the
# workload on the database's netlist. That activity is taken, and scripts/placed_power.tcl times the database at
# the typical corner on wires estimated from the placement.
Q24_POWER_ODB ?= $(Q24_FLOW)/4_cts.odb
Q24_POWER_OUT ?= build/signoff/power_q24
Q24_POWER ?= build/power_q24
q24-power: $(MACRO_LIBS)
	signoff run $(Q24_CONFIG) --only power -D odb=$(Q24_POWER_ODB) --out $(Q24_POWER_OUT); test $$? -le 1
	@test -s $(Q24_POWER_OUT)/activity/activity.tcl || \
	  { echo "q24-power: the sign-off run left no simulated activity"; exit 1; }
	@mkdir -p $(Q24_POWER)
	SETTINGS=q24/settings.tcl SDC=q24/constraints/flow.sdc ODB=$(Q24_POWER_ODB) MACRO_LIBS="$(MACRO_LIBS)" \
	  ACTIVITY=$(Q24_POWER_OUT)/activity/activity.tcl OUT=$(Q24_POWER)/instances.tsv \
	  openroad -exit -no_init -no_splash scripts/placed_power.tcl > $(Q24_POWER)/placed_power.log 2>&1 || \
	  { tail -n 20 $(Q24_POWER)/placed_power.log; exit 1; }
	@grep "^placed_power: " $(Q24_POWER)/placed_power.log

# The floorplan's drop analysis of the derivative on a placement, Q24_DROP_ODB, with the instance powers of
# Q24_DROP_POWER (of make q24-power, or of a sign-off run on the same placement), at sign-off's 0.7 V, against the
# aim of 2.3% a rail, with the worst node.
# It runs in a scratch copy of the derivative's sources, since the floorplan stage writes its build folder. With
# Q24_DROP_SIGNOFF set to a full sign-off run of the same placement, its ir figures stand beside.
Q24_DROP ?= build/dropcheck_q24
Q24_DROP_ODB ?= $(Q24_POWER_ODB)
Q24_DROP_POWER ?= $(Q24_POWER)/instances.tsv
Q24_DROP_SIGNOFF ?=
q24-drop-check: $(MACRO_LIBS)
	@rm -rf $(Q24_DROP) && mkdir -p $(Q24_DROP)/build/flow/reports
	cp -r $(Q24_SRC)/flow $(Q24_SRC)/q24 $(Q24_DROP)/
	ln -s $(abspath $(Q24_FLOW)/lib) $(Q24_DROP)/build/flow/lib
	printf 'source q24/settings.tcl\nset drop_reference_odb %s\nset drop_reference_power %s\nset drop_voltage 0.7\n' \
	  $(abspath $(Q24_DROP_ODB)) $(abspath $(Q24_DROP_POWER)) > $(Q24_DROP)/settings.tcl
	cd $(Q24_DROP) && SETTINGS=settings.tcl NETLIST=$(abspath $(Q24_FLOW)/1_synth.v) \
	  SDC=q24/constraints/flow.sdc ODB=build/flow/2_floorplan.odb openroad -exit -no_init flow/floorplan.tcl \
	  > floorplan.log 2>&1 || { tail -n 20 floorplan.log; exit 1; }
	python3 scripts/drop_worst.py $(Q24_DROP)/build/flow/reports/2_floorplan_ir.txt $(Q24_DROP)/build/flow/ir \
	  --aim 2.3
	$(if $(Q24_DROP_SIGNOFF),python3 scripts/drop_compare.py $(Q24_DROP)/build/flow/reports/2_floorplan_ir.txt \
	  $(Q24_DROP_SIGNOFF)/report.json)

# Records of the derivative: margins by path class from its last full sign-off run beside release 1.2's, a global
# route of its clock-tree database with the congestion map, and the layout picture
Q24_CLOSURE ?= build/closure_q24
Q24_BESIDE ?= build/signoff/margao_vp_metal
Q24_RUN ?= the derivative at sign-off
q24-closure: $(MACRO_LIBS)
	@mkdir -p $(Q24_CLOSURE)
	python3 scripts/path_margins.py --signoff-out build/signoff/margao_vp_q24 --work $(Q24_CLOSURE)/margins \
	  --rst $(Q24_CLOSURE)/margins.rst --title "$(Q24_RUN)" --beside $(Q24_BESIDE) --beside-title "release 1.2" \
	  --beside-work $(Q24_CLOSURE)/margins_release12
	SETTINGS=q24/settings.tcl ODB=$(Q24_FLOW)/4_cts.odb SDC=q24/constraints/func.sdc \
	  OUT=$(Q24_CLOSURE)/grt openroad -exit -no_init -no_splash scripts/global_route_trial.tcl > $(Q24_CLOSURE)/grt.log
	python3 scripts/congestion_map.py $(Q24_CLOSURE)/grt --picture $(Q24_CLOSURE)/grt/congestion.png
	ODB=$(Q24_FLOW)/6_final.odb OUT=$(Q24_CLOSURE)/margao_vp_q24_routed.jpg openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl

# Continuous integration
ci: signoff-quick early checks check-depth check-march grade900-hazards q24-depth-check

# Hand-off views
HANDOFF ?= build/handoff
HANDOFF_ODB ?= $(RELEASE12_ODB)
HANDOFF_GDS ?= $(FLOW)/10_final.gds
HANDOFF_LOGS ?= build/views_out/logs
HANDOFF_PLACE_LOG ?= $(LOGS)/3_place.log
ECO_REPORT ?= $(REPORTS)/7_1_patch.txt
HANDOFF_BUMPS ?= signoff/margao_vp.bumps.toml
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_LIMITS ?= signoff/margao_vp.limits.toml
SIGNOFF_OUT ?= build/signoff/margao_vp_metal

# Spares that the metal-only ECO uses, empty for an earlier release
HANDOFF_USED ?= $(REPORTS)/9_1_patch_spares.tsv
USED = $(if $(HANDOFF_USED),--used $(HANDOFF_USED))
INSERTED = $(if $(ECO_REPORT),--inserted $(ECO_REPORT))
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF)/$(mode)_$(corner).sdc))
HANDOFF_LAYOUT := $(HANDOFF)/margao_vp.v $(HANDOFF)/margao_vp.lef $(HANDOFF)/margao_vp.spef
HANDOFF_LIBERTY := $(HANDOFF)/margao_vp_SS.lib $(HANDOFF)/margao_vp_FF.lib
HANDOFF_SCAN := $(HANDOFF)/scan/chains.tsv $(HANDOFF)/scan/order.txt
HANDOFF_CELLS := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,$(HANDOFF)/lib/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_MACROS := $(patsubst build/views/%,$(HANDOFF)/lib/%,$(MACRO_LIBS))
VIEWS_SESSION = ODB=$(HANDOFF_ODB) OUT=$(HANDOFF) CONSTRAINTS=$(HANDOFF_CONSTRAINTS) openroad -exit -no_init flow/views.tcl
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
READBACK = $(HANDOFF_LOGS)/readback

# Run one view session with its log
define run_view
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(1) started"
	@if ! $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
	@echo "handoff: $(1) done"
endef

# Read one view back in the tool that consumes it, and print what it found
define read_back
	@echo "handoff: $(1) started"
	@if ! $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  tail -n 30 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; \
	fi
	@grep "^readback: " $(HANDOFF_LOGS)/$(1).log
endef

# The Liberty that times the netlist at one corner: the kit's cells, the hand-off's SEQ copies, then the macros
corner_liberty = "$$(ls $(FLOW)/lib/asap7sc7p5t_*_$(1)_nldm_*.lib | grep -v _SEQ_) \
  $(filter %_$(1)_nldm_220123.lib,$(HANDOFF_CELLS)) $(HANDOFF_MACROS)"

# Time the netlist with its SPEF and the hand-off SDC of one mode and corner
readback_timing = $(call read_back,readback_$(1)_$(2),LABEL=$(1)_$(2) WORK=$(READBACK) \
  LIBERTY=$(call corner_liberty,$(2)) NETLIST=$(HANDOFF)/margao_vp.v SPEF=$(HANDOFF)/margao_vp.spef \
  SDC=$(HANDOFF)/$(1)_$(2).sdc sta -no_splash -threads 4 -exit scripts/readback_timing.tcl)

handoff: $(HANDOFF)/margao_vp.gds $(HANDOFF_LAYOUT) $(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF)/margao_vp.pins \
  $(HANDOFF_SCAN) $(HANDOFF)/spares.tsv $(HANDOFF)/ir/figures.json $(HANDOFF_CELLS) $(HANDOFF_MACROS) | $(LIBERTY)
	@rm -rf $(READBACK) && mkdir -p $(READBACK)
	$(call readback_timing,func,SS)
	$(call readback_timing,func,FF)
	$(call readback_timing,shift,SS)
	$(call readback_timing,shift,FF)
	$(call read_back,readback_liberty_SS,LABEL=liberty_SS WORK=$(READBACK) LIB=$(HANDOFF)/margao_vp_SS.lib \
	  sta -no_splash -exit scripts/readback_liberty.tcl)
	$(call read_back,readback_liberty_FF,LABEL=liberty_FF WORK=$(READBACK) LIB=$(HANDOFF)/margao_vp_FF.lib \
	  sta -no_splash -exit scripts/readback_liberty.tcl)
	$(call read_back,readback_lef,LABEL=lef WORK=$(READBACK) TECH_LEF=$(TECH_LEF) LEF=$(HANDOFF)/margao_vp.lef \
	  openroad -no_init -no_splash -exit scripts/readback_lef.tcl)
	$(call read_back,readback_gds,$(PYTHON_EXE) scripts/readback_gds.py $(HANDOFF)/margao_vp.gds $(HANDOFF)/margao_vp.lef)
	@for view in lef liberty_SS liberty_FF; do \
	  if ! cmp -s $(READBACK)/netlist_ports.txt $(READBACK)/$${view}_ports.txt; then \
	    diff $(READBACK)/netlist_ports.txt $(READBACK)/$${view}_ports.txt | head -n 10; \
	    echo "handoff: the ports of $$view differ from the netlist's"; exit 1; \
	  fi; \
	done
	@echo "handoff: the netlist, LEF and both Liberty models have the same $$(wc -l < $(READBACK)/netlist_ports.txt) ports"
	@ls -l $(HANDOFF) $(HANDOFF)/lib $(HANDOFF)/scan $(HANDOFF)/ir

$(HANDOFF)/margao_vp.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF)
	cp $< $@

# Netlist, abstract and parasitics in one session
$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) flow/views.tcl
	$(call run_view,layout,VIEW=layout CORNER=SS $(VIEWS_SESSION))
	@for view in $(HANDOFF_LAYOUT); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view was not written"; exit 1; fi; \
	done

# Timing models, one corner a session
$(HANDOFF)/margao_vp_%.lib: $(HANDOFF)/margao_vp.spef $(HANDOFF_ODB) flow/views.tcl $(HANDOFF_CONSTRAINTS)/views.sdc \
  $(HANDOFF_CONSTRAINTS)/func.sdc
	$(call run_view,liberty_$*,VIEW=liberty CORNER=$* SPEF=$< $(VIEWS_SESSION))
	@if [ ! -s $@ ]; then echo "handoff: $@ was not written"; exit 1; fi

# Liberty to time the netlist with
# The kit's clock gates drop their passing arc when scan_en is held at 1, so the SEQ files get copies without that
# condition. The macros' run-time copies go along.
$(HANDOFF_CELLS) &: scripts/handoff_cell_liberty.py scripts/strip_macro_liberty.py | $(LIBERTY)
	$(call run_view,cell_liberty,python3 scripts/handoff_cell_liberty.py \
	  $(patsubst $(HANDOFF)/lib/%,$(FLOW)/lib/%,$(HANDOFF_CELLS)) --out $(HANDOFF)/lib)

$(HANDOFF_MACROS): $(HANDOFF)/lib/%: build/views/%
	@mkdir -p $(HANDOFF)/lib
	cp $< $@

# Constraints with the clock arrival resolved, one mode and corner a session
# The committed SDCs take the arrival from sign-off's own helper, which a core-level timer does not have.
$(HANDOFF_SDC): $(HANDOFF)/%.sdc: $(HANDOFF)/margao_vp.spef $(HANDOFF_ODB) scripts/handoff_sdc.tcl \
  $(HANDOFF_CONSTRAINTS)/func.sdc $(HANDOFF_CONSTRAINTS)/shift.sdc $(HANDOFF_CELLS) $(HANDOFF_MACROS) | $(LIBERTY)
	$(call run_view,sdc_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) ODB=$(HANDOFF_ODB) \
	  CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  SPEF=$< OUT=$@ LIBERTY=$(call corner_liberty,$(word 2,$(subst _, ,$*))) \
	  openroad -exit -no_init scripts/handoff_sdc.tcl)
	@grep "^handoff_sdc: .* counts from" $(HANDOFF_LOGS)/sdc_$*.log

$(HANDOFF)/margao_vp.pins: flow/margao_vp.pins
	@mkdir -p $(HANDOFF)
	cp $< $@

# Scan chain table, held to the scan check's own trace and shift of the hand-off netlist
# The table is written aside and copied only after the check, so that a failed check leaves no table behind.
$(HANDOFF_SCAN) &: $(HANDOFF_ODB) $(HANDOFF)/margao_vp.v $(HANDOFF_PLACE_LOG) $(ECO_REPORT) $(HANDOFF_USED) \
  scripts/scan_chains.py scripts/check_scan.py
	@rm -rf $(HANDOFF_LOGS)/scan && mkdir -p $(HANDOFF_LOGS)/scan
	$(call run_view,scan_table,openroad -python -no_splash -exit scripts/scan_chains.py table $(HANDOFF_ODB) \
	  --table $(HANDOFF_LOGS)/scan/chains.tsv --order $(HANDOFF_LOGS)/scan/order.txt $(USED))
	$(call run_view,scan_check,python3 scripts/check_scan.py $(HANDOFF)/margao_vp.v \
	  --listing $(HANDOFF_LOGS)/scan/order.txt --flow-log $(HANDOFF_PLACE_LOG) $(INSERTED) $(USED) \
	  --work $(HANDOFF_LOGS)/scan/work)
	$(call run_view,scan_compare,python3 scripts/scan_chains.py compare $(HANDOFF_LOGS)/scan/chains.tsv \
	  $(HANDOFF_LOGS)/scan_check.log)
	@tail -n 1 $(HANDOFF_LOGS)/scan_compare.log
	@mkdir -p $(HANDOFF)/scan
	cp $(HANDOFF_LOGS)/scan/chains.tsv $(HANDOFF_LOGS)/scan/order.txt $(HANDOFF)/scan/

# Spare groups, checked complete and tied or used as they are listed
$(HANDOFF)/spares.tsv: $(HANDOFF_ODB) $(HANDOFF_USED) scripts/spare_table.py
	@mkdir -p $(HANDOFF)
	$(call run_view,spare_table,openroad -python -no_splash -exit scripts/spare_table.py $(HANDOFF_ODB) --table $@ \
	  $(USED) $(if $(HANDOFF_USED),--groups $(HANDOFF)/spare_groups.tsv))
	@tail -n 1 $(HANDOFF_LOGS)/spare_table.log

# Static drop from the last full sign-off run
# The run must have read this very database, or its drop belongs to another layout.
$(HANDOFF)/ir/figures.json: FORCE
	@if [ ! -f $(SIGNOFF_OUT)/report.json ] || [ ! -d $(SIGNOFF_OUT)/ir ]; then \
	  echo "handoff: no IR report in $(SIGNOFF_OUT), run make signoff first"; exit 1; \
	fi
	@rm -rf $(HANDOFF)/ir && mkdir -p $(HANDOFF)/ir
	@python3 -c 'import hashlib, json, sys; \
	report = json.load(open(sys.argv[1])); odb = sys.argv[3]; \
	ir = report["checks"].get("ir") or sys.exit("handoff: the sign-off run has no ir check"); \
	ir["status"] in ("pass", "fail", "open") or sys.exit("handoff: the ir check did not run, status " + ir["status"]); \
	digest = hashlib.sha256(open(odb, "rb").read()).hexdigest(); \
	report["inputs"].get(odb) == digest or sys.exit(f"handoff: the sign-off run did not read this {odb}"); \
	json.dump({"verdict": report["verdict"], "database": odb, "sha256": digest, "ir": ir}, open(sys.argv[2], "w"), indent=1); \
	print("handoff: ir", ir["status"], ir["figures"])' $(SIGNOFF_OUT)/report.json $@.new $(HANDOFF_ODB)
	cp -r $(SIGNOFF_OUT)/ir/. $(HANDOFF)/ir/
	$(call run_view,ir_summary,python3 scripts/ir_summary.py --signoff $(SIGNOFF_OUT) --database $(HANDOFF_ODB) \
	  --bumps $(HANDOFF_BUMPS) --summary $(HANDOFF)/ir/summary.rst --picture $(HANDOFF)/ir/drop_map.png \
	  --limits $(HANDOFF_LIMITS))
	@tail -n 4 $(HANDOFF_LOGS)/ir_summary.log
	@mv $@.new $@

# Hand-off of the speed grade, from its final database and its last full sign-off run
grade900-handoff:
	$(MAKE) handoff HANDOFF=build/handoff900 HANDOFF_ODB=$(GRADE900_FLOW)/6_final.odb \
	  HANDOFF_GDS=$(GRADE900_FLOW)/6_final.gds HANDOFF_LOGS=build/handoff900/logs \
	  HANDOFF_PLACE_LOG=$(GRADE900_FLOW)/logs/3_place.log ECO_REPORT= HANDOFF_USED= \
	  HANDOFF_BUMPS=signoff/margao_vp_900.bumps.toml SIGNOFF_OUT=build/signoff/margao_vp_900 \
	  HANDOFF_CONSTRAINTS=grade900/constraints SETTINGS=grade900/settings.tcl \
	  HANDOFF_LIMITS=signoff/margao_vp_900.limits.toml

# Hand-off of the derivative, from its final database and its last full sign-off run
q24-handoff:
	$(MAKE) handoff HANDOFF=build/handoff_q24 HANDOFF_ODB=$(Q24_FLOW)/6_final.odb \
	  HANDOFF_GDS=$(Q24_FLOW)/6_final.gds HANDOFF_LOGS=build/handoff_q24/logs \
	  HANDOFF_PLACE_LOG=$(Q24_FLOW)/logs/3_place.log ECO_REPORT= HANDOFF_USED= \
	  HANDOFF_BUMPS=signoff/margao_vp_q24.bumps.toml SIGNOFF_OUT=build/signoff/margao_vp_q24 \
	  HANDOFF_CONSTRAINTS=q24/constraints SETTINGS=q24/settings.tcl \
	  HANDOFF_LIMITS=signoff/margao_vp_q24.limits.toml

# Full sign-off
# The flow is rebuilt first. Every check then runs even after a failure, and the table at the end gives each
# result. A failing own script with a row of its name in signoff/pending counts as open, as signoff treats its own.
SIGNOFF_LOGS ?= build/checks/signoff
SIGNOFF_ARGS ?=
SIGNOFF_STEPS := signoff check_scan check_xprop check_floorplan check_utilization_slvt signoff_eco check_scan_eco \
  check_xprop_eco check_floorplan_eco check_utilization_slvt_eco signoff_metal check_scan_metal check_xprop_metal \
  check_floorplan_metal check_utilization_slvt_metal signoff_900 check_scan_900 check_xprop_900 check_floorplan_900 \
  check_utilization_slvt_900 signoff_q24 check_scan_q24 check_xprop_q24 check_floorplan_q24 check_utilization_slvt_q24

# Run one sign-off step with its log, and note its result
define signoff_step
	@echo "signoff: $(1) started"
	@set -o pipefail; start=$$(date +%s); \
	if $(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; then result=PASS; else result=FAIL; fi; \
	echo "$(1) $$result $$(( $$(date +%s) - start ))" >> $(SIGNOFF_LOGS)/results.txt; \
	echo "signoff: $(1) $$result"
endef

# Release 1.0, release 1.1 as the ECO on it, release 1.2 as the metal-only ECO on release 1.1, the speed grade and
# the derivative
signoff: $(MACRO_LIBS)
	$(MAKE) finish release11 release12 grade900-finish q24-finish
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(call signoff_step,signoff,signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_step,check_scan,python3 scripts/check_scan.py $(FLOW)/6_final.v --flow-log $(LOGS)/3_place.log \
	  --work $(SIGNOFF_LOGS)/scan)
	$(call signoff_step,check_xprop,python3 scripts/check_xprop.py --netlist $(FLOW)/6_final.v \
	  --work $(SIGNOFF_LOGS)/xprop)
	$(call signoff_step,check_floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py --floorplan $(FLOORPLAN_ODB) \
	  --placed $(FINAL_ODB))
	$(call signoff_step,check_utilization_slvt,$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py \
	  --floorplan $(FLOORPLAN_ODB) --design $(FINAL_ODB))
	$(call signoff_step,signoff_eco,signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_step,check_scan_eco,python3 scripts/check_scan.py $(FLOW)/8_final.v \
	  --flow-log $(LOGS)/3_place.log --inserted $(ECO_REPORT) --work $(SIGNOFF_LOGS)/scan_eco)
	$(call signoff_step,check_xprop_eco,python3 scripts/check_xprop.py --netlist $(FLOW)/8_final.v \
	  --work $(SIGNOFF_LOGS)/xprop_eco)
	$(call signoff_step,check_floorplan_eco,$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_ODB) --placed $(RELEASE11_ODB))
	$(call signoff_step,check_utilization_slvt_eco,$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py \
	  --floorplan $(FLOORPLAN_ODB) --design $(RELEASE11_ODB))
	$(call signoff_step,signoff_metal,signoff run $(METAL_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_step,check_scan_metal,python3 scripts/check_scan.py $(FLOW)/10_final.v \
	  --flow-log $(LOGS)/3_place.log --inserted $(ECO_REPORT) --used $(REPORTS)/9_1_patch_spares.tsv \
	  --work $(SIGNOFF_LOGS)/scan_metal)
	$(call signoff_step,check_xprop_metal,python3 scripts/check_xprop.py --netlist $(FLOW)/10_final.v \
	  --work $(SIGNOFF_LOGS)/xprop_metal)
	$(call signoff_step,check_floorplan_metal,$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_ODB) --placed $(RELEASE12_ODB))
	$(call signoff_step,check_utilization_slvt_metal,$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py \
	  --floorplan $(FLOORPLAN_ODB) --design $(RELEASE12_ODB))
	$(call signoff_step,signoff_900,signoff run $(GRADE900_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_step,check_scan_900,python3 scripts/check_scan.py $(GRADE900_FLOW)/6_final.v \
	  --flow-log $(GRADE900_FLOW)/logs/3_place.log --work $(SIGNOFF_LOGS)/scan_900)
	$(call signoff_step,check_xprop_900,python3 scripts/check_xprop.py --netlist $(GRADE900_FLOW)/6_final.v \
	  --work $(SIGNOFF_LOGS)/xprop_900)
	$(call signoff_step,check_floorplan_900,$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  --floorplan $(GRADE900_FLOW)/2_floorplan.odb --placed $(GRADE900_FLOW)/6_final.odb --settings grade900/settings.tcl)
	$(call signoff_step,check_utilization_slvt_900,$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py \
	  --floorplan $(GRADE900_FLOW)/2_floorplan.odb --design $(GRADE900_FLOW)/6_final.odb --settings grade900/settings.tcl)
	$(call signoff_step,signoff_q24,signoff run $(Q24_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_step,check_scan_q24,python3 scripts/check_scan.py $(Q24_FLOW)/6_final.v \
	  --flow-log $(Q24_FLOW)/logs/3_place.log --work $(SIGNOFF_LOGS)/scan_q24)
	$(call signoff_step,check_xprop_q24,python3 scripts/check_xprop.py --netlist $(Q24_FLOW)/6_final.v \
	  --work $(SIGNOFF_LOGS)/xprop_q24)
	$(call signoff_step,check_floorplan_q24,$(OPENROAD_PYTHON) scripts/check_floorplan.py \
	  --floorplan $(Q24_FLOW)/2_floorplan.odb --placed $(Q24_FLOW)/6_final.odb --settings q24/settings.tcl)
	$(call signoff_step,check_utilization_slvt_q24,$(OPENROAD_PYTHON) scripts/check_utilization_slvt.py \
	  --floorplan $(Q24_FLOW)/2_floorplan.odb --design $(Q24_FLOW)/6_final.odb --settings q24/settings.tcl)
	$(signoff_summary)

# Print the results, and fail on any step that failed
# signoff's own verdict stands for its step. A run that gives no verdict line has failed.
define signoff_summary
	@echo; printf "%-24s %-8s %s\n" step result seconds; overall=PASS; \
	for step in $(SIGNOFF_STEPS); do \
	  read -r result seconds <<< "$$(sed -n "s/^$$step //p" $(SIGNOFF_LOGS)/results.txt)"; \
	  if [ $$step = signoff ] || [ $$step = signoff_eco ] || [ $$step = signoff_metal ] || [ $$step = signoff_900 ] || \
	    [ $$step = signoff_q24 ]; then \
	    verdict=$$(sed -n 's/^SIGNOFF \([A-Z]*\).*/\1/p' $(SIGNOFF_LOGS)/$$step.log | tail -n 1); \
	    if [ "$$result" = PASS ]; then result=$${verdict:-FAIL}; elif [ "$$verdict" = ERROR ]; then result=ERROR; fi; \
	  elif [ "$$result" = FAIL ] && grep -qs "^$$step[[:space:]]" signoff/pending; then \
	    result=OPEN; \
	  fi; \
	  printf "%-24s %-8s %s\n" $$step $${result:-MISSING} $${seconds:--}; \
	  case $${result:-MISSING} in \
	    PASS) ;; \
	    OPEN) [ $$overall = FAIL ] || overall=OPEN ;; \
	    *) overall=FAIL ;; \
	  esac; \
	done; \
	echo "signoff: overall $$overall"; [ $$overall != FAIL ]
endef

# Margins by path class, from the timing inputs of the last full sign-off run
MARGINS_RUN ?= the last full sign-off
margins:
	python3 scripts/path_margins.py --signoff-out $(SIGNOFF_OUT) --work build/margins --rst build/margins/margins.rst \
	  --title "$(MARGINS_RUN)"

# Windows that sign-off's drc draws have covered, over the runs named in DRC_RUNS
DRC_RUNS ?= $(SIGNOFF_OUT)
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_RUNS) --gds $(FLOW)/10_final.gds --json build/margins/drc_windows.json \
	  --rerouted $(FLOW)/8_final.def $(FLOW)/10_final.def

# Layout picture for the records
picture:
	ODB=$(RELEASE12_ODB) OUT=build/margins/margao_vp_routed.jpg openroad -exit -no_init -no_splash scripts/layout_picture.tcl
