#include "patterns.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

bool flushBit(int t) { return ((t % 4) + 4) % 4 >= 2; }

V portValue(const Circuit &circuit, int port, Mode mode) {
    const PortInfo &info = circuit.portInfo[port];
    switch (info.role) {
        case PortInfo::ScanEnable: {
            int value = mode == Mode::Shift ? circuit.scanEnableShift : circuit.scanEnableCapture;
            return known(value ? ~0ull : 0);
        }
        case PortInfo::ScanMode:
        case PortInfo::BistMode:
        case PortInfo::Held: return known(info.held ? ~0ull : 0);
        default: return {0, 0};
    }
}

}  // namespace

ChainTest makeChainTest(const Circuit &circuit) {
    ChainTest test;
    test.stored.assign(circuit.flops.size(), 0);
    int length = circuit.shiftLength;
    for (const Chain &chain : circuit.chains) {
        int cells = (int)chain.cells.size();
        std::string load(length, '0');
        for (int j = length - cells; j < length; j++) load[j] = flushBit(j) ? '1' : '0';
        for (int c = 0; c < cells; c++)
            test.stored[chain.cells[c].flop] = (uint8_t)((load[length - 1 - c] == '1') ^ chain.cells[c].inInv);
        test.load.push_back(load);
    }
    return test;
}

Frame captureFrame(const Circuit &circuit, const std::vector<Pattern> &patterns, size_t first, size_t count,
                   bool holdFunctional) {
    Frame frame;
    frame.mode = Mode::Capture;
    frame.lanes = count >= 64 ? ~0ull : ((1ull << count) - 1);
    frame.observePOs = !holdFunctional;
    frame.port.assign(circuit.portInfo.size(), V{});
    for (size_t p = 0; p < circuit.portInfo.size(); p++) {
        const PortInfo &info = circuit.portInfo[p];
        if (circuit.flat.ports[p].dir != net::PortDecl::In) continue;
        if (info.role == PortInfo::Data) {
            uint64_t bits = 0;
            for (size_t i = 0; i < count; i++) {
                int value = holdFunctional ? info.heldFunctional : patterns[first + i].pi[info.piIndex];
                if (value) bits |= 1ull << i;
            }
            frame.port[p] = known(bits, frame.lanes);
        } else if (info.role == PortInfo::Clock) {
            uint64_t bits = 0;
            for (size_t i = 0; i < count; i++)
                if (patterns[first + i].clock == info.clock) bits |= 1ull << i;
            frame.port[p] = known(bits, frame.lanes);
        } else {
            V value = portValue(circuit, (int)p, Mode::Capture);
            frame.port[p] = {value.one & frame.lanes, value.zero & frame.lanes};
        }
    }
    frame.stored.assign(circuit.flops.size(), V{});
    for (size_t f = 0; f < circuit.flops.size(); f++) {
        if (circuit.flops[f].chain < 0) continue;
        uint64_t bits = 0;
        for (size_t i = 0; i < count; i++)
            if (patterns[first + i].stored[f]) bits |= 1ull << i;
        frame.stored[f] = known(bits, frame.lanes);
    }
    return frame;
}

Frame flushFrame(const Circuit &circuit) {
    Frame frame;
    frame.mode = Mode::Shift;
    frame.lanes = 0xF;
    frame.observePOs = false;
    frame.port.assign(circuit.portInfo.size(), V{});
    for (size_t p = 0; p < circuit.portInfo.size(); p++) {
        const PortInfo &info = circuit.portInfo[p];
        if (circuit.flat.ports[p].dir != net::PortDecl::In) continue;
        if (info.role == PortInfo::Data) {
            frame.port[p] = known(0, frame.lanes);
        } else if (info.role == PortInfo::Clock) {
            frame.port[p] = known(~0ull, frame.lanes);
        } else if (info.role == PortInfo::ScanIn) {
            uint64_t bits = 0;
            for (int phase = 0; phase < 4; phase++)
                if (flushBit(phase + 1)) bits |= 1ull << phase;
            frame.port[p] = known(bits, frame.lanes);
        } else {
            V value = portValue(circuit, (int)p, Mode::Shift);
            frame.port[p] = {value.one & frame.lanes, value.zero & frame.lanes};
        }
    }
    frame.stored.assign(circuit.flops.size(), V{});
    for (const Chain &chain : circuit.chains)
        for (size_t c = 0; c < chain.cells.size(); c++) {
            uint64_t bits = 0;
            for (int phase = 0; phase < 4; phase++)
                if (flushBit(phase - (int)c) ^ chain.cells[c].inInv) bits |= 1ull << phase;
            frame.stored[chain.cells[c].flop] = known(bits, frame.lanes);
        }
    return frame;
}

