# RECEIVE LATENCY AND ELASTIC BUFFER FILL

LATENCY_DIR ?= build/latency
LATENCY_THREADS ?= 2
LATENCY_RTL = rtl/hxe_sync.sv rtl/hxe_reset_sync.sv rtl/hxe_clock_gate.sv rtl/hxe_lane_rx.sv rtl/hxe_deskew.sv \
              rtl/hxe_flit_rx.sv
LATENCY_TB = tb/models/ICGx1_ASAP7_75t_L.sv tb/hxe_tb_pkg.sv tests/latency_tb.sv

# Each seed gives other clock phases, bit offsets and lane delays. A word boundary on the pin word
# boundary costs the aligner one more lane cycle, so two runs force it on both lanes. The lanes 100 ppm
# off run 120 frames, which is about twelve skip corrections. Where the odd lane's clock is 20 ps behind
# the even lane's, both lanes cross a core edge within the same frame and reach the extreme fill together.
LATENCY_RUNS = nominal_1 nominal_2 nominal_3 nominal_4 aligned_5 aligned_6 fast_7 fast_8 slow_9 slow_10
LATENCY_ARGS_nominal_1 = +seed=1 +ppm=0 +frames=40
LATENCY_ARGS_nominal_2 = +seed=2 +ppm=0 +frames=40
LATENCY_ARGS_nominal_3 = +seed=3 +ppm=0 +frames=40
LATENCY_ARGS_nominal_4 = +seed=4 +ppm=0 +frames=40
LATENCY_ARGS_aligned_5 = +seed=5 +ppm=0 +frames=40 +word_aligned=1
LATENCY_ARGS_aligned_6 = +seed=6 +ppm=0 +frames=40 +word_aligned=1
LATENCY_ARGS_fast_7 = +seed=7 +ppm=100 +frames=120
LATENCY_ARGS_fast_8 = +seed=8 +ppm=100 +frames=120 +odd_phase_ps=20
LATENCY_ARGS_slow_9 = +seed=9 +ppm=-100 +frames=120
LATENCY_ARGS_slow_10 = +seed=10 +ppm=-100 +frames=120 +odd_phase_ps=20

.PHONY: latency latency-build latency-bad

latency-build: $(LATENCY_DIR)/latency_tb

$(LATENCY_DIR)/latency_tb: $(LATENCY_RTL) $(LATENCY_TB)
	mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1fs \
	  --top-module latency_tb -j $(LATENCY_THREADS) --Mdir $(LATENCY_DIR)/obj -o ../latency_tb \
	  $(LATENCY_RTL) $(LATENCY_TB) > $(LATENCY_DIR)/build.log 2>&1 \
	  || (tail -40 $(LATENCY_DIR)/build.log; false)

# A run that stops early leaves its log without the closing line, and the script fails on that.
latency: $(LATENCY_DIR)/latency_tb
	$(foreach run,$(LATENCY_RUNS),$(LATENCY_DIR)/latency_tb $(LATENCY_ARGS_$(run)) > $(LATENCY_DIR)/$(run).log 2>&1;)
	python3 scripts/latency.py $(addprefix $(LATENCY_DIR)/,$(addsuffix .log,$(LATENCY_RUNS)))

# A core clock stop raises the fill to 13, and the bound checked there must fail.
latency-bad: $(LATENCY_DIR)/latency_tb
	$(LATENCY_DIR)/latency_tb $$(cat tests/cases/latency_fill13.args) > $(LATENCY_DIR)/fill13.log 2>&1; \
	  python3 scripts/latency.py $(LATENCY_DIR)/fill13.log > $(LATENCY_DIR)/fill13.report; \
	  status=$$?; cat $(LATENCY_DIR)/fill13.report; \
	  test $$status -ne 0 && grep -q "^CHECK latency .*: FAIL$$" $(LATENCY_DIR)/fill13.report
