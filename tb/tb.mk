# Testbench build and runs with Verilator

TB_DIR := build/tb
TB_TOP := rob_tb
TB_PERIOD_NS := 0.943
TB_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_SOURCES := rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
              $(sort $(wildcard tb/models/*.sv)) tb/rob_ref.sv tb/rob_tb.sv

# One entry per run, with spaces in the plusargs written as commas
TB_RUNS := +test=workload +test=review +test=window +test=registers +test=resets \
           +test=stalls,+seed=1 +test=stalls,+seed=2

TB_BINARY := $(TB_DIR)/obj/V$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) tb/tb.mk
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j 4 --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj \
	  $(TB_SOURCES) $(TB_CELLS) > $(TB_DIR)/build.log 2>&1 || (tail -40 $(TB_DIR)/build.log; exit 1)

.PHONY: sim
sim: $(TB_BINARY)
	@status=0; \
	for run in $(TB_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(TB_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_DIR)/$$name.log; then \
	    result=pass; else result=FAIL; status=1; fi; \
	  printf '%-24s %-5s %6.1f s  %s\n' "$$name" $$result $$(awk "BEGIN {print $$end - $$start}") \
	    "$$(grep '^FIGURE' $(TB_DIR)/$$name.log | tr '\n' ' ')"; \
	done; \
	exit $$status
