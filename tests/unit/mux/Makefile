# Unit tests of the multiplexer, the scrambler and the shared-channel buffer
PYTHON ?= python3

.PHONY: all
all:
	$(PYTHON) run_mux_tests.py
