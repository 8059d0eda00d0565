# Standalone build: make -C atpg
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

.PHONY: all clean
all:
	$(MAKE) -C $(ROOT) -f atpg/atpg.mk atpg

clean:
	rm -rf $(ROOT)/build/atpg/obj $(ROOT)/build/atpg/bin
