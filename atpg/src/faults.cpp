#include "faults.hpp"

#include <algorithm>
#include <array>
#include <map>
#include <set>

namespace atpg {

const char *className(FaultClass value) {
    switch (value) {
        case FaultClass::ND: return "ND";
        case FaultClass::DT: return "DT";
        case FaultClass::PT: return "PT";
        case FaultClass::UDTied: return "UD-tied";
        case FaultClass::UDUnused: return "UD-unused";
        case FaultClass::UDBlocked: return "UD-blocked";
        case FaultClass::UDRedundant: return "UD-redundant";
        case FaultClass::AU: return "AU";
    }
    return "?";
}

std::string faultPath(const Circuit &circuit, const Fault &fault) {
    if (fault.cell < 0) return "<port>";
    return circuit.flat.cells[fault.cell].path;
}

std::string faultPin(const Circuit &circuit, const Fault &fault) {
    if (fault.cell < 0) return circuit.flat.ports[fault.pin].name;
    return circuit.flat.cells[fault.cell].model->pins[fault.pin].name;
}

void buildFaults(const Circuit &circuit, FaultSet &set) {
    set.faults.clear();
    for (size_t p = 0; p < circuit.flat.ports.size(); p++)
        for (uint8_t stuck = 0; stuck < 2; stuck++) set.faults.push_back({-1, (int)p, stuck});
    for (size_t c = 0; c < circuit.flat.cells.size(); c++) {
        const lib::Cell &model = *circuit.flat.cells[c].model;
        for (size_t pin = 0; pin < model.pins.size(); pin++) {
            auto dir = model.pins[pin].dir;
            if (dir != lib::Pin::In && dir != lib::Pin::Out) continue;
            for (uint8_t stuck = 0; stuck < 2; stuck++) set.faults.push_back({(int)c, (int)pin, stuck});
        }
    }
    size_t count = set.faults.size();
    set.rep.resize(count);
    for (size_t i = 0; i < count; i++) set.rep[i] = (int)i;
    set.status.assign(count, FaultClass::ND);
    set.pattern.assign(count, -1);
    set.obs.assign(count, -1);
    set.possible.assign(count, 0);
    set.aborted.assign(count, 0);
}

namespace {

struct UnionFind {
    std::vector<int> parent;
    int find(int x) {
        while (parent[x] != x) {
            parent[x] = parent[parent[x]];
            x = parent[x];
        }
        return x;
    }
    void join(int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (b < a) std::swap(a, b);
        parent[b] = a;
    }
};

}  // namespace

void collapseFaults(const Circuit &circuit, FaultSet &set) {
    // fault index of a cell pin or a port
    std::map<std::pair<int, int>, int> first;
    std::vector<int> cellBase(circuit.flat.cells.size(), -1);
    std::vector<std::vector<int>> pinSlot(circuit.flat.cells.size());
    for (size_t i = 0; i < set.faults.size(); i += 2) {
        const Fault &fault = set.faults[i];
        if (fault.cell < 0) continue;
        auto &slots = pinSlot[fault.cell];
        if (slots.empty()) slots.assign(circuit.flat.cells[fault.cell].model->pins.size(), -1);
        slots[fault.pin] = (int)i;
    }
    auto cellFault = [&](int cell, int pin, int stuck) { return pinSlot[cell][pin] + stuck; };
    auto portFault = [&](int port, int stuck) { return 2 * port + stuck; };

    UnionFind groups;
    groups.parent.resize(set.faults.size());
    for (size_t i = 0; i < set.faults.size(); i++) groups.parent[i] = (int)i;

    // controlling values and buffers, single-output cells only
    std::vector<int> outputs(circuit.flat.cells.size(), 0);
    for (const Gate &gate : circuit.gates)
        if (gate.cell >= 0 && gate.out >= 0) outputs[gate.cell]++;
    std::map<int, std::vector<std::array<int, 3>>> ruleCache;
    for (const Gate &gate : circuit.gates) {
        if ((gate.kind != GateKind::Comb && gate.kind != GateKind::ClockBuf) || gate.cell < 0) continue;
        if (outputs[gate.cell] != 1 || gate.count > 12 || gate.count == 0) continue;
        auto cached = ruleCache.find(gate.expr);
        if (cached == ruleCache.end()) {
            std::vector<std::array<int, 3>> rules;
            const lib::Expr &expr = circuit.exprs[gate.expr];
            int n = gate.count;
            std::vector<bool> inputs(n);
            for (int k = 0; k < n; k++)
                for (int v = 0; v < 2; v++) {
                    int seen = -1;
                    bool constant = true;
                    for (int m = 0; m < (1 << n) && constant; m++) {
                        if (((m >> k) & 1) != v) continue;
                        for (int b = 0; b < n; b++) inputs[b] = (m >> b) & 1;
                        int out = expr.eval(inputs);
                        if (seen < 0) seen = out;
                        else if (seen != out) constant = false;
                    }
                    if (constant && seen >= 0) rules.push_back({k, v, seen});
                }
            cached = ruleCache.emplace(gate.expr, rules).first;
        }
        for (const auto &rule : cached->second) {
            int pin = circuit.inputPin[gate.first + rule[0]];
            groups.join(cellFault(gate.cell, pin, rule[1]), cellFault(gate.cell, gate.pin, rule[2]));
        }
    }

    // fanout-free stems
    for (size_t n = 0; n < circuit.netDriver.size(); n++) {
        int driver = circuit.netDriver[n];
        if (driver < 0) continue;
        const Gate &gate = circuit.gates[driver];
        int stem;
        if (gate.kind == GateKind::PortIn) stem = portFault(gate.index, 0);
        else if (gate.cell >= 0 && gate.pin >= 0) stem = cellFault(gate.cell, gate.pin, 0);
        else continue;
        std::set<std::pair<int, int>> readers;
        for (int f = circuit.fanoutStart[n]; f < circuit.fanoutStart[n + 1]; f++) {
            const Gate &reader = circuit.gates[circuit.fanoutGate[f]];
            if (reader.kind == GateKind::PortOut) readers.insert({-1, reader.index});
            else readers.insert({reader.cell, circuit.inputPin[reader.first + circuit.fanoutPos[f]]});
            if (readers.size() > 1) break;
        }
        if (readers.size() != 1) continue;
        auto only = *readers.begin();
        int branch = only.first < 0 ? portFault(only.second, 0) : cellFault(only.first, only.second, 0);
        groups.join(stem, branch);
        groups.join(stem + 1, branch + 1);
    }

    set.reps.clear();
    for (size_t i = 0; i < set.faults.size(); i++) {
        set.rep[i] = groups.find((int)i);
        if (set.rep[i] == (int)i) set.reps.push_back((int)i);
    }
}

// Structure

namespace {

bool observableSink(const Circuit &circuit, const Gate &gate) {
    switch (gate.kind) {
        case GateKind::Capture: return circuit.flops[gate.index].chain >= 0;
        case GateKind::PortOut:
        case GateKind::MemIn:
        case GateKind::EnableObs: return true;
        default: return false;
    }
}

bool passable(const Circuit &circuit, const Structure &structure, const Gate &gate, int position) {
    if (gate.kind != GateKind::Comb) return true;
    const lib::Expr &expr = circuit.exprs[gate.expr];
    std::vector<int> free;
    std::vector<bool> inputs(gate.count, false);
    for (int k = 0; k < gate.count; k++) {
        if (k == position) continue;
        int value = structure.constant[circuit.inputNet[gate.first + k]];
        if (value < 0) free.push_back(k);
        else inputs[k] = value;
    }
    if (free.size() > 12) return true;
    for (int m = 0; m < (1 << free.size()); m++) {
        for (size_t b = 0; b < free.size(); b++) inputs[free[b]] = (m >> b) & 1;
        inputs[position] = false;
        bool low = expr.eval(inputs);
        inputs[position] = true;
        if (expr.eval(inputs) != low) return true;
    }
    return false;
}

int tiedValue(const Circuit &circuit, int net) {
    int driver = circuit.netDriver[net];
    if (driver < 0) return -1;
    const Gate &gate = circuit.gates[driver];
    if (gate.kind == GateKind::Const0) return 0;
    if (gate.kind == GateKind::Const1) return 1;
    if (gate.kind == GateKind::Comb && gate.count == 0) {
        std::vector<bool> none;
        return circuit.exprs[gate.expr].eval(none) ? 1 : 0;
    }
    return -1;
}

int siteNet(const Circuit &circuit, const Fault &fault) {
    if (fault.cell < 0) return circuit.flat.ports[fault.pin].net;
    int id = circuit.pinId(fault.cell, fault.pin);
    int driver = circuit.pinDriver[id];
    if (driver >= 0) return circuit.gates[driver].out;
    int net = circuit.flat.cells[fault.cell].pinNet[fault.pin];
    return net < 0 ? circuit.floatNet : net;
}

}  // namespace

Structure analyseStructure(const Circuit &circuit) {
    Structure structure;
    size_t nets = circuit.netDriver.size();
    Frame frame;
    frame.mode = Mode::Capture;
    frame.lanes = 1;
    frame.port.assign(circuit.portInfo.size(), V{});
    frame.stored.assign(circuit.flops.size(), V{});
    GoodMachine good;
    simulateGood(circuit, frame, good);
    structure.constant.assign(nets, -1);
    for (size_t n = 0; n < nets; n++) {
        if (good.value[n].one & 1) structure.constant[n] = 1;
        else if (good.value[n].zero & 1) structure.constant[n] = 0;
    }
    structure.reach.assign(nets, 0);
    structure.sensitive.assign(nets, 0);
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Gate &gate = circuit.gates[*it];
        bool sink = observableSink(circuit, gate);
        bool reach = sink || (gate.out >= 0 && structure.reach[gate.out]);
        bool sensitive = sink || (gate.out >= 0 && structure.sensitive[gate.out]);
        for (int k = 0; k < gate.count; k++) {
            int n = circuit.inputNet[gate.first + k];
            if (reach) structure.reach[n] = 1;
            if (sensitive && !structure.sensitive[n] && passable(circuit, structure, gate, k)) structure.sensitive[n] = 1;
        }
    }
    return structure;
}

