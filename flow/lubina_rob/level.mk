## flow: lubina_rob top level

# The top reads the partition through its abstract and timing models, and merges its layout into
# the GDS. PARTITION_VIEWS and PARTITION_GDS may point at a copy of either, which then must exist.
TOP := build/lubina_rob
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PARTITION_VIEWS ?= $(PORT)/views
PARTITION_GDS ?= $(PORT)/final.gds
# The top's router may take another thread count than the partition's. The routing stamps hold
# it, so one count for both would start the other level's routing again.
TOP_ROUTE_THREADS ?= $(ROUTE_THREADS)
OPENROAD_TOP_ROUTE = $(call PIN,$(ROUTE_CPUS)) openroad -threads $(TOP_ROUTE_THREADS) -no_init -no_splash -exit
TOP_ENV := FLOW_DESIGN=lubina_rob FLOW_BUILD=$(TOP) FLOW_THREADS=$(THREADS) PARTITION_VIEWS=$(PARTITION_VIEWS)
TOP_VIEWS := $(PARTITION_VIEWS)/rob_port.lef $(PARTITION_VIEWS)/rob_port_ss.lib $(PARTITION_VIEWS)/rob_port_tt.lib \
  $(PARTITION_VIEWS)/rob_port_ff.lib
TOP_OPEN := flow/common/open.tcl flow/common/platform.tcl flow/lubina_rob/settings.tcl $(TOP_VIEWS)
TOP_SYNTH_IN := $(TOP_RTL) flow/common/synth.tcl flow/common/abc_delay.script flow/common/platform.tcl \
  flow/lubina_rob/settings.tcl $(PARTITION_VIEWS)/rob_port_ss.lib
TOP_FLOORPLAN_IN := $(TOP)/synth.v $(TOP_OPEN) flow/lubina_rob/floorplan.tcl flow/lubina_rob/partition_scan.tcl \
  flow/lubina_rob/macros.tcl flow/lubina_rob/pins.tcl flow/lubina_rob/power.tcl constraints/pin_order.tcl \
  flow/common/scan.tcl flow/common/checks.tcl
TOP_GLOBAL_PLACE_IN := $(TOP)/floorplan.odb $(TOP_OPEN) flow/lubina_rob/global_place.tcl flow/common/scan.tcl \
  flow/common/checks.tcl flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_PLACE_IN := $(TOP)/global_place.odb $(TOP_OPEN) flow/lubina_rob/place.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_CTS_IN := $(TOP)/place.odb $(TOP_OPEN) flow/lubina_rob/cts.tcl flow/lubina_rob/clock_balance.tcl \
  flow/common/clock_groups.tcl flow/common/checks.tcl flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_SHIFT_HOLD_IN := $(TOP)/cts.odb $(TOP_OPEN) flow/common/shift_hold.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/lubina_rob/shift.sdc
TOP_TRUNK_ROUTE_IN := $(TOP)/shift_hold.odb $(TOP_OPEN) flow/lubina_rob/trunk_route.tcl constraints/lubina_rob/func.sdc
TOP_GLOBAL_ROUTE_IN := $(TOP)/shift_hold.odb $(TOP)/trunk_route.segments $(TOP_OPEN) flow/common/global_route.tcl \
  flow/lubina_rob/trunk_balance.tcl flow/lubina_rob/clock_balance.tcl flow/common/checks.tcl flow/common/reports.tcl \
  constraints/lubina_rob/func.sdc
TOP_ROUTE_IN := $(TOP)/global_route.odb $(TOP_OPEN) flow/common/route.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_ECO_FIRST_IN := $(TOP)/route.odb $(TOP)/global_route.segments $(TOP_OPEN) flow/lubina_rob/eco_first.tcl \
  flow/lubina_rob/eco_procs.tcl flow/common/checks.tcl flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_ECO_IN := $(TOP)/eco_first.odb $(TOP_OPEN) flow/lubina_rob/eco_second.tcl flow/lubina_rob/eco_procs.tcl \
  flow/common/checks.tcl flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_FINAL_IN := $(TOP)/eco.odb $(TOP_OPEN) flow/common/final.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/lubina_rob/func.sdc
