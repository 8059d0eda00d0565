# Stuck-at pattern generator, built from the repository root
ATPG_SRC := $(wildcard atpg/src/*.cpp)
ATPG_OBJ := $(patsubst atpg/src/%.cpp,build/atpg/obj/%.o,$(ATPG_SRC))
ATPG_BIN := build/atpg/bin/qm_atpg
ATPG_CXXFLAGS := -std=c++17 -O2 -g -Wall -Wextra -pthread -MMD -MP

.PHONY: atpg
atpg: $(ATPG_BIN)

$(ATPG_BIN): $(ATPG_OBJ)
	@mkdir -p $(dir $@)
	$(CXX) $(ATPG_CXXFLAGS) -o $@ $^ -l:libcadical.a -lz -pthread

build/atpg/obj/%.o: atpg/src/%.cpp
	@mkdir -p $(dir $@)
	$(CXX) $(ATPG_CXXFLAGS) -c -o $@ $<

-include $(ATPG_OBJ:.o=.d)
