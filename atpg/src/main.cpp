#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <sys/stat.h>
#include <vector>

#include "flow.hpp"

namespace {

void usage() {
    std::cerr << "usage: qm_atpg run --liberty F... --netlist F... --top NAME --chains F --procedure F\n"
                 "                  [--seed N] [--threads N] [--random-blocks N] [--conflicts N] --out DIR\n"
                 "                  [--batch N] [--debug-fault 'PATH PIN saX']\n"
                 "       qm_atpg faultsim (same inputs) --stil FILE [--hold-functional] [--classes FAULTS_FULL]\n"
                 "                  --out DIR\n";
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 2) {
        usage();
        return 2;
    }
    atpg::Options options;
    options.command = argv[1];
    if (options.command != "run" && options.command != "faultsim") {
        usage();
        return 2;
    }
    std::vector<std::string> *list = nullptr;
    for (int i = 2; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw std::runtime_error("missing value after " + arg);
            return argv[++i];
        };
        try {
            if (arg.rfind("--", 0) == 0) list = nullptr;
            if (arg == "--liberty") list = &options.liberty;
            else if (arg == "--netlist") list = &options.netlists;
            else if (arg == "--top") options.top = value();
            else if (arg == "--chains") options.chains = value();
            else if (arg == "--procedure") options.procedure = value();
            else if (arg == "--seed") options.seed = std::stoul(value());
            else if (arg == "--threads") options.threads = std::stoi(value());
            else if (arg == "--out") options.out = value();
            else if (arg == "--stil") options.stil = value();
            else if (arg == "--hold-functional") options.holdFunctional = true;
            else if (arg == "--random-blocks") options.randomBlocks = std::stoi(value());
            else if (arg == "--conflicts") options.conflicts = std::stoi(value());
            else if (arg == "--batch") options.batch = std::stoi(value());
            else if (arg == "--stop-after") options.stopAfter = value();
            else if (arg == "--max-batches") options.maxBatches = std::stoi(value());
            else if (arg == "--debug-fault") options.debugFault = value();
            else if (arg == "--classes") options.classes = value();
            else if (arg.rfind("--", 0) == 0) throw std::runtime_error("unknown option " + arg);
            else if (list) list->push_back(arg);
            else throw std::runtime_error("unexpected argument " + arg);
        } catch (const std::exception &error) {
            std::cerr << "qm_atpg: " << error.what() << "\n";
            usage();
            return 2;
        }
    }
    if (options.liberty.empty() || options.netlists.empty() || options.top.empty() || options.procedure.empty() ||
        options.out.empty() || (options.command == "faultsim" && options.stil.empty())) {
        usage();
        return 2;
    }
    if (options.threads < 1) options.threads = 1;
    try {
        return atpg::runFlow(options);
    } catch (const std::exception &error) {
        std::cerr << "qm_atpg: error: " << error.what() << "\n";
        return 1;
    }
}
