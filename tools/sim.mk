# TESTBENCH
# The self-checking bench runs in Verilator as sign-off runs it, and a short
# reset run goes through poppy in four states.
SIM_BUILD ?= build/tb
BENCH_RTL ?= rtl/omu_pkg.sv $(filter-out rtl/omu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES := tb/omu_ref.sv tb/omu_tb.sv
BENCH_TESTS ?= workload random order kill sameray miss backpressure core_reset apb_reset errors hotspot calls
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.0
BENCH_THREADS ?= $(or $(THREADS),8)
BENCH_SIM ?= $(or $(SIM_TOOL),poppy)
ICG_MODEL := $(SIM_BUILD)/ICGx1_ASAP7_75t_L.sv

.PHONY: bench bench-4state bench-build

# The kit ships no behavioural model of the low-Vt clock gate, so one is
# written here for our own runs. It latches the enable while the clock is low.
$(ICG_MODEL):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (' \
	  '  output logic GCLK,' \
	  '  input  logic ENA,' \
	  '  input  logic SE,' \
	  '  input  logic CLK' \
	  ');' \
	  '  logic enable_latched;' \
	  '  always_latch' \
	  '    if (!CLK)' \
	  '      enable_latched = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latched;' \
	  'endmodule' > $@

$(SIM_BUILD)/verilator/omu_tb: $(BENCH_RTL) $(ICG_MODEL) $(BENCH_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
	  --top-module omu_tb --Mdir $(@D) -o omu_tb $^ > $(SIM_BUILD)/verilator_build.log 2>&1

bench-build: $(SIM_BUILD)/verilator/omu_tb

# Each run passes when the last line that the bench prints is BENCH PASS;
# Verilator's own closing lines start with a dash.
bench: $(SIM_BUILD)/verilator/omu_tb
	@status=0; \
	for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_BUILD)/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$test.log | tail -n 1); \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
	  printf '%-14s %-12s %6s s\n' "$$test" "$$last" "$$seconds"; \
	  grep -h '^FIGURE' $(SIM_BUILD)/$$test.log | sed 's/^/    /'; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# Four-state reset run: no control output may be unknown once rst_n has risen.
# $(call four_state,RTL,BENCH,LOG)
define four_state
$(BENCH_SIM) sim $(1) $(ICG_MODEL) $(2) --top omu_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
  +test=xreset +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1 || true
@last=$$(grep -v '^- ' $(3) | tail -n 1); \
echo "xreset (four-state): $$last"; \
grep -h 'ERROR' $(3) | sort | uniq -c | head -n 20; \
[ "$$last" = "BENCH PASS" ] && ! grep -q 'ERROR' $(3)
endef

bench-4state: $(ICG_MODEL)
	$(call four_state,$(BENCH_RTL),$(BENCH_FILES),$(SIM_BUILD)/xreset_4state.log)
