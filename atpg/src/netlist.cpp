#include "netlist.hpp"

#include <algorithm>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>
#include <stdexcept>

namespace net {

namespace {

struct Token {
    enum Kind { End, Name, Number, Punct } kind = End;
    std::string text;
    int line = 0;
};

struct Lexer {
    std::string text;
    std::string path;
    size_t pos = 0;
    int line = 1;
    std::vector<Token> ahead;

    [[noreturn]] void fail(int where, const std::string &what) {
        throw std::runtime_error(path + ":" + std::to_string(where) + ": " + what);
    }

    Token scan() {
        while (pos < text.size()) {
            char c = text[pos];
            if (c == '\n') {
                line++;
                pos++;
            } else if (isspace((unsigned char)c)) {
                pos++;
            } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '/') {
                while (pos < text.size() && text[pos] != '\n') pos++;
            } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '*') {
                size_t end = text.find("*/", pos + 2);
                if (end == std::string::npos) fail(line, "unterminated comment");
                line += (int)std::count(text.begin() + pos, text.begin() + end, '\n');
                pos = end + 2;
            } else if (c == '(' && pos + 1 < text.size() && text[pos + 1] == '*') {
                size_t end = text.find("*)", pos + 2);
                if (end == std::string::npos) fail(line, "unterminated attribute");
                line += (int)std::count(text.begin() + pos, text.begin() + end, '\n');
                pos = end + 2;
            } else {
                break;
            }
        }
        Token token;
        token.line = line;
        if (pos >= text.size()) return token;
        char c = text[pos];
        if (c == '\\') {
            size_t start = ++pos;
            while (pos < text.size() && !isspace((unsigned char)text[pos])) pos++;
            token.kind = Token::Name;
            token.text = text.substr(start, pos - start);
            return token;
        }
        if (isalpha((unsigned char)c) || c == '_') {
            size_t start = pos;
            while (pos < text.size() && (isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '$')) pos++;
            token.kind = Token::Name;
            token.text = text.substr(start, pos - start);
            return token;
        }
        if (isdigit((unsigned char)c) || c == '\'') {
            size_t start = pos;
            while (pos < text.size() && isdigit((unsigned char)text[pos])) pos++;
            if (pos < text.size() && text[pos] == '\'') {
                pos++;
                if (pos < text.size() && (text[pos] == 's' || text[pos] == 'S')) pos++;
                while (pos < text.size() && (isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '?'))
                    pos++;
            }
            token.kind = Token::Number;
            token.text = text.substr(start, pos - start);
            return token;
        }
        if (std::string("()[]{},;.:=#").find(c) != std::string::npos) {
            token.kind = Token::Punct;
            token.text = std::string(1, c);
            pos++;
            return token;
        }
        fail(line, std::string("unexpected character '") + c + "'");
    }

    Token next() {
        if (!ahead.empty()) {
            Token token = ahead.front();
            ahead.erase(ahead.begin());
            return token;
        }
        return scan();
    }

    const Token &peek() {
        if (ahead.empty()) ahead.push_back(scan());
        return ahead.front();
    }

    bool punct(const Token &token, char c) { return token.kind == Token::Punct && token.text[0] == c; }

    void expect(char c) {
        Token token = next();
        if (!punct(token, c)) fail(token.line, std::string("expected '") + c + "', got '" + token.text + "'");
    }

    std::string name() {
        Token token = next();
        if (token.kind != Token::Name) fail(token.line, "expected a name, got '" + token.text + "'");
        return token.text;
    }

    int number() {
        Token token = next();
        if (token.kind != Token::Number) fail(token.line, "expected a number, got '" + token.text + "'");
        return std::stoi(token.text);
    }
};

