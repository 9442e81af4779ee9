# ------------------------------------------------------------------
# Makefile   Build, flow, checks and sign-off of tex_sampler
# ------------------------------------------------------------------

SHELL      := /bin/bash
CONFIG     := signoff/tex_sampler.toml
ECO_CONFIG := signoff/tex_sampler_eco.toml
SIGNOFF    ?= signoff
JOBS       ?= 8

.PHONY: all ci bench bench-ci bench-eco bench-ci-eco early check-floorplan signoff clean

all: place

# ------------------------------------------------------------------
# Protocol models and flow stages
# ------------------------------------------------------------------

-include model/murphi/model.mk
-include flow/flow.mk
-include flow/backend_stages.mk
-include eco/eco.mk
-include flow/views.mk

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

bench-ci:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The ECO revision's bench runs on the patched copy of the sources
bench-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench-eco

bench-ci-eco: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco

# Bench builds that sign-off cannot make, with Verilator as sign-off uses
# it: the base RTL at each tap lane count of BENCH_LANES, with the ring
# side's power-up state set inside the RTL, running the lanes and the
# power-up tests. Any BENCH FAIL, missing BENCH PASS, build error or
# time-out fails the target.
BENCH_LANES      ?= 12
BENCH_LANES_WORK ?= build/bench-lanes
BENCH_LANES_SIM   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                    --x-initial unique --x-assign unique --top-module tex_sampler_tb -o bench \
                    --build-jobs $(JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: bench-lanes

bench-lanes:
	@status=0; \
	for lanes in $(BENCH_LANES); do \
	  work=$(BENCH_LANES_WORK)/lanes$$lanes; rm -rf $$work; mkdir -p $$work; \
	  if ! $(BENCH_LANES_SIM) -DTEX_BENCH_TAP_LANES=$$lanes -DTEX_BENCH_DEPOSIT --Mdir $$work \
	       tb/fakeram_256x64.sv rtl/*.sv model/tex_sampler_model.sv tb/tex_sampler_tb.sv > $$work/build.log 2>&1; then \
	    echo "bench-lanes: $$lanes lanes: build failed, see $$work/build.log"; status=1; continue; \
	  fi; \
	  for test in lanes power_up; do \
	    log=$$work/$$test.log; \
	    timeout 300 $$work/bench +test=$$test +period_ns=0.941 > $$log 2>&1; rc=$$?; \
	    if [ $$rc -eq 124 ]; then result="timed out"; \
	    elif grep -q '^BENCH FAIL' $$log; then result="$$(grep -m 1 '^BENCH FAIL' $$log)"; \
	    elif [ $$rc -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then result="no BENCH PASS, exit code $$rc"; \
	    else result="BENCH PASS"; fi; \
	    echo "bench-lanes: $$lanes lanes, +test=$$test: $$result, see $$log"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------

PLACED_ODB := build/flow/results/asap7/tex_sampler/base/3_place.odb

early: place
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(PLACED_ODB) --out build/signoff/early

check-floorplan: place
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -exit scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: bench-ci bench-ci-eco bench-lanes check-placed check-floorplan early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The command's verdict and the project's own checks on the final design.
# Every check runs, and the target fails if any of them failed.
signoff: final eco-final eco-synth
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory -k eco-own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------
# The project's own checks on the final design
# ------------------------------------------------------------------

.PHONY: own-checks eco-own-checks scan-shift-check x-after-reset-check picture

# The README's picture, written by the finishing stage's report and
# reduced with ImageMagick
picture: final
	convert $(BACKEND_WORK)/tex_sampler_routed.png -resize 480x -colors 96 -strip doc/layout.png

own-checks: check-floorplan scan-shift-check x-after-reset-check \
            check-clock-tree check-vt-share check-shift-clock

scan-shift-check: final
	scripts/scan_shift_check $(BACKEND_CHECK_ODB) $(FLOW_RESULTS)/scan_chains.txt

x-after-reset-check: final
	scripts/x_after_reset_check $(BACKEND_CHECK_ODB)

# The same checks on the ECO's layout, whose chains are the base's
eco-own-checks: eco-final
	$(MAKE) --no-print-directory -k scan-shift-check x-after-reset-check \
	  check-clock-tree check-vt-share check-shift-clock \
	  BACKEND_CHECK_ODB=$(ECO_RESULTS)/6_final.odb BACKEND_CHECK_SDC=$(ECO_RESULTS)/6_final.sdc \
	  BACKEND_CHECK_SPEF=$(ECO_RESULTS)/6_final.spef

clean:
	rm -rf build/*
