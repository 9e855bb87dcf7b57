# Scheduler build

.DEFAULT_GOAL := all

include tools/tools.mk
include flow/lib/flow.mk
include flow/sched_tile/block.mk
-include flow/sched_top/block.mk

.PHONY: all
all: sched_tile
