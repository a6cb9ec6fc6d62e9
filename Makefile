FLOW_HOME ?= /opt/orfs/flow
BUILD_CACHE := /var/cache/gather_engine/build
FLOW := $(CURDIR)/build/flow
RESULTS := $(FLOW)/results/asap7/gather_engine/base
REPORTS := $(CURDIR)/build/reports
STAMPS := $(CURDIR)/build/stamps
export TMPDIR := /tmp
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# OpenROAD-flow-scripts, on the cores kept for implementation
# The platform sets DONT_USE_CELLS after the design's configuration, so it is given here.
# DFFHQx4 and DFFLQ* have no scan twin, and synthesis keeps to LVT so that SLVT is added
# only where repair finds slack missing.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS = taskset -c 0-7 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
	WORK_HOME=$(FLOW) NUM_CORES=8 SKIP_REPORT_METRICS=1 SCAN_CHAINS_FILE=$(REPORTS)/scan_chains.txt

# Stage keys
# A stage runs again only when the content of its inputs or its settings changes, so the
# keys hold hashes and are rewritten only when these differ. Lines that begin with '#' (comments
# of Tcl, make and SDC) do not count, so a corrected comment does not cost a rebuild.
define stage_key
	@mkdir -p $(STAMPS) $(REPORTS)
	@(for f in $(1); do [ -f $$f ] || { echo "stage key: $$f is missing" >&2; exit 1; }; \
		printf '%s  %s\n' "$$(sed '/^[[:space:]]*#/d' $$f | sha1sum | cut -d' ' -f1)" "$$f"; \
		done; echo '$(2)') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth.tcl flow/mux_cells.v constraints/func.sdc
FLOORPLAN_INPUTS := $(STAMPS)/synth.key flow/config.mk flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/floorplan_post.tcl \
	flow/tie_constants.tcl flow/scan_swap.tcl
PLACE_INPUTS := $(STAMPS)/floorplan.key flow/config.mk flow/connect_supplies.tcl flow/scan_stitch.tcl

.PHONY: build-folder
build-folder:
	@mkdir -p $(BUILD_CACHE)
	@[ -e build ] || ln -s $(BUILD_CACHE) build

$(STAMPS)/synth.key: build-folder FORCE
	$(call stage_key,$(SYNTH_INPUTS),$(SYNTH_DONT_USE))
$(STAMPS)/floorplan.key: $(STAMPS)/synth.key FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(DONT_USE))
$(STAMPS)/place.key: $(STAMPS)/floorplan.key FORCE
	$(call stage_key,$(PLACE_INPUTS),$(DONT_USE))

# Stages
.PHONY: synth floorplan place
synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

$(STAMPS)/synth.done: $(STAMPS)/synth.key
	@rm -f $@
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	python3 scripts/synth_report.py $(RESULTS)/1_2_yosys.v | tee $(REPORTS)/synth_units.txt
	@touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.key $(STAMPS)/synth.done
	@rm -f $@
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_floorplan
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-floorplan
	@touch $@

$(STAMPS)/place.done: $(STAMPS)/place.key $(STAMPS)/floorplan.done
	@rm -f $@
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' clean_place
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-place
	@touch $@

# Clock tree, routing and the final database
CTS_INPUTS := $(STAMPS)/place.key flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl \
	flow/cts_scan_split.tcl
ROUTE_INPUTS := $(STAMPS)/cts.key flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/connect_supplies.tcl
DETAIL_INPUTS := $(STAMPS)/route.key flow/detail_route_post.tcl
FINISH_INPUTS := $(STAMPS)/detail.key flow/config.mk flow/final_layers.tcl
BACKEND = $(ORFS) DONT_USE_CELLS='$(DONT_USE)' PROJECT_SDC=$(CURDIR)/constraints/func.sdc

# The kit's technology LEF has no antenna rules, so repair after global routing has nothing to
# mend, and its check on the estimated wires ran for over 20 minutes without ending. The check
# after detailed routing stays. Set here rather than in the configuration, whose content keys
# every stage.
ROUTE_SETTINGS := SKIP_ANTENNA_REPAIR=1 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl
# Repair margins, from how far each estimate read optimistic against the next one. After the
# tree, placement parasitics read +0.3 ps where global routing then read -54.3 ps (run 06);
# global-route parasitics read +0.1 ps where the full route's extraction read -44.2 ps, and
# hold +10.0 ps where it read +2.3 ps at FF (run 07). The slowest data pin read 490 ps
# extracted on a net that global routing had left within 320 ps (run 08), 1.53 times its
# estimate, so the global-route repair aims at 65% of the slew limit.
CTS_SETTINGS := SETUP_SLACK_MARGIN=50
# The global-route repair runs in flow/grt_post.tcl in place of the flow's own.
ROUTE_SETTINGS += SETUP_SLACK_MARGIN=45 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=35 CAP_MARGIN=20 \
	SKIP_INCREMENTAL_REPAIR=1 POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_post.tcl
