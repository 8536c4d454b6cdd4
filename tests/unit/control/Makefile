# Parser, readout FIFO and output mapper unit tests
PYTHON ?= python3

.PHONY: all
all:
	$(PYTHON) run.py
