# ----------------------------------------------------------------------------
# Makefile
# Cotillion-VMC build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3

.PHONY: all ci

all: model

include model/Makefile.inc