namespace {

// reach and sensitivity of a fault site
std::pair<bool, bool> siteReach(const Circuit &circuit, const Structure &structure, const Fault &fault) {
    if (fault.cell < 0) {
        const Gate &gate = circuit.gates[circuit.portGate[fault.pin]];
        if (gate.kind == GateKind::PortOut) return {true, true};
        int net = gate.out;
        return {structure.reach[net] != 0, structure.sensitive[net] != 0};
    }
    int id = circuit.pinId(fault.cell, fault.pin);
    int driver = circuit.pinDriver[id];
    if (driver >= 0) {
        int net = circuit.gates[driver].out;
        return {structure.reach[net] != 0, structure.sensitive[net] != 0};
    }
    bool reach = false, sensitive = false;
    for (const auto &reader : circuit.pinReaders[id]) {
        const Gate &gate = circuit.gates[reader.first];
        bool sink = observableSink(circuit, gate);
        if (sink || (gate.out >= 0 && structure.reach[gate.out])) reach = true;
        if ((sink || (gate.out >= 0 && structure.sensitive[gate.out])) &&
            passable(circuit, structure, gate, reader.second))
            sensitive = true;
    }
    return {reach, sensitive};
}

}  // namespace

FaultClass structuralClass(const Circuit &circuit, const Structure &structure, const Fault &fault) {
    int tied = tiedValue(circuit, siteNet(circuit, fault));
    if (tied >= 0 && tied == fault.stuck) return FaultClass::UDTied;
    if (!siteReach(circuit, structure, fault).first) return FaultClass::UDUnused;
    return FaultClass::ND;
}

