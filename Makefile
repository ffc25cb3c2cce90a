SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE
.SECONDARY:

# tools at a fixed thread count, so that runs repeat exactly. CPUS and ROUTE_CPUS may pin them
# to a core set; left empty, runs side by side share the machine.
THREADS := 4
CPUS ?=
PIN = $(if $(1),taskset -c $(1))
OPENROAD := $(call PIN,$(CPUS)) openroad -threads $(THREADS) -no_init -no_splash -exit
# detailed routing alone takes eight
ROUTE_THREADS := 8
ROUTE_CPUS ?=
OPENROAD_ROUTE := $(call PIN,$(ROUTE_CPUS)) openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit
KLAYOUT := $(call PIN,$(CPUS)) klayout
YOSYS := $(call PIN,$(CPUS)) yosys
TOOL_VERSIONS := $(shell yosys -V) $(shell openroad -version)
STAMP := python3 flow/common/stamp.py --text "$(TOOL_VERSIONS) $(THREADS)"
TIMED = /usr/bin/time -o $(@D)/logs/$(basename $(@F)).time -f "%e s %M kB"
LOG = > $(@D)/logs/$(basename $(@F)).log 2>&1 || { tail -20 $(@D)/logs/$(basename $(@F)).log; exit 1; }

# Each stage depends on a stamp that holds the hash of its inputs. The stamp is rewritten only
# when that hash changes, so a stage reruns on new content and never on a new date alone.

all: rob_port

# cell views of the kit, for streaming
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

## flow: rob_port partition

PORT ?= build/rob_port
PORT_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
PORT_ENV := FLOW_DESIGN=rob_port FLOW_BUILD=$(PORT) FLOW_THREADS=$(THREADS)
PORT_OPEN := flow/common/open.tcl flow/common/platform.tcl flow/rob_port/settings.tcl
PORT_SYNTH_IN := $(PORT_RTL) flow/common/synth.tcl flow/common/abc_delay.script flow/common/platform.tcl flow/rob_port/settings.tcl
PORT_FLOORPLAN_IN := $(PORT)/synth.v $(PORT_OPEN) flow/rob_port/floorplan.tcl flow/rob_port/pins.tcl \
  flow/rob_port/power.tcl constraints/pin_order.tcl flow/common/scan.tcl flow/common/checks.tcl
PORT_GLOBAL_PLACE_IN := $(PORT)/floorplan.odb $(PORT_OPEN) flow/common/global_place.tcl flow/common/scan.tcl \
  flow/common/checks.tcl flow/common/reports.tcl constraints/rob_port/func.sdc
PORT_PLACE_IN := $(PORT)/global_place.odb $(PORT_OPEN) flow/common/place.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/rob_port/func.sdc
PORT_VIEWS_IN := $(PORT)/place.odb $(PORT_OPEN) flow/common/views.tcl flow/common/view_constraints.tcl \
  constraints/rob_port/func.sdc
PORT_CTS_IN := $(PORT)/place.odb $(PORT_OPEN) flow/common/cts.tcl flow/common/checks.tcl flow/common/reports.tcl \
  constraints/rob_port/func.sdc
PORT_SHIFT_HOLD_IN := $(PORT)/cts.odb $(PORT_OPEN) flow/common/shift_hold.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/rob_port/shift.sdc
PORT_GLOBAL_ROUTE_IN := $(PORT)/shift_hold.odb $(PORT_OPEN) flow/common/global_route.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/rob_port/func.sdc
PORT_ROUTE_IN := $(PORT)/global_route.odb $(PORT_OPEN) flow/common/route.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/rob_port/func.sdc
PORT_ECO_IN := $(PORT)/route.odb $(PORT_OPEN) flow/common/eco_slew.tcl flow/common/eco.tcl flow/common/checks.tcl \
  flow/common/reports.tcl flow/common/scan.tcl constraints/rob_port/func.sdc