// Sized constants as bits, MSB first
std::vector<BitRef> constantBits(Lexer &lexer, const Token &token) {
    const std::string &text = token.text;
    size_t tick = text.find('\'');
    std::vector<BitRef> bits;
    if (tick == std::string::npos) {
        long value = std::stol(text);
        for (int bit = 31; bit >= 0; bit--) {
            BitRef ref;
            ref.kind = (value >> bit) & 1 ? BitRef::One : BitRef::Zero;
            bits.push_back(ref);
        }
        return bits;
    }
    int width = tick == 0 ? 32 : std::stoi(text.substr(0, tick));
    size_t at = tick + 1;
    if (at < text.size() && (text[at] == 's' || text[at] == 'S')) at++;
    if (at >= text.size()) lexer.fail(token.line, "bad constant " + text);
    char base = (char)tolower(text[at]);
    std::string digits;
    for (char c : text.substr(at + 1))
        if (c != '_') digits += c;
    std::vector<int> value;  // LSB first, 0/1, 2 for x or z
    int perDigit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
    if (perDigit) {
        for (auto it = digits.rbegin(); it != digits.rend(); ++it) {
            char c = (char)tolower(*it);
            if (c == 'x' || c == 'z' || c == '?') {
                for (int i = 0; i < perDigit; i++) value.push_back(2);
                continue;
            }
            int v = isdigit((unsigned char)c) ? c - '0' : c - 'a' + 10;
            for (int i = 0; i < perDigit; i++) value.push_back((v >> i) & 1);
        }
    } else if (base == 'd') {
        unsigned long long v = std::stoull(digits);
        for (int i = 0; i < 64; i++) value.push_back((int)((v >> i) & 1));
    } else {
        lexer.fail(token.line, "bad constant " + text);
    }
    for (int bit = width - 1; bit >= 0; bit--) {
        int v = bit < (int)value.size() ? value[bit] : 0;
        if (v == 2) lexer.fail(token.line, "x or z constant " + text + " is not supported");
        BitRef ref;
        ref.kind = v ? BitRef::One : BitRef::Zero;
        bits.push_back(ref);
    }
    return bits;
}

struct ModuleParser {
    Lexer &lexer;
    Module &module;

    std::vector<BitRef> expression() {
        Token token = lexer.next();
        std::vector<BitRef> bits;
        if (lexer.punct(token, '{')) {
            while (true) {
                if (lexer.punct(lexer.peek(), '}')) {
                    lexer.next();
                    break;
                }
                // replication {n{...}}
                if (lexer.peek().kind == Token::Number && lexer.peek().text.find('\'') == std::string::npos) {
                    Token count = lexer.next();
                    if (lexer.punct(lexer.peek(), '{')) {
                        std::vector<BitRef> inner = expression();
                        for (int i = 0; i < std::stoi(count.text); i++) bits.insert(bits.end(), inner.begin(), inner.end());
                    } else {
                        std::vector<BitRef> constant = constantBits(lexer, count);
                        bits.insert(bits.end(), constant.begin(), constant.end());
                    }
                } else {
                    std::vector<BitRef> part = expression();
                    bits.insert(bits.end(), part.begin(), part.end());
                }
                Token separator = lexer.next();
                if (lexer.punct(separator, '}')) break;
                if (!lexer.punct(separator, ',')) lexer.fail(separator.line, "expected ',' in concatenation");
            }
            return bits;
        }
        if (token.kind == Token::Number) return constantBits(lexer, token);
        if (token.kind != Token::Name) lexer.fail(token.line, "unexpected '" + token.text + "' in expression");
        std::string name = token.text;
        if (lexer.punct(lexer.peek(), '[')) {
            lexer.next();
            int msb = lexer.number();
            int lsb = msb;
            if (lexer.punct(lexer.peek(), ':')) {
                lexer.next();
                lsb = lexer.number();
            }
            lexer.expect(']');
            int step = msb >= lsb ? -1 : 1;
            for (int bit = msb;; bit += step) {
                BitRef ref;
                ref.kind = BitRef::Net;
                ref.name = name;
                ref.bit = bit;
                bits.push_back(ref);
                if (bit == lsb) break;
            }
            return bits;
        }
        auto range = module.ranges.find(name);
        if (range != module.ranges.end()) {
            int msb = range->second.first, lsb = range->second.second;
            int step = msb >= lsb ? -1 : 1;
            for (int bit = msb;; bit += step) {
                BitRef ref;
                ref.kind = BitRef::Net;
                ref.name = name;
                ref.bit = bit;
                bits.push_back(ref);
                if (bit == lsb) break;
            }
            return bits;
        }
        BitRef ref;
        ref.kind = BitRef::Net;
        ref.name = name;
        bits.push_back(ref);
        return bits;
    }

