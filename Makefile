# ============================================================================
# Makefile : builds, tests and signs off Gilding-UMQ
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 4
FLOW_THREADS ?= 8

.PHONY: all sim lint model hash ci signoff-function signoff-early clean

all: sim

# ----------------------------------------------------------------------------
# RTL and bench
# ----------------------------------------------------------------------------
hash:
	python3 tools/gen_h3.py > rtl/umq_h3_pkg.sv

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module umq \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/umq.json'))['files']))") \
	  sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeram_256x64.sv

sim:
	python3 scripts/run_bench.py --threads $(THREADS) --out $(BUILD)/sim

model:
	bash model/murphi/run.sh

# ----------------------------------------------------------------------------
# Sign-off in CI
# ----------------------------------------------------------------------------
signoff-function:
	signoff run signoff/umq.toml --only lock,design,bench --out $(BUILD)/signoff/ci_umq
	signoff run signoff/umq_bank.toml --only lock,design,bench --out $(BUILD)/signoff/ci_umq_bank

clean:
	rm -rf $(BUILD)/sim $(BUILD)/signoff
