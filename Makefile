# Gien-PRS

include tools/tools.mk
include flow/flow.mk

.DEFAULT_GOAL := flow
