NUM_THREADS ?= 4
export NUM_THREADS
export TMPDIR := /tmp

FLOW := build/flow
STAMPS := $(FLOW)/stamps
LOGS := $(FLOW)/logs
CONFIG := signoff/tdi_lock.toml

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
SIGNOFF := signoff run $(CONFIG) -j $(NUM_THREADS)

# The tool's own log keeps the whole output, and only its tail is shown on a failure.
run_openroad = @mkdir -p $(LOGS); echo "openroad $(2)"; \
  $(OPENROAD) -log $(LOGS)/$(1).log $(2) > /dev/null || { tail -n 30 $(LOGS)/$(1).log; exit 1; }

.PHONY: synth floorplan pdn scan place groute picture early ci ci-flow bench model test-model xcheck signoff FORCE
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
PLACE_INPUTS := flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl $(CONSTRAINTS) $(FLOW)/4_scan.odb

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

# FLOW STAGES
synth: $(FLOW)/1_synth.v
floorplan: $(FLOW)/2_floorplan.odb
pdn: $(FLOW)/3_pdn.odb
scan: $(FLOW)/4_scan.odb
place: $(FLOW)/5_place.odb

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

# CHECKS
# Global routing is a congestion check of the placed design here, with its overflow in the log.
groute: place
	$(call run_openroad,6_groute,flow/groute.tcl)

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FLOW)/5_place.odb PICTURE_PNG=runs/place.png \
	  $(OPENROAD) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null

early: place
	$(SIGNOFF) --early $(FLOW)/5_place.odb --out build/signoff-early

ci-flow: place
	python3 flow/check_floorplan.py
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

signoff:
	$(SIGNOFF) --out build/signoff