std::vector<Response> responses(const Circuit &circuit, const std::vector<Pattern> &patterns, bool holdFunctional) {
    std::vector<Response> out(patterns.size());
    GoodMachine good;
    for (size_t first = 0; first < patterns.size(); first += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - first);
        Frame frame = captureFrame(circuit, patterns, first, count, holdFunctional);
        simulateGood(circuit, frame, good);
        for (size_t i = 0; i < count; i++) {
            Response &response = out[first + i];
            response.next.assign(circuit.flops.size(), 2);
            for (size_t f = 0; f < circuit.flops.size(); f++) {
                V value = good.next[f];
                response.next[f] = (value.one >> i) & 1 ? 1 : (value.zero >> i) & 1 ? 0 : 2;
            }
            response.po.assign(circuit.pos.size(), 2);
            for (size_t o = 0; o < circuit.pos.size(); o++) {
                int net = circuit.flat.ports[circuit.pos[o]].net;
                V value = good.value[net];
                response.po[o] = (value.one >> i) & 1 ? 1 : (value.zero >> i) & 1 ? 0 : 2;
            }
        }
    }
    return out;
}

// STIL writing

namespace {

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

// a design without clocks captures nothing, so its capture only forces _pi and strobes _po
std::string captureProcedure(const Circuit &circuit, int clock) {
    if (circuit.clocks.empty()) return "capture";
    return circuit.clocks[clock].procedure;
}

std::string group(const Circuit &circuit, const std::vector<int> &ports) {
    std::string text = "'";
    for (size_t i = 0; i < ports.size(); i++) {
        if (i) text += " + ";
        text += quoted(circuit.flat.ports[ports[i]].name);
    }
    return text + "'";
}

std::string loadString(const Circuit &circuit, const Chain &chain, const std::vector<uint8_t> &stored) {
    int length = circuit.shiftLength;
    std::string text(length, '0');
    for (size_t c = 0; c < chain.cells.size(); c++)
        text[length - 1 - c] = (stored[chain.cells[c].flop] ^ chain.cells[c].inInv) ? '1' : '0';
    return text;
}

std::string unloadString(const Circuit &circuit, const Chain &chain, const std::vector<uint8_t> &state) {
    int length = circuit.shiftLength;
    int cells = (int)chain.cells.size();
    std::string text(length, 'X');
    for (int j = 0; j < cells; j++) {
        const ChainCell &cell = chain.cells[cells - 1 - j];
        uint8_t value = state[cell.flop];
        text[j] = value > 1 ? 'X' : (value ^ cell.outInv) ? 'H' : 'L';
    }
    return text;
}

}  // namespace

