## flow: lubina_rob top level

# The top reads the partition through its abstract and timing models. PARTITION_VIEWS may point
# at another folder of views, which then must exist.
TOP := build/lubina_rob
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/top/*.sv))
PARTITION_VIEWS ?= $(PORT)/views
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
TOP_PLACE_IN := $(TOP)/global_place.odb $(TOP_OPEN) flow/common/place.tcl flow/common/checks.tcl \
  flow/common/reports.tcl constraints/lubina_rob/func.sdc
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
.PHONY: lubina_rob lubina_rob-synth lubina_rob-floorplan lubina_rob-global-place lubina_rob-place \
  lubina_rob-checks lubina_rob-place-checks lubina_rob-picture lubina_rob-paths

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
	$(TOP_ENV) $(TIMED) $(OPENROAD) flow/common/place.tcl $(LOG)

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

# failing paths after placement with their depth, for the RTL owners
$(TOP)/paths.stamp: $(TOP_PATHS_IN) FORCE
	@$(STAMP) $@ $(TOP_PATHS_IN)

$(TOP)/reports/place_long_paths.txt: $(TOP)/paths.stamp
	@mkdir -p $(@D)/logs
	$(TOP_ENV) FLOW_STAGE=place $(TIMED) $(OPENROAD) flow/lubina_rob/paths.tcl $(LOG)
