## project checks beside sign-off

CHECKS := build/checks
CHECK_PYTHON := python3
CHECK_PORT := build/rob_port
CHECK_TOP := build/lubina_rob

# Inputs from the flow are checked for, not made: as prerequisites, a call without the flow's own
# variables (PARTITION_VIEWS) would find the stages stale and start the flow again.
need_files = @for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done

# the latest layout of a level, and its final netlist once there is one
check_latest = $(firstword $(wildcard $(addprefix $(1)/,final.odb route.odb cts.odb place.odb global_place.odb)) $(1)/global_place.odb)
CHECK_PORT_LAYOUT ?= $(call check_latest,$(CHECK_PORT))
CHECK_TOP_LAYOUT ?= $(call check_latest,$(CHECK_TOP))
CHECK_PORT_NETLIST ?= $(firstword $(wildcard $(CHECK_PORT)/final.v) $(CHECK_PORT)/synth.v)
CHECK_TOP_NETLIST ?= $(firstword $(wildcard $(CHECK_TOP)/final.v) $(CHECK_TOP)/synth.v)

# Parasitics of each level and corner, once routed. Without them the timing checks say so and
# judge the netlists alone.
# Each level is read from its own build folder (CHECK_PORT, CHECK_TOP), given as level:folder.
check_spef = $(foreach corner,ss ff,$(foreach pair,$(1),$(foreach level,$(word 1,$(subst :, ,$(pair))),\
  $(foreach folder,$(word 2,$(subst :, ,$(pair))),\
  $(subst @, ,$(firstword $(foreach spef,$(wildcard $(folder)/final_$(corner).spef $(folder)/final.spef),\
  --spef@$(corner):$(level):$(spef))))))))
CHECK_FLAT = --port-netlist $(CHECK_PORT_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) \
  $(call check_spef,rob_port:$(CHECK_PORT) lubina_rob:$(CHECK_TOP)) $(if $(CHECK_FINAL),--final) --work $(CHECKS)

# scan chains as the flow writes them, and flops it leaves off them
CHECK_PORT_CHAINS ?= $(CHECK_PORT)/reports/scan_chains.txt
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/reports/scan_chains.txt
CHECK_PORT_UNSCANNED ?=
CHECK_TOP_UNSCANNED ?=

# floorplan and scan targets; the partition's runs in continuous integration
check-floorplan-rob_port: $(CHECK_PORT)/global_place.odb
	$(CHECK_PYTHON) checks/floorplan_targets.py --level rob_port --db $< --settings flow/rob_port/settings.tcl \
	  --pin-order constraints/pin_order.tcl --chains $(CHECK_PORT_CHAINS) \
	  $(if $(CHECK_PORT_UNSCANNED),--unscanned $(CHECK_PORT_UNSCANNED)) --work $(CHECKS)

# The top takes its memory count from the RTL's ENTRIES_PER_PORT, and the flops of each
# partition chain that its chains 0 to 31 pass from the partition's chain list.
check-floorplan-lubina_rob:
	$(call need_files,$(CHECK_TOP_LAYOUT))
	$(CHECK_PYTHON) checks/floorplan_targets.py --level lubina_rob --db $(CHECK_TOP_LAYOUT) --settings flow/lubina_rob/settings.tcl \
	  --pin-order constraints/pin_order.tcl --chains $(CHECK_TOP_CHAINS) --port-chains $(CHECK_PORT_CHAINS) \
	  --rtl rtl/top/lubina_rob.sv $(if $(CHECK_TOP_UNSCANNED),--unscanned $(CHECK_TOP_UNSCANNED)) --work $(CHECKS)

# channels, SLVT share and partition utilization
check-channels:
	$(call need_files,$(CHECK_TOP_LAYOUT) $(CHECK_PORT_LAYOUT) $(CHECK_PORT)/global_place.odb)
	$(CHECK_PYTHON) checks/channels_sizes.py --top-db $(CHECK_TOP_LAYOUT) --port-db $(CHECK_PORT_LAYOUT) \
	  --port-sized-db $(CHECK_PORT)/global_place.odb --work $(CHECKS)