void writeStil(const std::string &path, const Circuit &circuit, const StilInfo &info, const ChainTest &chainTest,
               const std::vector<Pattern> &patterns, const std::vector<Response> &expected) {
    std::ofstream out(path, std::ios::binary);
    if (!out) throw std::runtime_error("cannot write " + path);
    const auto &ports = circuit.flat.ports;
    std::vector<int> dataInputs = circuit.pis, dataOutputs = circuit.pos;

    out << "STIL 1.0;\n\n";
    out << "Header {\n  Title \"qm_top stuck-at patterns\";\n  Source \"";
    for (size_t i = 0; i < info.sources.size(); i++) out << (i ? " " : "") << info.sources[i];
    out << "\";\n  Ann {* seed " << info.seed << ", threads " << info.threads << ", patterns " << patterns.size() + 1
        << " *}\n}\n\n";

    out << "Signals {\n";
    for (size_t p = 0; p < ports.size(); p++) {
        const PortInfo &role = circuit.portInfo[p];
        bool input = ports[p].dir == net::PortDecl::In;
        out << "  " << quoted(ports[p].name) << (input ? " In" : " Out");
        if (role.role == PortInfo::ScanIn) out << " { ScanIn; }\n";
        else if (role.role == PortInfo::ScanOut) out << " { ScanOut; }\n";
        else out << ";\n";
    }
    out << "}\n\n";

    out << "SignalGroups {\n";
    out << "  \"_pi\" = " << group(circuit, dataInputs) << ";\n";
    out << "  \"_po\" = " << group(circuit, dataOutputs) << ";\n";
    out << "  \"_si\" = " << group(circuit, circuit.scanIns) << ";\n";
    out << "  \"_so\" = " << group(circuit, circuit.scanOuts) << ";\n";
    out << "}\n\n";

    out << "ScanStructures {\n";
    for (const Chain &chain : circuit.chains) {
        out << "  ScanChain \"chain" << chain.index << "\" {\n";
        out << "    ScanLength " << chain.cells.size() << ";\n";
        out << "    ScanIn " << quoted(ports[chain.scanIn].name) << ";\n";
        out << "    ScanOut " << quoted(ports[chain.scanOut].name) << ";\n";
        out << "    ScanInversion " << (chain.inverted ? 1 : 0) << ";\n";
        out << "    ScanCells";
        bool previous = false;
        std::vector<std::string> domains;
        for (const ChainCell &cell : chain.cells) {
            bool invert = cell.inInv != previous;
            previous = cell.inInv;
            out << " " << (invert ? "!" : "") << quoted(circuit.flat.cells[circuit.flops[cell.flop].cell].path);
            const std::string &domain = circuit.flops[cell.flop].domain;
            if (std::find(domains.begin(), domains.end(), domain) == domains.end()) domains.push_back(domain);
        }
        out << ";\n    ScanMasterClock";
        for (const std::string &domain : domains) out << " " << quoted(domain);
        out << ";\n  }\n";
    }
    out << "}\n\n";

    std::vector<std::string> dataSignals{"\"_pi\"", "\"_si\""};
    for (size_t p = 0; p < ports.size(); p++) {
        auto role = circuit.portInfo[p].role;
        if (role == PortInfo::ScanEnable || role == PortInfo::ScanMode || role == PortInfo::BistMode ||
            role == PortInfo::Held)
            dataSignals.push_back(quoted(ports[p].name));
    }
    out << "Timing {\n  WaveformTable \"_wft_\" {\n    Period '" << 10 << "ns';\n    Waveforms {\n";
    for (const std::string &signal : dataSignals) out << "      " << signal << " { 01 { '0ns' D/U; } }\n";
    for (const ClockDef &clock : circuit.clocks) {
        out << "      " << quoted(clock.port) << " { 0 { '0ns' D; } }\n";
        out << "      " << quoted(clock.port) << " { P { '0ns' D; '5ns' U; '7.5ns' D; } }\n";
    }
    out << "      \"_po\" { LHX { '0ns' Z; '4ns' L/H/X; } }\n";
    out << "      \"_so\" { LHX { '0ns' Z; '4ns' L/H/X; } }\n";
    out << "    }\n  }\n}\n\n";

    out << "PatternBurst \"_burst_\" { PatList { \"_pattern_\"; } }\n";
    out << "PatternExec { PatternBurst \"_burst_\"; }\n\n";

    std::string heldText;
    for (size_t p = 0; p < ports.size(); p++) {
        auto role = circuit.portInfo[p].role;
        if (role == PortInfo::ScanMode || role == PortInfo::BistMode || role == PortInfo::Held)
            heldText += quoted(ports[p].name) + "=" + std::to_string(circuit.portInfo[p].held) + "; ";
    }
    std::string scanEnableShift, scanEnableCapture;
    for (size_t p = 0; p < ports.size(); p++)
        if (circuit.portInfo[p].role == PortInfo::ScanEnable) {
            scanEnableShift = quoted(ports[p].name) + "=" + std::to_string(circuit.scanEnableShift) + "; ";
            scanEnableCapture = quoted(ports[p].name) + "=" + std::to_string(circuit.scanEnableCapture) + "; ";
        }
    std::string clocksOff;
    for (const ClockDef &clock : circuit.clocks) clocksOff += quoted(clock.port) + "=0; ";

    out << "Procedures {\n";
    out << "  \"load_unload\" {\n    W \"_wft_\";\n    C { " << heldText << scanEnableShift << clocksOff << "\"_pi\"="
        << std::string(dataInputs.size(), '0')
        << "; }\n";
    out << "    Shift { V { \"_si\"=" << std::string(circuit.scanIns.size(), '#') << "; \"_so\"="
        << std::string(circuit.scanOuts.size(), '#') << ";";
    for (const ClockDef &clock : circuit.clocks) out << " " << quoted(clock.port) << "=P;";
    out << " } }\n  }\n";
    for (size_t k = 0; k < circuit.clocks.size(); k++) {
        out << "  " << quoted(captureProcedure(circuit, (int)k)) << " {\n    W \"_wft_\";\n    F { " << heldText
            << scanEnableCapture << "}\n";
        out << "    V { \"_pi\"=" << std::string(dataInputs.size(), '#') << "; \"_po\"="
            << std::string(dataOutputs.size(), '#') << "; " << clocksOff << "}\n";
        out << "    V {";
        for (size_t j = 0; j < circuit.clocks.size(); j++)
            out << " " << quoted(circuit.clocks[j].port) << "=" << (j == k ? "P" : "0") << ";";
        out << " }\n  }\n";
    }
    if (circuit.clocks.empty()) {
        out << "  " << quoted(captureProcedure(circuit, 0)) << " {\n    W \"_wft_\";\n    F { " << heldText
            << scanEnableCapture << "}\n";
        out << "    V { \"_pi\"=" << std::string(dataInputs.size(), '#') << "; \"_po\"="
            << std::string(dataOutputs.size(), '#') << "; }\n  }\n";
    }
    out << "}\n\n";

    std::string setup;
    for (int p : dataInputs) setup += circuit.portInfo[p].heldFunctional ? '1' : '0';
    out << "MacroDefs {\n  \"test_setup\" {\n    W \"_wft_\";\n    V { " << heldText << scanEnableCapture << clocksOff
        << "\"_pi\"=" << setup << "; }\n  }\n}\n\n";

    out << "Pattern \"_pattern_\" {\n  W \"_wft_\";\n  \"precondition\": Macro \"test_setup\";\n";
    out << "  \"pattern 0\": Call \"load_unload\" {\n";
    for (const Chain &chain : circuit.chains)
        out << "    " << quoted(ports[chain.scanIn].name) << "=" << chainTest.load[&chain - &circuit.chains[0]] << ";\n";
    out << "  }\n";
    const std::vector<uint8_t> *previous = &chainTest.stored;
    for (size_t n = 0; n < patterns.size(); n++) {
        const Pattern &pattern = patterns[n];
        out << "  \"pattern " << n + 1 << "\": Call \"load_unload\" {\n";
        for (const Chain &chain : circuit.chains)
            out << "    " << quoted(ports[chain.scanOut].name) << "=" << unloadString(circuit, chain, *previous) << ";\n";
        for (const Chain &chain : circuit.chains)
            out << "    " << quoted(ports[chain.scanIn].name) << "=" << loadString(circuit, chain, pattern.stored) << ";\n";
        out << "  }\n";
        std::string pi, po;
        for (uint8_t bit : pattern.pi) pi += bit ? '1' : '0';
        for (uint8_t bit : expected[n].po) po += bit > 1 ? 'X' : bit ? 'H' : 'L';
        out << "  Call " << quoted(captureProcedure(circuit, pattern.clock)) << " { \"_pi\"=" << pi << "; \"_po\"=" << po
            << "; }\n";
        previous = &expected[n].next;
    }
    out << "  \"end\": Call \"load_unload\" {\n";
    for (const Chain &chain : circuit.chains)
        out << "    " << quoted(ports[chain.scanOut].name) << "=" << unloadString(circuit, chain, *previous) << ";\n";
    out << "  }\n}\n";
    if (!out) throw std::runtime_error("write error on " + path);
}

