## ppm run on the final netlists

PPM_PORT_NETLIST ?= build/rob_port/final.v
PPM_TOP_NETLIST ?= build/lubina_rob/final.v
PPM_WORK ?= build/ppm_netlist
PPM_SEED ?= 1
# more plusargs for the run, such as +lose_flit to see the run fail
PPM_ARGS ?=
# Cell functions come from the kit's typical Liberty views of the regular threshold cells; the
# low and super-low threshold cells have the same functions, so the netlists name those.
PPM_LIBERTY := $(addprefix $(PLATFORM_DIR)/lib/NLDM/,asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
  asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz)
PPM_CLOCK_GATES := sim/cells/clock_gates.v
PPM_MACROS := sim/macros/fakeram_256x128.v sim/macros/fakeregfile_128x64.v
PPM_BENCH := tb/lubina_tb_pkg.sv tb/die_model.sv tb/fabric_model.sv tb/lubina_rob_tb.sv

# The netlists are not prerequisites, since their rules would start the flow. Each input is
# checked here instead, and a missing one stops the run.
#
# Each netlist is flattened into one module of plain logic and flip-flops by Yosys, from the
# cells' Liberty functions and the clock gate models; the top's module holds eight instances of
# the partition's, which Verilator builds once. The kit's own Verilog
# models, built with the partition as a hierarchical block, failed the bench from the first
# cycles after reset (no credit init on any port) on the partition's netlist under the top's RTL,
# where the same netlist, flattened, passes.
ppm-netlist:
	@for file in $(PPM_PORT_NETLIST) $(PPM_TOP_NETLIST) $(PPM_LIBERTY) $(PPM_CLOCK_GATES) $(PPM_MACROS) $(PPM_BENCH); do \
	  test -f $$file || { echo "ppm-netlist: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(PPM_WORK) && mkdir -p $(PPM_WORK)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $(PPM_PORT_NETLIST) > $(PPM_WORK)/rob_port.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $(PPM_TOP_NETLIST) > $(PPM_WORK)/lubina_rob.v
	{ $(foreach lib,$(PPM_LIBERTY),echo "read_liberty -ignore_miss_func $(lib)";) \
	  echo "read_verilog -overwrite $(PPM_CLOCK_GATES)"; \
	  echo "read_verilog -lib $(PPM_MACROS)"; \
	  echo "read_verilog $(PPM_WORK)/rob_port.v $(PPM_WORK)/lubina_rob.v"; \
	  echo "hierarchy -check -top lubina_rob"; echo "proc"; echo "setattr -mod -set keep_hierarchy 1 rob_port"; \
	  echo "flatten"; echo "hierarchy -top lubina_rob"; \
	  echo "opt_clean -purge"; \
	  echo "write_verilog -noattr $(PPM_WORK)/lubina_rob_flat.v"; } > $(PPM_WORK)/flatten.ys
	/usr/bin/time -o $(PPM_WORK)/flatten.time -f "%e s %M kB" yosys -q -l $(PPM_WORK)/flatten.log $(PPM_WORK)/flatten.ys \
	  > /dev/null 2>&1 || { tail -20 $(PPM_WORK)/flatten.log; exit 1; }
	@! grep -q "_ASAP7_75t_R" $(PPM_WORK)/lubina_rob_flat.v \
	  || { echo "ppm-netlist: cells were left unflattened"; exit 1; }
	/usr/bin/time -o $(PPM_WORK)/build.time -f "%e s %M kB" verilator --binary --timing -j $(THREADS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --x-assign unique --x-initial unique \
	  --top-module lubina_rob_tb --Mdir $(PPM_WORK)/obj $(PPM_MACROS) $(PPM_WORK)/lubina_rob_flat.v $(PPM_BENCH) \
	  > $(PPM_WORK)/build.log 2>&1 || { tail -20 $(PPM_WORK)/build.log; exit 1; }

# registers and memories start from random values, so that only the resets bring them up
	/usr/bin/time -o $(PPM_WORK)/ppm.time -f "%e s %M kB" $(PPM_WORK)/obj/Vlubina_rob_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(PPM_SEED) +test=ppm +period_ns=1.25 $(PPM_ARGS) > $(PPM_WORK)/ppm.log 2>&1 || true
	grep '^ppm case' $(PPM_WORK)/ppm.log || true
	@grep -qx 'BENCH PASS' $(PPM_WORK)/ppm.log && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' $(PPM_WORK)/ppm.log \
	  || { tail -20 $(PPM_WORK)/ppm.log; echo "ppm-netlist: the ppm run failed on the netlists"; exit 1; }
	@echo "ppm-netlist: BENCH PASS on $(PPM_PORT_NETLIST) and $(PPM_TOP_NETLIST)"

.PHONY: ppm-netlist
