# Mahanadi-WCB build

BUILD ?= build

.PHONY: all
all: synth

include tools/tools.mk
-include mk/*.mk
