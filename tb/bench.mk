# TESTBENCH WITH VERILATOR

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_KIT_MODELS ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)/verilog
# Study builds only: BENCH_MULTIPLIERS sets the multiplier count at the design's instance in a copy of the
# bench top, and BENCH_EXTRA adds probes (tb/hxe_tb_halo_probe.sv). The sign-off bench uses neither.
BENCH_MULTIPLIERS ?=
BENCH_EXTRA ?=
BENCH_TOP = $(if $(BENCH_MULTIPLIERS),$(BENCH_DIR)/hxe_tb.sv,tb/hxe_tb.sv)

BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB = tb/hxe_tb_pkg.sv tb/hxe_tb_lane_channel.sv tb/hxe_tb_far_end.sv tb/hxe_tb_axi_memory.sv \
           tb/hxe_tb_cfg_master.sv tb/hxe_tb_port_check.sv tb/hxe_tb_stream_check.sv $(BENCH_TOP)
BENCH_CASES = tests/cases/schedule.hex tests/cases/tx_beat.hex tests/cases/rx_staple.hex

BENCH_RUNS = workload ppm_slow errors stall withhold core_reset lane_reset reset_sweep far_reset ahead model_link \
             corner_wrap false_lock false_far start_ignored start_sweep register_writes exchange_restart far_reset_corner \
             nak_storm word_search far_reset_mixed fill_start

# Each run has its own seed, so the lanes' clock phases and bit offsets differ from run to run.
BENCH_ARGS_workload = +seed=1
BENCH_ARGS_ppm_slow = +seed=2 +link1_ppm=100 +fill_watch=30000
BENCH_ARGS_errors = +seed=3
BENCH_ARGS_stall = +seed=4
BENCH_ARGS_withhold = +seed=5
BENCH_ARGS_core_reset = +seed=6
BENCH_ARGS_lane_reset = +seed=7
BENCH_ARGS_reset_sweep = +seed=8 +verilator+rand+reset+2 +verilator+seed+8
BENCH_ARGS_far_reset = +seed=9 +odd_delay=1
BENCH_ARGS_ahead = +seed=10
BENCH_ARGS_model_link = +seed=11
BENCH_ARGS_corner_wrap = +seed=12
BENCH_ARGS_false_lock = +seed=13
BENCH_ARGS_start_ignored = +seed=25
BENCH_ARGS_start_sweep = +seed=26
BENCH_ARGS_register_writes = +seed=27
BENCH_ARGS_exchange_restart = +seed=28
BENCH_ARGS_nak_storm = +seed=29
BENCH_ARGS_word_search = +seed=30
BENCH_ARGS_far_reset_corner = +seed=31
BENCH_ARGS_far_reset_mixed = +seed=32
BENCH_ARGS_fill_start = +seed=33 +watchdog_ns=200000

# A run named apart from its test selects a variant by its arguments.
BENCH_TEST_false_far = false_lock
BENCH_ARGS_false_far = +seed=24 +false_far=1

.PHONY: bench bench-build bench-vectors bench-cases-bad $(addprefix bench-,$(BENCH_RUNS))

bench-vectors: $(BENCH_CASES)

$(BENCH_CASES): model/hxe_ref.py
	python3 model/hxe_ref.py --output tests/cases

# The kit's SRAM models OR each write into the old word, so the bench builds with a corrected copy.
$(BENCH_DIR)/models/%.v: $(BENCH_KIT_MODELS)/%.v
	mkdir -p $(dir $@)
	sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

BENCH_MODELS = $(BENCH_DIR)/models/fakeram_256x128.v $(BENCH_DIR)/models/fakeram_256x64.v $(wildcard tb/models/*.sv)

bench-build: $(BENCH_DIR)/hxe_tb

$(BENCH_DIR)/hxe_tb.sv: tb/hxe_tb.sv
	mkdir -p $(dir $@)
	sed 's/^  hxe dut ($$/  hxe #(.MULTIPLIERS ($(BENCH_MULTIPLIERS))) dut (/' $< > $@
	grep -q "MULTIPLIERS ($(BENCH_MULTIPLIERS))" $@

$(BENCH_DIR)/hxe_tb: $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) design.json
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
	  --top-module hxe_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o ../hxe_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_EXTRA) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_DIR)/hxe_tb $(BENCH_CASES)
	@start=$$(date +%s%N); \
	  $(BENCH_DIR)/hxe_tb +test=$(or $(BENCH_TEST_$*),$*) $(BENCH_ARGS_$*) +period_ns=1 > $(BENCH_DIR)/$*.log 2>&1; \
	  end=$$(date +%s%N); \
	  echo "$*: $$(( (end - start) / 1000000 )) ms, $$(grep -v "^- " $(BENCH_DIR)/$*.log | tail -1)"; \
	  grep -h "FIGURE\|BENCH FAIL" $(BENCH_DIR)/$*.log | head -5; \
	  grep -v "^- " $(BENCH_DIR)/$*.log | tail -1 | grep -qx "BENCH PASS"

bench: $(BENCH_DIR)/hxe_tb
	@status=0; for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-$$run || status=1; done; exit $$status

# Bad input: the bench started from a folder without the case files must stop and name the missing file.
bench-cases-bad: $(BENCH_DIR)/hxe_tb
	rm -rf $(BENCH_DIR)/nocases
	mkdir -p $(BENCH_DIR)/nocases
	! (cd $(BENCH_DIR)/nocases && $(abspath $(BENCH_DIR))/hxe_tb +test=workload +seed=1 +period_ns=1 > ../nocases.log 2>&1)
	grep -q "BENCH FAIL: case file tests/cases/.*hex not found" $(BENCH_DIR)/nocases.log
	@echo "bench-cases-bad: $$(grep -o 'case file [^ ]* not found' $(BENCH_DIR)/nocases.log | head -1)"