TOP_MEMORY_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_GDS_IN := $(TOP)/final.def $(CELL_LEFS) $(CELL_GDS) $(TOP_MEMORY_LEFS) $(PARTITION_VIEWS)/rob_port.lef \
  $(PARTITION_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt
TOP_CHECK_IN := $(TOP_OPEN) flow/common/check_constraints.tcl flow/common/checks.tcl
TOP_PICTURE_IN := $(TOP)/place.odb $(TOP_OPEN) flow/lubina_rob/picture.tcl
TOP_PATHS_IN := $(TOP)/place.odb $(TOP_OPEN) flow/lubina_rob/paths.tcl constraints/lubina_rob/func.sdc

lubina_rob: lubina_rob-place lubina_rob-checks
lubina_rob-synth: $(TOP)/synth.v
lubina_rob-floorplan: $(TOP)/floorplan.odb
lubina_rob-global-place: $(TOP)/global_place.odb
lubina_rob-place: $(TOP)/place.odb
lubina_rob-checks: $(TOP)/checks/global_place_func.ok $(TOP)/checks/global_place_shift.ok
lubina_rob-place-checks: $(TOP)/checks/place_func.ok $(TOP)/checks/place_shift.ok
lubina_rob-picture: $(TOP)/layout.png
lubina_rob-paths: $(TOP)/reports/place_long_paths.txt
lubina_rob-cts: $(TOP)/cts.odb
lubina_rob-shift-hold: $(TOP)/shift_hold.odb
lubina_rob-global-route: $(TOP)/global_route.odb
lubina_rob-route: $(TOP)/route.odb
lubina_rob-eco: $(TOP)/eco.odb
lubina_rob-final: $(TOP)/final.odb
lubina_rob-gds: $(TOP)/final.gds
lubina_rob-route-picture: $(TOP)/route_layout.png
.PHONY: lubina_rob lubina_rob-synth lubina_rob-floorplan lubina_rob-global-place lubina_rob-place \
  lubina_rob-checks lubina_rob-place-checks lubina_rob-picture lubina_rob-paths lubina_rob-cts \
  lubina_rob-shift-hold lubina_rob-global-route lubina_rob-route lubina_rob-eco lubina_rob-final lubina_rob-gds \
  lubina_rob-route-picture

$(TOP)/synth.stamp: $(TOP_SYNTH_IN) FORCE
	@$(STAMP) $@ --text "$(TOP_RTL)" $(TOP_SYNTH_IN)

$(TOP)/synth.v: $(TOP)/synth.stamp
	@mkdir -p $(@D)/logs
	$(TOP_ENV) FLOW_RTL="$(TOP_RTL)" $(TIMED) $(YOSYS) -c flow/common/synth.tcl $(LOG)

$(TOP)/floorplan.stamp: $(TOP_FLOORPLAN_IN) FORCE
	@$(STAMP) $@ $(TOP_FLOORPLAN_IN)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/lubina_rob/floorplan.tcl $(LOG)

$(TOP)/global_place.stamp: $(TOP_GLOBAL_PLACE_IN) FORCE
	@$(STAMP) $@ $(TOP_GLOBAL_PLACE_IN)

$(TOP)/global_place.odb: $(TOP)/global_place.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/lubina_rob/global_place.tcl $(LOG)

$(TOP)/place.stamp: $(TOP_PLACE_IN) FORCE
	@$(STAMP) $@ $(TOP_PLACE_IN)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/lubina_rob/place.tcl $(LOG)

# Views of the partition with its clock tree, for PARTITION_VIEWS until the routed views exist:
# the placed views have no tree behind the partition's clock pin, which the clock tree stage
# refuses. Each corner is written in a session of its own.
PARTITION_TREE_VIEWS := $(TOP)/partition_views
$(PARTITION_TREE_VIEWS)/rob_port_%.lib: $(PORT)/shift_hold.odb $(PORT_OPEN) flow/lubina_rob/partition_views.tcl \
  flow/common/view_constraints.tcl \
  constraints/rob_port/func.sdc
	@mkdir -p $(@D)/logs
	$(PORT_ENV) FLOW_CORNER=$* VIEWS_OUT=$(@D) $(TIMED) $(OPENROAD) flow/lubina_rob/partition_views.tcl $(LOG)

$(PARTITION_TREE_VIEWS)/rob_port.lef: $(PARTITION_TREE_VIEWS)/rob_port_ss.lib

lubina_rob-partition-views: $(PARTITION_TREE_VIEWS)/rob_port.lef $(PARTITION_TREE_VIEWS)/rob_port_ss.lib \
  $(PARTITION_TREE_VIEWS)/rob_port_tt.lib $(PARTITION_TREE_VIEWS)/rob_port_ff.lib
.PHONY: lubina_rob-partition-views

# clock tree: the core trunk to the partitions, the register trees, then repair at both corners
$(TOP)/cts.stamp: $(TOP_CTS_IN) FORCE
	@$(STAMP) $@ $(TOP_CTS_IN)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/lubina_rob/cts.tcl $(LOG)

# hold in shift mode, where the scan clock reaches every domain
$(TOP)/shift_hold.stamp: $(TOP_SHIFT_HOLD_IN) FORCE
	@$(STAMP) $@ $(TOP_SHIFT_HOLD_IN)

$(TOP)/shift_hold.odb: $(TOP)/shift_hold.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/common/shift_hold.tcl $(LOG)

# the trunk alone on its layers, ahead of the other nets
$(TOP)/trunk_route.stamp: $(TOP_TRUNK_ROUTE_IN) FORCE
	@$(STAMP) $@ $(TOP_TRUNK_ROUTE_IN)

$(TOP)/trunk_route.segments: $(TOP)/trunk_route.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/lubina_rob/trunk_route.tcl $(LOG)

$(TOP)/global_route.stamp: $(TOP_GLOBAL_ROUTE_IN) FORCE
	@$(STAMP) $@ $(TOP_GLOBAL_ROUTE_IN)

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/common/global_route.tcl $(LOG)

$(TOP)/global_route.segments: $(TOP)/global_route.odb

# ROUTE_ITERATIONS, if given, stops the router early for a first pass (see the stage)
ROUTE_ITERATIONS ?=
$(TOP)/route.stamp: $(TOP_ROUTE_IN) FORCE
	@$(STAMP) $@ --text "$(TOP_ROUTE_THREADS) $(ROUTE_ITERATIONS)" $(TOP_ROUTE_IN)

$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) FLOW_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(TIMED) $(OPENROAD_TOP_ROUTE) \
	  flow/common/route.tcl $(LOG)

