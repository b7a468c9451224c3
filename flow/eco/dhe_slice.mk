# Slice synthesis of an ECO revision

include $(dir $(lastword $(MAKEFILE_LIST)))../dhe_slice/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ECO_TREE)/rtl/slice/*.sv))