FaultClass untestableClass(const Circuit &circuit, const Structure &structure, const Fault &fault) {
    FaultClass first = structuralClass(circuit, structure, fault);
    if (first != FaultClass::ND) return first;
    if (!siteReach(circuit, structure, fault).second) return FaultClass::UDBlocked;
    return FaultClass::UDRedundant;
}

// Reporting groups

std::vector<std::string> cellModules(const Circuit &circuit) {
    const auto &cells = circuit.flat.cells;
    size_t count = cells.size();
    std::vector<std::string> module(count);
    std::vector<uint8_t> named(count, 0);
    for (size_t c = 0; c < count; c++) {
        const std::string &leaf = cells[c].leaf;
        size_t cut = leaf.find_first_of("./");
        if (cut != std::string::npos && cut > 0) {
            module[c] = leaf.substr(0, cut);
            named[c] = 1;
        }
    }
    // flat cells: nearest named flop or memory downstream, by layers, ties by name
    std::vector<uint8_t> source(count, 0);
    for (size_t c = 0; c < count; c++) {
        if (!named[c]) continue;
        bool sequential = circuit.cellFlop[c] >= 0;
        if (!sequential) {
            for (int p = 0; p < (int)cells[c].model->pins.size(); p++)
                if (circuit.pinDriver[circuit.pinId((int)c, p)] >= 0 &&
                    circuit.gates[circuit.pinDriver[circuit.pinId((int)c, p)]].kind == GateKind::MemOut)
                    sequential = true;
        }
        if (sequential) source[c] = 1;
    }
    std::vector<int> distance(count, -1);
    std::vector<int> label(count, -1);
    std::vector<int> frontier;
    for (size_t c = 0; c < count; c++)
        if (source[c]) {
            distance[c] = 0;
            label[c] = (int)c;
            frontier.push_back((int)c);
        }
    int depth = 0;
    while (!frontier.empty()) {
        std::vector<int> next;
        for (int c : frontier) {
            for (int p = 0; p < (int)cells[c].model->pins.size(); p++) {
                if (cells[c].model->pins[p].dir != lib::Pin::In) continue;
                int net = cells[c].pinNet[p];
                if (net < 0) continue;
                int driver = circuit.netDriver[net];
                if (driver < 0) continue;
                int d = circuit.gates[driver].cell;
                if (d < 0 || source[d]) continue;
                if (distance[d] < 0) {
                    distance[d] = depth + 1;
                    label[d] = label[c];
                    next.push_back(d);
                } else if (distance[d] == depth + 1 && cells[label[c]].path < cells[label[d]].path) {
                    label[d] = label[c];
                }
            }
        }
        frontier.swap(next);
        depth++;
    }
    for (size_t c = 0; c < count; c++) {
        if (named[c]) continue;
        module[c] = label[c] < 0 ? "(none)" : module[label[c]];
    }
    return module;
}

std::string faultLevel(const Circuit &circuit, const Fault &fault) {
    if (fault.cell < 0) return "spine";
    int level = circuit.flat.cells[fault.cell].level;
    return level < 0 ? "spine" : circuit.flat.levelNames[level];
}

std::string faultModule(const Circuit &circuit, const std::vector<std::string> &modules, const Fault &fault) {
    (void)circuit;
    if (fault.cell < 0) return "(port)";
    return modules[fault.cell];
}

}  // namespace atpg