    void declaration(const std::string &keyword, int line) {
        bool bus = false;
        int msb = 0, lsb = 0;
        while (lexer.peek().kind == Token::Name && (lexer.peek().text == "wire" || lexer.peek().text == "reg" ||
                                                     lexer.peek().text == "signed"))
            lexer.next();
        if (lexer.punct(lexer.peek(), '[')) {
            lexer.next();
            msb = lexer.number();
            lexer.expect(':');
            lsb = lexer.number();
            lexer.expect(']');
            bus = true;
        }
        while (true) {
            std::string name = lexer.name();
            if (bus) module.ranges[name] = {msb, lsb};
            if (keyword != "wire") {
                PortDecl &port = module.ports[name];
                port.name = name;
                port.dir = keyword == "input" ? PortDecl::In : keyword == "output" ? PortDecl::Out : PortDecl::InOut;
                port.bus = bus;
                port.msb = msb;
                port.lsb = lsb;
            }
            Token token = lexer.next();
            if (lexer.punct(token, ';')) break;
            if (!lexer.punct(token, ',')) lexer.fail(token.line, "expected ',' or ';' in declaration");
        }
        (void)line;
    }

    void instance(const std::string &type, int line) {
        Instance inst;
        inst.type = type;
        inst.line = line;
        if (lexer.punct(lexer.peek(), '#')) lexer.fail(line, "parameterized instance of " + type + " is not supported");
        inst.name = lexer.name();
        lexer.expect('(');
        if (lexer.punct(lexer.peek(), ')')) {
            lexer.next();
        } else {
            while (true) {
                Token token = lexer.next();
                if (!lexer.punct(token, '.')) lexer.fail(token.line, "positional connections are not supported");
                Connection connection;
                connection.pin = lexer.name();
                lexer.expect('(');
                if (!lexer.punct(lexer.peek(), ')')) connection.bits = expression();
                lexer.expect(')');
                inst.connections.push_back(connection);
                Token separator = lexer.next();
                if (lexer.punct(separator, ')')) break;
                if (!lexer.punct(separator, ',')) lexer.fail(separator.line, "expected ',' or ')' in connections");
            }
        }
        lexer.expect(';');
        module.instances.push_back(inst);
    }

    void body() {
        while (true) {
            Token token = lexer.next();
            if (token.kind == Token::End) lexer.fail(token.line, "missing endmodule");
            if (token.kind != Token::Name) lexer.fail(token.line, "unexpected '" + token.text + "'");
            const std::string &word = token.text;
            if (word == "endmodule") return;
            if (word == "input" || word == "output" || word == "inout" || word == "wire") {
                declaration(word, token.line);
            } else if (word == "assign") {
                std::vector<BitRef> left = expression();
                lexer.expect('=');
                std::vector<BitRef> right = expression();
                lexer.expect(';');
                if (left.size() != right.size())
                    lexer.fail(token.line, "assign of " + std::to_string(right.size()) + " bits to " +
                                               std::to_string(left.size()));
                for (size_t i = 0; i < left.size(); i++) module.assigns.emplace_back(left[i], right[i]);
            } else if (word == "supply0" || word == "supply1" || word == "reg" || word == "always" ||
                       word == "initial" || word == "parameter" || word == "localparam" || word == "function" ||
                       word == "generate") {
                lexer.fail(token.line, "unsupported construct '" + word + "'");
            } else {
                instance(word, token.line);
            }
        }
    }
};

}  // namespace

