## hand-off views of both levels

# The top is handed off as sign-off builds it, on the partition's routed views, unless
# PARTITION_VIEWS is given. lubina_rob-handoff-views alone takes PARTITION_VIEWS like every other
# target of the top, and must get the views that its final database was built with.
HANDOFF_VIEWS = $(if $(filter command line,$(origin PARTITION_VIEWS)),$(PARTITION_VIEWS),$(SIGNOFF_VIEWS))

handoff: rob_port-handoff-views
	$(MAKE) PARTITION_VIEWS=$(HANDOFF_VIEWS) lubina_rob-handoff-views
.PHONY: handoff

# abstract and timing models of the top, as the partition's, each corner in a session of its own
TOP_FINAL_VIEWS_IN := $(TOP)/final.odb $(TOP)/final.spef $(TOP_OPEN) flow/common/final_views.tcl \
  flow/common/view_constraints.tcl \
  constraints/lubina_rob/func.sdc

$(TOP)/final_views.stamp: $(TOP_FINAL_VIEWS_IN) FORCE
	@$(STAMP) $@ $(TOP_FINAL_VIEWS_IN)

$(TOP)/final_views/lubina_rob_%.lib: $(TOP)/final_views.stamp
	@mkdir -p $(@D)/logs
	$(TOP_ENV) FLOW_CORNER=$* $(TIMED) $(OPENROAD) flow/common/final_views.tcl $(LOG)

$(TOP)/final_views/lubina_rob.lef: $(TOP)/final_views/lubina_rob_ss.lib

lubina_rob-final-views: $(TOP)/final_views/lubina_rob.lef $(TOP)/final_views/lubina_rob_ss.lib \
  $(TOP)/final_views/lubina_rob_tt.lib $(TOP)/final_views/lubina_rob_ff.lib
.PHONY: lubina_rob-final-views

# The top's timing models rest on the partition's models and the memories' typical-only ones, so
# a comment in their first line says that they are estimates.
HANDOFF_NOTE_lubina_rob := /* Estimate: every arc through a rob_port instance rests on the abstract and timing \
  model of the partition, and every arc through a memory on the typical-only model of the memory. */
HANDOFF_NOTE_rob_port :=

# the SDC's re-read needs the partition's model beside the kit's
HANDOFF_CHECK_lubina_rob = --liberty $(PARTITION_VIEWS)/rob_port_ss.lib
HANDOFF_CHECK_rob_port :=

# $(1) level, $(2) its build folder, $(3) its environment, $(4) the files that open its database
define handoff_rules
$(1)-handoff-views: $(2)/handoff/README.rst
.PHONY: $(1)-handoff-views

# copies of the final stage's own files
$(2)/handoff/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(1).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(1).spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(1).lef: $(2)/final_views/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/handoff/$(1)_%.lib: $(2)/final_views/$(1)_%.lib
	@mkdir -p $$(@D)
	{ $(if $(HANDOFF_NOTE_$(1)),echo '$(HANDOFF_NOTE_$(1))';) cat $$<; } > $$@

$(2)/handoff/$(1)_exceptions.rst: constraints/$(1)/exceptions.rst
	@mkdir -p $$(@D)
	cp $$< $$@

# Each mode's constraints as the timer holds them, in a session of their own since a session
# can't drop constraints once read. The functional session also writes the physical netlist.
$(2)/handoff_%.stamp: $(2)/final.odb $(2)/final.spef $(4) flow/common/handoff.tcl constraints/$(1)/%.sdc FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(2)/handoff/$(1)_%.sdc: $(2)/handoff_%.stamp
	@mkdir -p $(2)/logs
	$(3) HANDOFF_STEP=$$* /usr/bin/time -o $(2)/logs/handoff_$$*.time -f "%e s %M kB" $$(OPENROAD) \
	  flow/common/handoff.tcl > $(2)/logs/handoff_$$*.log 2>&1 || { tail -20 $(2)/logs/handoff_$$*.log; exit 1; }

$(2)/handoff/$(1)_physical.v: $(2)/handoff/$(1)_func.sdc

$(2)/checks/handoff_sdc.ok: $(2)/handoff/$(1)_func.sdc $(2)/handoff/$(1)_shift.sdc $(2)/handoff/$(1).v \
  $(2)/handoff/$(1)_ss.lib checks/handoff_sdc.py
	python3 checks/handoff_sdc.py --level $(1) --netlist $(2)/handoff/$(1).v --sdc $(2)/handoff/$(1)_func.sdc \
	  --sdc $(2)/handoff/$(1)_shift.sdc $$(HANDOFF_CHECK_$(1)) --work $(2)/checks
	@touch $$@

$(2)/handoff/README.rst: $(addprefix $(2)/handoff/,$(1).gds $(1).lef $(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).v \
  $(1)_physical.v $(1).spef $(1)_func.sdc $(1)_shift.sdc $(1)_exceptions.rst) $(2)/checks/handoff_sdc.ok
	$(3) HANDOFF_STEP=manifest $$(OPENROAD) flow/common/handoff.tcl > $(2)/logs/handoff_manifest.log 2>&1 || \
	  { tail -20 $(2)/logs/handoff_manifest.log; exit 1; }
endef

$(eval $(call handoff_rules,rob_port,$(PORT),$(PORT_ENV),$(PORT_OPEN)))
$(eval $(call handoff_rules,lubina_rob,$(TOP),$(TOP_ENV),$(TOP_OPEN)))