// STIL reading, for the subset written above

namespace {

struct StilLexer {
    std::string text;
    size_t pos = 0;

    std::string next() {
        while (pos < text.size()) {
            if (isspace((unsigned char)text[pos])) {
                pos++;
            } else if (text.compare(pos, 2, "//") == 0) {
                while (pos < text.size() && text[pos] != '\n') pos++;
            } else if (text.compare(pos, 2, "{*") == 0) {
                size_t end = text.find("*}", pos + 2);
                pos = end == std::string::npos ? text.size() : end + 2;
            } else {
                break;
            }
        }
        if (pos >= text.size()) return "";
        char c = text[pos];
        if (c == '"') {
            size_t end = text.find('"', pos + 1);
            if (end == std::string::npos) throw std::runtime_error("STIL: unterminated string");
            std::string token = text.substr(pos, end - pos + 1);
            pos = end + 1;
            return token;
        }
        if (c == '\'') {
            size_t end = text.find('\'', pos + 1);
            if (end == std::string::npos) throw std::runtime_error("STIL: unterminated expression");
            std::string token = text.substr(pos, end - pos + 1);
            pos = end + 1;
            return token;
        }
        if (std::string("{}();:=").find(c) != std::string::npos) {
            pos++;
            return std::string(1, c);
        }
        size_t start = pos;
        while (pos < text.size() && !isspace((unsigned char)text[pos]) && std::string("{}();:=\"'").find(text[pos]) == std::string::npos)
            pos++;
        return text.substr(start, pos - start);
    }

    // value of an assignment up to ';', whitespace removed
    std::string value() {
        std::string out;
        while (pos < text.size() && text[pos] != ';') {
            if (!isspace((unsigned char)text[pos])) out += text[pos];
            pos++;
        }
        if (pos < text.size()) pos++;
        return out;
    }
};

std::string unquote(const std::string &token) {
    if (token.size() >= 2 && token.front() == '"') return token.substr(1, token.size() - 2);
    return token;
}

}  // namespace

