// Command flows of qm_atpg
#pragma once

#include <string>
#include <vector>

namespace atpg {

struct Options {
    std::string command;
    std::vector<std::string> liberty, netlists;
    std::string top, chains, procedure, out, stil;
    unsigned long seed = 1;
    int threads = 8;
    bool holdFunctional = false;
    int randomBlocks = 2;
    int conflicts = 20000;
    int batch = 32768;
    int maxGates = 150000;
    std::string stopAfter;
    int maxBatches = -1;
    std::string debugFault;
    std::string classes;
};

int runFlow(const Options &options);

}  // namespace atpg