void Netlist::read(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    Lexer lexer;
    lexer.text = buffer.str();
    lexer.path = path;
    files.push_back(path);
    while (true) {
        Token token = lexer.next();
        if (token.kind == Token::End) break;
        if (token.kind != Token::Name || token.text != "module")
            lexer.fail(token.line, "expected module, got '" + token.text + "'");
        Module module;
        module.name = lexer.name();
        module.file = path;
        if (lexer.punct(lexer.peek(), '(')) {
            lexer.next();
            if (!lexer.punct(lexer.peek(), ')')) {
                while (true) {
                    module.header.push_back(lexer.name());
                    Token separator = lexer.next();
                    if (lexer.punct(separator, ')')) break;
                    if (!lexer.punct(separator, ',')) lexer.fail(separator.line, "expected ',' in port list");
                }
            } else {
                lexer.next();
            }
        }
        lexer.expect(';');
        ModuleParser parser{lexer, module};
        parser.body();
        for (const std::string &port : module.header)
            if (!module.ports.count(port)) throw std::runtime_error(path + ": port " + port + " of " + module.name + " has no direction");
        if (modules.count(module.name)) throw std::runtime_error(path + ": module " + module.name + " defined twice");
        modules[module.name] = std::move(module);
    }
}

// Flattening

namespace {

struct UnionFind {
    std::vector<int> parent;
    int make() {
        parent.push_back((int)parent.size());
        return (int)parent.size() - 1;
    }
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
        // constants stay roots
        if (b < a) std::swap(a, b);
        parent[b] = a;
    }
};

struct Flattener {
    const Netlist &netlist;
    const lib::Library &library;
    Flat &flat;
    UnionFind nets;
    std::vector<std::string> names;
    std::set<std::string> missing;

    int newNet(const std::string &name) {
        names.push_back(name);
        return nets.make();
    }

    static std::string key(const std::string &name, int bit) {
        return bit < 0 ? name : name + "[" + std::to_string(bit) + "]";
    }

    // local maps each bit name of the module (ports already bound) to its flat net
    void expand(const Module &module, const std::string &prefix, int level,
                std::unordered_map<std::string, int> &local) {
        auto lookup = [&](const BitRef &ref) -> int {
            if (ref.kind == BitRef::Zero) return flat.zero;
            if (ref.kind == BitRef::One) return flat.one;
            if (ref.kind == BitRef::Open) return -1;
            std::string k = key(ref.name, ref.bit);
            auto it = local.find(k);
            if (it != local.end()) return it->second;
            int id = newNet(prefix + k);
            local.emplace(k, id);
            return id;
        };
        for (const auto &assign : module.assigns) {
            int left = lookup(assign.first);
            int right = lookup(assign.second);
            if (left < 0 || right < 0) throw std::runtime_error("assign with an open side in " + module.name);
            nets.join(left, right);
        }
        for (const Instance &inst : module.instances) {
            auto sub = netlist.modules.find(inst.type);
            if (sub != netlist.modules.end()) {
                const Module &child = sub->second;
                std::unordered_map<std::string, int> childLocal;
                for (const Connection &connection : inst.connections) {
                    auto port = child.ports.find(connection.pin);
                    if (port == child.ports.end())
                        throw std::runtime_error(module.file + ":" + std::to_string(inst.line) + ": " + inst.type +
                                                 " has no port " + connection.pin);
                    std::vector<int> bitsMsbFirst;
                    if (port->second.bus) {
                        int msb = port->second.msb, lsb = port->second.lsb;
                        int step = msb >= lsb ? -1 : 1;
                        for (int bit = msb;; bit += step) {
                            bitsMsbFirst.push_back(bit);
                            if (bit == lsb) break;
                        }
                    } else {
                        bitsMsbFirst.push_back(-1);
                    }
                    if (connection.bits.empty()) continue;
                    if (connection.bits.size() != bitsMsbFirst.size())
                        throw std::runtime_error(module.file + ":" + std::to_string(inst.line) + ": width mismatch on " +
                                                 inst.name + "." + connection.pin);
                    for (size_t i = 0; i < bitsMsbFirst.size(); i++) {
                        int parentNet = lookup(connection.bits[i]);
                        if (parentNet < 0) continue;
                        childLocal.emplace(key(connection.pin, bitsMsbFirst[i]), parentNet);
                    }
                }
                int childLevel = level;
                std::string childPrefix = prefix + inst.name + "/";
                if (level < 0 && prefix.empty()) {
                    childLevel = (int)flat.levelNames.size();
                    flat.levelNames.push_back(inst.name);
                }
                expand(child, childPrefix, childLevel, childLocal);
                continue;
            }
            auto model = library.cells.find(inst.type);
            if (model == library.cells.end()) {
                missing.insert(inst.type);
                continue;
            }
            const lib::Cell &cell = model->second;
            FlatCell flatCell;
            flatCell.path = prefix + inst.name;
            flatCell.leaf = inst.name;
            flatCell.level = level;
            flatCell.model = &cell;
            flatCell.pinNet.assign(cell.pins.size(), -1);
            for (const Connection &connection : inst.connections) {
                auto bus = cell.buses.find(connection.pin);
                if (bus != cell.buses.end()) {
                    int from = bus->second.first, to = bus->second.second;
                    int msb = std::max(from, to), lsb = std::min(from, to);
                    if (connection.bits.empty()) continue;
                    if ((int)connection.bits.size() != msb - lsb + 1)
                        throw std::runtime_error(module.file + ":" + std::to_string(inst.line) + ": width mismatch on " +
                                                 inst.name + "." + connection.pin);
                    for (int i = 0; i < (int)connection.bits.size(); i++) {
                        int bit = msb - i;
                        int index = cell.pinIndex(connection.pin + "[" + std::to_string(bit) + "]");
                        flatCell.pinNet[index] = lookup(connection.bits[i]);
                    }
                    continue;
                }
                int index = cell.pinIndex(connection.pin);
                if (index < 0)
                    throw std::runtime_error(module.file + ":" + std::to_string(inst.line) + ": cell " + inst.type +
                                             " has no pin " + connection.pin);
                if (connection.bits.empty()) continue;
                if (connection.bits.size() != 1)
                    throw std::runtime_error(module.file + ":" + std::to_string(inst.line) + ": " +
                                             std::to_string(connection.bits.size()) + " bits on pin " + connection.pin);
                flatCell.pinNet[index] = lookup(connection.bits[0]);
            }
            flat.cells.push_back(std::move(flatCell));
        }
    }
};

}  // namespace

