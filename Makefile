SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -h '^[a-z][a-z0-9_-]*:.*##' $(MAKEFILE_LIST) | sed 's/:.*##/\t/'
