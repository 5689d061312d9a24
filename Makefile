SHELL := /bin/bash
CONFIG := signoff/sf_slice.toml
export TMPDIR ?= /tmp

.PHONY: all bench model ci signoff

all: bench

-include flow/flow.mk

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff-bench

model:
	bash model/run.sh