PORT_FINAL_IN := $(PORT)/eco.odb $(PORT_OPEN) flow/common/final.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/rob_port/func.sdc
PORT_GDS_IN := $(PORT)/final.def $(CELL_LEFS) $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt
PORT_FINAL_VIEWS_IN := $(PORT)/final.odb $(PORT)/final.spef $(PORT_OPEN) flow/common/final_views.tcl \
  flow/common/view_constraints.tcl \
  constraints/rob_port/func.sdc
PORT_CHECK_IN := $(PORT_OPEN) flow/common/check_constraints.tcl flow/common/checks.tcl

rob_port: rob_port-views rob_port-checks
rob_port-synth: $(PORT)/synth.v
rob_port-floorplan: $(PORT)/floorplan.odb
rob_port-global-place: $(PORT)/global_place.odb
rob_port-place: $(PORT)/place.odb
rob_port-cts: $(PORT)/cts.odb
rob_port-shift-hold: $(PORT)/shift_hold.odb
rob_port-global-route: $(PORT)/global_route.odb
rob_port-route: $(PORT)/route.odb
rob_port-eco: $(PORT)/eco.odb
rob_port-final: $(PORT)/final.odb
rob_port-gds: $(PORT)/final.gds
rob_port-final-views: $(PORT)/final_views/rob_port.lef $(PORT)/final_views/rob_port_ss.lib \
  $(PORT)/final_views/rob_port_tt.lib $(PORT)/final_views/rob_port_ff.lib
rob_port-handoff: rob_port-gds rob_port-final-views $(PORT)/route_layout.png
rob_port-views: $(PORT)/views/rob_port.lef $(PORT)/views/rob_port_ss.lib $(PORT)/views/rob_port_tt.lib \
  $(PORT)/views/rob_port_ff.lib
rob_port-checks: $(PORT)/checks/global_place_func.ok $(PORT)/checks/global_place_shift.ok
rob_port-place-checks: $(PORT)/checks/place_func.ok $(PORT)/checks/place_shift.ok
.PHONY: rob_port rob_port-synth rob_port-floorplan rob_port-global-place rob_port-place rob_port-cts rob_port-views \
  rob_port-checks rob_port-place-checks rob_port-shift-hold rob_port-global-route rob_port-route rob_port-eco rob_port-final rob_port-gds \
  rob_port-final-views rob_port-handoff

$(PORT)/synth.stamp: $(PORT_SYNTH_IN) FORCE
	@$(STAMP) $@ --text "$(PORT_RTL)" $(PORT_SYNTH_IN)

$(PORT)/synth.v: $(PORT)/synth.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_RTL="$(PORT_RTL)" $(TIMED) $(YOSYS) -c flow/common/synth.tcl $(LOG)

$(PORT)/floorplan.stamp: $(PORT_FLOORPLAN_IN) FORCE
	@$(STAMP) $@ $(PORT_FLOORPLAN_IN)

$(PORT)/floorplan.odb: $(PORT)/floorplan.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/rob_port/floorplan.tcl $(LOG)

$(PORT)/global_place.stamp: $(PORT_GLOBAL_PLACE_IN) FORCE
	@$(STAMP) $@ $(PORT_GLOBAL_PLACE_IN)

$(PORT)/global_place.odb: $(PORT)/global_place.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/global_place.tcl $(LOG)

$(PORT)/place.stamp: $(PORT_PLACE_IN) FORCE
	@$(STAMP) $@ $(PORT_PLACE_IN)

$(PORT)/place.odb: $(PORT)/place.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/place.tcl $(LOG)

$(PORT)/cts.stamp: $(PORT_CTS_IN) FORCE
	@$(STAMP) $@ $(PORT_CTS_IN)

$(PORT)/cts.odb: $(PORT)/cts.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/cts.tcl $(LOG)

# hold in shift mode, where the scan clock reaches every domain
$(PORT)/shift_hold.stamp: $(PORT_SHIFT_HOLD_IN) FORCE
	@$(STAMP) $@ $(PORT_SHIFT_HOLD_IN)

