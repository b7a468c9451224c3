# Top synthesis of an ECO revision

include $(dir $(lastword $(MAKEFILE_LIST)))../dhe/config.mk

export VERILOG_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ECO_TREE)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(ECO_TREE)/rtl/top/*.sv))
