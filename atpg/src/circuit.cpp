#include "circuit.hpp"

#include <algorithm>
#include <set>
#include <stdexcept>
#include <unordered_map>

namespace atpg {

Procedure readProcedure(const std::string &path) {
    json::Value root = json::parseFile(path);
    Procedure procedure;
    if (auto *top = root.find("top")) procedure.top = top->text;
    if (auto *period = root.find("period_ns")) procedure.period = period->number;
    auto readMap = [](const json::Value *value, std::map<std::string, int> &out) {
        if (!value) return;
        for (const auto &member : value->members) out[member.first] = (int)member.second.integer();
    };
    readMap(root.find("held"), procedure.held);
    readMap(root.find("shift"), procedure.shift);
    readMap(root.find("capture"), procedure.capture);
    for (const json::Value &clock : root.at("clocks").items) {
        ClockDef def;
        def.port = clock.at("port").text;
        def.procedure = clock.at("procedure").text;
        procedure.clocks.push_back(def);
    }
    procedure.scanIn = root.at("scan_in").text;
    procedure.scanOut = root.at("scan_out").text;
    if (auto *memories = root.find("memories"))
        for (const json::Value &memory : memories->items) procedure.memories.push_back(memory.text);
    if (auto *hold = root.find("functional_hold")) {
        for (const auto &member : hold->members) {
            if (member.first == "*") procedure.functionalDefault = (int)member.second.integer();
            else procedure.functionalHold[member.first] = (int)member.second.integer();
        }
    }
    return procedure;
}

namespace {

enum class CellKind { Comb, Flop, Latch, Icg, Memory, Buffer };

struct CellModel {
    CellKind kind = CellKind::Comb;
    std::vector<int> outputExpr;     // per pin, -1 for inputs
    std::vector<int> stateInputs;    // Flop: next_state pins; Latch: data pins
    int clockPin = -1;               // Flop clock, Latch enable, Icg CLK
    int enablePin = -1, testPin = -1, gatedPin = -1;
    int nextExpr = -1;               // over stateInputs positions + 1
    bool polarity = false;
    bool enableInverted = false;
    std::string description;
};

bool isInput(const lib::Pin &pin) { return pin.dir == lib::Pin::In; }
bool isOutput(const lib::Pin &pin) { return pin.dir == lib::Pin::Out; }

std::vector<std::string> namesIn(const std::string &text) {
    std::vector<std::string> names;
    size_t pos = 0;
    while (pos < text.size()) {
        if (isalpha((unsigned char)text[pos]) || text[pos] == '_') {
            size_t start = pos;
            while (pos < text.size() && (isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '[' ||
                                         text[pos] == ']'))
                pos++;
            names.push_back(text.substr(start, pos - start));
        } else {
            pos++;
        }
    }
    return names;
}

CellModel buildModel(const lib::Cell &cell, const Procedure &procedure, std::vector<lib::Expr> &exprs) {
    CellModel model;
    model.outputExpr.assign(cell.pins.size(), -1);
    bool memory = cell.hasMemory ||
                  std::find(procedure.memories.begin(), procedure.memories.end(), cell.name) != procedure.memories.end();
    auto fail = [&](const std::string &what) {
        throw std::runtime_error("cell " + cell.name + " (" + cell.source + "): " + what);
    };
    for (const lib::Pin &pin : cell.pins)
        if (pin.dir == lib::Pin::InOut) fail("inout pin " + pin.name + " is not modelled");
    if (memory) {
        model.kind = CellKind::Memory;
        model.description = "memory black box";
        return model;
    }
    auto inputLookup = [&](const std::string &name) {
        int index = cell.pinIndex(name);
        if (index < 0 || !isInput(cell.pins[index])) return -1;
        return index;
    };
    if (!cell.gatingKind.empty()) {
        model.kind = CellKind::Icg;
        for (size_t i = 0; i < cell.pins.size(); i++) {
            const lib::Pin &pin = cell.pins[i];
            if (pin.gateClock) model.clockPin = (int)i;
            if (pin.gateEnable) model.enablePin = (int)i;
            if (pin.gateTest) model.testPin = (int)i;
            if (pin.gateOut) model.gatedPin = (int)i;
        }
        if (model.clockPin < 0 || model.enablePin < 0 || model.gatedPin < 0)
            fail("clock gate without clock, enable or output pin");
        if (cell.gatingKind.find("posedge") == std::string::npos)
            fail("clock gate kind " + cell.gatingKind + " is not modelled");
        model.description = "ICG " + cell.gatingKind;
        return model;
    }
    if (cell.hasFF) {
        model.kind = CellKind::Flop;
        if (!cell.clear.empty() || !cell.preset.empty()) fail("flop clear or preset is not modelled");
        std::vector<std::string> clockNames = namesIn(cell.clockedOn);
        if (clockNames.size() != 1) fail("clocked_on \"" + cell.clockedOn + "\" is not a single pin");
        model.clockPin = cell.pinIndex(clockNames[0]);
        if (model.clockPin < 0) fail("unknown clock pin " + clockNames[0]);
        for (size_t i = 0; i < cell.pins.size(); i++)
            if (isInput(cell.pins[i]) && (int)i != model.clockPin) model.stateInputs.push_back((int)i);
        auto lookup = [&](const std::string &name) {
            int index = inputLookup(name);
            for (size_t k = 0; k < model.stateInputs.size(); k++)
                if (model.stateInputs[k] == index) return (int)k + 1;
            return -1;
        };
        lib::Expr next = lib::compile(cell.nextState, lookup);
        std::vector<bool> ones(model.stateInputs.size() + 1, true);
        model.polarity = !next.eval(ones);
        model.nextExpr = (int)exprs.size();
        exprs.push_back(next);
        for (size_t i = 0; i < cell.pins.size(); i++) {
            if (!isOutput(cell.pins[i])) continue;
            auto stateLookup = [&](const std::string &name) {
                if (name == cell.state) return 0;
                if (name == cell.stateNeg) return 1;
                return -1;
            };
            model.outputExpr[i] = (int)exprs.size();
            exprs.push_back(lib::compile(cell.pins[i].function, stateLookup));
        }
        model.description = "flop on " + cell.clockedOn + ", next " + cell.state + " = " + cell.nextState;
        return model;
    }
    if (cell.hasLatch) {
        model.kind = CellKind::Latch;
        std::vector<std::string> enableNames = namesIn(cell.enable);
        if (enableNames.size() != 1) fail("latch enable \"" + cell.enable + "\" is not a single pin");
        model.clockPin = cell.pinIndex(enableNames[0]);
        model.enableInverted = cell.enable.find('!') != std::string::npos;
        for (size_t i = 0; i < cell.pins.size(); i++)
            if (isInput(cell.pins[i]) && (int)i != model.clockPin) model.stateInputs.push_back((int)i);
        auto lookup = [&](const std::string &name) {
            int index = inputLookup(name);
            for (size_t k = 0; k < model.stateInputs.size(); k++)
                if (model.stateInputs[k] == index) return (int)k + 1;
            return -1;
        };
        model.nextExpr = (int)exprs.size();
        exprs.push_back(lib::compile(cell.dataIn, lookup));
        for (size_t i = 0; i < cell.pins.size(); i++) {
            if (!isOutput(cell.pins[i])) continue;
            auto stateLookup = [&](const std::string &name) {
                if (name == cell.state) return 0;
                if (name == cell.stateNeg) return 1;
                return -1;
            };
            model.outputExpr[i] = (int)exprs.size();
            exprs.push_back(lib::compile(cell.pins[i].function, stateLookup));
        }
        model.description = "latch enable " + cell.enable + ", data " + cell.dataIn;
        return model;
    }
    if (cell.hasStatetable) fail("statetable without clock gating is not modelled");
    model.kind = CellKind::Comb;
    int outputs = 0;
    std::vector<int> inputs;
    for (size_t i = 0; i < cell.pins.size(); i++)
        if (isInput(cell.pins[i])) inputs.push_back((int)i);
    auto positionLookup = [&](const std::string &name) {
        int index = inputLookup(name);
        for (size_t k = 0; k < inputs.size(); k++)
            if (inputs[k] == index) return (int)k;
        return -1;
    };
    for (size_t i = 0; i < cell.pins.size(); i++) {
        if (!isOutput(cell.pins[i])) continue;
        if (cell.pins[i].function.empty()) fail("output " + cell.pins[i].name + " has no function");
        model.outputExpr[i] = (int)exprs.size();
        exprs.push_back(lib::compile(cell.pins[i].function, positionLookup));
        outputs++;
    }
    if (!outputs) fail("no output pin");
    model.description = "combinational";
    return model;
}

// Identity (1) or inversion (2) of a single input, else 0
int bufferKind(const lib::Expr &expr) {
    int inputs = 0;
    int input = -1;
    for (const auto &step : expr.steps)
        if (step.op == lib::Expr::Input) {
            inputs++;
            input = step.arg;
        }
    if (inputs != 1) return 0;
    std::vector<bool> values(input + 1, false);
    bool low = expr.eval(values);
    values[input] = true;
    bool high = expr.eval(values);
    if (!low && high) return 1;
    if (low && !high) return 2;
    return 0;
}

}  // namespace

void buildCircuit(Circuit &circuit, const Procedure &procedure, const json::Value *chains) {
    net::Flat &flat = circuit.flat;
    std::map<const lib::Cell *, CellModel> models;
    std::map<std::string, int> typeCount;
    for (const net::FlatCell &cell : flat.cells) {
        typeCount[cell.model->name]++;
        if (!models.count(cell.model)) models[cell.model] = buildModel(*cell.model, procedure, circuit.exprs);
    }
    for (const auto &entry : models) {
        circuit.modelReport.push_back(entry.first->name + "\t" + std::to_string(typeCount[entry.first->name]) + "\t" +
                                      entry.second.description + "\t" + entry.first->source);
    }
    std::sort(circuit.modelReport.begin(), circuit.modelReport.end());

    int netCount = flat.netCount;
    auto newNet = [&](const std::string &name) {
        flat.netNames.push_back(name);
        return netCount++;
    };
    circuit.floatNet = newNet("<open>");

    auto &gates = circuit.gates;
    auto addGate = [&](GateKind kind, int cell, int out, int expr, const std::vector<int> &nets,
                       const std::vector<int> &pins) {
        Gate gate;
        gate.kind = kind;
        gate.cell = cell;
        gate.out = out;
        gate.expr = expr;
        gate.first = (int)circuit.inputNet.size();
        gate.count = (int)nets.size();
        for (size_t i = 0; i < nets.size(); i++) {
            circuit.inputNet.push_back(nets[i] < 0 ? circuit.floatNet : nets[i]);
            circuit.inputPin.push_back(pins[i]);
        }
        gates.push_back(gate);
        return (int)gates.size() - 1;
    };

    addGate(GateKind::Const0, -1, flat.zero, -1, {}, {});
    addGate(GateKind::Const1, -1, flat.one, -1, {}, {});
    addGate(GateKind::Float, -1, circuit.floatNet, -1, {}, {});

    // ports
    circuit.portInfo.resize(flat.ports.size());
    circuit.portGate.assign(flat.ports.size(), -1);
    for (size_t p = 0; p < flat.ports.size(); p++) {
        const net::TopPort &port = flat.ports[p];
        int gate;
        if (port.dir == net::PortDecl::In) gate = addGate(GateKind::PortIn, -1, port.net, -1, {}, {});
        else if (port.dir == net::PortDecl::Out) gate = addGate(GateKind::PortOut, -1, -1, -1, {port.net}, {-1});
        else throw std::runtime_error("inout port " + port.name + " is not modelled");
        gates[gate].index = (int)p;
        circuit.portGate[p] = gate;
        circuit.portInfo[p].gate = gate;
    }

    // cells
    int cellCount = (int)flat.cells.size();
    circuit.cellPinStart.resize(cellCount + 1);
    int pinTotal = 0;
    for (int c = 0; c < cellCount; c++) {
        circuit.cellPinStart[c] = pinTotal;
        pinTotal += (int)flat.cells[c].model->pins.size();
    }
    circuit.cellPinStart[cellCount] = pinTotal;
    circuit.pinReaders.assign(pinTotal, {});
    circuit.pinDriver.assign(pinTotal, -1);
    circuit.cellFlop.assign(cellCount, -1);

    for (int c = 0; c < cellCount; c++) {
        net::FlatCell &cell = flat.cells[c];
        const lib::Cell &libCell = *cell.model;
        const CellModel &model = models[cell.model];
        for (size_t i = 0; i < libCell.pins.size(); i++)
            if (isOutput(libCell.pins[i]) && cell.pinNet[i] < 0) cell.pinNet[i] = newNet(cell.path + "/" + libCell.pins[i].name);
        auto readerList = [&](int gate) {
            const Gate &g = gates[gate];
            for (int k = 0; k < g.count; k++) {
                int pin = circuit.inputPin[g.first + k];
                if (pin >= 0) circuit.pinReaders[circuit.pinId(c, pin)].push_back({gate, k});
            }
        };
        std::vector<int> inputs, inputNets;
        for (size_t i = 0; i < libCell.pins.size(); i++)
            if (isInput(libCell.pins[i])) {
                inputs.push_back((int)i);
                inputNets.push_back(cell.pinNet[i]);
            }
        switch (model.kind) {
            case CellKind::Comb:
            case CellKind::Buffer: {
                for (size_t i = 0; i < libCell.pins.size(); i++) {
                    if (model.outputExpr[i] < 0) continue;
                    int gate = addGate(GateKind::Comb, c, cell.pinNet[i], model.outputExpr[i], inputNets, inputs);
                    gates[gate].pin = (int)i;
                    circuit.pinDriver[circuit.pinId(c, (int)i)] = gate;
                    readerList(gate);
                }
                break;
            }
            case CellKind::Flop: {
                Flop flop;
                flop.cell = c;
                flop.polarity = model.polarity;
                int index = (int)circuit.flops.size();
                std::vector<int> nets{cell.pinNet[model.clockPin]}, pins{model.clockPin};
                for (int pin : model.stateInputs) {
                    nets.push_back(cell.pinNet[pin]);
                    pins.push_back(pin);
                }
                for (size_t k = 0; k < model.stateInputs.size() && k < 31; k++) {
                    const std::string &name = libCell.pins[model.stateInputs[k]].name;
                    if (name != "SE" && name != "SI") flop.functionalInputs |= 1u << (k + 1);
                }
                int capture = addGate(GateKind::Capture, c, -1, model.nextExpr, nets, pins);
                gates[capture].index = index;
                readerList(capture);
                flop.capture = capture;
                for (size_t i = 0; i < libCell.pins.size(); i++) {
                    if (model.outputExpr[i] < 0) continue;
                    int gate = addGate(GateKind::FlopOut, c, cell.pinNet[i], model.outputExpr[i], {}, {});
                    gates[gate].index = index;
                    gates[gate].pin = (int)i;
                    circuit.pinDriver[circuit.pinId(c, (int)i)] = gate;
                }
                circuit.cellFlop[c] = index;
                circuit.flops.push_back(flop);
                break;
            }
            case CellKind::Latch: {
                std::vector<int> nets{cell.pinNet[model.clockPin]}, pins{model.clockPin};
                for (int pin : model.stateInputs) {
                    nets.push_back(cell.pinNet[pin]);
                    pins.push_back(pin);
                }
                // one gate per output; the output function is folded into the data_in program
                for (size_t i = 0; i < libCell.pins.size(); i++) {
                    if (model.outputExpr[i] < 0) continue;
                    const lib::Expr &outExpr = circuit.exprs[model.outputExpr[i]];
                    const lib::Expr &dataExpr = circuit.exprs[model.nextExpr];
                    lib::Expr folded;
                    for (const auto &step : outExpr.steps) {
                        if (step.op == lib::Expr::Input) {
                            folded.steps.insert(folded.steps.end(), dataExpr.steps.begin(), dataExpr.steps.end());
                            if (step.arg == 1) folded.steps.push_back({lib::Expr::Not, 0});
                        } else {
                            folded.steps.push_back(step);
                        }
                    }
                    int exprId = (int)circuit.exprs.size();
                    circuit.exprs.push_back(folded);
                    int gate = addGate(GateKind::Latch, c, cell.pinNet[i], exprId, nets, pins);
                    gates[gate].pin = (int)i;
                    circuit.pinDriver[circuit.pinId(c, (int)i)] = gate;
                    readerList(gate);
                }
                break;
            }
            case CellKind::Icg: {
                int test = model.testPin;
                std::vector<int> nets{cell.pinNet[model.clockPin], cell.pinNet[model.enablePin],
                                      test >= 0 ? cell.pinNet[test] : flat.zero};
                std::vector<int> pins{model.clockPin, model.enablePin, test};
                int gate = addGate(GateKind::Icg, c, cell.pinNet[model.gatedPin], -1, nets, pins);
                gates[gate].pin = model.gatedPin;
                circuit.pinDriver[circuit.pinId(c, model.gatedPin)] = gate;
                readerList(gate);
                for (int pin : {model.enablePin, test}) {
                    if (pin < 0) continue;
                    int obs = addGate(GateKind::EnableObs, c, -1, -1, {cell.pinNet[pin]}, {pin});
                    readerList(obs);
                }
                for (size_t i = 0; i < libCell.pins.size(); i++)
                    if (isOutput(libCell.pins[i]) && (int)i != model.gatedPin)
                        throw std::runtime_error("ICG " + libCell.name + " has an extra output " + libCell.pins[i].name);
                break;
            }
            case CellKind::Memory: {
                for (size_t i = 0; i < libCell.pins.size(); i++) {
                    if (isOutput(libCell.pins[i])) {
                        int gate = addGate(GateKind::MemOut, c, cell.pinNet[i], -1, {}, {});
                        gates[gate].pin = (int)i;
                        circuit.pinDriver[circuit.pinId(c, (int)i)] = gate;
                        circuit.xSources["memory output"]++;
                    } else if (isInput(libCell.pins[i])) {
                        int gate = addGate(GateKind::MemIn, c, -1, -1, {cell.pinNet[i]}, {(int)i});
                        readerList(gate);
                    }
                }
                break;
            }
        }
    }

    // drivers and undriven nets
    circuit.netDriver.assign(netCount, -1);
    std::vector<std::string> multiple;
    for (size_t g = 0; g < gates.size(); g++) {
        int out = gates[g].out;
        if (out < 0) continue;
        if (circuit.netDriver[out] >= 0) {
            if (multiple.size() < 20) multiple.push_back(flat.netNames[out]);
            continue;
        }
        circuit.netDriver[out] = (int)g;
    }
    if (!multiple.empty()) {
        std::string list;
        for (const std::string &name : multiple) list += " " + name;
        throw std::runtime_error("nets with more than one driver:" + list);
    }
    {
        std::vector<uint8_t> read(netCount, 0);
        for (int n : circuit.inputNet) read[n] = 1;
        for (int n = 0; n < netCount; n++) {
            if (circuit.netDriver[n] >= 0 || !read[n]) continue;
            int gate = addGate(GateKind::Float, -1, n, -1, {}, {});
            circuit.netDriver[n] = gate;
            circuit.xSources["undriven net"]++;
            if (circuit.xSources["undriven net"] <= 10) circuit.warnings.push_back("undriven net " + flat.netNames[n]);
        }
    }
    {
        int open = 0;
        for (int n : circuit.inputNet)
            if (n == circuit.floatNet) open++;
        if (open) circuit.xSources["open input pin"] = open;
    }

    // fanout
    circuit.fanoutStart.assign(netCount + 1, 0);
    for (int n : circuit.inputNet) circuit.fanoutStart[n + 1]++;
    for (int n = 0; n < netCount; n++) circuit.fanoutStart[n + 1] += circuit.fanoutStart[n];
    circuit.fanoutGate.assign(circuit.inputNet.size(), 0);
    circuit.fanoutPos.assign(circuit.inputNet.size(), 0);
    {
        std::vector<int> fill(circuit.fanoutStart.begin(), circuit.fanoutStart.end() - 1);
        for (size_t g = 0; g < gates.size(); g++)
            for (int k = 0; k < gates[g].count; k++) {
                int n = circuit.inputNet[gates[g].first + k];
                circuit.fanoutGate[fill[n]] = (int)g;
                circuit.fanoutPos[fill[n]] = k;
                fill[n]++;
            }
    }

    // port roles
    circuit.clocks = procedure.clocks;
    std::map<std::string, int> portByName;
    for (size_t p = 0; p < flat.ports.size(); p++) portByName[flat.ports[p].name] = (int)p;
    for (size_t k = 0; k < circuit.clocks.size(); k++) {
        auto it = portByName.find(circuit.clocks[k].port);
        if (it == portByName.end()) throw std::runtime_error("clock port " + circuit.clocks[k].port + " not found");
        circuit.clocks[k].portIndex = it->second;
        circuit.portInfo[it->second].role = PortInfo::Clock;
        circuit.portInfo[it->second].clock = (int)k;
    }
    std::string scanEnable;
    for (const auto &entry : procedure.shift) {
        scanEnable = entry.first;
        circuit.scanEnableShift = entry.second;
    }
    if (procedure.capture.count(scanEnable)) circuit.scanEnableCapture = procedure.capture.at(scanEnable);
    for (size_t p = 0; p < flat.ports.size(); p++) {
        const net::TopPort &port = flat.ports[p];
        PortInfo &info = circuit.portInfo[p];
        auto hold = procedure.functionalHold.find(port.base);
        info.heldFunctional = hold != procedure.functionalHold.end() ? hold->second : procedure.functionalDefault;
        if (info.role == PortInfo::Clock) continue;
        if (port.base == scanEnable && !scanEnable.empty()) {
            info.role = PortInfo::ScanEnable;
        } else if (procedure.held.count(port.base)) {
            info.role = PortInfo::Held;
            info.held = procedure.held.at(port.base);
            if (port.base == "scan_mode") info.role = PortInfo::ScanMode;
            if (port.base == "bist_mode") info.role = PortInfo::BistMode;
        } else if (port.base == procedure.scanIn) {
            info.role = PortInfo::ScanIn;
            info.chain = port.bit < 0 ? 0 : port.bit;
        } else if (port.base == procedure.scanOut) {
            info.role = PortInfo::ScanOut;
            info.chain = port.bit < 0 ? 0 : port.bit;
        }
        if (info.role == PortInfo::ScanMode || info.role == PortInfo::BistMode) info.held = procedure.held.at(port.base);
        if (info.role == PortInfo::Data) {
            if (port.dir == net::PortDecl::In) {
                info.piIndex = (int)circuit.pis.size();
                circuit.pis.push_back((int)p);
            } else {
                info.poIndex = (int)circuit.pos.size();
                circuit.pos.push_back((int)p);
            }
        }
    }
    {
        std::vector<std::pair<int, int>> ins, outs;
        for (size_t p = 0; p < flat.ports.size(); p++) {
            if (circuit.portInfo[p].role == PortInfo::ScanIn) ins.push_back({circuit.portInfo[p].chain, (int)p});
            if (circuit.portInfo[p].role == PortInfo::ScanOut) outs.push_back({circuit.portInfo[p].chain, (int)p});
        }
        std::sort(ins.begin(), ins.end());
        std::sort(outs.begin(), outs.end());
        for (auto &entry : ins) circuit.scanIns.push_back(entry.second);
        for (auto &entry : outs) circuit.scanOuts.push_back(entry.second);
    }

    // clock network
    circuit.clockNet.assign(netCount, 0);
    {
        std::vector<int> work;
        for (const ClockDef &clock : circuit.clocks) {
            int n = flat.ports[clock.portIndex].net;
            circuit.clockNet[n] = 1;
            work.push_back(n);
        }
        std::set<std::string> dataUse;
        while (!work.empty()) {
            int n = work.back();
            work.pop_back();
            for (int f = circuit.fanoutStart[n]; f < circuit.fanoutStart[n + 1]; f++) {
                Gate &gate = gates[circuit.fanoutGate[f]];
                int position = circuit.fanoutPos[f];
                int next = -1;
                if (gate.kind == GateKind::Comb && gate.count == 1 && bufferKind(circuit.exprs[gate.expr])) {
                    gate.kind = GateKind::ClockBuf;
                    next = gate.out;
                } else if (gate.kind == GateKind::ClockBuf) {
                    continue;
                } else if (gate.kind == GateKind::Icg && position == 0) {
                    next = gate.out;
                } else if ((gate.kind == GateKind::Capture || gate.kind == GateKind::Latch) && position == 0) {
                    continue;
                } else if (gate.kind == GateKind::MemIn) {
                    continue;
                } else {
                    std::string where = gate.cell >= 0 ? flat.cells[gate.cell].path : std::string("port");
                    dataUse.insert("clock net " + flat.netNames[n] + " reaches a data input of " + where);
                    continue;
                }
                if (next >= 0 && !circuit.clockNet[next]) {
                    circuit.clockNet[next] = 1;
                    work.push_back(next);
                }
            }
        }
        for (const std::string &text : dataUse) circuit.warnings.push_back(text);
    }
    for (Flop &flop : circuit.flops) {
        int n = circuit.inputNet[gates[flop.capture].first];
        while (true) {
            int driver = circuit.netDriver[n];
            if (driver < 0) break;
            const Gate &gate = gates[driver];
            if (gate.kind == GateKind::PortIn) {
                flop.clockPort = gate.index;
                break;
            }
            if (gate.kind != GateKind::ClockBuf && gate.kind != GateKind::Icg) break;
            n = circuit.inputNet[gate.first];
        }
        if (flop.clockPort >= 0 && circuit.portInfo[flop.clockPort].role == PortInfo::Clock) {
            flop.domain = flat.ports[flop.clockPort].name;
        } else {
            flop.domain = "(none)";
            circuit.warnings.push_back("flop " + flat.cells[flop.cell].path + " has no traced clock");
        }
    }

    // levels
    {
        std::vector<int> pending(gates.size(), 0);
        std::vector<int> ready;
        for (size_t g = 0; g < gates.size(); g++) {
            int count = 0;
            for (int k = 0; k < gates[g].count; k++) {
                int driver = circuit.netDriver[circuit.inputNet[gates[g].first + k]];
                if (driver >= 0) count++;
            }
            pending[g] = count;
            if (!count) ready.push_back((int)g);
        }
        circuit.order.clear();
        for (int g : ready) gates[g].level = 0;
        size_t head = 0;
        std::vector<int> queue = ready;
        while (head < queue.size()) {
            int g = queue[head++];
            circuit.order.push_back(g);
            int out = gates[g].out;
            if (out < 0) continue;
            for (int f = circuit.fanoutStart[out]; f < circuit.fanoutStart[out + 1]; f++) {
                int reader = circuit.fanoutGate[f];
                gates[reader].level = std::max(gates[reader].level, gates[g].level + 1);
                if (--pending[reader] == 0) queue.push_back(reader);
            }
        }
        if (circuit.order.size() != gates.size()) {
            std::string list;
            int shown = 0;
            for (size_t g = 0; g < gates.size() && shown < 10; g++)
                if (pending[g] > 0 && gates[g].cell >= 0) {
                    list += " " + flat.cells[gates[g].cell].path;
                    shown++;
                }
            throw std::runtime_error("combinational loop through:" + list);
        }
        std::stable_sort(circuit.order.begin(), circuit.order.end(),
                         [&](int a, int b) { return gates[a].level < gates[b].level; });
        circuit.levels = 0;
        for (const Gate &gate : gates) circuit.levels = std::max(circuit.levels, gate.level + 1);
    }

    // chains
    if (chains) {
        std::unordered_map<std::string, int> cellByPath;
        for (int c = 0; c < cellCount; c++) cellByPath[flat.cells[c].path] = c;
        const json::Value &list = chains->at("chains");
        for (const json::Value &entry : list.items) {
            Chain chain;
            chain.index = (int)entry.at("index").integer();
            chain.inverted = entry.find("inverted") && entry.at("inverted").integer() != 0;
            auto port = portByName.find(entry.at("scan_in").text);
            if (port == portByName.end()) throw std::runtime_error("chain scan-in port " + entry.at("scan_in").text + " not found");
            chain.scanIn = port->second;
            port = portByName.find(entry.at("scan_out").text);
            if (port == portByName.end()) throw std::runtime_error("chain scan-out port " + entry.at("scan_out").text + " not found");
            chain.scanOut = port->second;
            for (const json::Value &cellEntry : entry.at("cells").items) {
                std::string path;
                for (const json::Value &part : cellEntry.at("path").items) path += (path.empty() ? "" : "/") + part.text;
                auto it = cellByPath.find(path);
                if (it == cellByPath.end()) throw std::runtime_error("chain cell " + path + " not in the netlist");
                const json::Value *latch = cellEntry.find("latch");
                if (latch && latch->integer()) {
                    chain.latches.push_back(it->second);
                    continue;
                }
                int flop = circuit.cellFlop[it->second];
                if (flop < 0) throw std::runtime_error("chain cell " + path + " is not a flop");
                if (circuit.flops[flop].chain >= 0) throw std::runtime_error("flop " + path + " is in two chains");
                ChainCell cell;
                cell.flop = flop;
                cell.inInv = cellEntry.at("in_inv").integer() != 0;
                cell.outInv = cellEntry.at("out_inv").integer() != 0;
                circuit.flops[flop].chain = (int)circuit.chains.size();
                circuit.flops[flop].position = (int)chain.cells.size();
                chain.cells.push_back(cell);
            }
            if (entry.find("length") && (int)entry.at("length").integer() != (int)chain.cells.size())
                throw std::runtime_error("chain " + std::to_string(chain.index) + " length does not match its cells");
            circuit.shiftLength = std::max(circuit.shiftLength, (int)chain.cells.size());
            circuit.chains.push_back(chain);
        }
    }
    int unchained = 0;
    for (const Flop &flop : circuit.flops)
        if (flop.chain < 0) unchained++;
    if (unchained) {
        circuit.warnings.push_back(std::to_string(unchained) + " flops are on no chain (not loaded: X, not observed)");
        circuit.xSources["unchained flop"] = unchained;
    }
    int latches = 0;
    for (const Gate &gate : gates)
        if (gate.kind == GateKind::Latch) latches++;
    if (latches) circuit.xSources["latch output in capture"] = latches;
}

}  // namespace atpg