# ECO in two rounds: repair on the extracted routes and route every net again from the guides,
# then repair on the extraction of that and route only the nets that the second repair changed
$(TOP)/eco_first.stamp: $(TOP_ECO_FIRST_IN) FORCE
	@$(STAMP) $@ --text "$(TOP_ROUTE_THREADS)" $(TOP_ECO_FIRST_IN)

$(TOP)/eco_first.odb: $(TOP)/eco_first.stamp
	$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) $(TIMED) $(OPENROAD_TOP_ROUTE) flow/lubina_rob/eco_first.tcl $(LOG)

$(TOP)/eco.stamp: $(TOP_ECO_IN) FORCE
	@$(STAMP) $@ --text "$(TOP_ROUTE_THREADS)" $(TOP_ECO_IN)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) $(TIMED) $(OPENROAD_TOP_ROUTE) flow/lubina_rob/eco_second.tcl $(LOG)

# fill, final database, netlist, DEF for streaming and parasitics
$(TOP)/final.stamp: $(TOP_FINAL_IN) FORCE
	@$(STAMP) $@ $(TOP_FINAL_IN)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/common/final.tcl $(LOG)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb

# The partition's layout is merged from its own GDS. The kit has no layout for the memories,
# so their cells stay empty, which the merge must be told to allow.
$(TOP)/gds.stamp: $(TOP_GDS_IN) FORCE
	@$(STAMP) $@ $(TOP_GDS_IN)

