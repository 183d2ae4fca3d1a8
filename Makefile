# Mocoa-TAE build: RTL checks, flow stages of both levels and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/common.mk
include $(filter-out flow/common.mk,$(sort $(wildcard flow/*.mk)))

.PHONY: all
all: signoff