DETAIL_SETTINGS := SKIP_ANTENNA_REPAIR_POST_DRT=1 POST_DETAIL_ROUTE_TCL=$(CURDIR)/flow/detail_route_post.tcl
# The router runs to the end unless DRT_LAST_ITERATION is given (0 is its first pass), for a
# database whose later checks are wanted before a full route fits in the time at hand.
DRT_LAST_ITERATION ?=
ifneq ($(DRT_LAST_ITERATION),)
DETAIL_SETTINGS += DETAILED_ROUTE_END_ITERATION=$(DRT_LAST_ITERATION)
endif

$(STAMPS)/cts.key: $(STAMPS)/place.key FORCE
	$(call stage_key,$(CTS_INPUTS),$(DONT_USE) $(CTS_SETTINGS))
$(STAMPS)/route.key: $(STAMPS)/cts.key FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(DONT_USE) $(ROUTE_SETTINGS))
$(STAMPS)/detail.key: $(STAMPS)/route.key FORCE
	$(call stage_key,$(DETAIL_INPUTS),$(DETAIL_SETTINGS))
$(STAMPS)/finish.key: $(STAMPS)/detail.key FORCE
	$(call stage_key,$(FINISH_INPUTS),$(DONT_USE))

.PHONY: cts grt route finish
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

$(STAMPS)/cts.done: $(STAMPS)/cts.key $(STAMPS)/place.done
	@rm -f $@
	$(BACKEND) clean_cts
	$(BACKEND) $(CTS_SETTINGS) do-cts
	@touch $@

$(STAMPS)/grt.done: $(STAMPS)/route.key $(STAMPS)/cts.done
	@rm -f $@ $(STAMPS)/route.done
	$(BACKEND) clean_route
	$(BACKEND) $(ROUTE_SETTINGS) do-5_1_grt
	@touch $@

