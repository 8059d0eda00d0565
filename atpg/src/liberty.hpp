// Liberty cell models for logic simulation
#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace lib {

// Postfix program of a boolean function
struct Expr {
    enum Op : uint8_t { Input, Const0, Const1, Not, And, Or, Xor };
    struct Step {
        Op op;
        int arg;
    };
    std::vector<Step> steps;
    bool empty() const { return steps.empty(); }
    bool eval(const std::vector<bool> &inputs) const;
    int depth() const;
};

// Parses a Liberty function string; lookup returns the input index of a name or -1
Expr compile(const std::string &text, const std::function<int(const std::string &)> &lookup);

struct Pin {
    enum Dir { In, Out, InOut, Internal };
    std::string name;
    Dir dir = In;
    std::string function;
    std::string stateFunction;
    bool clock = false;
    bool gateEnable = false;
    bool gateTest = false;
    bool gateClock = false;
    bool gateOut = false;
};

struct Cell {
    std::string name;
    std::string source;
    std::vector<Pin> pins;  // bus pins expanded, LSB first per bus
    std::map<std::string, std::pair<int, int>> buses;  // from, to

    bool hasFF = false;
    bool hasLatch = false;
    bool hasStatetable = false;
    bool hasMemory = false;
    std::string gatingKind;
    std::string state, stateNeg;
    std::string nextState, clockedOn, clear, preset;
    std::string dataIn, enable;

    int pinIndex(const std::string &pin) const;
};

struct Library {
    std::map<std::string, Cell> cells;
    std::vector<std::string> files;
    void read(const std::string &path);
};

}  // namespace lib
