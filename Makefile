NUM_THREADS ?= 4
export NUM_THREADS
export TMPDIR := /tmp

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
CONFIG := signoff/tdi_lock.toml

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)

# Detailed routing takes half of the flow's time and gets more threads of its own, pinned like NUM_THREADS.
ROUTE_THREADS ?= 14
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)

# The tool's own log keeps the whole output, and only its tail is shown on a failure.
run_openroad = @mkdir -p $(LOGS); echo "openroad $(2)"; \
  $(OPENROAD) -log $(LOGS)/$(1).log $(2) > /dev/null || { tail -n 30 $(LOGS)/$(1).log; exit 1; }

.PHONY: synth floorplan pdn scan place cts groute route eco eco-signoff eco-sram final gds views handoff model-check abstract-check clock-report \
  hashes picture early ci ci-flow bench model test-model xcheck scan-sim gate-latency gate-xcheck cell-mix bus-plan \
  own-checks size-report signoff FORCE
.DELETE_ON_ERROR:

# STAGE INPUTS
# A stage is redone when the hash of its inputs changes, whatever the files' dates say.
RTL := $(sort $(wildcard rtl/*.sv rtl/*.svh design.json))
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
SETTINGS := NUM_THREADS=$(NUM_THREADS)

SYNTH_INPUTS := flow/synth.tcl $(RTL)
FLOORPLAN_INPUTS := flow/setup.tcl flow/floorplan.tcl $(CONSTRAINTS) $(FLOW)/1_synth.v
PDN_INPUTS := flow/setup.tcl flow/pdn.tcl $(CONSTRAINTS) $(FLOW)/2_floorplan.odb
SCAN_INPUTS := flow/setup.tcl flow/scan_swap.tcl $(CONSTRAINTS) $(FLOW)/3_pdn.odb
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/mirror.tcl flow/stations.tcl flow/scan_stitch.tcl $(CONSTRAINTS) $(FLOW)/4_scan.odb
CTS_INPUTS := flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) $(FLOW)/5_place.odb
GROUTE_INPUTS := flow/setup.tcl flow/groute.tcl $(CONSTRAINTS) $(FLOW)/6_cts.odb
ROUTE_INPUTS := flow/setup.tcl flow/route.tcl $(CONSTRAINTS) $(FLOW)/7_groute.odb
ECO_INPUTS := flow/setup.tcl flow/extract.tcl flow/eco.tcl $(CONSTRAINTS) $(FLOW)/8_route.odb
ECO_VT_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/eco_vt.tcl $(CONSTRAINTS) $(FLOW)/9_eco_4.odb
ECO_SIGNOFF_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/eco_signoff.tcl $(CONSTRAINTS) $(FLOW)/9_eco.odb
SIGNOFF_VT_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/eco_vt.tcl $(CONSTRAINTS) $(FLOW)/9_eco_signoff.odb
ECO_SRAM_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/eco_routes.tcl flow/eco_sram.tcl $(CONSTRAINTS) \
  $(FLOW)/9_eco_signoff_vt.odb
ECO_CLEAN_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/eco_routes.tcl flow/eco_clean.tcl $(FLOW)/9_eco_sram.odb
FINAL_INPUTS := flow/setup.tcl flow/rvt_buffers.tcl flow/final.tcl $(CONSTRAINTS) $(FLOW)/9_eco_sram_clean.odb
GDS_INPUTS := flow/gds.sh $(FLOW)/final.odb

# STAMPS
$(STAMPS)/synth.sha: $(SYNTH_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(SYNTH_INPUTS)

$(STAMPS)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(FLOORPLAN_INPUTS) $(SETTINGS)

$(STAMPS)/pdn.sha: $(PDN_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(PDN_INPUTS) $(SETTINGS)

$(STAMPS)/scan.sha: $(SCAN_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(SCAN_INPUTS) $(SETTINGS)

$(STAMPS)/place.sha: $(PLACE_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(PLACE_INPUTS) $(SETTINGS)

$(STAMPS)/cts.sha: $(CTS_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(CTS_INPUTS) $(SETTINGS)

$(STAMPS)/groute.sha: $(GROUTE_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(GROUTE_INPUTS) $(SETTINGS)

$(STAMPS)/route.sha: $(ROUTE_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ROUTE_INPUTS) $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/eco.sha: $(ECO_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ECO_INPUTS) $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/eco_vt.sha: $(ECO_VT_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ECO_VT_INPUTS) $(SETTINGS)

$(STAMPS)/eco_signoff.sha: $(ECO_SIGNOFF_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ECO_SIGNOFF_INPUTS) $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/signoff_vt.sha: $(SIGNOFF_VT_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(SIGNOFF_VT_INPUTS) $(SETTINGS)

$(STAMPS)/eco_sram.sha: $(ECO_SRAM_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ECO_SRAM_INPUTS) $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/eco_clean.sha: $(ECO_CLEAN_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(ECO_CLEAN_INPUTS) $(SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS)

$(STAMPS)/final.sha: $(FINAL_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(FINAL_INPUTS) $(SETTINGS)

$(STAMPS)/gds.sha: $(GDS_INPUTS) FORCE
	@python3 flow/stamp.py $@ $(GDS_INPUTS)

# FLOW STAGES
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
scan: $(FLOW)/4_scan.odb
place: $(FLOW)/5_place.odb
cts: $(FLOW)/6_cts.odb
groute: $(FLOW)/7_groute.odb
route: $(FLOW)/8_route.odb
eco: $(FLOW)/9_eco.odb
eco-signoff: $(FLOW)/9_eco_signoff_vt.odb
eco-sram: $(FLOW)/9_eco_sram_clean.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

$(FLOW)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	yosys -q -c flow/synth.tcl -l $(LOGS)/1_synth.log

$(FLOW)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_openroad,2_floorplan,flow/floorplan.tcl)

$(FLOW)/3_pdn.odb: $(STAMPS)/pdn.sha
	$(call run_openroad,3_pdn,flow/pdn.tcl)

$(FLOW)/4_scan.odb: $(STAMPS)/scan.sha
	$(call run_openroad,4_scan,flow/scan_swap.tcl)

$(FLOW)/5_place.odb: $(STAMPS)/place.sha
	$(call run_openroad,5_place,flow/place.tcl)

$(FLOW)/6_cts.odb: $(STAMPS)/cts.sha
	$(call run_openroad,6_cts,flow/cts.tcl)

$(FLOW)/7_groute.odb: $(STAMPS)/groute.sha
	$(call run_openroad,7_groute,flow/groute.tcl)

$(FLOW)/8_route.odb: $(STAMPS)/route.sha
	@mkdir -p $(LOGS); echo "openroad flow/route.tcl, $(ROUTE_THREADS) threads"; \
	NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(LOGS)/8_route.log flow/route.tcl > /dev/null || { tail -n 30 $(LOGS)/8_route.log; exit 1; }

# The ECO stage repairs the routed database with extracted parasitics and routes the changed nets again.
# Four rounds run, the last of them the closing round of flow/eco.tcl. The script's final round, which moves SRAM
# clock taps, is not run, because a tap moved onto a trunk buffer shifts the clocks of every register below it.
$(FLOW)/9_eco_4.odb: $(STAMPS)/eco.sha
	$(call run_openroad,9_extract,flow/extract.tcl)
	@for round in 1 2 3 4; do \
	  echo "openroad flow/eco.tcl, round $$round, $(ROUTE_THREADS) threads"; \
	  ECO_ROUND=$$round NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	    -log $(LOGS)/9_eco_$$round.log flow/eco.tcl > /dev/null || { tail -n 30 $(LOGS)/9_eco_$$round.log; exit 1; }; \
	done

# The Vt step repairs slew, setup and hold on the routed wires of the last round by Vt swaps alone, which leave
# every wire in place.
$(FLOW)/9_eco.odb: $(STAMPS)/eco_vt.sha
	$(call run_openroad,9_eco_vt,flow/eco_vt.tcl)

# The sign-off ECO repairs what the sign-off command found on the Vt step's database (clock pins of port registers,
# clock slew and scan enable hold) and routes the nets it changes, with the detailed router's threads.
$(FLOW)/9_eco_signoff.odb: $(STAMPS)/eco_signoff.sha
	@mkdir -p $(LOGS); echo "openroad flow/eco_signoff.tcl, $(ROUTE_THREADS) threads"; \
	NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(LOGS)/9_eco_signoff.log flow/eco_signoff.tcl > /dev/null || { tail -n 30 $(LOGS)/9_eco_signoff.log; exit 1; }

# The Vt step runs again on the sign-off ECO's routed wires, for what that routing leaves.
$(FLOW)/9_eco_signoff_vt.odb: $(STAMPS)/signoff_vt.sha
	@mkdir -p $(LOGS); echo "openroad flow/eco_vt.tcl, on the sign-off ECO"; \
	VT_INPUT=9_eco_signoff VT_OUTPUT=9_eco_signoff_vt $(OPENROAD) -log $(LOGS)/9_eco_signoff_vt.log flow/eco_vt.tcl \
	  > /dev/null || { tail -n 30 $(LOGS)/9_eco_signoff_vt.log; exit 1; }

# The SRAM clock ECO gives SRAMs that lead the register mean by too much at FF a later clock, on the second Vt
# step's routed wires.
$(FLOW)/9_eco_sram.odb: $(STAMPS)/eco_sram.sha
	@mkdir -p $(LOGS); echo "openroad flow/eco_sram.tcl, $(ROUTE_THREADS) threads"; \
	NUM_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  -log $(LOGS)/9_eco_sram.log flow/eco_sram.tcl > /dev/null || { tail -n 30 $(LOGS)/9_eco_sram.log; exit 1; }

# The nets of the markers that the SRAM clock ECO's route leaves lose their wires and are routed again together.
$(FLOW)/9_eco_sram_clean.odb: $(STAMPS)/eco_clean.sha
	@mkdir -p $(LOGS); echo "openroad flow/eco_clean.tcl, $(ROUTE_THREADS) threads"; \
	CLEAN_INPUT=9_eco_sram CLEAN_OUTPUT=9_eco_sram_clean CLEAN_MARKERS=eco_sram_drc.rpt NUM_THREADS=$(ROUTE_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(LOGS)/9_eco_sram_clean.log flow/eco_clean.tcl \
	  > /dev/null || { tail -n 30 $(LOGS)/9_eco_sram_clean.log; exit 1; }

# The final stage also writes the netlist, DEF and SPEF beside the database.
$(FLOW)/final.odb $(FLOW)/final.def $(FLOW)/final.v &: $(STAMPS)/final.sha
	$(call run_openroad,10_final,flow/final.tcl)

$(FLOW)/final.gds: $(STAMPS)/gds.sha
	bash flow/gds.sh > $(LOGS)/11_gds.log 2>&1 || { tail -n 30 $(LOGS)/11_gds.log; exit 1; }

# HAND-OFF VIEWS
# The abstract, and an early and a late timing model for each corner in a session of its own, are written from the
# final database and collected with the other views. The abstract, the models and the hand-off SDCs of a release
# run are copied into views/ by make handoff and committed there, and sign-off then holds every later build to them.
VIEWS := $(FLOW)/views
HANDOFF := views
VIEW_CORNERS := SS FF TT
HANDOFF_FILES := tdi_lock.lef $(foreach corner,$(VIEW_CORNERS),tdi_lock_$(corner)_early.lib tdi_lock_$(corner)_late.lib) \
  tdi_lock_func.sdc tdi_lock_shift.sdc

views: $(FLOW)/final.odb $(FLOW)/final.gds
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "openroad flow/abstract.tcl"; \
	FLOW_CORNERS=TT VIEWS_DB=$(FLOW)/final.odb VIEWS_DIR=$(VIEWS) \
	  $(OPENROAD) -log $(LOGS)/abstract.log flow/abstract.tcl > /dev/null || { tail -n 30 $(LOGS)/abstract.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  echo "openroad flow/views.tcl, $$corner"; \
	  FLOW_CORNERS=$$corner VIEWS_DB=$(FLOW)/final.odb VIEWS_SPEF=$(FLOW)/final.spef VIEWS_DIR=$(VIEWS) \
	    $(OPENROAD) -log $(LOGS)/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -n 30 $(LOGS)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/handoff_sdc.py --views $(VIEWS)
	cp $(FLOW)/final.gds $(VIEWS)/tdi_lock.gds
	cp $(FLOW)/final.v $(VIEWS)/tdi_lock.v
	cp $(FLOW)/final.spef $(VIEWS)/tdi_lock.spef

handoff: views
	cp $(addprefix $(VIEWS)/,$(HANDOFF_FILES)) $(HANDOFF)/

# CHECKS
# Clock arrivals one corner at a time, after the tree and on the final database with its extracted parasitics.
# Both corners run, and either failing fails the target.
clock-report: $(FLOW)/final.odb
	@status=0; for corner in SS FF; do \
	  FLOW_CORNERS=$$corner CLOCK_DB=$(FLOW)/final.odb CLOCK_SPEF=$(FLOW)/final.spef \
	    CLOCK_REPORT=$(FLOW)/reports/clock_$$corner.txt \
	    $(OPENROAD) -log $(LOGS)/clock_$$corner.log flow/clock_report.tcl > /dev/null || status=1; \
	  grep -H result $(FLOW)/reports/clock_$$corner.txt || status=1; \
	done; exit $$status

# Stage outputs by content, to compare two builds of one commit stage by stage.
STAGE_FILES := 1_synth.v 2_floorplan.odb 3_pdn.odb 4_scan.odb 5_place.odb 6_cts.odb 7_groute.odb 8_route.odb \
  8_route.spef 9_eco_1.odb 9_eco_2.odb 9_eco_3.odb 9_eco_4.odb 9_eco.odb 9_eco_signoff.odb 9_eco_signoff.spef \
  9_eco_signoff_vt.odb 9_eco_sram.odb 9_eco_sram.spef 9_eco_sram_clean.odb 9_eco_sram_clean.spef final.odb final.def final.v final.spef final.gds

# A SPEF's header carries the time it was written, so that line is left out of its hash.
hashes:
	@cd $(FLOW) && for file in $(STAGE_FILES); do \
	  test -f $$file || { echo "hashes: $$file missing" >&2; exit 1; }; \
	  case $$file in \
	    *.spef) echo "$$(grep -v '^\*DATE' $$file | sha256sum | cut -d' ' -f1)  $$file";; \
	    *) sha256sum $$file;; \
	  esac; \
	done > reports/hashes.txt; status=$$?; cat reports/hashes.txt; exit $$status

# The timing models of this build against the final netlist with its SPEF, one corner a session on each side. Every
# port arc must agree within 5 ps. MODEL_DIR names other models.
MODEL_DIR ?= $(VIEWS)
MODEL_CHECK := $(FLOW)/reports/model_check

model-check:
	@mkdir -p $(MODEL_CHECK) $(LOGS); status=0; \
	for corner in SS FF; do \
	  rm -f $(MODEL_CHECK)/wrapper.v $(MODEL_CHECK)/netlist_$$corner.txt $(MODEL_CHECK)/model_$$corner.txt; \
	  echo "openroad flow/check_model.tcl, netlist at $$corner"; \
	  FLOW_CORNERS=$$corner MODEL_SIDE=netlist MODEL_NETLIST=$(NETLIST) MODEL_SPEF=$(FLOW)/final.spef \
	    MODEL_FIGURES=$(MODEL_CHECK)/netlist_$$corner.txt MODEL_WRAPPER=$(MODEL_CHECK)/wrapper.v \
	    $(OPENROAD) -log $(LOGS)/model_check_netlist_$$corner.log flow/check_model.tcl > /dev/null \
	    || { tail -n 30 $(LOGS)/model_check_netlist_$$corner.log; status=1; }; \
	  echo "sta flow/check_model.tcl, models at $$corner"; \
	  FLOW_CORNERS=$$corner MODEL_SIDE=model MODEL_DIR=$(MODEL_DIR) \
	    MODEL_FIGURES=$(MODEL_CHECK)/model_$$corner.txt MODEL_WRAPPER=$(MODEL_CHECK)/wrapper.v \
	    sta -no_init -no_splash -exit flow/check_model.tcl > $(LOGS)/model_check_model_$$corner.log 2>&1 \
	    || { tail -n 30 $(LOGS)/model_check_model_$$corner.log; status=1; }; \
	  python3 flow/check_model.py --corner $$corner --netlist $(MODEL_CHECK)/netlist_$$corner.txt \
	    --model $(MODEL_CHECK)/model_$$corner.txt > $(MODEL_CHECK)/result_$$corner.txt || status=1; \
	  cat $(MODEL_CHECK)/result_$$corner.txt; \
	done; exit $$status

# The abstract of this build read back with the kit's technology alone, against the database's pins and straps.
ABSTRACT_LEF ?= $(VIEWS)/tdi_lock.lef

abstract-check:
	@mkdir -p $(LOGS); rm -f $(FLOW)/reports/abstract_check.txt; \
	FLOW_CORNERS=TT ABSTRACT_LEF=$(ABSTRACT_LEF) \
	  $(OPENROAD) -log $(LOGS)/abstract_check.log flow/check_abstract.tcl > /dev/null \
	  || { tail -n 30 $(LOGS)/abstract_check.log; exit 1; }; \
	grep -H result $(FLOW)/reports/abstract_check.txt

# The committed picture is generated from the routed database by this target. Labels and rulers need the GUI,
# which runs without a display.
picture: final
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW)/final.odb PICTURE_PNG=runs/layout.png \
	  openroad -gui -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null

early: place
	$(SIGNOFF) --early $(FLOW)/5_place.odb --out build/signoff-early

# A bus plan miss fails CI unless signoff/pending lists it, as the sign-off command treats its own misses.
ci-flow: place
	python3 flow/check_floorplan.py
	python3 flow/check_bus_plan.py || { grep -q '^bus_plan ' signoff/pending && echo "bus plan: miss listed in signoff/pending"; }
	$(SIGNOFF) --early $(FLOW)/5_place.odb --out build/signoff-early

ci: test-model xcheck bench ci-flow

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-bench

model:
	bash model/murphi/run.sh

test-model:
	python3 -m pytest tests

xcheck:
	bash tests/fourstate/run.sh

# SIZE BY UNIT
# The units are mapped apart from the flow's netlist, and the report fails unless they add up to it.
SIZE_NETLIST ?= $(FLOW)/1_synth.v
SIZE := $(FLOW)/size

size-report: $(FLOW)/1_synth.v
	@mkdir -p $(LOGS) $(FLOW)/reports; rm -f $(FLOW)/reports/size_by_unit.txt
	SIZE_STEP=generic yosys -q -c flow/size_by_unit.tcl -l $(LOGS)/size_generic.log
	python3 flow/size_by_unit.py tag $(SIZE)/flat_generic.json $(SIZE)/flat_generic.il $(SIZE)/units_generic.il \
	  > $(SIZE)/tag.txt
	SIZE_STEP=units yosys -q -c flow/size_by_unit.tcl -l $(LOGS)/size_units.log
	SIZE_STEP=flat SIZE_NETLIST=$(SIZE_NETLIST) yosys -q -c flow/size_by_unit.tcl -l $(LOGS)/size_flat.log
	python3 flow/size_by_unit.py report $(SIZE_NETLIST) $(SIZE)/flat_stat.json $(SIZE)/unit_stat.json \
	  $(SIZE)/tag.txt $(FLOW)/reports/size_by_unit.txt

# NETLIST AND LAYOUT CHECKS
# The outline stands here until RTL freeze fixes it.
NETLIST ?= $(FLOW)/final.v
DB ?= $(FLOW)/final.odb
DIE_WIDTH ?= 298.35
DIE_HEIGHT ?= 119.34

scan-sim:
	python3 tests/scan/scan_check.py $(NETLIST)

gate-latency:
	python3 tests/gates/gate_latency.py $(NETLIST)

gate-xcheck:
	bash tests/fourstate/run.sh $(NETLIST)

cell-mix:
	python3 tests/cell_mix.py $(DB) --width $(DIE_WIDTH) --height $(DIE_HEIGHT)

bus-plan: place
	python3 flow/check_bus_plan.py

# Every own check runs, and the target fails if any of them failed.
OWN_CHECKS := clock-report scan-sim gate-latency gate-xcheck cell-mix bus-plan abstract-check model-check

own-checks: final
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# The sign-off command and the own checks run side by side, and either failing fails the target. After a change
# that moves the recorded figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv in the same run.
signoff: gds views
	@$(MAKE) --no-print-directory own-checks & own_checks=$$!; \
	status=0; $(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff || status=1; \
	wait $$own_checks || status=1; \
	exit $$status
