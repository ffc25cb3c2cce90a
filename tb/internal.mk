## bench runs with the checks that look inside the elastic buffers

# Sign-off's bench may not name signals inside the design, and a netlist does not keep them, so
# entry_unchanged and overflow_sticky are built only here, with LUBINA_TB_INTERNAL defined. Every
# run of the bench list is made on the RTL with +internal_checks, which fails on a build without
# them.
INTERNAL_WORK ?= build/bench_internal
INTERNAL_TESTS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
INTERNAL_RTL = rtl/common/lubina_pkg.sv $(filter-out rtl/common/lubina_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/mem/*.sv)) $(sort $(wildcard rtl/port/*.sv)) $(sort $(wildcard rtl/top/*.sv))
INTERNAL_BENCH := tb/lubina_tb_pkg.sv tb/die_model.sv tb/fabric_model.sv tb/lubina_rob_tb.sv
# more plusargs for every run, such as +early_write_pointer=1000 to see a run fail
INTERNAL_ARGS ?=

bench-internal:
	@test -n "$(INTERNAL_TESTS)" || { echo "bench-internal: no runs in design.json"; exit 1; }
	@rm -rf $(INTERNAL_WORK) && mkdir -p $(INTERNAL_WORK)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DLUBINA_TB_INTERNAL --x-initial unique \
	  --x-assign unique --top-module lubina_rob_tb --Mdir $(INTERNAL_WORK)/obj -o bench $(INTERNAL_RTL) \
	  $(PPM_MACROS) $(PPM_CLOCK_GATES) $(INTERNAL_BENCH) > $(INTERNAL_WORK)/build.log 2>&1 \
	  || { tail -20 $(INTERNAL_WORK)/build.log; exit 1; }
	@status=0; for test in $(INTERNAL_TESTS); do \
	  $(INTERNAL_WORK)/obj/bench +test=$$test +internal_checks +period_ns=1.25 $(INTERNAL_ARGS) \
	    > $(INTERNAL_WORK)/$$test.log 2>&1 || true; \
	  if grep -qx 'BENCH PASS' $(INTERNAL_WORK)/$$test.log && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '^%Error' \
	    $(INTERNAL_WORK)/$$test.log; then echo "bench-internal: $$test BENCH PASS"; \
	  else tail -5 $(INTERNAL_WORK)/$$test.log; echo "bench-internal: $$test failed"; status=1; fi; \
	done; exit $$status

.PHONY: bench-internal
