## ppm run on the final netlists

PPM_PORT_NETLIST ?= build/rob_port/final.v
PPM_TOP_NETLIST ?= build/lubina_rob/final.v
PPM_WORK ?= build/ppm_netlist
PPM_SEED ?= 1
PPM_CELLS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
PPM_MACROS := sim/macros/fakeram_256x128.v sim/macros/fakeregfile_128x64.v
PPM_BENCH := tb/lubina_tb_pkg.sv tb/die_model.sv tb/fabric_model.sv tb/lubina_rob_tb.sv

# The netlists are not prerequisites, since their rules would start the flow. Each input is
# checked here instead, and a missing one stops the run.
ppm-netlist:
	@for file in $(PPM_PORT_NETLIST) $(PPM_TOP_NETLIST) $(PPM_CELLS) $(PPM_MACROS) $(PPM_BENCH); do \
	  test -f $$file || { echo "ppm-netlist: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(PPM_WORK)

# The kit has Verilog models of its regular threshold cells only. The low and super-low
# threshold cells have the same function, so they are renamed to those.
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $(PPM_PORT_NETLIST) > $(PPM_WORK)/rob_port.v
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $(PPM_TOP_NETLIST) > $(PPM_WORK)/lubina_rob.v

# The partition is built once as a hierarchical block, because its eight copies flattened with
# the kit's models take more than 10 GB. Dataflow optimization would take most of the build time.
	printf '`verilator_config\nhier_block -module "rob_port"\n' > $(PPM_WORK)/partition.vlt
	/usr/bin/time -o $(PPM_WORK)/build.time -f "%e s %M kB" verilator --binary --timing --hierarchical -j $(THREADS) \
	  -fno-dfg -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs --x-assign unique --x-initial unique \
	  --top-module lubina_rob_tb --Mdir $(PPM_WORK)/obj $(PPM_WORK)/partition.vlt $(PPM_CELLS) $(PPM_MACROS) \
	  $(PPM_WORK)/rob_port.v $(PPM_WORK)/lubina_rob.v $(PPM_BENCH) > $(PPM_WORK)/build.log 2>&1 \
	  || { tail -20 $(PPM_WORK)/build.log; exit 1; }

# registers and memories start from random values, so that only the resets bring them up
	/usr/bin/time -o $(PPM_WORK)/ppm.time -f "%e s %M kB" $(PPM_WORK)/obj/Vlubina_rob_tb +verilator+rand+reset+2 \
	  +verilator+seed+$(PPM_SEED) +test=ppm +period_ns=1.25 > $(PPM_WORK)/ppm.log 2>&1 || true
	grep '^ppm case' $(PPM_WORK)/ppm.log || true
	@grep -qx 'BENCH PASS' $(PPM_WORK)/ppm.log && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' $(PPM_WORK)/ppm.log \
	  || { tail -20 $(PPM_WORK)/ppm.log; echo "ppm-netlist: the ppm run failed on the netlists"; exit 1; }
	@echo "ppm-netlist: BENCH PASS on $(PPM_PORT_NETLIST) and $(PPM_TOP_NETLIST)"

.PHONY: ppm-netlist
