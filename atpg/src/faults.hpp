// Stuck-at fault list, equivalence collapsing and structural classes
#pragma once

#include <string>
#include <vector>

#include "circuit.hpp"
#include "sim.hpp"

namespace atpg {

enum class FaultClass : uint8_t { ND, DT, PT, UDTied, UDUnused, UDBlocked, UDRedundant, AU };

const char *className(FaultClass value);

struct FaultSet {
    std::vector<Fault> faults;  // full list
    std::vector<int> rep;       // representative of each fault
    std::vector<int> reps;      // representatives in list order
    // per fault; meaningful on representatives until copied out
    std::vector<FaultClass> status;
    std::vector<int> pattern;
    std::vector<int> obs;
    std::vector<uint8_t> possible;
    std::vector<uint8_t> aborted;
};

void buildFaults(const Circuit &circuit, FaultSet &set);
void collapseFaults(const Circuit &circuit, FaultSet &set);

std::string faultPath(const Circuit &circuit, const Fault &fault);
std::string faultPin(const Circuit &circuit, const Fault &fault);

// Structural untestability, valid under every procedure
struct Structure {
    std::vector<uint8_t> reach;      // per net: a path to a relaxed observation point
    std::vector<uint8_t> sensitive;  // per net: such a path avoiding constant-blocked gates
    std::vector<int8_t> constant;    // per net: 0, 1, or -1
};

Structure analyseStructure(const Circuit &circuit);
FaultClass structuralClass(const Circuit &circuit, const Structure &structure, const Fault &fault);
// blocked versus redundant for a fault already shown untestable
FaultClass untestableClass(const Circuit &circuit, const Structure &structure, const Fault &fault);

// Reporting groups
std::vector<std::string> cellModules(const Circuit &circuit);
std::string faultLevel(const Circuit &circuit, const Fault &fault);
std::string faultModule(const Circuit &circuit, const std::vector<std::string> &modules, const Fault &fault);

}  // namespace atpg
