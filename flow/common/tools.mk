# Tools and helpers shared by the partition and unit flows
ifndef TOOLS_MK
TOOLS_MK := 1

OPENROAD ?= openroad -no_init -no_splash -exit
OPENROAD_PYTHON ?= openroad -no_init -no_splash -python -exit
YOSYS ?= yosys
STAMP := python3 flow/common/stamp.py
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# tool versions, hashed into every stamp
YOSYS_VERSION := --tool "yosys -V"
OPENROAD_VERSION := --tool "openroad -version"

.PHONY: FORCE
FORCE:

endif
