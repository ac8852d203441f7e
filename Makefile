PYTHON ?= python3
export PYTHON

.PHONY: all test bench latency unit ci clean

all: test

-include mk/*.mk

# VERIFICATION

bench:
	bash tb/run_bench.sh

latency:
	bash tb/run_latency.sh

unit:
	bash tests/unit/run_cores.sh

test:
	bash scripts/test.sh

ci:
	bash .ci/run

clean:
	rm -rf build/*