$(PORT)/shift_hold.odb: $(PORT)/shift_hold.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/shift_hold.tcl $(LOG)

$(PORT)/global_route.stamp: $(PORT_GLOBAL_ROUTE_IN) FORCE
	@$(STAMP) $@ $(PORT_GLOBAL_ROUTE_IN)

$(PORT)/global_route.odb: $(PORT)/global_route.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/global_route.tcl $(LOG)

$(PORT)/route.stamp: $(PORT_ROUTE_IN) FORCE
	@$(STAMP) $@ --text "$(ROUTE_THREADS)" $(PORT_ROUTE_IN)

$(PORT)/route.odb: $(PORT)/route.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_THREADS=$(ROUTE_THREADS) $(TIMED) $(OPENROAD_ROUTE) flow/common/route.tcl $(LOG)

# repairs on the routed database that leave its wires as they are
$(PORT)/eco.stamp: $(PORT_ECO_IN) FORCE
	@$(STAMP) $@ $(PORT_ECO_IN)

$(PORT)/eco.odb: $(PORT)/eco.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(OPENROAD) flow/common/eco_slew.tcl > $(@D)/logs/eco_slew.log 2>&1 || { tail -20 $(@D)/logs/eco_slew.log; exit 1; }
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/eco.tcl $(LOG)

# fill, final database, netlist, DEF for streaming and parasitics
$(PORT)/final.stamp: $(PORT_FINAL_IN) FORCE
	@$(STAMP) $@ $(PORT_FINAL_IN)

$(PORT)/final.odb: $(PORT)/final.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) $(TIMED) $(OPENROAD) flow/common/final.tcl $(LOG)

