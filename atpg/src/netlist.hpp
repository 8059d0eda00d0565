// Structural Verilog reader and flattening
#pragma once

#include <map>
#include <string>
#include <unordered_map>
#include <vector>

#include "liberty.hpp"

namespace net {

struct BitRef {
    enum Kind { Net, Zero, One, Open } kind = Open;
    std::string name;
    int bit = -1;  // -1 for a scalar
};

struct Connection {
    std::string pin;
    std::vector<BitRef> bits;  // as written, MSB first
};

struct Instance {
    std::string type;
    std::string name;
    std::vector<Connection> connections;
    int line = 0;
};

struct PortDecl {
    std::string name;
    enum Dir { In, Out, InOut } dir = In;
    bool bus = false;
    int msb = 0, lsb = 0;
};

struct Module {
    std::string name;
    std::string file;
    std::vector<std::string> header;
    std::map<std::string, PortDecl> ports;
    std::map<std::string, std::pair<int, int>> ranges;  // every declared bus: msb, lsb
    std::vector<Instance> instances;
    std::vector<std::pair<BitRef, BitRef>> assigns;
};

struct Netlist {
    std::map<std::string, Module> modules;
    std::vector<std::string> files;
    void read(const std::string &path);
};

// Flattened design

struct TopPort {
    std::string name;  // port bit as written in Verilog (bus[3] or scalar)
    std::string base;
    int bit = -1;
    PortDecl::Dir dir = PortDecl::In;
    int net = -1;
};

struct FlatCell {
    std::string path;   // hierarchy joined with '/'
    std::string leaf;   // own instance name within its module
    int level = -1;     // index of the top-level submodule instance, -1 for top cells
    const lib::Cell *model = nullptr;
    std::vector<int> pinNet;  // per model pin, -1 when open
};

struct Flat {
    std::vector<FlatCell> cells;
    std::vector<TopPort> ports;
    std::vector<std::string> levelNames;  // submodule instances of the top
    std::vector<std::string> netNames;
    int netCount = 0;
    int zero = 0, one = 1;  // constant nets
};

// Throws with the names of cell types that have no model
Flat flatten(const Netlist &netlist, const lib::Library &library, const std::string &top);

}  // namespace net
