## final reports of both levels

REPORTS ?= build/reports
REPORT_MODES := func shift
REPORT_CORNERS := ss tt ff
REPORT_TIMING_KEYS := design mode corner setup_wns_ps setup_tns_ps setup_violating_endpoints hold_wns_ps hold_tns_ps \
  hold_violating_endpoints max_slew_violations max_capacitance_violations max_fanout_violations
REPORT_PATH_KEYS := setup: hold:
REPORT_IR_KEYS := design corner activity cell_power_mw power_total_mw $(foreach net,VDD VSS,$(addprefix $(net)_,supply_v \
  worst_drop_mv average_drop_mv drop_pct worst_pin))
REPORT_CLOCK_IN := checks/clock_tree.py checks/clock_tree.tcl checks/flat.py checks/flat_session.tcl checks/common.py

# a report that lacks one of its keys at the start of a line stops the rule: $(1) file, $(2) keys
report_keys = for key in $(2); do grep -q "^$$key " $(1) || { echo "$(1): no '$$key' line"; exit 1; }; done

# The top is reported as sign-off builds it, on the partition's routed views, unless
# PARTITION_VIEWS is given (see the hand-off views).
reports: rob_port-reports
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) PARTITION_VIEWS=$(HANDOFF_VIEWS) lubina_rob-reports
.PHONY: reports

# flat netlists and parasitics of the clock tree check, by level
REPORT_FLAT_rob_port = --port-netlist $(PORT)/final.v \
  $(foreach corner,ss ff,--spef $(corner):rob_port:$(PORT)/final.spef)
REPORT_FLAT_lubina_rob = --port-netlist $(PORT)/final.v --top-netlist $(TOP)/final.v \
  $(foreach corner,ss ff,--spef $(corner):rob_port:$(PORT)/final.spef --spef $(corner):lubina_rob:$(TOP)/final.spef)
# The check itself does not count unannotated nets, so each level's parasitics are first read by
# a timing session, which does.
REPORT_FLAT_READ_rob_port = $(PORT)/reports/final/timing_func_ss.txt
REPORT_FLAT_READ_lubina_rob = $(PORT)/reports/final/timing_func_ss.txt $(TOP)/reports/final/timing_func_ss.txt
REPORT_FLAT_IN_rob_port = $(PORT)/final.v $(PORT)/final.spef constraints/rob_port/func.sdc
REPORT_FLAT_IN_lubina_rob = $(PORT)/final.v $(PORT)/final.spef $(TOP)/final.v $(TOP)/final.spef \
  constraints/rob_port/func.sdc constraints/lubina_rob/func.sdc

# the partition's own power, which the top draws at each instance's supply pins
REPORT_POWER_IN_rob_port :=
REPORT_POWER_IN_lubina_rob := $(PORT)/reports/final/ir_tt.txt

# Timing of one mode at one corner, in a session of its own, since with several corners loaded
# some figures take the slow corner's delays. $(1) level, $(2) its build folder, $(3) its
# environment, $(4) the files that open its database, $(5) mode
define report_timing_rules
$(2)/final_reports_$(5)_%.stamp: $(2)/final.odb $(2)/final.spef $(4) flow/common/final_reports.tcl \
  flow/common/reports.tcl constraints/$(1)/$(5).sdc FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(2)/reports/final/timing_$(5)_%.txt $(2)/reports/final/paths_$(5)_%.txt: $(2)/final_reports_$(5)_%.stamp
	@mkdir -p $(2)/logs
	$(3) REPORT_STEP=timing REPORT_MODE=$(5) REPORT_CORNER=$$* \
	  /usr/bin/time -o $(2)/logs/final_reports_$(5)_$$*.time -f "%e s %M kB" $$(OPENROAD) flow/common/final_reports.tcl \
	  > $(2)/logs/final_reports_$(5)_$$*.log 2>&1 || { tail -20 $(2)/logs/final_reports_$(5)_$$*.log; exit 1; }
	@$$(call report_keys,$(2)/reports/final/timing_$(5)_$$*.txt,$$(REPORT_TIMING_KEYS))
	@$$(call report_keys,$(2)/reports/final/paths_$(5)_$$*.txt,$$(REPORT_PATH_KEYS))
