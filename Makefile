SHELL := /bin/bash
CONFIG := signoff/sf_slice.toml
export TMPDIR ?= /tmp

.PHONY: all bench model ci signoff

all: bench

-include flow/flow.mk
-include flow/backend.mk
-include flow/checks.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

model:
	bash model/run.sh