StilPatterns readStil(const std::string &path, const Circuit &circuit) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    StilLexer lexer;
    lexer.text = buffer.str();

    std::map<std::string, int> portByName;
    for (size_t p = 0; p < circuit.flat.ports.size(); p++) portByName[circuit.flat.ports[p].name] = (int)p;
    std::map<std::string, int> procedureClock;
    for (size_t k = 0; k < circuit.clocks.size(); k++) procedureClock[circuit.clocks[k].procedure] = (int)k;
    if (circuit.clocks.empty()) procedureClock[captureProcedure(circuit, 0)] = 0;

    // skip to the pattern block
    std::string token;
    while (true) {
        token = lexer.next();
        if (token.empty()) throw std::runtime_error("STIL: no Pattern block in " + path);
        if (token == "Pattern") break;
        if (token == "PatternBurst" || token == "PatternExec") continue;
    }
    lexer.next();  // name
    if (lexer.next() != "{") throw std::runtime_error("STIL: expected '{' after Pattern");

    struct Event {
        bool load = false;
        std::vector<std::string> loads;  // per chain, empty if absent
        int clock = -1;
        std::string pi;
    };
    std::vector<Event> events;
    int depth = 1;
    while (depth > 0) {
        token = lexer.next();
        if (token.empty()) throw std::runtime_error("STIL: unterminated Pattern block");
        if (token == "}") {
            depth--;
            continue;
        }
        if (token != "Call") continue;
        std::string name = unquote(lexer.next());
        if (lexer.next() != "{") throw std::runtime_error("STIL: expected '{' after Call " + name);
        Event event;
        if (name == "load_unload") {
            event.load = true;
            event.loads.assign(circuit.chains.size(), "");
        } else {
            auto clock = procedureClock.find(name);
            if (clock == procedureClock.end()) throw std::runtime_error("STIL: unknown procedure " + name);
            event.clock = clock->second;
        }
        while (true) {
            std::string signal = lexer.next();
            if (signal == "}") break;
            if (lexer.next() != "=") throw std::runtime_error("STIL: expected '=' after " + signal);
            std::string value = lexer.value();
            std::string bare = unquote(signal);
            if (event.load) {
                auto port = portByName.find(bare);
                if (port == portByName.end()) throw std::runtime_error("STIL: unknown signal " + bare);
                const PortInfo &info = circuit.portInfo[port->second];
                if (info.role == PortInfo::ScanIn) {
                    for (size_t k = 0; k < circuit.chains.size(); k++)
                        if (circuit.chains[k].scanIn == port->second) event.loads[k] = value;
                }
            } else if (bare == "_pi") {
                event.pi = value;
            }
        }
        events.push_back(event);
    }

    StilPatterns result;
    auto storedOf = [&](const Event &event) {
        std::vector<uint8_t> stored(circuit.flops.size(), 0);
        for (size_t k = 0; k < circuit.chains.size(); k++) {
            const Chain &chain = circuit.chains[k];
            const std::string &load = event.loads[k];
            if ((int)load.size() != circuit.shiftLength)
                throw std::runtime_error("STIL: load of chain " + std::to_string(chain.index) + " has " +
                                         std::to_string(load.size()) + " characters");
            for (size_t c = 0; c < chain.cells.size(); c++) {
                char bit = load[circuit.shiftLength - 1 - c];
                if (bit != '0' && bit != '1') throw std::runtime_error("STIL: bad load character");
                stored[chain.cells[c].flop] = (uint8_t)((bit == '1') ^ chain.cells[c].inInv);
            }
        }
        return stored;
    };
    for (size_t i = 0; i < events.size(); i++) {
        if (!events[i].load) continue;
        bool hasLoad = false;
        for (const std::string &load : events[i].loads)
            if (!load.empty()) hasLoad = true;
        if (!hasLoad) continue;
        bool captured = i + 1 < events.size() && !events[i + 1].load;
        if (!captured) {
            if (result.patterns.empty()) result.hasChainTest = true;
            continue;
        }
        Pattern pattern;
        pattern.stored = storedOf(events[i]);
        pattern.clock = events[i + 1].clock;
        if (events[i + 1].pi.size() != circuit.pis.size())
            throw std::runtime_error("STIL: _pi value has " + std::to_string(events[i + 1].pi.size()) + " bits");
        for (char bit : events[i + 1].pi) pattern.pi.push_back(bit == '1');
        result.patterns.push_back(pattern);
    }
    return result;
}

}  // namespace atpg
