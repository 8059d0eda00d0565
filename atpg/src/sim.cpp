#include "sim.hpp"

#include <algorithm>
#include <atomic>
#include <memory>
#include <mutex>
#include <thread>

namespace atpg {

namespace {

inline bool same(V a, V b) { return a.one == b.one && a.zero == b.zero; }

template <class Input>
inline V runProgram(const lib::Expr &expr, const Input &input) {
    V stack[32];
    int top = 0;
    for (const auto &step : expr.steps) {
        switch (step.op) {
            case lib::Expr::Input: stack[top++] = input(step.arg); break;
            case lib::Expr::Const0: stack[top++] = {0, ~0ull}; break;
            case lib::Expr::Const1: stack[top++] = {~0ull, 0}; break;
            case lib::Expr::Not: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
            case lib::Expr::And: {
                V b = stack[--top];
                V &a = stack[top - 1];
                a = {a.one & b.one, a.zero | b.zero};
                break;
            }
            case lib::Expr::Or: {
                V b = stack[--top];
                V &a = stack[top - 1];
                a = {a.one | b.one, a.zero & b.zero};
                break;
            }
            case lib::Expr::Xor: {
                V b = stack[--top];
                V &a = stack[top - 1];
                a = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
                break;
            }
        }
    }
    return stack[0];
}

template <class Input>
inline V evaluate(const Circuit &circuit, const Gate &gate, const Frame &frame, const Input &input) {
    switch (gate.kind) {
        case GateKind::Comb: return runProgram(circuit.exprs[gate.expr], input);
        case GateKind::ClockBuf: return input(0);
        case GateKind::Icg: {
            V clock = input(0), enable = input(1), test = input(2);
            return {clock.one & (enable.one | test.one), clock.zero | (enable.zero & test.zero)};
        }
        case GateKind::FlopOut: {
            const Flop &flop = circuit.flops[gate.index];
            V state = frame.stored[gate.index];
            if (flop.polarity) std::swap(state.one, state.zero);
            V inverse{state.zero, state.one};
            return runProgram(circuit.exprs[gate.expr], [&](int k) { return k == 0 ? state : inverse; });
        }
        case GateKind::Capture: {
            const Flop &flop = circuit.flops[gate.index];
            V clock = input(0);
            bool shift = frame.mode == Mode::Shift;
            // In shift the functional inputs read X, so a flop that takes D instead of SI loads X
            auto pins = [&](int k) { return shift && (flop.functionalInputs >> k & 1) ? V{} : input(k); };
            V next = runProgram(circuit.exprs[gate.expr], pins);
            if (flop.polarity) std::swap(next.one, next.zero);
            // A flop that misses its shift pulse holds an unknown bit, since it never loaded. A
            // pulsed flop whose next bit is unknown takes its functional input, whose value in a
            // four-state shift from power-up we cannot name: it is marked as both values, for no credit.
            if (shift) {
                uint64_t unknown = clock.one & ~(next.one | next.zero);
                return {(clock.one & next.one) | unknown, (clock.one & next.zero) | unknown};
            }
            // An unknown clock comes only from a clock fault, whose flop never loaded in shift
            // either, so it captures an unknown bit even where D equals the loaded one.
            V hold = frame.stored[gate.index];
            return {(clock.one & next.one) | (clock.zero & hold.one),
                    (clock.one & next.zero) | (clock.zero & hold.zero)};
        }
        case GateKind::Latch: {
            if (frame.mode == Mode::Capture) return {0, 0};
            V enable = input(0);
            V data = runProgram(circuit.exprs[gate.expr], input);
            return {enable.one & data.one, enable.one & data.zero};
        }
        case GateKind::MemOut:
        case GateKind::Float: return {0, 0};
        case GateKind::Const0: return {0, ~0ull};
        case GateKind::Const1: return {~0ull, 0};
        case GateKind::PortIn: return frame.port[gate.index];
        case GateKind::PortOut:
        case GateKind::MemIn:
        case GateKind::EnableObs: return input(0);
    }
    return {0, 0};
}

}  // namespace

void simulateGood(const Circuit &circuit, const Frame &frame, GoodMachine &good) {
    good.value.assign(circuit.netDriver.size(), V{});
    good.next.assign(circuit.flops.size(), V{});
    const int *inputs = circuit.inputNet.data();
    for (int g : circuit.order) {
        const Gate &gate = circuit.gates[g];
        auto input = [&](int k) { return good.value[inputs[gate.first + k]]; };
        V value = evaluate(circuit, gate, frame, input);
        value.one &= frame.lanes;
        value.zero &= frame.lanes;
        if (gate.out >= 0) good.value[gate.out] = value;
        else if (gate.kind == GateKind::Capture) good.next[gate.index] = value;
    }
}

FaultSimulator::FaultSimulator(const Circuit &circuit) : circuit_(circuit) {
    faulty_.resize(circuit.netDriver.size());
    netStamp_.assign(circuit.netDriver.size(), 0);
    gateStamp_.assign(circuit.gates.size(), 0);
    buckets_.resize(circuit.levels + 1);
    scanOutChain_.assign(circuit.portInfo.size(), -1);
    for (size_t k = 0; k < circuit.chains.size(); k++) scanOutChain_[circuit.chains[k].scanOut] = (int)k;
}

void FaultSimulator::schedule(int gate) {
    if (gateStamp_[gate] == token_) return;
    gateStamp_[gate] = token_;
    int level = circuit_.gates[gate].level;
    buckets_[level].push_back(gate);
    if (level < lowest_) lowest_ = level;
    if (level > highest_) highest_ = level;
}

void FaultSimulator::setNet(int net, V value, const GoodMachine &good) {
    if (same(value, good.value[net])) return;
    faulty_[net] = value;
    netStamp_[net] = token_;
    for (int f = circuit_.fanoutStart[net]; f < circuit_.fanoutStart[net + 1]; f++) schedule(circuit_.fanoutGate[f]);
}

void FaultSimulator::observe(int gate, V value, const Frame &frame, const GoodMachine &good, Detection &result) {
    const Gate &g = circuit_.gates[gate];
    V reference;
    int obs;
    if (g.kind == GateKind::Capture) {
        if (circuit_.flops[g.index].chain < 0) return;
        reference = good.next[g.index];
        obs = g.index;
    } else if (g.kind == GateKind::PortOut) {
        const PortInfo &info = circuit_.portInfo[g.index];
        bool observed = frame.mode == Mode::Capture ? (info.role == PortInfo::Data && frame.observePOs)
                                                    : info.role == PortInfo::ScanOut;
        if (!observed) return;
        reference = good.value[circuit_.inputNet[g.first]];
        obs = (int)circuit_.flops.size() + g.index;
    } else {
        return;
    }
    if (frame.mode == Mode::Shift) {
        if (same(value, reference)) return;
        if (g.kind == GateKind::Capture) {
            const Flop &flop = circuit_.flops[g.index];
            marks_.push_back({flop.chain, flop.position, value});
        } else if (scanOutChain_[g.index] >= 0) {
            int chain = scanOutChain_[g.index];
            marks_.push_back({chain, (int)circuit_.chains[chain].cells.size(), value});
        }
        return;
    }
    uint64_t detected = ((reference.one & value.zero) | (reference.zero & value.one)) & frame.lanes;
    uint64_t possible = (reference.one | reference.zero) & ~(value.one | value.zero) & frame.lanes;
    if (possible) {
        result.possible = true;
        int lane = __builtin_ctzll(possible);
        if (result.possibleLane < 0 || lane < result.possibleLane ||
            (lane == result.possibleLane && obs < result.possibleObs)) {
            result.possibleLane = lane;
            result.possibleObs = obs;
        }
    }
    if (!detected) return;
    int lane = __builtin_ctzll(detected);
    if (result.lane < 0 || lane < result.lane || (lane == result.lane && obs < result.obs)) {
        result.lane = lane;
        result.obs = obs;
    }
}

// Pattern 0 unloads every bit of a chain through the disturbed point nearest scan_out. A constant there
// shows at every strobe, so it is named at the first strobe that expects the other value. An X there makes
// the unload X, which counts as a possible detection at the first strobe. Any other difference is left alone.
void FaultSimulator::resolveShift(const Frame &frame, Detection &result) {
    if (marks_.empty() || !frame.unload) return;
    std::sort(marks_.begin(), marks_.end(), [](const ShiftMark &a, const ShiftMark &b) {
        return a.chain != b.chain ? a.chain < b.chain : a.position > b.position;
    });
    uint64_t lanes = frame.lanes;
    for (size_t i = 0; i < marks_.size(); i++) {
        if (i && marks_[i].chain == marks_[i - 1].chain) continue;
        const ShiftMark &mark = marks_[i];
        const Chain &chain = circuit_.chains[mark.chain];
        int cells = (int)chain.cells.size();
        if (!cells) continue;
        const std::vector<uint8_t> &expected = (*frame.unload)[mark.chain];
        if (mark.value.one & mark.value.zero & lanes) continue;
        if (mark.value.one == lanes || mark.value.zero == lanes) {
            int bit = mark.value.one == lanes ? 1 : 0;
            if (mark.position < cells) bit ^= chain.cells[mark.position].outInv;
            for (int j = 0; j < cells; j++) {
                if (expected[j] == bit) continue;
                if (result.lane < 0) {
                    result.lane = 0;
                    result.obs = chain.cells[cells - 1 - j].flop;
                }
                break;
            }
        } else if (~(mark.value.one | mark.value.zero) & lanes) {
            if (!result.possible) {
                result.possible = true;
                result.possibleLane = 0;
                result.possibleObs = chain.cells[cells - 1].flop;
            }
        }
    }
}

Detection FaultSimulator::run(const Fault &fault, const Frame &frame, const GoodMachine &good) {
    if (++token_ == 0) {
        std::fill(netStamp_.begin(), netStamp_.end(), 0);
        std::fill(gateStamp_.begin(), gateStamp_.end(), 0);
        token_ = 1;
    }
    lowest_ = (int)buckets_.size();
    highest_ = -1;
    marks_.clear();
    Detection result;
    uint64_t lanes = frame.lanes;
    V stuck = fault.stuck ? V{lanes, 0} : V{0, lanes};
    // a stuck clock line gives no edge, and the flops below it hold unknown bits
    V noPulse{0, 0};
    const Circuit &c = circuit_;
    auto faultyInput = [&](const Gate &gate) {
        return [&, first = gate.first](int k) {
            int n = c.inputNet[first + k];
            return netStamp_[n] == token_ ? faulty_[n] : good.value[n];
        };
    };
    auto forceStem = [&](int net) { setNet(net, c.clockNet[net] ? noPulse : stuck, good); };
    auto forcePin = [&](int gateIndex, int position) {
        const Gate &gate = c.gates[gateIndex];
        int n = c.inputNet[gate.first + position];
        V forced = c.clockNet[n] ? noPulse : stuck;
        auto base = faultyInput(gate);
        auto input = [&](int k) { return k == position ? forced : base(k); };
        V value = evaluate(c, gate, frame, input);
        value.one &= lanes;
        value.zero &= lanes;
        if (gate.out >= 0) setNet(gate.out, value, good);
        else observe(gateIndex, value, frame, good, result);
    };
    if (fault.cell < 0) {
        int gate = c.portGate[fault.pin];
        if (c.gates[gate].kind == GateKind::PortIn) forceStem(c.gates[gate].out);
        else forcePin(gate, 0);
    } else {
        int id = c.pinId(fault.cell, fault.pin);
        int driver = c.pinDriver[id];
        if (driver >= 0) {
            forceStem(c.gates[driver].out);
        } else {
            for (const auto &reader : c.pinReaders[id]) forcePin(reader.first, reader.second);
        }
    }
    for (int level = lowest_; level <= highest_; level++) {
        auto &bucket = buckets_[level];
        for (size_t i = 0; i < bucket.size(); i++) {
            int g = bucket[i];
            const Gate &gate = c.gates[g];
            V value = evaluate(c, gate, frame, faultyInput(gate));
            value.one &= lanes;
            value.zero &= lanes;
            if (gate.out >= 0) setNet(gate.out, value, good);
            else observe(g, value, frame, good, result);
        }
        bucket.clear();
    }
    if (frame.mode == Mode::Shift) resolveShift(frame, result);
    return result;
}

void simulateFaults(const Circuit &circuit, const std::vector<Fault> &faults, const std::vector<int> &list,
                    const Frame &frame, const GoodMachine &good, int threads, std::vector<Detection> &out) {
    static std::mutex poolMutex;
    static std::vector<std::unique_ptr<FaultSimulator>> pool;
    static const Circuit *poolCircuit = nullptr;
    {
        std::lock_guard<std::mutex> lock(poolMutex);
        if (poolCircuit != &circuit) {
            pool.clear();
            poolCircuit = &circuit;
        }
        while ((int)pool.size() < threads) pool.push_back(std::make_unique<FaultSimulator>(circuit));
    }
    out.assign(list.size(), Detection());
    std::atomic<size_t> cursor{0};
    const size_t chunk = 32;
    auto work = [&](int worker) {
        FaultSimulator &simulator = *pool[worker];
        while (true) {
            size_t start = cursor.fetch_add(chunk);
            if (start >= list.size()) break;
            size_t end = std::min(list.size(), start + chunk);
            for (size_t i = start; i < end; i++) out[i] = simulator.run(faults[list[i]], frame, good);
        }
    };
    if (threads <= 1 || list.size() < 256) {
        work(0);
        return;
    }
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; t++) workers.emplace_back(work, t);
    for (auto &worker : workers) worker.join();
}

}  // namespace atpg
