# Unit tests of the coded-UCI store, the grid controller and the readout
PYTHON ?= python3

.PHONY: all
all:
	$(PYTHON) run.py