$(STAMPS)/route.done: $(STAMPS)/detail.key $(STAMPS)/grt.done
	@rm -f $@
	$(BACKEND) $(DETAIL_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.key $(STAMPS)/route.done
	@rm -f $@
	$(BACKEND) clean_finish
	$(BACKEND) do-finish do-gds
	@touch $@

# Post-route repair
# Slew and setup misses that only the final extraction shows are repaired on the routed
# database, in a flow variant of its own whose 6_final is the base database.
POSTROUTE_SETTINGS := POSTROUTE_SETUP_MARGIN=20 POSTROUTE_HOLD_MARGIN=5 POSTROUTE_GATE_SWAP_LIMIT=45
POSTROUTE_INPUTS := $(STAMPS)/finish.key flow/config.mk flow/postroute.tcl flow/gate_move.tcl \
	flow/grt_pre.tcl flow/final_layers.tcl constraints/func.sdc
POSTROUTE_RESULTS := $(FLOW)/results/asap7/gather_engine/postroute

$(STAMPS)/postroute.key: $(STAMPS)/finish.key FORCE
	$(call stage_key,$(POSTROUTE_INPUTS),$(DONT_USE) $(POSTROUTE_SETTINGS))

.PHONY: postroute
postroute: $(STAMPS)/postroute.done

$(STAMPS)/postroute.done: $(STAMPS)/postroute.key $(STAMPS)/finish.done
	@rm -f $@
	rm -rf $(foreach d,results logs reports objects,$(FLOW)/$(d)/asap7/gather_engine/postroute)
	mkdir -p $(POSTROUTE_RESULTS)
	cp $(RESULTS)/6_final.odb $(POSTROUTE_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.spef $(POSTROUTE_RESULTS)/6_0_routed.spef
	$(BACKEND) FLOW_VARIANT=postroute $(POSTROUTE_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/postroute.tcl \
		RUN_LOG_NAME_STEM=6_0_postroute run
	$(BACKEND) FLOW_VARIANT=postroute do-6_report do-gds
	@touch $@

# B0 timing ECO rounds
# The rounds repair a copy of the frozen base database at 940 ps, in a flow variant of their own
# whose 6_final is the B0 database. They swap Vt, the most shared drivers on the failing paths
# first, and then repair what is left within the margin; clock nets and clock cells are held.
# A Vt swap in place keeps every pin and wire, so the repair is judged on the base's own
# extraction and no net is routed again. Run 12's first round also sized cells up; the route of
# their nets redrew nets that the round had not changed, and setup read -16.4 ps on the extraction
# against +10.0 ps estimated, so sizing is left out, and ECO_IN_PLACE takes back any swap to a
# master of another layout (runs/12_b0_eco.rst). Should a change need it, only the changed cells
# move, and only their nets are routed again.
# ECO_TOUCHED_PCT and ECO_SLVT_PCT are the specification's limits, which stop a round that
# passes them. The setup margin covers the difference between the round's estimate of a changed
# net and its extraction (2.4 ps on the flow's gcd example in run 10). The hold margin is 1 ps,
# since the base's own hold repair leaves many endpoints just above zero on its extraction (run
# 15: +0.6 ps at FF, 158 endpoints under 5 ps), and the round is to mend what its swaps break,
# not to rework the base's hold. A hold buffer's nets are short, so their estimate is close.
ECO_SETTINGS := CORE_PERIOD=940 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=1 ECO_WALL_PREFIX=packer/ \
	ECO_SHARED_ENDPOINTS=4 ECO_SHARED_DRIVERS=12 ECO_SETUP_MOVES=vt_swap \
	ECO_MAX_DISPLACEMENT=10 ECO_TOUCHED_PCT=4 ECO_SLVT_PCT=32 ECO_IN_PLACE=1 ECO_ROUTE=1
ECO_INPUTS := $(STAMPS)/postroute.key flow/config.mk flow/eco.tcl flow/grt_pre.tcl flow/final_layers.tcl \
	constraints/func.sdc
ECO_RESULTS := $(FLOW)/results/asap7/gather_engine/eco

$(STAMPS)/eco.key: $(STAMPS)/postroute.key FORCE
	$(call stage_key,$(ECO_INPUTS),$(DONT_USE) $(ECO_SETTINGS))

.PHONY: eco check-frozen
eco: $(STAMPS)/eco.done

$(STAMPS)/eco.done: $(STAMPS)/eco.key $(STAMPS)/postroute.done
	@rm -f $@
	rm -rf $(foreach d,results logs reports objects,$(FLOW)/$(d)/asap7/gather_engine/eco)
	mkdir -p $(ECO_RESULTS)
	cp $(POSTROUTE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(POSTROUTE_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_base.spef
	$(BACKEND) FLOW_VARIANT=eco $(ECO_SETTINGS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(BACKEND) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# What the ECO must leave as in the base: macros, supplies, clock wires and cells, and the
# touched count and SLVT share against their limits
check-frozen:
	@mkdir -p $(REPORTS)
	python3 scripts/check_frozen.py $(POSTROUTE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
		| tee $(REPORTS)/check_frozen.txt

# Hand-off views of the base (A0, 980 ps) and the ECO database (B0, 940 ps), in build/views
# (doc/views.rst). Each Liberty view is written in a session with one corner loaded. handoff.txt
# names each database with its sign-off verdict, its run (RUN=N) and its disturbed instances.
VIEWS := $(CURDIR)/build/views
# VIEW_CPUS pins the sessions, so the views can be written beside another stage.
VIEW_CPUS ?= 0-7
VIEW_THREADS ?= 8
VIEW_STEPS := lef:SS:func liberty:SS:func liberty:TT:func liberty:FF:func sdc:SS:func sdc:SS:shift

define write_views
	rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1)
	cp $(2).gds $(VIEWS)/$(1)/gather_engine.gds
	cp $(2).v $(VIEWS)/$(1)/gather_engine.v
	cp $(2).spef $(VIEWS)/$(1)/gather_engine.spef
	cd $(VIEWS)/$(1) && for step in $(VIEW_STEPS); do \
		IFS=: read -r kind corner mode <<< "$$step"; \
		VIEW_ODB=$(2).odb VIEW_SPEF=$(2).spef VIEW_DIR=$(VIEWS)/$(1) VIEW_KIND=$$kind VIEW_CORNER=$$corner \
		VIEW_MODE=$$mode CORE_PERIOD=$(3) FLOW_HOME=$(FLOW_HOME) taskset -c $(VIEW_CPUS) openroad -no_init -threads $(VIEW_THREADS) \
		-exit $(CURDIR)/scripts/write_views.tcl > write_views_$${kind}_$${corner}_$${mode}.log || exit 1; \
	done
	bash scripts/handoff_note.sh $(1) $(3) $(2) $(REPORTS) '$(RUN)' > $(VIEWS)/$(1)/handoff.txt
	cat $(VIEWS)/$(1)/handoff.txt
endef

.PHONY: views views-base views-eco
views: views-base views-eco

views-base: postroute
	$(call write_views,base,$(POSTROUTE_RESULTS)/6_final,980)

views-eco: eco
	$(call write_views,eco,$(ECO_RESULTS)/6_final,940)

.PHONY: FORCE
FORCE:

# Checks on the placed database
# A signoff run empties its --out folder, so every run gets a folder of its own.
PLACED := $(RESULTS)/3_place.odb
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(sort $(wildcard $(NLDM)/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
	$(foreach m,fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64,$(NLDM)/$(m).lib)
OPENROAD_CHECK = WC_LIB_FILES='$(SLOW_LIBS)' CHECK_ODB=$(PLACED) \
	taskset -c 0-7 openroad -no_init -threads 8 -exit $(CURDIR)/scripts/check_flow.tcl

.PHONY: check-flow check-floorplan early ci-flow picture congestion timing
check-flow: place
	@status=0; cd $(REPORTS); for mode in func shift; do \
		CHECK_MODE=$$mode CHECK_SDC=$(CURDIR)/constraints/$$mode.sdc $(OPENROAD_CHECK) \
			| tee check_flow_$$mode.txt | grep -E '^(FAIL|NOTE|check_flow|func|shift)' || status=1; \
	done; exit $$status

early: place
	signoff run signoff/gather_engine.toml --early $(PLACED) -j 8 --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED) | tee $(REPORTS)/check_floorplan.txt

# Flow through placement, then its checks, all of which run and any of which fails the target
ci-flow:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory place || exit 1; \
	$(MAKE) --no-print-directory check-flow || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	echo "ci-flow: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status

congestion: place
	cd $(REPORTS) && REPORT_ODB=$(PLACED) REPORT_DIR=$(REPORTS) taskset -c 0-7 openroad -no_init -threads 8 \
		-exit $(CURDIR)/scripts/report_congestion.tcl | tee congestion.txt | grep -A12 'Final congestion report'

# Placed timing at the A0 clock and, for the B0 headroom, at 940 ps
timing: place
	cd $(REPORTS) && for period in 980 940; do \
		CORE_PERIOD=$$period REPORT_ODB=$(PLACED) WC_LIB_FILES='$(SLOW_LIBS)' FLOW_HOME=$(FLOW_HOME) \
		taskset -c 0-7 openroad -no_init -exit $(CURDIR)/scripts/report_placed.tcl > timing_$$period.txt \
		&& grep -E '^(tns|wns)' timing_$$period.txt; done

# Picture of the final database by unit, without routing
PYTHON_EXE ?= python3
.PHONY: floorplan-picture targets-test
floorplan-picture:
	@mkdir -p $(OWN)
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FINAL).def $(OWN)/floorplan.png | tee $(OWN)/floorplan_units.txt

# The target check on bad inputs, made from the placed database
targets-test: place
	bash tests/check_targets_test.sh

picture: place
	cd /tmp && PICTURE_ODB=$(PLACED) PICTURE_FILE=$(REPORTS)/placement.png QT_QPA_PLATFORM=offscreen \
		XDG_RUNTIME_DIR=/tmp/runtime-$$USER openroad -no_init -exit $(CURDIR)/scripts/layout_picture.tcl

# Whole sign-off
# Rebuilds every stage to the base database when its inputs changed, then the ECO stage alone:
# when a change needs a route, its router's passes cover the whole die at about 45 GB, and beside
# the base's sign-off the machine ran out of memory (run 14). The two sign-offs then run side by
# side, the base's on cores 8-14 and the ECO database's on cores 0-7. The frozen-structure check,
# the views and the project's own scripts on each database come last. All of them run, and any
# failure fails the target.
# DB selects the database of the own scripts: base (A0) or eco (B0).
DB ?= base
ifeq ($(DB),eco)
FINAL := $(ECO_RESULTS)/6_final
else ifeq ($(DB),base)
FINAL := $(POSTROUTE_RESULTS)/6_final
else
$(error DB is base or eco, not $(DB))
endif
OWN := $(REPORTS)/$(DB)
LOGIC_LIBS := $(filter-out %fakeram_256x64.lib %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBS))

.PHONY: signoff own-scripts targets scan-shift fourstate-final clock-report timing-final
# Final timing at the A0 clock and at 940 ps, with the final extraction
timing-final:
	@mkdir -p $(OWN)
	cd $(OWN) && for period in 980 940; do \
		CORE_PERIOD=$$period REPORT_ODB=$(FINAL).odb REPORT_SPEF=$(FINAL).spef FLOW_HOME=$(FLOW_HOME) \
		taskset -c 0-7 openroad -no_init -threads 8 -exit $(CURDIR)/scripts/report_stage.tcl > timing_final_$$period.txt \
		&& grep -E '^(core_clk|corner)' timing_final_$$period.txt; done

# Setup slack at 940 ps over the crossbar and all core_clk endpoints, for planning the B0 rounds
.PHONY: b0-headroom
b0-headroom:
	@mkdir -p $(OWN)
	cd $(OWN) && REPORT_ODB=$(FINAL).odb REPORT_SPEF=$(FINAL).spef FLOW_HOME=$(FLOW_HOME) \
		taskset -c 0-7 openroad -no_init -threads 8 -exit $(CURDIR)/scripts/b0_headroom.tcl > b0_headroom.txt; \
		status=$$?; grep '^b0_headroom' b0_headroom.txt; exit $$status

# Placed instances, starting utilization and SLVT share
# It starts no stage of the flow, so a database that is not built yet fails the check.
targets:
	@mkdir -p $(OWN)
	python3 scripts/check_targets.py --final $(FINAL).odb --floorplan $(RESULTS)/2_floorplan.odb \
		| tee $(OWN)/targets.txt

scan-shift:
	@mkdir -p $(OWN)
	python3 scripts/scan_shift_sim.py $(FINAL).v --chains $(REPORTS)/scan_chains.txt --work build/dft_sim_$(DB) \
		| tee $(OWN)/scan_shift.txt

fourstate-final:
	@mkdir -p $(OWN)
	python3 scripts/fourstate_sim.py --netlist $(FINAL).v --liberty $(LOGIC_LIBS) --out build/fourstate_$(DB) \
		| tee $(OWN)/fourstate_final.txt

clock-report:
	@mkdir -p $(OWN)
	python3 scripts/clock_report.py $(FINAL).odb --spef $(FINAL).spef \
		--work build/clock_report_$(DB) \
		| tee $(OWN)/clock_report.txt

# The own scripts on one database; all of them run, and any failure fails the target
own-scripts:
	@status=0; for step in targets scan-shift fourstate-final clock-report timing-final b0-headroom; do \
		$(MAKE) --no-print-directory DB=$(DB) $$step || { echo "own-scripts: $$step failed on $(DB)"; status=1; }; \
	done; exit $$status

# SIGNOFF_FLAGS=--release judges both databases by the release bars, with nothing open.
SIGNOFF_FLAGS ?=
signoff: postroute
	@status=0; mkdir -p $(REPORTS); \
	$(MAKE) --no-print-directory eco || status=1; \
	taskset -c 8-14 signoff run signoff/gather_engine.toml $(SIGNOFF_FLAGS) -j 7 --out build/signoff/full \
		> $(REPORTS)/signoff_base.txt 2>&1 & base=$$!; \
	taskset -c 0-7 signoff run signoff/gather_engine_eco.toml $(SIGNOFF_FLAGS) -j 7 --out build/signoff/eco \
		> $(REPORTS)/signoff_eco.txt 2>&1 & eco=$$!; \
	wait $$base || status=1; wait $$eco || status=1; \
	tail -n 3 $(REPORTS)/signoff_base.txt $(REPORTS)/signoff_eco.txt; \
	$(MAKE) --no-print-directory check-frozen || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory DB=base own-scripts || status=1; \
	$(MAKE) --no-print-directory DB=eco own-scripts || status=1; \
	echo "signoff: status $$status"; exit $$status

# Checks on every landing
.PHONY: ci cases
cases:
	python3 model/make_cases.py

ci:
	bash scripts/ci_checks.sh
