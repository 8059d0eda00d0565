// Test generation for one fault with a SAT solver on its cone
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.hpp"
#include "sim.hpp"

namespace atpg {

struct Cube {
    std::vector<std::pair<int, uint8_t>> flops;  // flop, stored bit
    std::vector<std::pair<int, uint8_t>> pis;    // _pi index, value
    int clock = 0;
};

enum class SatResult : uint8_t { Test, Untestable, Aborted };

struct SatStats {
    long calls = 0, tests = 0, untestable = 0, aborted = 0, tooLarge = 0;
};

class SatEngine {
public:
    SatEngine(const Circuit &circuit, int conflicts, int maxGates);
    // relaxed lifts the procedure: held pins free, memories transparent to the test, ICG enables observed
    SatResult generate(const Fault &fault, bool relaxed, Cube *cube);
    bool verbose = false;
    long fanoutGates = 0, faninGates = 0, variables = 0, limitedCalls = 0;

private:
    const Circuit &circuit_;
    int conflicts_;
    int maxGates_;
    std::vector<uint32_t> gateMark_, netMark_, faultyMark_;
    uint32_t token_ = 0;
    std::vector<int> goodOne_, goodZero_, badOne_, badZero_;
};

}  // namespace atpg
