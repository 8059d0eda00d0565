# Known-answer tests of the pattern generator

FLOW_HOME         ?= /opt/orfs/flow
ATPG_BIN          ?= build/atpg/bin/qm_atpg
ATPG_TESTS_BUILD  ?= build/atpg/tests
ATPG_TESTS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ATPG_TESTS_LIBS   ?= $(foreach group,AO INVBUF SEQ SIMPLE,$(wildcard $(ATPG_TESTS_LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
                     $(ATPG_TESTS_LIB_DIR)/fakeram_256x64.lib

.PHONY: atpg-tests

# The generator is built through its own make include, so that the target works whether or not
# the including Makefile reads atpg/atpg.mk.
atpg-tests:
	@$(MAKE) --no-print-directory -f atpg/atpg.mk atpg
	@python3 -B atpg/tests/run_tests.py --generator $(ATPG_BIN) --liberty $(ATPG_TESTS_LIBS) --out $(ATPG_TESTS_BUILD)
