# dewas-ple build and test entry points
.DEFAULT_GOAL := ci
SHELL := /bin/bash

BUILD ?= build
export BUILD

-include flow/flow.mk
-include flow/ci.mk
-include flow/release.mk
-include model/model.mk
-include model/murphi/model.mk
-include tb/tb.mk
