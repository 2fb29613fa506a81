# Skagway-PE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# thread count, fixed so that runs repeat
THREADS ?= 4

BUILD := build

-include flow/pe_dir_bank.mk
-include flow/skagway_pe.mk

.PHONY: all model reference bench ci signoff

all: signoff

# protocol models, outside CI
model:
	bash model/murphi/check.sh

# reference model tests
reference:
	python3 -m pytest -q tests/test_reference_model.py

# testbench on the RTL through the sign-off command
bench:
	signoff run signoff/skagway_pe.toml --only lock,design,bench --out $(BUILD)/signoff/bench
