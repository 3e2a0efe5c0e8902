# Conger-DGR build
#
#   make test       model tests, both benches on RTL, CHANNELS regression
#   make place      both levels through placement
#   make signoff    every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
THREADS ?= 4
PYTHON ?= python3

.PHONY: all test place signoff clean

all: test

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard flow/*.mk))
include $(sort $(wildcard tb/*.mk))

clean:
	rm -rf $(BUILD)/*
