// Three-valued, 64-pattern parallel good and faulty machine simulation
#pragma once

#include <cstdint>
#include <vector>

#include "circuit.hpp"

namespace atpg {

// one = lanes at 1, zero = lanes at 0, neither = X
struct V {
    uint64_t one = 0, zero = 0;
};

inline V known(uint64_t bits, uint64_t lanes = ~0ull) { return {bits & lanes, ~bits & lanes}; }

enum class Mode { Capture, Shift };

struct Fault {
    int cell = -1;  // -1: port fault, pin is the port
    int pin = 0;
    uint8_t stuck = 0;
};

struct Frame {
    Mode mode = Mode::Capture;
    std::vector<V> port;    // per port, inputs only
    std::vector<V> stored;  // per flop
    uint64_t lanes = 0;
    bool observePOs = true;
    // Shift: expected scan_out bit of each unload strobe, per chain
    const std::vector<std::vector<uint8_t>> *unload = nullptr;
};

struct GoodMachine {
    std::vector<V> value;  // per net
    std::vector<V> next;   // per flop, state after the frame
};

void simulateGood(const Circuit &circuit, const Frame &frame, GoodMachine &good);

struct Detection {
    int lane = -1;     // first detecting lane
    int obs = -1;      // flop, or flops + port
    bool possible = false;
    int possibleLane = -1;  // first lane and point where good is known and faulty is X
    int possibleObs = -1;
};

class FaultSimulator {
public:
    explicit FaultSimulator(const Circuit &circuit);
    Detection run(const Fault &fault, const Frame &frame, const GoodMachine &good);

private:
    const Circuit &circuit_;
    std::vector<V> faulty_;
    std::vector<uint32_t> netStamp_, gateStamp_;
    std::vector<std::vector<int>> buckets_;
    uint32_t token_ = 0;
    int lowest_ = 0, highest_ = 0;
    std::vector<int> scanOutChain_;  // per port

    struct ShiftMark {
        int chain, position;
        V value;
    };
    std::vector<ShiftMark> marks_;

    void schedule(int gate);
    void setNet(int net, V value, const GoodMachine &good);
    void observe(int gate, V value, const Frame &frame, const GoodMachine &good, Detection &result);
    void resolveShift(const Frame &frame, Detection &result);
};

// Deterministic parallel fault simulation of one frame: fills detections for the listed faults
void simulateFaults(const Circuit &circuit, const std::vector<Fault> &faults, const std::vector<int> &list,
                    const Frame &frame, const GoodMachine &good, int threads, std::vector<Detection> &out);

}  // namespace atpg