endef

define report_rules
$(1)-reports: $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(2)/reports/final/timing_$(mode)_$(corner).txt)) \
  $(2)/reports/final/ir_tt.txt $(REPORTS)/clock_tree_$(1).txt
.PHONY: $(1)-reports

$(foreach mode,$(REPORT_MODES),$(eval $(call report_timing_rules,$(1),$(2),$(3),$(4),$(mode))))

# power and drop at the typical corner, where the specification takes them
$(2)/final_reports_ir.stamp: $(2)/final.odb $(2)/final.spef $(4) flow/common/final_reports.tcl flow/common/reports.tcl \
  constraints/$(1)/func.sdc $(REPORT_POWER_IN_$(1)) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(2)/reports/final/ir_tt.txt $(2)/reports/final/power_tt.txt: $(2)/final_reports_ir.stamp
	@mkdir -p $(2)/logs
	$(3) REPORT_STEP=ir REPORT_CORNER=tt REPORT_PARTITION_POWER=$(REPORT_POWER_IN_$(1)) \
	  /usr/bin/time -o $(2)/logs/final_reports_ir.time -f "%e s %M kB" $$(OPENROAD) flow/common/final_reports.tcl \
	  > $(2)/logs/final_reports_ir.log 2>&1 || { tail -20 $(2)/logs/final_reports_ir.log; exit 1; }
	@$$(call report_keys,$(2)/reports/final/ir_tt.txt,$$(REPORT_IR_KEYS))
	@grep -q '^Total ' $(2)/reports/final/power_tt.txt || { echo "$(2)/reports/final/power_tt.txt: no total"; exit 1; }

# The flat clock tree check writes its report only when it ran to the end, and its verdict
# judges the specification's limits, so a FAIL verdict is carried into the report and a
# missing report stops the rule.
$(REPORTS)/clock_tree_$(1).stamp: $(REPORT_FLAT_IN_$(1)) $(REPORT_CLOCK_IN) FORCE
	@$$(STAMP) $$@ $$(filter-out FORCE,$$^)

$(REPORTS)/clock_tree_$(1).txt: $(REPORTS)/clock_tree_$(1).stamp | $(REPORT_FLAT_READ_$(1))
	@mkdir -p $(REPORTS)/clock_tree
	@rm -f $(REPORTS)/clock_tree/clock_tree_$(1).txt
	/usr/bin/time -o $(REPORTS)/clock_tree/clock_tree_$(1).time -f "%e s %M kB" $$(CHECK_PYTHON) checks/clock_tree.py \
	  --level $(1) $(REPORT_FLAT_$(1)) --final --work $(REPORTS)/clock_tree > $(REPORTS)/clock_tree/clock_tree_$(1).out 2>&1 || true
	@tail -1 $(REPORTS)/clock_tree/clock_tree_$(1).txt 2>/dev/null | grep -Eq '^clock_tree $(1): (PASS|FAIL \([0-9]+ items\))$$$$' \
	  && ! grep -q '^FAIL  parasitics' $(REPORTS)/clock_tree/clock_tree_$(1).txt \
	  || { tail -20 $(REPORTS)/clock_tree/clock_tree_$(1).out; echo "$$@: the clock tree check did not finish"; exit 1; }
	{ echo "generated by checks/clock_tree.py (make $(1)-reports) from $(filter %.v %.spef,$(REPORT_FLAT_IN_$(1)))"; \
	  cat $(REPORTS)/clock_tree/clock_tree_$(1).txt; } > $$@
	@tail -1 $$@
endef

$(eval $(call report_rules,rob_port,$(PORT),$(PORT_ENV),$(PORT_OPEN)))
$(eval $(call report_rules,lubina_rob,$(TOP),$(TOP_ENV),$(TOP_OPEN)))
