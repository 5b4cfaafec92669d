# Bharal-TLB build

.PHONY: all
all: place

include mk/*.mk
