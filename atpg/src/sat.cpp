#include "sat.hpp"

#include <cadical.hpp>

#include <algorithm>
#include <cstdio>
#include <unordered_map>

namespace atpg {

namespace {

// dual-rail literal pair: one true means 1, zero true means 0, neither means X
struct L {
    int one, zero;
};

struct Encoder {
    CaDiCaL::Solver solver;
    int vars = 0;
    int top = 0;

    Encoder() {
        // every rail false means X; each variable is decided towards its rail being false, which
        // leaves inputs open wherever the test allows
        solver.set("quiet", 1);
        solver.set("forcephase", 1);
        solver.set("rephase", 0);
        top = fresh();
        solver.add(top);
        solver.add(0);
    }

    int fresh() { return ++vars; }

    void clause(std::initializer_list<int> literals) {
        for (int literal : literals) solver.add(literal);
        solver.add(0);
    }

    int conj(int a, int b) {
        if (a == -top || b == -top) return -top;
        if (a == top) return b;
        if (b == top) return a;
        if (a == b) return a;
        if (a == -b) return -top;
        int c = fresh();
        clause({-c, a});
        clause({-c, b});
        clause({c, -a, -b});
        solver.phase(-c);
        return c;
    }

    int disj(int a, int b) {
        int before = vars;
        int c = conj(-a, -b);
        if (vars != before) solver.phase(c);
        return -c;
    }

    L zero() const { return {-top, top}; }
    L one() const { return {top, -top}; }
    L unknown() const { return {-top, -top}; }

    L source(bool binary) {
        L pair{fresh(), fresh()};
        clause({-pair.one, -pair.zero});
        if (binary) clause({pair.one, pair.zero});
        solver.phase(-pair.one);
        solver.phase(-pair.zero);
        return pair;
    }

    L land(L a, L b) { return {conj(a.one, b.one), disj(a.zero, b.zero)}; }
    L lor(L a, L b) { return {disj(a.one, b.one), conj(a.zero, b.zero)}; }
    L lxor(L a, L b) {
        return {disj(conj(a.one, b.zero), conj(a.zero, b.one)), disj(conj(a.one, b.one), conj(a.zero, b.zero))};
    }

