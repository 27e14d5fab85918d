# Chepstow-FEC build

SHELL := /bin/bash
POST_WIDTH ?= 7
export POST_WIDTH

.PHONY: all tables vectors model-test units bench test signoff-quick early ci clean

all: test

# Code tables and the decoder schedule
tables:
	python3 model/make_codes.py
	python3 model/make_schedule.py

# Bench vectors for the chosen posterior width
vectors:
	python3 model/make_vectors.py --post-width $(POST_WIDTH)

# Model self-checks
model-test:
	python3 model/selftest.py

# Unit testbenches
units:
	tests/units/run.sh build/units
	tests/control/run.sh

# Chip testbench, every run
bench:
	tb/run.sh

# Everything that runs without a layout
test: model-test units bench

# Sign-off on the sources alone
signoff-quick:
	signoff run signoff/chepstow.toml --only lock,design,bench --out build/signoff-quick

clean:
	rm -rf build/*

include tools/tools.mk
