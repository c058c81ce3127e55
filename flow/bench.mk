# Mutants and coverage of the top-level bench, each level in its own folder

BENCH_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BENCH_CORES ?= 2

.PHONY: mutants-sch mutants-port coverage-sch coverage-port

mutants-sch:
	cd $(BENCH_ROOT) && signoff run signoff/coho_sch.toml --only mutants -j $(BENCH_CORES) --out build/signoff/mutants_coho_sch

mutants-port:
	cd $(BENCH_ROOT) && signoff run signoff/coho_port.toml --only mutants -j $(BENCH_CORES) --out build/signoff/mutants_coho_port

coverage-sch:
	cd $(BENCH_ROOT) && signoff run signoff/coho_sch.toml --only coverage -j $(BENCH_CORES) --out build/signoff/coverage_coho_sch

coverage-port:
	cd $(BENCH_ROOT) && signoff run signoff/coho_port.toml --only coverage -j $(BENCH_CORES) --out build/signoff/coverage_coho_port