    template <class Input>
    L program(const lib::Expr &expr, const Input &input) {
        L stack[32];
        int depth = 0;
        for (const auto &step : expr.steps) {
            switch (step.op) {
                case lib::Expr::Input: stack[depth++] = input(step.arg); break;
                case lib::Expr::Const0: stack[depth++] = zero(); break;
                case lib::Expr::Const1: stack[depth++] = one(); break;
                case lib::Expr::Not: std::swap(stack[depth - 1].one, stack[depth - 1].zero); break;
                case lib::Expr::And: {
                    L b = stack[--depth];
                    stack[depth - 1] = land(stack[depth - 1], b);
                    break;
                }
                case lib::Expr::Or: {
                    L b = stack[--depth];
                    stack[depth - 1] = lor(stack[depth - 1], b);
                    break;
                }
                case lib::Expr::Xor: {
                    L b = stack[--depth];
                    stack[depth - 1] = lxor(stack[depth - 1], b);
                    break;
                }
            }
        }
        return stack[0];
    }
};

}  // namespace

SatEngine::SatEngine(const Circuit &circuit, int conflicts, int maxGates)
    : circuit_(circuit), conflicts_(conflicts), maxGates_(maxGates) {
    gateMark_.assign(circuit.gates.size() * 2, 0);
    netMark_.assign(circuit.netDriver.size(), 0);
    faultyMark_.assign(circuit.netDriver.size(), 0);
    goodOne_.assign(circuit.netDriver.size(), 0);
    goodZero_.assign(circuit.netDriver.size(), 0);
    badOne_.assign(circuit.netDriver.size(), 0);
    badZero_.assign(circuit.netDriver.size(), 0);
}

SatResult SatEngine::generate(const Fault &fault, bool relaxed, Cube *cube) {
    const Circuit &c = circuit_;
    const int fanoutLimit = 3000, nearestSinks = 24;
    token_ += 2;
    if (token_ < 2) {
        std::fill(gateMark_.begin(), gateMark_.end(), 0);
        std::fill(netMark_.begin(), netMark_.end(), 0);
        std::fill(faultyMark_.begin(), faultyMark_.end(), 0);
        token_ = 2;
    }
    size_t gateCount = c.gates.size();
    auto inFanout = [&](int g) { return gateMark_[g] == token_; };
    auto inFanin = [&](int g) { return gateMark_[gateCount + g] == token_; };

    // injection
    int stem = -1;
    std::vector<std::pair<int, int>> pins;
    if (fault.cell < 0) {
        int gate = c.portGate[fault.pin];
        if (c.gates[gate].kind == GateKind::PortIn) stem = c.gates[gate].out;
        else pins.push_back({gate, 0});
    } else {
        int id = c.pinId(fault.cell, fault.pin);
        if (c.pinDriver[id] >= 0) stem = c.gates[c.pinDriver[id]].out;
        else pins = c.pinReaders[id];
    }

    // fanout cone
    std::vector<int> fanout, work;
    auto pushReaders = [&](int net) {
        for (int f = c.fanoutStart[net]; f < c.fanoutStart[net + 1]; f++) work.push_back(c.fanoutGate[f]);
    };
    if (stem >= 0) {
        faultyMark_[stem] = token_;
        pushReaders(stem);
    }
    for (const auto &pin : pins) work.push_back(pin.first);
    while (!work.empty()) {
        int g = work.back();
        work.pop_back();
        if (inFanout(g)) continue;
        gateMark_[g] = token_;
        fanout.push_back(g);
        int out = c.gates[g].out;
        if (out >= 0 && faultyMark_[out] != token_) {
            faultyMark_[out] = token_;
            pushReaders(out);
        }
    }
    bool limited = false;
    auto observedEarly = [&](const Gate &gate) {
        switch (gate.kind) {
            case GateKind::Capture: return c.flops[gate.index].chain >= 0;
            case GateKind::PortOut: return c.portInfo[gate.index].role == PortInfo::Data;
            case GateKind::MemIn:
            case GateKind::EnableObs: return relaxed;
            default: return false;
        }
    };
    if ((int)fanout.size() > fanoutLimit) {
        // keep the paths to the nearest observation points only; an unsatisfiable result then proves nothing
        std::vector<int> sinks;
        for (int g : fanout)
            if (observedEarly(c.gates[g])) sinks.push_back(g);
        std::sort(sinks.begin(), sinks.end(), [&](int a, int b) {
            int la = c.gates[a].level, lb = c.gates[b].level;
            return la != lb ? la < lb : a < b;
        });
        if (sinks.size() > (size_t)nearestSinks) sinks.resize(nearestSinks);
        uint32_t keepToken = token_;
        std::vector<int> kept;
        std::vector<int> stack = sinks;
        std::unordered_map<int, bool> keep;
        while (!stack.empty()) {
            int g = stack.back();
            stack.pop_back();
            if (keep.count(g)) continue;
            keep[g] = true;
            kept.push_back(g);
            const Gate &gate = c.gates[g];
            for (int k = 0; k < gate.count; k++) {
                int driver = c.netDriver[c.inputNet[gate.first + k]];
                if (driver >= 0 && inFanout(driver) && !keep.count(driver)) stack.push_back(driver);
            }
        }
        for (int g : fanout)
            if (!keep.count(g)) {
                gateMark_[g] = keepToken - 1;
                int out = c.gates[g].out;
                if (out >= 0 && out != stem) faultyMark_[out] = keepToken - 1;
            }
        // the injection gates stay so the fault effect has its origin
        for (const auto &pin : pins)
            if (!keep.count(pin.first)) {
                gateMark_[pin.first] = token_;
                kept.push_back(pin.first);
            }
        fanout.swap(kept);
        limited = true;
    }
    auto observed = [&](const Gate &gate) {
        switch (gate.kind) {
            case GateKind::Capture: return c.flops[gate.index].chain >= 0;
            case GateKind::PortOut: return c.portInfo[gate.index].role == PortInfo::Data;
            case GateKind::MemIn:
            case GateKind::EnableObs: return relaxed;
            default: return false;
        }
    };
    bool anyObserved = false;
    for (int g : fanout)
        if (observed(c.gates[g])) anyObserved = true;
    if (!anyObserved) return SatResult::Untestable;

    // fanin cone
    std::vector<int> fanin;
    auto pullDriver = [&](int net) {
        int driver = c.netDriver[net];
        if (driver >= 0 && !inFanin(driver)) {
            gateMark_[gateCount + driver] = token_;
            fanin.push_back(driver);
            work.push_back(driver);
        }
    };
    if (stem >= 0) pullDriver(stem);
    // the good value of every net in the fanout cone is needed, dangling ones included
    for (int g : fanout) {
        const Gate &gate = c.gates[g];
        for (int k = 0; k < gate.count; k++) pullDriver(c.inputNet[gate.first + k]);
        if (gate.out >= 0) pullDriver(gate.out);
    }
    while (!work.empty()) {
        int g = work.back();
        work.pop_back();
        const Gate &gate = c.gates[g];
        for (int k = 0; k < gate.count; k++) pullDriver(c.inputNet[gate.first + k]);
        if ((int)(fanin.size() + fanout.size()) > maxGates_) return SatResult::Aborted;
    }
    auto byLevel = [&](int a, int b) {
        int la = c.gates[a].level, lb = c.gates[b].level;
        return la != lb ? la < lb : a < b;
    };
    std::sort(fanin.begin(), fanin.end(), byLevel);
    std::sort(fanout.begin(), fanout.end(), byLevel);

    fanoutGates += (long)fanout.size();
    faninGates += (long)fanin.size();
    if (limited) limitedCalls++;
    Encoder enc;
    std::vector<std::pair<int, L>> flopVars, portVars;
    std::vector<L> clockVars(c.clocks.size());
    for (size_t k = 0; k < c.clocks.size(); k++) {
        clockVars[k] = enc.source(!relaxed);
        portVars.push_back({c.clocks[k].portIndex, clockVars[k]});
    }
    if (!relaxed) {
        std::vector<int> any;
        for (size_t k = 0; k < c.clocks.size(); k++) any.push_back(clockVars[k].one);
        for (int literal : any) enc.solver.add(literal);
        enc.solver.add(0);
        for (size_t a = 0; a < any.size(); a++)
            for (size_t b = a + 1; b < any.size(); b++) enc.clause({-any[a], -any[b]});
    }
    std::unordered_map<int, L> flopPair;
    auto stored = [&](int flop) {
        auto it = flopPair.find(flop);
        if (it != flopPair.end()) return it->second;
        L pair = c.flops[flop].chain >= 0 ? enc.source(false) : enc.unknown();
        flopPair.emplace(flop, pair);
        flopVars.push_back({flop, pair});
        return pair;
    };
    auto portSource = [&](int port) -> L {
        const PortInfo &info = c.portInfo[port];
        switch (info.role) {
            case PortInfo::Clock: return clockVars[info.clock];
            case PortInfo::Data: {
                L pair = enc.source(false);
                portVars.push_back({port, pair});
                return pair;
            }
            case PortInfo::ScanEnable:
                if (relaxed) return enc.source(false);
                return c.scanEnableCapture ? enc.one() : enc.zero();
            case PortInfo::ScanMode:
            case PortInfo::BistMode:
            case PortInfo::Held:
                if (relaxed) return enc.source(false);
                return info.held ? enc.one() : enc.zero();
            case PortInfo::ScanIn: return relaxed ? enc.source(false) : enc.unknown();
            default: return enc.unknown();
        }
    };

    auto encode = [&](const Gate &gate, auto input) -> L {
        switch (gate.kind) {
            case GateKind::Comb: return enc.program(c.exprs[gate.expr], input);
            case GateKind::ClockBuf: return input(0);
            case GateKind::Icg: {
                L clock = input(0), enable = input(1), test = input(2);
                return enc.land(clock, enc.lor(enable, test));
            }
            case GateKind::FlopOut: {
                L state = stored(gate.index);
                if (c.flops[gate.index].polarity) std::swap(state.one, state.zero);
                L inverse{state.zero, state.one};
                return enc.program(c.exprs[gate.expr], [&](int k) { return k == 0 ? state : inverse; });
            }
            case GateKind::Capture: {
                L clock = input(0);
                L next = enc.program(c.exprs[gate.expr], input);
                if (c.flops[gate.index].polarity) std::swap(next.one, next.zero);
                L hold = stored(gate.index);
                int one = enc.disj(enc.conj(clock.one, next.one), enc.conj(clock.zero, hold.one));
                int zero = enc.disj(enc.conj(clock.one, next.zero), enc.conj(clock.zero, hold.zero));
                return {one, zero};
            }
            case GateKind::Latch: return enc.unknown();
            case GateKind::MemOut: return relaxed ? enc.source(false) : enc.unknown();
            case GateKind::Float: return enc.unknown();
            case GateKind::Const0: return enc.zero();
            case GateKind::Const1: return enc.one();
            case GateKind::PortIn: return portSource(gate.index);
            case GateKind::PortOut:
            case GateKind::MemIn:
            case GateKind::EnableObs: return input(0);
        }
        return enc.unknown();
    };

    auto good = [&](int net) -> L { return {goodOne_[net], goodZero_[net]}; };
    for (int g : fanin) {
        const Gate &gate = c.gates[g];
        auto input = [&](int k) { return good(c.inputNet[gate.first + k]); };
        L value = encode(gate, input);
        goodOne_[gate.out] = value.one;
        goodZero_[gate.out] = value.zero;
    }

    L noPulse = enc.unknown();
    L stuck = fault.stuck ? enc.one() : enc.zero();
    if (stem >= 0) {
        L forced = c.clockNet[stem] ? noPulse : stuck;
        badOne_[stem] = forced.one;
        badZero_[stem] = forced.zero;
    }
    auto bad = [&](int net) -> L {
        if (faultyMark_[net] == token_) return {badOne_[net], badZero_[net]};
        return good(net);
    };
    std::vector<int> differences;
    std::unordered_map<int, int> sinkSeen;
    for (int g : fanout) {
        const Gate &gate = c.gates[g];
        int forcedPosition = -1;
        for (const auto &pin : pins)
            if (pin.first == g) forcedPosition = pin.second;
        L forced{0, 0};
        if (forcedPosition >= 0) {
            int n = c.inputNet[gate.first + forcedPosition];
            forced = c.clockNet[n] ? noPulse : stuck;
        }
        auto faultyInput = [&](int k) { return k == forcedPosition ? forced : bad(c.inputNet[gate.first + k]); };
        L value = encode(gate, faultyInput);
        if (gate.out >= 0) {
            badOne_[gate.out] = value.one;
            badZero_[gate.out] = value.zero;
            continue;
        }
        if (!observed(gate)) continue;
        L reference;
        if (gate.kind == GateKind::Capture) {
            auto goodInput = [&](int k) { return good(c.inputNet[gate.first + k]); };
            reference = encode(gate, goodInput);
        } else {
            reference = good(c.inputNet[gate.first]);
        }
        int high = enc.conj(reference.one, value.zero);
        int low = enc.conj(reference.zero, value.one);
        int seen = enc.disj(high, low);
        sinkSeen[g] = seen;
        if (seen != -enc.top) differences.push_back(seen);
    }
    if (differences.empty()) return limited ? SatResult::Aborted : SatResult::Untestable;
    for (int literal : differences) enc.solver.add(literal);
    enc.solver.add(0);

    // difference chains: a net that differs must pass the difference to a reader, which prunes
    // the search much as path sensitization does
    std::unordered_map<int, int> differs;
    auto differenceOf = [&](int net) {
        auto it = differs.find(net);
        if (it != differs.end()) return it->second;
        L g = good(net), f = bad(net);
        int d = enc.fresh();
        enc.clause({-d, enc.disj(enc.conj(g.one, f.zero), enc.conj(g.zero, f.one))});
        differs.emplace(net, d);
        return d;
    };
    auto readerLiteral = [&](int g) -> int {
        const Gate &gate = c.gates[g];
        if (gate.out >= 0) return differenceOf(gate.out);
        auto it = sinkSeen.find(g);
        return it == sinkSeen.end() ? -enc.top : it->second;
    };
    std::vector<int> chainNets;
    if (stem >= 0) chainNets.push_back(stem);
    for (int g : fanout)
        if (c.gates[g].out >= 0) chainNets.push_back(c.gates[g].out);
    for (int net : chainNets) {
        std::vector<int> next{-differenceOf(net)};
        for (int f = c.fanoutStart[net]; f < c.fanoutStart[net + 1]; f++) {
            int reader = c.fanoutGate[f];
            if (!inFanout(reader)) continue;
            int literal = readerLiteral(reader);
            if (literal != -enc.top) next.push_back(literal);
        }
        for (int literal : next) enc.solver.add(literal);
        enc.solver.add(0);
    }
    if (stem >= 0) {
        enc.clause({differenceOf(stem)});
    } else {
        for (const auto &pin : pins)
            if (inFanout(pin.first)) {
                int literal = readerLiteral(pin.first);
                if (literal != -enc.top) enc.solver.add(literal);
            }
        enc.solver.add(0);
    }

    variables += enc.vars;
    if (conflicts_ > 0) enc.solver.limit("conflicts", conflicts_);
    int status = enc.solver.solve();
    if (verbose) {
        int observedSinks = 0;
        for (int g : fanout)
            if (observed(c.gates[g])) observedSinks++;
        fprintf(stderr, "fanout %zu gates (%d observed sinks%s), fanin %zu gates, %d variables, %zu differences, status %d\n",
                fanout.size(), observedSinks, limited ? ", limited" : "", fanin.size(), enc.vars, differences.size(), status);
        enc.solver.statistics();
    }
    if (status == 20) return limited ? SatResult::Aborted : SatResult::Untestable;
    if (status != 10) return SatResult::Aborted;
    if (cube) {
        cube->flops.clear();
        cube->pis.clear();
        cube->clock = 0;
        auto value = [&](L pair) -> int {
            if (pair.one == enc.top) return 1;
            if (pair.zero == enc.top) return 0;
            if (pair.one > 0 && enc.solver.val(pair.one) > 0) return 1;
            if (pair.zero > 0 && enc.solver.val(pair.zero) > 0) return 0;
            return -1;
        };
        for (const auto &entry : flopVars) {
            if (c.flops[entry.first].chain < 0) continue;
            int v = value(entry.second);
            if (v >= 0) cube->flops.push_back({entry.first, (uint8_t)v});
        }
        for (const auto &entry : portVars) {
            const PortInfo &info = c.portInfo[entry.first];
            int v = value(entry.second);
            if (info.role == PortInfo::Clock) {
                if (v == 1) cube->clock = info.clock;
            } else if (info.role == PortInfo::Data && v >= 0) {
                cube->pis.push_back({info.piIndex, (uint8_t)v});
            }
        }
        std::sort(cube->flops.begin(), cube->flops.end());
        std::sort(cube->pis.begin(), cube->pis.end());
    }
    return SatResult::Test;
}

}  // namespace atpg
