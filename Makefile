# Aktobe-WDB build. Every result lands under build/, which the flow creates.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 4

# stage rules name their level's settings in their prerequisites
.SECONDEXPANSION:

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tb/bank.mk
include model/model.mk
include scripts/checks.mk
include flow/handoff.mk
include scripts/gap.mk

.PHONY: all
all: flow-all