$(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef: $(PORT)/final.odb

# The layout tool finds the LEF files relative to the DEF's folder, so the technology file
# is written there.
$(PORT)/gds.stamp: $(PORT_GDS_IN) FORCE
	@$(STAMP) $@ $(PORT_GDS_IN)

$(PORT)/final.gds: $(PORT)/gds.stamp
	@mkdir -p $(@D)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(@D)
	/usr/bin/time -o $(@D)/logs/gds.time -f "%e s %M kB" $(KLAYOUT) -zz -rd design_name=rob_port \
	  -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# views of the routed partition for the top, each corner in a session of its own
$(PORT)/final_views.stamp: $(PORT_FINAL_VIEWS_IN) FORCE
	@$(STAMP) $@ $(PORT_FINAL_VIEWS_IN)

$(PORT)/final_views/rob_port_%.lib: $(PORT)/final_views.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_CORNER=$* $(TIMED) $(OPENROAD) flow/common/final_views.tcl $(LOG)

$(PORT)/final_views/rob_port.lef: $(PORT)/final_views/rob_port_ss.lib

# flow checks: unconstrained endpoints and constraints that match nothing, by mode
$(PORT)/checks/global_place_%.stamp: $(PORT)/global_place.odb constraints/rob_port/%.sdc $(PORT_CHECK_IN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PORT)/checks/place_%.stamp: $(PORT)/place.odb constraints/rob_port/%.sdc $(PORT_CHECK_IN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PORT)/checks/%.ok: $(PORT)/checks/%.stamp
	@mkdir -p $(@D)/logs
	stage=$*; mode=$*; $(PORT_ENV) FLOW_STAGE=$${stage%_*} FLOW_MODE=$${mode##*_} \
	  $(TIMED) $(OPENROAD) flow/common/check_constraints.tcl $(LOG)
	@touch $@

# views for the top: abstract and one timing model per corner, each in a session of its own
$(PORT)/views.stamp: $(PORT_VIEWS_IN) FORCE
	@$(STAMP) $@ $(PORT_VIEWS_IN)

$(PORT)/views/rob_port_%.lib: $(PORT)/views.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_CORNER=$* $(TIMED) $(OPENROAD) flow/common/views.tcl $(LOG)

$(PORT)/views/rob_port.lef: $(PORT)/views/rob_port_ss.lib

# layout picture of the placed partition, for the run records
$(PORT)/picture.stamp: $(PORT)/place.odb flow/common/picture.tcl $(PORT_OPEN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PORT)/layout.png: $(PORT)/picture.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_STAGE=place FLOW_PICTURE=$(PORT)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(TIMED) $(OPENROAD) flow/common/picture.tcl $(LOG)
	convert $(PORT)/layout_full.png -colors 32 $@

rob_port-picture: $(PORT)/layout.png
.PHONY: rob_port-picture

$(PORT)/route_picture.stamp: $(PORT)/final.odb flow/common/picture.tcl $(PORT_OPEN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(PORT)/route_layout.png: $(PORT)/route_picture.stamp
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_STAGE=final FLOW_PICTURE=$(PORT)/route_layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(TIMED) $(OPENROAD) flow/common/picture.tcl $(LOG)
	convert $(PORT)/route_layout_full.png -colors 32 $@

## flow: continuous integration

# the partition through global placement, with the flow's own checks
ci-place: rob_port-checks
.PHONY: ci-place

## flow: lubina_rob top level

include flow/lubina_rob/level.mk
include flow/handoff.mk
include flow/reports.mk

## project checks

include checks/checks.mk
include tb/netlist.mk
include tb/internal.mk

## protocol models (outside continuous integration)

model:
	$(MAKE) -C model/murphi
.PHONY: model

## sign-off

SIGNOFF_CORES := 8

signoff-function-lubina_rob:
	signoff run signoff/lubina_rob.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/ci/lubina_rob

signoff-function-rob_port:
	signoff run signoff/rob_port.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/ci/rob_port

signoff-early-rob_port: $(PORT)/global_place.odb
	signoff run signoff/rob_port.toml --early $(PORT)/global_place.odb -j $(SIGNOFF_CORES) --out build/ci/rob_port_early

signoff-early-lubina_rob: $(TOP)/synth.v rob_port-views
	signoff run signoff/lubina_rob.toml --early $(TOP)/synth.v -j $(SIGNOFF_CORES) --out build/ci/lubina_rob_early

unit-tests:
	python3 -m pytest -q model tests -k "not floorplan_fault"

# the floorplan check's own cases are edits of the placed partition
unit-tests-placed: $(PORT)/global_place.odb
	python3 -m pytest -q tests -k floorplan_fault

# Every level from a clean checkout to GDS, then the whole sign-off of each and the project's
# checks. It takes hours and runs outside continuous integration. The top is built and judged
# on the routed partition's views, whose clock tree its own tree balances against. A failing
# level does not stop the rest, and the target fails at the end if anything failed.
SIGNOFF_VIEWS := $(PORT)/final_views
signoff: rob_port-handoff
	@status=0; \
	$(MAKE) PARTITION_VIEWS=$(SIGNOFF_VIEWS) lubina_rob-gds || status=1; \
	signoff run signoff/rob_port.toml -j $(SIGNOFF_CORES) --record --out build/signoff/rob_port || status=1; \
	signoff run signoff/lubina_rob.toml -D partition_views=$(SIGNOFF_VIEWS) -j $(SIGNOFF_CORES) --record \
	  --out build/signoff/lubina_rob || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
.PHONY: signoff

.PHONY: signoff-function-lubina_rob signoff-function-rob_port signoff-early-rob_port signoff-early-lubina_rob unit-tests \
  unit-tests-placed

## continuous integration

# three lanes: the top's function checks, the partition's with the checks' own tests, and the partition's
# flow with the checks that read it
ci:
	python3 .ci/steps.py signoff-function-lubina_rob : signoff-function-rob_port check-four-state bench-internal unit-tests : \
	  ci-place check-floorplan-rob_port signoff-early-rob_port unit-tests-placed lubina_rob-synth signoff-early-lubina_rob
.PHONY: ci

## housekeeping

clean-rob_port:
	rm -rf $(PORT)
.PHONY: clean-rob_port all
