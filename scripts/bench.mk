# Testbench runs outside the sign-off command

BENCH_RUNS_DIR := $(LAYOUT_BUILD)/bench_runs
COUNTER_RUNS := counters crc_counter
COUNTER_RELEASE ?= 87adc56

# Counter runs on the RTL in the simulator, with the counters preset near 0xFFFF
.PHONY: bench_counters
bench_counters:
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/bench/run.sh --preset $(BENCH_RUNS_DIR)/counters $(COUNTER_RUNS)

# The same runs on the release's event counters, which must fail them, and on the current RTL, which must pass
.PHONY: bench_counters_release
bench_counters_release:
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/bench/release_counters.sh $(COUNTER_RELEASE) \
	  $(BENCH_RUNS_DIR)/release $(COUNTER_RUNS)

# Reset runs with the check of the code access fields bound in, on release 2.2's RTL, which must fail them, and on
# the current RTL, which must pass
ACCESS_RUNS := clk_reset,code_access_clk_reset hclk_reset,code_access_hclk_reset
ACCESS_RELEASE ?= 897f343

.PHONY: bench_access_release
bench_access_release:
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/bench/release_access.sh $(ACCESS_RELEASE) \
	  $(BENCH_RUNS_DIR)/access $(ACCESS_RUNS)

# Counter runs in Verilator with every counter taken past 0xFFFF by traffic alone, about 20 minutes
.PHONY: bench_long
bench_long:
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/bench/run.sh --verilator $(BENCH_RUNS_DIR)/long $(COUNTER_RUNS)

# Counter runs on a netlist with the kit's cell models, for example the routed one:
# make bench_gates GATE_NETLIST=build/nav_decoder/results/ihp-sg13g2/nav_decoder/eco/6_final.v, with GATE_EXPECT=fail
# where the runs must fail
GATE_NETLIST ?=
GATE_EXPECT ?= pass

.PHONY: bench_gates
bench_gates:
	@if [ -z "$(GATE_NETLIST)" ] || [ ! -r "$(GATE_NETLIST)" ]; then \
	  echo "bench_gates: set GATE_NETLIST to a netlist that can be read (now '$(GATE_NETLIST)')"; \
	  exit 1; \
	fi
	THREADS=$(THREADS) $(PROJECT_ROOT)/tests/bench/run.sh --netlist $(abspath $(GATE_NETLIST)) --preset \
	  --expect $(GATE_EXPECT) $(BENCH_RUNS_DIR)/gates_$(notdir $(patsubst %/,%,$(dir $(abspath $(GATE_NETLIST))))) \
	  $(COUNTER_RUNS)
