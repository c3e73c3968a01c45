SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD := build

.PHONY: all test full release-checks
all: test

include $(wildcard mk/*.mk)
