# Marlstone-EQ build

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all model bench check ci-checks signoff signoff-engine signoff-marlstone early clean help

all: model bench

help:
	@echo "make model             regenerate ROMs and test cases, print the model's error rates"
	@echo "make bench             signoff lock,design,bench at both levels"
	@echo "make engine-place      engine flow up to detailed placement"
	@echo "make marlstone-place   top flow up to detailed placement"
	@echo "make check             the project's own checks run in CI"
	@echo "make signoff           both levels to GDS and the full sign-off"

# Reference model, generated ROMs and cases
model:
	$(PYTHON) model/gen_rom.py
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/report.py

# Sign-off groups that need only the sources
bench:
	signoff run signoff/engine.toml --only lock,design,bench
	signoff run signoff/marlstone.toml --only lock,design,bench

-include flow/engine.mk
-include flow/marlstone.mk

clean:
	rm -rf build/*
