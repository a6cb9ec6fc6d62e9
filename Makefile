FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build/flow
ORFS = taskset -c 0-7 $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=8 PROJECT_ROOT=$(CURDIR) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*' $(if $(STUB),VERILOG_FILES='$(STUB) $(filter-out %/gather_engine.sv,$(wildcard rtl/*.sv))')
RESULTS := $(BUILD)/results/asap7/gather_engine/base

.PHONY: synth floorplan place
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

$(RESULTS)/1_synth.odb: $(wildcard rtl/*.sv) flow/config.mk constraints/func.sdc
	$(ORFS) synth
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl
	$(ORFS) floorplan
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	$(ORFS) place

# Checks on every landing
.PHONY: ci cases
cases:
	python3 model/make_cases.py

ci:
	bash scripts/ci_checks.sh
