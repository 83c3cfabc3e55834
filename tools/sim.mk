# Testbench runs in Poppy

POPPY ?= poppy
BENCH_DIR := build/bench
BENCH_SEED ?= 1
BENCH_THREADS ?= 3
BENCH_PERIOD_NS := 0.7407

# One entry a run; commas separate the plusargs of a run
BENCH_RUNS := \
  test=workload \
  test=strided \
  test=gather \
  test=kernel \
  test=swap \
  test=apb \
  test=axi \
  test=reset \
  test=crossing \
  test=random,seed=1 \
  test=random,seed=2

BENCH_RTL = $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv rtl/gather/*.sv rtl/top/*.sv sim/*.sv))
# The lane-port checks come after the bench's files; the sign-off bench has no such file, since it may not reach
# inside the unit
BENCH_FILES = $(BENCH_RTL) tb/slu_tb_cells.sv tb/slu_tb_pkg.sv tb/slu_tb_axi_memory.sv tb/slu_tb_kernel.sv \
  tb/slu_tb_apb.sv tb/slu_tb.sv tb/slu_tb_lane_ports.sv

# Scan shift through the routed netlists, in four states from time zero
SCAN_SIMULATOR = $(POPPY) sim --timescale 1ns/1ps -nospecify --seed 1 --threads $(SCAN_JOBS) --build-threads $(SCAN_JOBS)

.PHONY: bench-sim bench-depth

# Run the bench with every lane at another staging depth (make bench-depth BENCH_DEPTH=4)
BENCH_DEPTH ?= 4
BENCH_DEPTH_FILE ?= tb/slu_tb_depth.sv
bench-depth: $(BENCH_DEPTH_FILE)
	@$(MAKE) --no-print-directory bench-sim BENCH_DIR=$(BENCH_DIR)/depth_$(BENCH_DEPTH) \
	  BENCH_EXTRA="$(BENCH_DEPTH_FILE) +define+SLU_STAGE_DEPTH=$(BENCH_DEPTH) --top slu_tb_depth"

$(BENCH_DIR)/slu_tb.f: $(BENCH_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps $(BENCH_FILES) > $@

# Run every entry and fail unless each log ends with BENCH PASS, Poppy exits with 0, and the lane-port checks are
# bound in all four lanes
# Poppy prints a failed RTL assertion as an error and goes on to the bench's own verdict, so only its exit code
# tells of one. A bind that finds no instance leaves its checker out without a message.
bench-sim: $(BENCH_DIR)/slu_tb.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	  log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '-_').log; \
	  echo "bench: $$plusargs"; \
	  start=$$(date +%s); \
	  status=0; \
	  $(call cores,$(BENCH_THREADS)) $(POPPY) sim -f $(BENCH_DIR)/slu_tb.f $(BENCH_EXTRA) --top slu_tb --seed $(BENCH_SEED) \
	    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $$plusargs > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  { grep -h '^FIGURE' $$log || true; } | sed 's/^/  /'; \
	  bound=$$(grep -c '^lane ports: checks bound in ' $$log || true); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^\s*$$' $$log | tail -n 1)" = "BENCH PASS" ] && [ "$$bound" = 4 ]; then \
	    echo "  passed in $$seconds s"; \
	  else \
	    echo "  failed in $$seconds s with exit $$status, lane-port checks bound in $$bound of 4 lanes, log $$log:"; \
	    { grep -m 10 'BENCH ERROR' $$log || true; } | sed 's/^/  /'; \
	    { grep -h -A1 'assertion failed' $$log || true; } | { grep -o 'Scope: .*' || true; } | sed 's/.*\./  /' \
	      | sort | uniq -c; \
	    tail -n 3 $$log | sed 's/^/  /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