# flat timing across both levels; each also runs on the partition alone
check-clock-tree:
	$(call need_files,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))
	$(CHECK_PYTHON) checks/clock_tree.py --level lubina_rob $(CHECK_FLAT)

# The report is also written as runs/gray_bus_report.rst, naming the commit and CHECK_RUN, the
# run that built the netlists read.
CHECK_RUN ?= the build folder's latest stages
CHECK_COMMIT = $(shell git describe --always --dirty 2>/dev/null || echo unknown)
check-gray-bus:
	$(call need_files,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))
	$(CHECK_PYTHON) checks/gray_bus_report.py --level lubina_rob $(CHECK_FLAT) --rst runs/gray_bus_report.rst \
	  --source "$(CHECK_RUN), checkout at commit $(CHECK_COMMIT)"

check-flat-timing:
	$(call need_files,$(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST))
	$(CHECK_PYTHON) checks/flat_timing.py --level lubina_rob $(CHECK_FLAT)

check_script = checks/$(patsubst gray_bus,gray_bus_report,$(subst -,_,$(1))).py

check-clock-tree-rob_port check-gray-bus-rob_port check-flat-timing-rob_port: check-%-rob_port:
	$(call need_files,$(CHECK_PORT_NETLIST))
	$(CHECK_PYTHON) $(call check_script,$*) --level rob_port --port-netlist $(CHECK_PORT_NETLIST) \
	  $(call check_spef,rob_port:$(CHECK_PORT)) $(if $(CHECK_FINAL),--final) --work $(CHECKS)

# control outputs known after reset, in Icarus
check-four-state:
	$(CHECK_PYTHON) checks/four_state_reset.py --work $(CHECKS)

# a pattern through every chain of the final netlists, or of the latest layouts until then. CHECK_PORT and
# CHECK_TOP given on the command line take both from another build folder.
CHECK_PORT_SCAN ?= $(firstword $(wildcard $(CHECK_PORT)/final.v) $(CHECK_PORT_LAYOUT))
CHECK_TOP_SCAN ?= $(firstword $(wildcard $(CHECK_TOP)/final.v) $(CHECK_TOP_LAYOUT))

check-scan-shift-rob_port:
	$(call need_files,$(CHECK_PORT_SCAN) $(CHECK_PORT_CHAINS))
	$(CHECK_PYTHON) checks/scan_shift.py --level rob_port --port $(CHECK_PORT_SCAN) --port-chains $(CHECK_PORT_CHAINS) \
	  --work $(CHECKS)

check-scan-shift-lubina_rob:
	$(call need_files,$(CHECK_PORT_SCAN) $(CHECK_PORT_CHAINS) $(CHECK_TOP_SCAN) $(CHECK_TOP_CHAINS))
	$(CHECK_PYTHON) checks/scan_shift.py --level lubina_rob --port $(CHECK_PORT_SCAN) --port-chains $(CHECK_PORT_CHAINS) \
	  --top $(CHECK_TOP_SCAN) --top-chains $(CHECK_TOP_CHAINS) --work $(CHECKS)

# the checks on their own bad and good inputs
check-cases:
	CHECKS_WORK=$(CHECKS)/cases $(CHECK_PYTHON) -m pytest -q tests/test_checks.py

# every project check, for sign-off, where the timing checks need parasitics
checks: CHECK_FINAL := 1
checks: check-floorplan-rob_port check-floorplan-lubina_rob check-channels check-clock-tree check-gray-bus \
  check-flat-timing check-four-state check-scan-shift-rob_port check-scan-shift-lubina_rob

.PHONY: check-floorplan-rob_port check-floorplan-lubina_rob check-channels check-clock-tree check-gray-bus \
  check-flat-timing check-clock-tree-rob_port check-gray-bus-rob_port check-flat-timing-rob_port check-four-state \
  check-scan-shift-rob_port check-scan-shift-lubina_rob check-cases checks