$(TOP)/final.gds: $(TOP)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --lef-files $(CELL_LEFS) $(TOP_MEMORY_LEFS) $(PARTITION_VIEWS)/rob_port.lef \
	  --reference-dir $(@D)
	GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -o $(@D)/logs/gds.time -f "%e s %M kB" $(KLAYOUT) -zz \
	  -rd design_name=lubina_rob -rd in_def=$(@D)/final.def -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# global routing probe of a placed stage, which writes no database
lubina_rob-route-probe-%: $(TOP)/%.odb
	$(TOP_ENV) FLOW_STAGE=$* /usr/bin/time -o $(TOP)/logs/route_probe_$*.time -f "%e s %M kB" $(OPENROAD) \
	  flow/lubina_rob/route_probe.tcl > $(TOP)/logs/route_probe_$*.log 2>&1

# flow checks: unconstrained endpoints and constraints that match nothing, by mode
$(TOP)/checks/global_place_%.stamp: $(TOP)/global_place.odb constraints/lubina_rob/%.sdc $(TOP_CHECK_IN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/checks/place_%.stamp: $(TOP)/place.odb constraints/lubina_rob/%.sdc $(TOP_CHECK_IN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/checks/%.ok: $(TOP)/checks/%.stamp
	@mkdir -p $(@D)/logs
	stage=$*; mode=$*; $(TOP_ENV) FLOW_STAGE=$${stage%_*} FLOW_MODE=$${mode##*_} \
	  $(TIMED) $(OPENROAD) flow/common/check_constraints.tcl $(LOG)
	@touch $@

# layout picture of the placed top, for the run records
$(TOP)/picture.stamp: $(TOP_PICTURE_IN) FORCE
	@$(STAMP) $@ $(TOP_PICTURE_IN)

$(TOP)/layout.png: $(TOP)/picture.stamp
	$(TOP_ENV) FLOW_STAGE=place FLOW_PICTURE=$(TOP)/layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(TIMED) $(OPENROAD) flow/lubina_rob/picture.tcl $(LOG)
	convert $(TOP)/layout_full.png -resize 1280x -colors 32 $@

$(TOP)/route_picture.stamp: $(TOP)/final.odb $(TOP_OPEN) flow/lubina_rob/picture.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TOP)/route_layout.png: $(TOP)/route_picture.stamp
	$(TOP_ENV) FLOW_STAGE=final FLOW_PICTURE=$(TOP)/route_layout_full.png QT_QPA_PLATFORM=offscreen \
	  $(TIMED) $(OPENROAD) flow/lubina_rob/picture.tcl $(LOG)
	convert $(TOP)/route_layout_full.png -resize 1280x -colors 32 $@

# failing paths after placement with their depth, for the RTL owners
$(TOP)/paths.stamp: $(TOP_PATHS_IN) FORCE
	@$(STAMP) $@ $(TOP_PATHS_IN)

$(TOP)/reports/place_long_paths.txt: $(TOP)/paths.stamp
	@mkdir -p $(@D)/logs
	$(TOP_ENV) FLOW_STAGE=place $(TIMED) $(OPENROAD) flow/lubina_rob/paths.tcl $(LOG)

# early sign-off of the placed top: constraints in both modes, exceptions and taps
lubina_rob-early: $(TOP)/place.odb
	signoff run signoff/lubina_rob.toml --early $(TOP)/place.odb
.PHONY: lubina_rob-early
