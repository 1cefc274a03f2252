# -----------------------------------------------------------------------------
# Makefile
# Mirpur-LDEC build and check entry points
# -----------------------------------------------------------------------------

SHELL         := /bin/bash
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "Physical design (LEVEL=ldec_engine|ldec_top, VARIANT=candidate):"
	@echo "  make synth floorplan pdn gplace place groute   one stage and those before it"
	@echo "  make cts                                       clock tree and timing repair on the placed design"
	@echo "  make cut-count                                 routing demand across the lane area"
	@echo "  make check-floorplan                           placed design against the plan"
	@echo "  make test-check-floorplan                      the check must reject a bad case"
	@echo "  make eco recover finish gds                    ECO, power recovery, fill and GDS on the routed design"
	@echo "  make abstract                                  engine views for the top"
	@echo "  make flow-ci                                   engine through global placement"
	@echo "Model and checks:"
	@echo "  make model vectors                             regenerate the code package and test vectors"
	@echo "  make model-test                                reference model tests"
	@echo "  make bench-engine bench-top                    sign-off bench and mutants of each level"
	@echo "  make early-engine early-top                    sign-off constraint checks before routing"
	@echo "  make ci                                        all of the above, as continuous integration runs it"

# =============================================================================
# Physical design flow
# =============================================================================

LEVEL       ?= ldec_engine
REVISION    ?= base
VARIANT     ?=
ENGINES     ?=

# The final revision is built from the patched copy of eco/final.mk with the base's settings, in folders
# of its own, and its top reads the final engine's views.
REV_SUFFIX  := $(if $(filter final,$(REVISION)),_final)
DESIGN_JSON ?= designs/$(LEVEL)$(REV_SUFFIX).json
ENGINE_DIR  := build/ldec_engine$(REV_SUFFIX)

RUN_NAME    := $(LEVEL)$(REV_SUFFIX)$(if $(VARIANT),.$(VARIANT))
SYNTH_DIR   := build/$(LEVEL)$(REV_SUFFIX)
RUN_DIR     := build/$(RUN_NAME)
BASE_CONFIG := flow/$(LEVEL).cfg.tcl
CONFIG      := flow/$(LEVEL)$(if $(VARIANT),.$(VARIANT)).cfg.tcl
STAMPS      := $(RUN_DIR)/stamps
SCRIPTS     := flow/scripts

STAMP        = python3 $(SCRIPTS)/stamp.py

include eco/final.mk
OPENROAD     = openroad -no_init -no_splash -threads 8 -exit
PICTURE      = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 8 -gui -exit
FLOW_ENV     = LEVEL=$(LEVEL) REVISION=$(REVISION) CONFIG=$(CONFIG) SYNTH_DIR=$(SYNTH_DIR) RUN_DIR=$(RUN_DIR) \
               DESIGN_JSON=$(DESIGN_JSON) ENGINES=$(ENGINES) TMPDIR=/tmp TERM=xterm

SESSION     := flow/kit.tcl $(SCRIPTS)/session.tcl constraints/$(LEVEL).func.sdc

# The settings that a stage reads: its sections of the level's file, and a candidate's whole file.
settings     = --section $(BASE_CONFIG) "Views of other levels|$(1)" $(if $(VARIANT),$(CONFIG)) --text "$(ENGINES)$(REV_SUFFIX)"

# Runs one tool, keeps its log and its wall-clock time, and shows the log's end if it fails.
define run_logged
	@mkdir -p $(RUN_DIR)/logs $(RUN_DIR)/reports
	@start=$$(date +%s); \
	if ! $(FLOW_ENV) $(2) > $(RUN_DIR)/logs/$(1).log 2>&1; then \
	    tail -25 $(RUN_DIR)/logs/$(1).log; echo "$(1) failed, see $(RUN_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(RUN_DIR)/reports/$(1).time
endef

.PHONY: synth floorplan pdn gplace place cts groute route eco recover finish gds cut-count check-floorplan test-check-floorplan abstract flow-ci
synth:     $(SYNTH_DIR)/1_synth.v
floorplan: $(RUN_DIR)/2_floorplan.odb
pdn:       $(RUN_DIR)/3_pdn.odb
gplace:    $(RUN_DIR)/4_gplace.odb
place:     $(RUN_DIR)/5_place.odb
cts:       $(RUN_DIR)/5_1_cts.odb
groute:    $(RUN_DIR)/6_groute.odb
route:     $(RUN_DIR)/7_route.odb
eco:       $(RUN_DIR)/7_1_eco.odb
recover:   $(RUN_DIR)/7_2_recover.odb
finish:    $(RUN_DIR)/final.odb
gds:       $(RUN_DIR)/final.gds

# Stamps
# Each stage depends on a stamp of its inputs' content, which is rewritten only when the content changes.
.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/stamps/synth: $(if $(REV_SUFFIX),$(FINAL_DIR)/stamps/final-src) FORCE
	@$(STAMP) $@ --json $(DESIGN_JSON) --section $(BASE_CONFIG) Synthesis --text "$(ENGINES)" flow/kit.tcl $(SCRIPTS)/synth.tcl