Flat flatten(const Netlist &netlist, const lib::Library &library, const std::string &top) {
    auto it = netlist.modules.find(top);
    if (it == netlist.modules.end()) throw std::runtime_error("top module " + top + " not found");
    const Module &module = it->second;
    Flat flat;
    Flattener flattener{netlist, library, flat, {}, {}, {}};
    flat.zero = flattener.newNet("1'b0");
    flat.one = flattener.newNet("1'b1");
    std::unordered_map<std::string, int> local;
    for (const std::string &name : module.header) {
        const PortDecl &decl = module.ports.at(name);
        std::vector<int> bits;
        if (decl.bus) {
            int low = std::min(decl.msb, decl.lsb), high = std::max(decl.msb, decl.lsb);
            for (int bit = low; bit <= high; bit++) bits.push_back(bit);
        } else {
            bits.push_back(-1);
        }
        for (int bit : bits) {
            TopPort port;
            port.base = name;
            port.bit = bit;
            port.name = Flattener::key(name, bit);
            port.dir = decl.dir;
            port.net = flattener.newNet(port.name);
            local.emplace(port.name, port.net);
            flat.ports.push_back(port);
        }
    }
    flattener.expand(module, "", -1, local);
    if (!flattener.missing.empty()) {
        std::string list;
        for (const std::string &type : flattener.missing) list += " " + type;
        throw std::runtime_error("no model for cell type(s):" + list);
    }
    // renumber nets by their roots
    std::vector<int> index(flattener.nets.parent.size(), -1);
    int count = 0;
    for (size_t i = 0; i < index.size(); i++) {
        int root = flattener.nets.find((int)i);
        if (index[root] < 0) {
            index[root] = count++;
            flat.netNames.push_back(flattener.names[root]);
        }
    }
    auto remap = [&](int id) { return id < 0 ? -1 : index[flattener.nets.find(id)]; };
    flat.zero = remap(flat.zero);
    flat.one = remap(flat.one);
    if (flat.zero == flat.one) throw std::runtime_error("constant 0 and 1 are shorted");
    for (TopPort &port : flat.ports) port.net = remap(port.net);
    for (FlatCell &cell : flat.cells)
        for (int &id : cell.pinNet) id = remap(id);
    flat.netCount = count;
    return flat;
}

}  // namespace net
