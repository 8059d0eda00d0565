// Gate-level model of the flattened design under the scan procedure
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

#include "json.hpp"
#include "liberty.hpp"
#include "netlist.hpp"

namespace atpg {

enum class GateKind : uint8_t {
    Comb,      // Liberty function
    ClockBuf,  // buffer or inverter on a clock net, passes the pulse
    Icg,       // inputs CLK, ENA, SE
    FlopOut,   // flop output as a function of the stored bit
    Capture,   // flop next state, inputs CLK then the next_state pins
    Latch,     // inputs enable pin then data pins
    MemOut,    // memory read data
    PortIn,
    PortOut,
    MemIn,     // memory input pin, observable only in the relaxed model
    EnableObs, // ICG enable or test pin, observable only in the relaxed model
    Const0,
    Const1,
    Float,
};

struct Gate {
    GateKind kind = GateKind::Comb;
    int cell = -1;   // flat cell, -1 for ports and constants
    int out = -1;    // output net, -1 for sinks
    int expr = -1;   // Comb: output function; Capture: next state; Latch: data_in; FlopOut: output function
    int first = 0;   // inputs in Circuit::inputNet / inputPin
    int count = 0;
    int level = 0;
    int index = -1;  // flop for FlopOut and Capture, port for PortIn and PortOut
    int pin = -1;    // output pin of the cell (or port)
};

struct ChainCell {
    int flop = -1;
    bool inInv = false;
    bool outInv = false;
};

struct Chain {
    int index = 0;
    int scanIn = -1;   // port
    int scanOut = -1;  // port
    bool inverted = false;
    std::vector<ChainCell> cells;  // from the scan-in side, latches left out
    std::vector<int> latches;      // flat cells
};

struct Flop {
    int cell = -1;
    int capture = -1;  // gate
    int chain = -1;
    int position = -1;
    bool polarity = false;  // state variable = stored bit xor polarity
    int clockPort = -1;     // port the clock traces back to, -1 if none
    uint32_t functionalInputs = 0;  // capture gate inputs other than the clock, SE and SI
    std::string domain;
};

struct PortInfo {
    enum Role { Data, Clock, ScanEnable, ScanMode, BistMode, ScanIn, ScanOut, Held };
    Role role = Data;
    int clock = -1;       // index into Circuit::clocks
    int held = -1;        // held value for Held
    int heldFunctional = 0;
    int chain = -1;       // scan_in / scan_out chain
    int piIndex = -1;     // position in _pi
    int poIndex = -1;     // position in _po
    int gate = -1;
};

struct ClockDef {
    std::string port;
    std::string procedure;
    int portIndex = -1;
};

struct Circuit {
    net::Flat flat;
    std::vector<lib::Expr> exprs;
    std::vector<Gate> gates;
    std::vector<int> inputNet;
    std::vector<int> inputPin;  // cell pin of each gate input (or -1)
    std::vector<int> order;     // gates by level
    int levels = 0;

    std::vector<int> netDriver;  // gate
    std::vector<int> fanoutStart, fanoutGate, fanoutPos;
    std::vector<uint8_t> clockNet;

    std::vector<Flop> flops;
    std::vector<int> cellFlop;  // flat cell -> flop or -1
    std::vector<Chain> chains;
    std::vector<PortInfo> portInfo;
    std::vector<int> pis, pos, scanIns, scanOuts;
    std::vector<ClockDef> clocks;
    int floatNet = -1;
    int shiftLength = 0;
    int scanEnableShift = 1, scanEnableCapture = 0;

    // per cell pin: gates that read it (gate, input position) and the gate that drives it
    std::vector<int> cellPinStart;  // index of pin 0 of each cell in the per-pin tables
    std::vector<std::vector<std::pair<int, int>>> pinReaders;
    std::vector<int> pinDriver;     // gate for output pins, -1 otherwise
    std::vector<int> portGate;

    std::vector<std::string> modelReport;
    std::map<std::string, int> xSources;
    std::vector<std::string> warnings;

    int pinCount(int cell) const { return (int)flat.cells[cell].model->pins.size(); }
    int pinId(int cell, int pin) const { return cellPinStart[cell] + pin; }
};

struct Procedure {
    std::string top;
    std::map<std::string, int> held;
    std::map<std::string, int> shift, capture;
    std::vector<ClockDef> clocks;
    std::string scanIn, scanOut;
    std::vector<std::string> memories;
    std::map<std::string, int> functionalHold;
    int functionalDefault = 0;
    double period = 10.0;
};

Procedure readProcedure(const std::string &path);

// Builds gates, levels, clock tracing and the chain binding; throws on model errors
void buildCircuit(Circuit &circuit, const Procedure &procedure, const json::Value *chains);

}  // namespace atpg