# A level that holds hardened engines follows the content of their views.
LEVEL_VIEWS := $(if $(filter ldec_top,$(LEVEL)),$(wildcard $(ENGINE_DIR)/abstract/*))

$(STAMPS)/floorplan: $(SYNTH_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(call settings,Floorplan|Scan) $(SESSION) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl $(LEVEL_VIEWS)

$(STAMPS)/pdn: $(RUN_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(call settings,Power grid) $(SESSION) $(SCRIPTS)/pdn.tcl

$(STAMPS)/gplace: $(RUN_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(call settings,Placement|Scan) $(SESSION) $(SCRIPTS)/place.tcl $(SCRIPTS)/spares.tcl $(SCRIPTS)/scan_stitch.tcl \
	    $(SCRIPTS)/picture.tcl

$(STAMPS)/place: $(RUN_DIR)/4_gplace.odb FORCE
	@$(STAMP) $@ $< $(call settings,Placement) $(SESSION) $(SCRIPTS)/detail.tcl $(SCRIPTS)/picture.tcl

$(STAMPS)/cts: $(RUN_DIR)/5_place.odb FORCE
	@$(STAMP) $@ $< $(call settings,Clock tree) $(SESSION) $(SCRIPTS)/cts.tcl

$(STAMPS)/groute: $(RUN_DIR)/5_1_cts.odb FORCE
	@$(STAMP) $@ $< $(call settings,Routing|Fill) $(SESSION) $(SCRIPTS)/groute.tcl $(SCRIPTS)/delay_cells.tcl \
	    $(SCRIPTS)/picture.tcl

$(STAMPS)/route: $(RUN_DIR)/6_groute.odb FORCE
	@$(STAMP) $@ $< $(call settings,Routing|Detailed routing) $(SESSION) $(SCRIPTS)/route.tcl

$(STAMPS)/eco: $(RUN_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< $(call settings,Routing|Detailed routing|ECO) $(SESSION) $(SCRIPTS)/eco.tcl \
	    $(SCRIPTS)/delay_cells.tcl $(SCRIPTS)/long_wires.tcl $(if $(filter ldec_top,$(LEVEL)),constraints/ldec_engine.func.sdc)

$(STAMPS)/recover: $(RUN_DIR)/7_1_eco.odb FORCE
	@$(STAMP) $@ $< $(call settings,Routing|Power recovery) $(SESSION) $(SCRIPTS)/recover.tcl

$(STAMPS)/finish: $(RUN_DIR)/7_2_recover.odb FORCE
	@$(STAMP) $@ $< $(call settings,Routing|Fill) $(SESSION) $(SCRIPTS)/finish.tcl

$(STAMPS)/gds: $(RUN_DIR)/final.odb FORCE
	@$(STAMP) $@ $(RUN_DIR)/final.def $(SCRIPTS)/stream.py $(LEVEL_GDS)

# Stages
$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)/logs
	@start=$$(date +%s); \
	if ! $(FLOW_ENV) RUN_DIR=$(SYNTH_DIR) CONFIG=$(BASE_CONFIG) yosys -q -l $(SYNTH_DIR)/logs/synth.log -c $(SCRIPTS)/synth.tcl > /dev/null 2>&1; then \
	    tail -25 $(SYNTH_DIR)/logs/synth.log; echo "synth failed, see $(SYNTH_DIR)/logs/synth.log"; exit 1; \
	fi; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(SYNTH_DIR)/reports/synth.time

$(RUN_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_logged,floorplan,$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

$(RUN_DIR)/3_pdn.odb: $(STAMPS)/pdn
	$(call run_logged,pdn,$(OPENROAD) $(SCRIPTS)/pdn.tcl)

# The top's grid also gives sign-off its bump feed points (signoff/ldec_top.bumps.toml, committed), in a
# stage of its own, which the GDS waits for.
$(STAMPS)/bumps: $(RUN_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(call settings,Power grid) $(SCRIPTS)/bumps.tcl

$(RUN_DIR)/bumps.done: $(STAMPS)/bumps
	$(call run_logged,bumps,$(OPENROAD) $(SCRIPTS)/bumps.tcl)
	@touch $@

$(RUN_DIR)/4_gplace.odb: $(STAMPS)/gplace
	$(call run_logged,gplace,$(OPENROAD) $(SCRIPTS)/place.tcl)
	$(call run_logged,gplace_picture,STAGE=4_gplace $(PICTURE) $(SCRIPTS)/picture.tcl)

$(RUN_DIR)/5_place.odb: $(STAMPS)/place
	$(call run_logged,place,$(OPENROAD) $(SCRIPTS)/detail.tcl)
	$(call run_logged,place_picture,STAGE=5_place $(PICTURE) $(SCRIPTS)/picture.tcl)

$(RUN_DIR)/6_groute.odb: $(STAMPS)/groute
	$(call run_logged,groute,$(PICTURE) $(SCRIPTS)/groute.tcl)
	@sed -n '/Final congestion report/,/Total wirelength/p' $(RUN_DIR)/logs/groute.log | tail -20 > $(RUN_DIR)/reports/groute_overflow.txt
	@cat $(RUN_DIR)/reports/groute_overflow.txt

$(RUN_DIR)/5_1_cts.odb: $(STAMPS)/cts
	$(call run_logged,cts,$(OPENROAD) $(SCRIPTS)/cts.tcl)

$(RUN_DIR)/7_route.odb: $(STAMPS)/route
	$(call run_logged,route,$(OPENROAD) $(SCRIPTS)/route.tcl)
	@cat $(RUN_DIR)/reports/route.summary

# The ECO runs in two passes. Each pass decides on extracted parasitics, those of the routed database
# for the first and those of the pass before for the next, and its close step extracts its own result
# before its figures are printed. The second passes the first's result on unchanged where the level's
# eco_passes is 1.
$(RUN_DIR)/7_1_eco.odb: $(STAMPS)/eco
	@rm -f $@ $(RUN_DIR)/7_1_eco_1.odb $(RUN_DIR)/7_1_eco_2.odb $(RUN_DIR)/reports/eco.summary $(RUN_DIR)/reports/eco_2.summary
	$(call run_logged,eco_extract,ECO_PASS=1 ECO_STEP=extract $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call run_logged,eco,ECO_PASS=1 ECO_STEP=swap $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call run_logged,eco_close,ECO_PASS=1 ECO_STEP=close $(OPENROAD) $(SCRIPTS)/eco.tcl)
	@cat $(RUN_DIR)/reports/eco.summary
	$(call run_logged,eco_2,ECO_PASS=2 ECO_STEP=swap $(OPENROAD) $(SCRIPTS)/eco.tcl)
	$(call run_logged,eco_close_2,ECO_PASS=2 ECO_STEP=close $(OPENROAD) $(SCRIPTS)/eco.tcl)
	@if [ -f $(RUN_DIR)/reports/eco_2.summary ]; then cat $(RUN_DIR)/reports/eco_2.summary; fi
	@cp $(RUN_DIR)/7_1_eco_2.odb $@

# Power recovery moves cells to slower threshold flavours where timing allows, on the ECO's wires; a
# level that does not set it passes the ECO's database on.
$(RUN_DIR)/7_2_recover.odb: $(STAMPS)/recover
	$(call run_logged,recover,$(OPENROAD) $(SCRIPTS)/recover.tcl)
	@cat $(RUN_DIR)/reports/recover.summary

$(RUN_DIR)/final.odb: $(STAMPS)/finish
	$(call run_logged,finish,$(OPENROAD) $(SCRIPTS)/finish.tcl)
	$(call run_logged,finish_picture,STAGE=final $(PICTURE) $(SCRIPTS)/picture.tcl)

# The SRAM macros have no layout in the kit, so they stay empty cells in the GDS.
KIT_DIR    := $(FLOW_HOME)/platforms/asap7
KIT_LEFS   := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS    := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEVEL_LEFS := $(if $(filter ldec_top,$(LEVEL)),$(ENGINE_DIR)/abstract/ldec_engine.lef)
LEVEL_GDS  := $(if $(filter ldec_top,$(LEVEL)),$(ENGINE_DIR)/final.gds)
$(RUN_DIR)/final.gds: $(STAMPS)/gds $(if $(filter ldec_top,$(LEVEL)),$(RUN_DIR)/bumps.done)
	$(call run_logged,gds,$(PYTHON_EXE) $(SCRIPTS)/stream.py --tech $(KIT_DIR)/KLayout/asap7.lyt \
	    --def $(RUN_DIR)/final.def --top $(LEVEL) --lef $(KIT_LEFS) $(LEVEL_LEFS) \
	    --gds $(KIT_GDS) $(LEVEL_GDS) --allow-empty 'fake.*' --out $@)

# Checks
cut-count: $(RUN_DIR)/3_pdn.odb
	$(call run_logged,cut_count,$(OPENROAD) $(SCRIPTS)/cut_count.tcl)
	@cat $(RUN_DIR)/reports/cut_count.txt

CHECK_STAGE ?= 5_place
check-floorplan: $(RUN_DIR)/$(CHECK_STAGE).odb
	$(call run_logged,check_floorplan,STAGE=$(CHECK_STAGE) $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl)

# The case breaks a copy of the placed engine. The check must fail on it, and name each fault.
# Keep-outs are judged from detailed placement on.
BAD_CASE       := tests/cases/check_floorplan/broken_engine.tcl
KEEP_OUT_FAULT := $(if $(filter 4_gplace,$(CHECK_STAGE)),,"inside the keep-out")
test-check-floorplan: $(RUN_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(RUN_DIR)/logs
	@if $(FLOW_ENV) STAGE=$(CHECK_STAGE) BREAK=$(BAD_CASE) $(OPENROAD) $(SCRIPTS)/check_floorplan.tcl \
	        > $(RUN_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	    echo "check_floorplan passed the broken case"; exit 1; \
	fi
	@for fault in "orientation of u_app0.u_ram" "port ld_valid" "routing layer" "1 scan flops lie on no chain" \
	        $(KEEP_OUT_FAULT); do \
	    grep -q "$$fault" $(RUN_DIR)/logs/check_floorplan_bad.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected the broken case"

# Views
# Written from the routed engine, one session for each corner.
ABSTRACT_STAGE ?= final
abstract: $(RUN_DIR)/$(ABSTRACT_STAGE).odb
	$(call run_logged,abstract_ss,STAGE=$(ABSTRACT_STAGE) CORNER=ss $(OPENROAD) $(SCRIPTS)/abstract.tcl)
	$(call run_logged,abstract_tt,STAGE=$(ABSTRACT_STAGE) CORNER=tt $(OPENROAD) $(SCRIPTS)/abstract.tcl)
	$(call run_logged,abstract_ff,STAGE=$(ABSTRACT_STAGE) CORNER=ff $(OPENROAD) $(SCRIPTS)/abstract.tcl)

# The top's checks read committed copies of the engine's LEF and Liberty, which sign-off holds equal to
# the ones built. This refreshes them after the engine has changed.
.PHONY: engine-views
engine-views:
	@mkdir -p views
	cp build/ldec_engine/abstract/ldec_engine.lef build/ldec_engine/abstract/ldec_engine_{ss,tt,ff}.lib views/

# Pictures for the documents, from the placed engine and top
FIGURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 4 -gui -exit $(SCRIPTS)/figure.tcl
.PHONY: figures
figures:
	ODB=build/ldec_engine/final.odb OUTPUT=build/engine_final.png WIDTH=640 $(FIGURE) > /dev/null 2>&1
	convert build/engine_final.png -colors 32 PNG8:runs/pictures/engine_final.png
	ODB=build/ldec_top/final.odb OUTPUT=build/top_final.png WIDTH=1200 OVERSAMPLE=4 $(FIGURE) > /dev/null 2>&1
	convert build/top_final.png -resize 1200x -colors 64 PNG8:runs/pictures/top_final.png
	ODB=build/ldec_top_final/final.odb OUTPUT=build/top_final_revision.png WIDTH=1200 OVERSAMPLE=4 $(FIGURE) > /dev/null 2>&1
	convert build/top_final_revision.png -resize 1200x -colors 64 PNG8:runs/pictures/top_final_revision.png

# Static drop maps from the sign-off runs' IR voltages, against each level's share of the limit
DROP_MAP = python3 flow/scripts/drop_map.py
.PHONY: drop-maps
drop-maps:
	$(DROP_MAP) $(SIGNOFF_OUT)/ldec_engine/ir/VDD.voltage.csv --supply 0.7 --rail 0.7 --limit-pct 0.5 --out runs/pictures/engine_drop_vdd.png
	$(DROP_MAP) $(SIGNOFF_OUT)/ldec_engine/ir/VSS.voltage.csv --supply 0 --rail 0.7 --limit-pct 0.5 --out runs/pictures/engine_drop_vss.png
	$(DROP_MAP) $(SIGNOFF_OUT)/ldec_top/ir/VDD.voltage.csv --supply 0.7 --rail 0.7 --limit-pct 2.5 --bin 2 --scale 2 --out runs/pictures/top_drop_vdd.png
	$(DROP_MAP) $(SIGNOFF_OUT)/ldec_top/ir/VSS.voltage.csv --supply 0 --rail 0.7 --limit-pct 2.5 --bin 2 --scale 2 --out runs/pictures/top_drop_vss.png

# Continuous integration
flow-ci:
	$(MAKE) LEVEL=ldec_engine gplace
	$(MAKE) LEVEL=ldec_engine CHECK_STAGE=4_gplace check-floorplan test-check-floorplan

# =============================================================================
# Model, benches and sign-off checks
# =============================================================================

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := build/signoff

.PHONY: model vectors model-test bench-engine bench-top early-engine early-top ci
model:
	python3 model/gen_code.py

vectors:
	python3 model/gen_vectors.py

model-test:
	python3 -m unittest discover -s model

# Each run gets its own folder, since a run empties the one it writes.
bench-engine:
	signoff run signoff/ldec_engine.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_engine_bench -j $(SIGNOFF_JOBS)

bench-top:
	signoff run signoff/ldec_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_bench -j $(SIGNOFF_JOBS)

early-engine: flow-ci
	signoff run signoff/ldec_engine.toml --early build/ldec_engine/4_gplace.odb --out $(SIGNOFF_OUT)/ci_engine_early -j $(SIGNOFF_JOBS)

early-top:
	$(MAKE) LEVEL=ldec_top synth
	signoff run signoff/ldec_top.toml --early build/ldec_top/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early -j $(SIGNOFF_JOBS)

# The test command of the README. The benches of both revisions and the engine flow run side by side.
ci: model-test model-test-final
	$(MAKE) -j 5 --output-sync=target bench-engine bench-top early-engine bench-engine-final bench-top-final
	$(MAKE) early-top
	$(MAKE) fourstate test-fourstate

# =============================================================================
# The project's own checks
# =============================================================================

# Each check has a bad case that it must reject.
.PHONY: fourstate test-fourstate fourstate-final
fourstate:
	checks/fourstate/run.sh

test-fourstate:
	checks/fourstate/run.sh --bad

fourstate-final: final-src
	checks/fourstate/run.sh --final

# The scan shift check flushes every chain of the routed netlists, the top's with the engine's netlist
# in each engine. Its tracer also shows that scan_in and the lockup latches drive only scan inputs.
.PHONY: scan-shift test-scan-shift scan-shift-final
scan-shift:
	@status=0; \
	python3 checks/scan_shift/scan_shift.py --level ldec_engine --netlist build/ldec_engine/final.v || status=1; \
	python3 checks/scan_shift/scan_shift.py --level ldec_top --netlist build/ldec_top/final.v \
	    --engine build/ldec_engine/final.v || status=1; \
	exit $$status

test-scan-shift:
	tests/cases/scan_shift/run_bad_cases.sh build/ldec_engine/final.v

scan-shift-final:
	@status=0; \
	python3 checks/scan_shift/scan_shift.py --level ldec_engine --netlist build/ldec_engine_final/final.v \
	    --name ldec_engine_final || status=1; \
	python3 checks/scan_shift/scan_shift.py --level ldec_top --netlist build/ldec_top_final/final.v \
	    --engine build/ldec_engine_final/final.v --name ldec_top_final || status=1; \
	exit $$status

# Flat timing of the top with every engine's netlist and parasitics, from the levels' sign-off runs
FLAT_INPUTS := --top-netlist $(SIGNOFF_OUT)/ldec_top/layout/final.v \
               --engine-netlist $(SIGNOFF_OUT)/ldec_engine/layout/final.v \
               --top-spef '$(SIGNOFF_OUT)/ldec_top/parasitics/{corner}.spef' \
               --engine-spef '$(SIGNOFF_OUT)/ldec_engine/parasitics/{corner}.spef'
.PHONY: flat-timing test-flat-timing flat-timing-final
flat-timing:
	python3 checks/flat_timing.py $(FLAT_INPUTS)

# The final top's sign-off run keeps no netlist in its layout folder, so the flow's own is read, which
# the flow writes from the database that the run reads.
flat-timing-final:
	python3 checks/flat_timing.py --top-netlist build/ldec_top_final/final.v \
	    --engine-netlist $(SIGNOFF_OUT)/ldec_engine_final/layout/final.v \
	    --top-spef '$(SIGNOFF_OUT)/ldec_top_final/parasitics/{corner}.spef' \
	    --engine-spef '$(SIGNOFF_OUT)/ldec_engine_final/parasitics/{corner}.spef' --out build/flat_timing/final

test-flat-timing:
	! python3 checks/flat_timing.py $(FLAT_INPUTS) --modes func --corners SS \
	    --break tests/cases/flat_timing/missing_engine_spef.tcl --out build/flat_timing/bad_spef
	grep -q "unannotated parasitics" build/flat_timing/bad_spef/report.txt
	! python3 checks/flat_timing.py $(FLAT_INPUTS) --modes func --corners SS \
	    --sdc func=tests/cases/flat_timing/ldec_top.no_hclk.sdc --out build/flat_timing/bad_sdc
	grep -q "check_setup is not clean" build/flat_timing/bad_sdc/report.txt

# Targets that sign-off does not measure: utilization, SLVT share, port register skew, pin sides, layers
TARGETS = timeout 1800 openroad -no_init -no_splash -threads 4 -exit checks/targets.tcl
.PHONY: targets test-targets targets-final
# Each level runs even when the one before it fails.
targets:
	@status=0; \
	LEVEL=ldec_engine ODB=build/ldec_engine/final.odb $(TARGETS) || status=1; \
	LEVEL=ldec_top ODB=build/ldec_top/final.odb $(TARGETS) || status=1; \
	exit $$status

targets-final:
	@status=0; \
	LEVEL=ldec_engine REVISION=final ODB=build/ldec_engine_final/final.odb OUT=build/targets/ldec_engine_final \
	    $(TARGETS) || status=1; \
	LEVEL=ldec_top REVISION=final ODB=build/ldec_top_final/final.odb OUT=build/targets/ldec_top_final \
	    $(TARGETS) || status=1; \
	exit $$status

test-targets:
	! LEVEL=ldec_engine ODB=build/ldec_engine/final.odb OUT=build/targets/bad_case \
	    BREAK=tests/cases/targets/broken_engine.tcl $(TARGETS)
	grep -q "ld_valid (south" build/targets/bad_case/report.txt
	grep -q "ld_valid on M7" build/targets/bad_case/report.txt
	grep -q "^spare spread .* FAIL$$" build/targets/bad_case/report.txt

# The top's DRC run flags M4.W.3 on the M4 landings of the engine grid's M4-M5 vias over the SRAMs,
# which are 0.096 um tall. The engine's own run draws each SRAM as its LEF pins, whose M4 supply rails
# lie under the landings and merge with them, while the top reads the engine's GDS, where the SRAM cells
# are empty. This holds every marker of that rule to the SRAM outlines.
DRC_PINS = python3 checks/drc_macro_pins.py --top-def build/ldec_top/final.def --engine-def build/ldec_engine/final.def
.PHONY: drc-macro-pins test-drc-macro-pins drc-macro-pins-final
drc-macro-pins:
	$(DRC_PINS) --violations $(SIGNOFF_OUT)/ldec_top/drc/violations.txt

test-drc-macro-pins:
	! $(DRC_PINS) --violations tests/cases/drc_macro_pins/outside.txt

drc-macro-pins-final:
	python3 checks/drc_macro_pins.py --top-def build/ldec_top_final/final.def \
	    --engine-def build/ldec_engine_final/final.def --violations $(SIGNOFF_OUT)/ldec_top_final/drc/violations.txt

# Each engine output's extracted net at the top against the load budget of the engine's SDC, since
# sign-off judges each level alone
ENGINE_LOADS = timeout 900 openroad -no_init -no_splash -threads 4 -exit checks/engine_loads.tcl
.PHONY: engine-loads test-engine-loads engine-loads-final
engine-loads:
	ODB=build/ldec_top/final.odb SPEF=$(SIGNOFF_OUT)/ldec_top/parasitics/SS.spef \
	    BUDGET_SDC=constraints/ldec_engine.func.sdc ENGINE_LIB=views/ldec_engine_ss.lib \
	    OUT=build/engine_loads/ldec_top $(ENGINE_LOADS)

engine-loads-final:
	ODB=build/ldec_top_final/final.odb SPEF=$(SIGNOFF_OUT)/ldec_top_final/parasitics/SS.spef \
	    BUDGET_SDC=constraints/ldec_engine.func.sdc ENGINE_LIB=build/ldec_engine_final/abstract/ldec_engine_ss.lib \
	    OUT=build/engine_loads/ldec_top_final $(ENGINE_LOADS)

test-engine-loads:
	! ODB=build/ldec_top/final.odb SPEF=$(SIGNOFF_OUT)/ldec_top/parasitics/SS.spef \
	    BUDGET_SDC=tests/cases/engine_loads/tight.sdc ENGINE_LIB=views/ldec_engine_ss.lib \
	    OUT=build/engine_loads/bad_case $(ENGINE_LOADS)
	grep -q "over its budget" build/engine_loads/bad_case/report.txt

# Each marker of M4.W.3 at the top is traced to the M4 shape under it, which must be the landing of a
# via cell inside an SRAM outline.
SRAM_LEFS = --lef $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeregfile_128x64.lef
DRC_TRACE = $(PYTHON_EXE) checks/drc_trace.py --top ldec_top $(SRAM_LEFS)
.PHONY: drc-trace test-drc-trace drc-trace-final
drc-trace:
	@mkdir -p build/drc_trace
	$(DRC_TRACE) --gds build/ldec_top/final.gds --violations $(SIGNOFF_OUT)/ldec_top/drc/violations.txt \
	    --out build/drc_trace/ldec_top.tsv

test-drc-trace:
	@mkdir -p build/drc_trace
	! $(DRC_TRACE) --gds build/ldec_top/final.gds --violations tests/cases/drc_trace/off_landing.txt \
	    > build/drc_trace/bad_case.txt
	grep -q "untraced (141.0480, 26.5100).*on no M4 shape" build/drc_trace/bad_case.txt
	grep -q "untraced (299.5530, 155.4240).*outside every SRAM" build/drc_trace/bad_case.txt

drc-trace-final:
	@mkdir -p build/drc_trace
	$(DRC_TRACE) --gds build/ldec_top_final/final.gds --violations $(SIGNOFF_OUT)/ldec_top_final/drc/violations.txt \
	    --out build/drc_trace/ldec_top_final.tsv

# The drc check draws a sample of 10 um windows. Every configuration's default run and its seed runs
# (signoff run signoff/CONFIG.toml --only drc --seed N --out $(SIGNOFF_OUT)/CONFIG_drc_seedN) give the
# windows drawn at least once, and those never drawn.
DRC_COVERAGE = $(PYTHON_EXE) checks/drc_coverage.py $(SRAM_LEFS)
drc_coverage = $(DRC_COVERAGE) --top $(2) --gds build/$(1)/final.gds --out build/drc_coverage/$(1).tsv \
               --runs $(SIGNOFF_OUT)/$(1) $(wildcard $(SIGNOFF_OUT)/$(1)_drc_seed*)
.PHONY: drc-coverage test-drc-coverage drc-coverage-final
drc-coverage:
	@mkdir -p build/drc_coverage
	@status=0; \
	$(call drc_coverage,ldec_engine,ldec_engine) || status=1; \
	$(call drc_coverage,ldec_top,ldec_top) || status=1; \
	exit $$status

drc-coverage-final:
	@mkdir -p build/drc_coverage
	@status=0; \
	$(call drc_coverage,ldec_engine_final,ldec_engine) || status=1; \
	$(call drc_coverage,ldec_top_final,ldec_top) || status=1; \
	exit $$status

# The bad run is the engine's default run with a marker of M4.W.3 on a signal wire; a missing run fails too.
BAD_RUN = build/drc_coverage/bad_run
test-drc-coverage:
	@rm -rf $(BAD_RUN) && mkdir -p $(BAD_RUN)/drc
	@ln -s $(abspath $(SIGNOFF_OUT)/ldec_engine/report.json) $(BAD_RUN)/report.json
	@ln -s $(abspath $(wildcard $(SIGNOFF_OUT)/ldec_engine/drc/window*.gds)) $(BAD_RUN)/drc/
	@cp tests/cases/drc_coverage/outside.txt $(BAD_RUN)/drc/violations.txt
	! $(DRC_COVERAGE) --top ldec_engine --gds build/ldec_engine/final.gds --runs $(BAD_RUN) \
	    > build/drc_coverage/bad_case.txt
	grep -q "M4.W.3 outside every SRAM at (50.4330, 95.0400)" build/drc_coverage/bad_case.txt
	! $(DRC_COVERAGE) --top ldec_engine --gds build/ldec_engine/final.gds --runs $(BAD_RUN) build/drc_coverage/no_run

# Sign-off's power leaves out the SRAMs' bus inputs (record 019): the workload power with them added,
# against each level's power goal.
SRAM_INPUT_POWER = python3 checks/sram_input_power.py --engine-limits signoff/ldec_engine.limits.toml
.PHONY: power-inputs power-inputs-final test-power-inputs
power-inputs:
	$(SRAM_INPUT_POWER) --engine $(SIGNOFF_OUT)/ldec_engine --top $(SIGNOFF_OUT)/ldec_top \
	    --top-limits signoff/ldec_top.limits.toml --out build/power_inputs/base

power-inputs-final:
	$(SRAM_INPUT_POWER) --engine $(SIGNOFF_OUT)/ldec_engine_final --top $(SIGNOFF_OUT)/ldec_top_final \
	    --top-limits signoff/ldec_top.limits.toml --out build/power_inputs/final

test-power-inputs:
	! python3 checks/sram_input_power.py --engine $(SIGNOFF_OUT)/ldec_engine \
	    --engine-limits tests/cases/sram_input_power/tight.limits.toml --out build/power_inputs/bad_case
	grep -q "goal 50.0 mW FAIL$$" build/power_inputs/bad_case/report.txt

OWN_CHECKS := fourstate test-fourstate scan-shift test-scan-shift flat-timing test-flat-timing targets test-targets \
              drc-macro-pins test-drc-macro-pins drc-trace test-drc-trace drc-coverage test-drc-coverage \
              engine-loads test-engine-loads fourstate-final scan-shift-final flat-timing-final targets-final \
              drc-macro-pins-final drc-trace-final drc-coverage-final engine-loads-final \
              power-inputs test-power-inputs power-inputs-final

# =============================================================================
# Full build, sign-off and hand-off
# =============================================================================

# Every level from a clean checkout to GDS, then the sign-off command on each and the project's own
# checks. The two revisions build side by side, and each configuration's sign-off starts as soon as its
# layout (and, for a top, its engine's sign-off, which the top's levels check reads) is done. Each step
# runs even when one before it fails, and the target fails if any did.
.PHONY: layout signoff views layout-engine layout-top layout-engine-final layout-top-final \
        signoff-ldec_engine signoff-ldec_top signoff-ldec_engine_final signoff-ldec_top_final signoff-all
layout-engine:
	$(MAKE) LEVEL=ldec_engine gds
	$(MAKE) LEVEL=ldec_engine abstract
layout-top: layout-engine
	$(MAKE) LEVEL=ldec_top gds
layout-engine-final:
	$(MAKE) REVISION=final LEVEL=ldec_engine gds
	$(MAKE) REVISION=final LEVEL=ldec_engine abstract
layout-top-final: layout-engine-final
	$(MAKE) REVISION=final LEVEL=ldec_top gds
layout:
	$(MAKE) -j 2 --output-sync=line layout-top layout-top-final

# A configuration's verdict (PASS, OPEN or FAIL, from the command's last line; none if it printed no
# verdict) goes to build/signoff_status, so that the others still run after a miss. Only PASS counts as
# signed off. The final revision's runs read the base layouts that their frozen tables start from.
SIGNOFF_FULL_JOBS ?= 6
SIGNOFF_STATUS    := build/signoff_status
define signoff_config
	@mkdir -p $(SIGNOFF_STATUS)
	@rm -f $(SIGNOFF_STATUS)/$(1)
	signoff run signoff/$(1).toml -j $(SIGNOFF_FULL_JOBS) > $(SIGNOFF_STATUS)/$(1).log 2>&1; \
	verdict=$$(sed -n 's/^SIGNOFF \(PASS\|OPEN\|FAIL\) $(1)\b.*/\1/p' $(SIGNOFF_STATUS)/$(1).log | tail -1); \
	echo "$${verdict:-none}" > $(SIGNOFF_STATUS)/$(1); tail -5 $(SIGNOFF_STATUS)/$(1).log
endef
signoff-ldec_engine: layout-engine
	$(call signoff_config,ldec_engine)
signoff-ldec_top: layout-top signoff-ldec_engine
	$(call signoff_config,ldec_top)
signoff-ldec_engine_final: layout-engine-final layout-engine
	$(call signoff_config,ldec_engine_final)
signoff-ldec_top_final: layout-top-final layout-top signoff-ldec_engine_final
	$(call signoff_config,ldec_top_final)

# Further draws of the DRC windows, each run in a folder of its own, for drc-coverage. An engine's drc
# run takes 15 to 20 minutes and a top's about an hour (seed runs at 2 and 4 jobs), so the engines take
# two further seeds and the tops one, beside the tops' own sign-off runs.
DRC_SEEDS_ENGINE ?= 1 2
DRC_SEEDS_TOP    ?= 1
DRC_SEED_JOBS    ?= 3
define drc_seeds
	@mkdir -p $(SIGNOFF_STATUS)
	@for seed in $(2); do \
	    signoff run signoff/$(1).toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	        --out $(SIGNOFF_OUT)/$(1)_drc_seed$$seed > $(SIGNOFF_STATUS)/$(1)_drc_seed$$seed.log 2>&1; \
	    tail -1 $(SIGNOFF_STATUS)/$(1)_drc_seed$$seed.log; \
	done
endef
.PHONY: drc-seeds-ldec_engine drc-seeds-ldec_top drc-seeds-ldec_engine_final drc-seeds-ldec_top_final
drc-seeds-ldec_engine: layout-engine
	$(call drc_seeds,ldec_engine,$(DRC_SEEDS_ENGINE))
drc-seeds-ldec_top: layout-top
	$(call drc_seeds,ldec_top,$(DRC_SEEDS_TOP))
drc-seeds-ldec_engine_final: layout-engine-final
	$(call drc_seeds,ldec_engine_final,$(DRC_SEEDS_ENGINE))
drc-seeds-ldec_top_final: layout-top-final
	$(call drc_seeds,ldec_top_final,$(DRC_SEEDS_TOP))

signoff-all: signoff-ldec_engine signoff-ldec_top signoff-ldec_engine_final signoff-ldec_top_final \
             drc-seeds-ldec_engine drc-seeds-ldec_top drc-seeds-ldec_engine_final drc-seeds-ldec_top_final

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@failed=""; \
	$(MAKE) -k -j 8 --output-sync=line signoff-all || failed=" layout"; \
	for config in ldec_engine ldec_top ldec_engine_final ldec_top_final; do \
	    verdict=$$(cat $(SIGNOFF_STATUS)/$$config 2>/dev/null || echo none); \
	    [ "$$verdict" = PASS ] || failed="$$failed $$config($$verdict)"; \
	done; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Hand-off views of each level: GDS, LEF and Liberty of the engine, netlists, parasitics and constraints
HANDOFF := build/handoff
views: layout
	@rm -rf $(HANDOFF)
	@for suffix in "" _final; do \
	    engine=$(HANDOFF)/ldec_engine$$suffix; top=$(HANDOFF)/ldec_top$$suffix; \
	    mkdir -p $$engine $$top; \
	    cp build/ldec_engine$$suffix/final.gds build/ldec_engine$$suffix/final.v build/ldec_engine$$suffix/final.spef $$engine/; \
	    cp build/ldec_engine$$suffix/abstract/ldec_engine.lef build/ldec_engine$$suffix/abstract/ldec_engine_*.lib $$engine/; \
	    cp constraints/ldec_engine.*.sdc $$engine/; \
	    cp build/ldec_top$$suffix/final.gds build/ldec_top$$suffix/final.v build/ldec_top$$suffix/final.spef $$top/; \
	    cp constraints/ldec_top.*.sdc $$top/; \
	    python3 flow/scripts/pin_order.py build/ldec_engine$$suffix/abstract/ldec_engine.lef > $$engine/pin_order.txt; \
	done
	@echo "hand-off views in $(HANDOFF)"
