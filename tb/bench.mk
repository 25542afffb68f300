# SELF-CHECKING TESTBENCH
# The RTL files, the bench files and the runs come from design.json, as sign-off reads them.

BENCH_BUILD   := build/bench
BENCH_PROGRAM := $(BENCH_BUILD)/obj/bench
BENCH_PERIOD  := 1.25
BENCH_DESIGN  ?= design.json
BENCH_JSON     = python3 -c 'import json, sys; d = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_SOURCES  = $(shell $(BENCH_JSON) '" ".join(d["files"] + d["bench"]["files"])')

.PHONY: bench bench-build

bench: bench-build
	@failed=0; \
	$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_BUILD)/runs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_BUILD)/run.$$name.log; \
	  $(BENCH_PROGRAM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  verdict=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $$log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s pass  %6s s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-28s FAIL  %6s s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 '^ERROR' $$log || echo "$$verdict")"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE ' $$log || true; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

bench-build: $(BENCH_PROGRAM)

# The kit's clock gate gets a plain latch model here, because the kit ships no model of its SLVT cells.
$(BENCH_PROGRAM): $(BENCH_DESIGN) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard models/*.sv) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' \
	  'module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic open;' \
	  '  always_latch if (!CLK) open = ENA | SE;' \
	  '  assign GCLK = CLK & open;' \
	  'endmodule' > $(BENCH_BUILD)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-INITIALDLY \
	  --x-initial unique --x-assign unique --top-module gse_tb -j 4 --Mdir $(BENCH_BUILD)/obj -o bench \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(BENCH_BUILD)/cells.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv $(BENCH_SOURCES) \
	  > $(BENCH_BUILD)/build.log 2>&1 || { grep -m 5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }
