#include "liberty.hpp"

#include <zlib.h>

#include <algorithm>
#include <cstring>
#include <stdexcept>

namespace lib {

bool Expr::eval(const std::vector<bool> &inputs) const {
    std::vector<bool> stack;
    for (const Step &step : steps) {
        switch (step.op) {
            case Input: stack.push_back(inputs[step.arg]); break;
            case Const0: stack.push_back(false); break;
            case Const1: stack.push_back(true); break;
            case Not: stack.back() = !stack.back(); break;
            default: {
                bool b = stack.back();
                stack.pop_back();
                bool a = stack.back();
                stack.back() = step.op == And ? (a && b) : step.op == Or ? (a || b) : (a != b);
            }
        }
    }
    return stack.back();
}

int Expr::depth() const {
    int current = 0, most = 0;
    for (const Step &step : steps) {
        if (step.op == Input || step.op == Const0 || step.op == Const1) current++;
        else if (step.op != Not) current--;
        most = std::max(most, current);
    }
    return most;
}

// Function strings

namespace {

struct ExprParser {
    const std::string &text;
    const std::function<int(const std::string &)> &lookup;
    size_t pos = 0;
    Expr out;

    ExprParser(const std::string &source, const std::function<int(const std::string &)> &find)
        : text(source), lookup(find) {}

    void skip() {
        while (pos < text.size() && (text[pos] == ' ' || text[pos] == '\t' || text[pos] == '"')) pos++;
    }

    [[noreturn]] void fail(const std::string &what) {
        throw std::runtime_error("function \"" + text + "\": " + what);
    }

    bool startsPrimary() {
        skip();
        if (pos >= text.size()) return false;
        char c = text[pos];
        return c == '(' || c == '!' || isalnum((unsigned char)c) || c == '_';
    }

    void primary() {
        skip();
        if (pos >= text.size()) fail("unexpected end");
        char c = text[pos];
        if (c == '!') {
            pos++;
            primary();
            out.steps.push_back({Expr::Not, 0});
            return;
        }
        if (c == '(') {
            pos++;
            expression();
            skip();
            if (pos >= text.size() || text[pos] != ')') fail("missing ')'");
            pos++;
        } else {
            size_t start = pos;
            while (pos < text.size() && (isalnum((unsigned char)text[pos]) || text[pos] == '_' || text[pos] == '[' ||
                                         text[pos] == ']' || text[pos] == '.'))
                pos++;
            if (start == pos) fail(std::string("unexpected '") + c + "'");
            std::string name = text.substr(start, pos - start);
            if (name == "0") out.steps.push_back({Expr::Const0, 0});
            else if (name == "1") out.steps.push_back({Expr::Const1, 0});
            else {
                int index = lookup(name);
                if (index < 0) fail("unknown name " + name);
                out.steps.push_back({Expr::Input, index});
            }
        }
        skip();
        while (pos < text.size() && text[pos] == '\'') {
            pos++;
            out.steps.push_back({Expr::Not, 0});
            skip();
        }
    }

    void xorTerm() {
        primary();
        while (true) {
            skip();
            if (pos < text.size() && text[pos] == '^') {
                pos++;
                primary();
                out.steps.push_back({Expr::Xor, 0});
            } else {
                break;
            }
        }
    }

    void andTerm() {
        xorTerm();
        while (true) {
            skip();
            if (pos < text.size() && (text[pos] == '*' || text[pos] == '&')) {
                pos++;
                xorTerm();
                out.steps.push_back({Expr::And, 0});
            } else if (startsPrimary()) {
                xorTerm();
                out.steps.push_back({Expr::And, 0});
            } else {
                break;
            }
        }
    }

    void expression() {
        andTerm();
        while (true) {
            skip();
            if (pos < text.size() && (text[pos] == '+' || text[pos] == '|')) {
                pos++;
                andTerm();
                out.steps.push_back({Expr::Or, 0});
            } else {
                break;
            }
        }
    }
};

}  // namespace

Expr compile(const std::string &text, const std::function<int(const std::string &)> &lookup) {
    ExprParser parser(text, lookup);
    parser.expression();
    parser.skip();
    if (parser.pos != text.size()) parser.fail("trailing text");
    return parser.out;
}

int Cell::pinIndex(const std::string &pin) const {
    for (size_t i = 0; i < pins.size(); i++)
        if (pins[i].name == pin) return (int)i;
    return -1;
}

// Liberty text

namespace {

std::string readAll(const std::string &path) {
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file) throw std::runtime_error("cannot open " + path);
    std::string data;
    std::vector<char> buffer(1 << 20);
    while (true) {
        int got = gzread(file, buffer.data(), (unsigned)buffer.size());
        if (got < 0) {
            gzclose(file);
            throw std::runtime_error("read error in " + path);
        }
        if (got == 0) break;
        data.append(buffer.data(), got);
    }
    gzclose(file);
    return data;
}

struct Token {
    enum Kind { End, Word, String, Punct } kind = End;
    std::string text;
    bool newlineBefore = false;
};

struct LibParser {
    const std::string &text;
    const std::string &path;
    size_t pos = 0;
    int line = 1;
    Token peeked;
    bool hasPeek = false;

    LibParser(const std::string &source, const std::string &file) : text(source), path(file) {}

    [[noreturn]] void fail(const std::string &what) {
        throw std::runtime_error(path + ":" + std::to_string(line) + ": " + what);
    }

    Token scan() {
        Token token;
        while (pos < text.size()) {
            char c = text[pos];
            if (c == '\n') {
                token.newlineBefore = true;
                line++;
                pos++;
            } else if (c == ' ' || c == '\t' || c == '\r') {
                pos++;
            } else if (c == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
                pos++;
                while (pos < text.size() && (text[pos] == '\r' || text[pos] == '\n')) {
                    if (text[pos] == '\n') line++;
                    pos++;
                }
            } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '*') {
                size_t end = text.find("*/", pos + 2);
                if (end == std::string::npos) fail("unterminated comment");
                line += (int)std::count(text.begin() + pos, text.begin() + end, '\n');
                pos = end + 2;
            } else if (c == '/' && pos + 1 < text.size() && text[pos + 1] == '/') {
                while (pos < text.size() && text[pos] != '\n') pos++;
            } else {
                break;
            }
        }
        if (pos >= text.size()) return token;
        char c = text[pos];
        if (c == '"') {
            token.kind = Token::String;
            pos++;
            while (pos < text.size() && text[pos] != '"') {
                if (text[pos] == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
                    pos++;
                    continue;
                }
                if (text[pos] == '\n') {
                    line++;
                    token.text += ' ';
                } else if (text[pos] != '\r') {
                    token.text += text[pos];
                }
                pos++;
            }
            if (pos >= text.size()) fail("unterminated string");
            pos++;
            return token;
        }
        if (strchr("{}():;,", c)) {
            token.kind = Token::Punct;
            token.text = std::string(1, c);
            pos++;
            return token;
        }
        token.kind = Token::Word;
        size_t start = pos;
        while (pos < text.size() && !strchr("{}():;,\" \t\r\n", text[pos])) {
            if (text[pos] == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) break;
            pos++;
        }
        token.text = text.substr(start, pos - start);
        return token;
    }

    Token next() {
        if (hasPeek) {
            hasPeek = false;
            return peeked;
        }
        return scan();
    }

    const Token &peek() {
        if (!hasPeek) {
            peeked = scan();
            hasPeek = true;
        }
        return peeked;
    }

    bool isPunct(const Token &token, char c) { return token.kind == Token::Punct && token.text[0] == c; }

    // One statement: name : value ; | name ( args ) { body } | name ( args ) ;
    struct Statement {
        std::string name;
        bool group = false;
        bool attribute = false;
        std::string value;
        std::vector<std::string> args;
    };

    // Returns false at '}' or end of text
    bool statement(Statement &out) {
        out = Statement();
        Token token = next();
        while (isPunct(token, ';')) token = next();
        if (token.kind == Token::End) return false;
        if (isPunct(token, '}')) return false;
        if (token.kind != Token::Word) fail("expected a name, got '" + token.text + "'");
        out.name = token.text;
        Token after = next();
        if (isPunct(after, ':')) {
            out.attribute = true;
            bool first = true;
            while (true) {
                const Token &value = peek();
                if (value.kind == Token::End) break;
                if (isPunct(value, ';')) {
                    next();
                    break;
                }
                if (isPunct(value, '}')) break;
                if (!first && value.newlineBefore) break;
                Token taken = next();
                if (!out.value.empty()) out.value += ' ';
                out.value += taken.text;
                first = false;
            }
            return true;
        }
        if (isPunct(after, '(')) {
            std::string current;
            while (true) {
                Token arg = next();
                if (arg.kind == Token::End) fail("unterminated argument list");
                if (isPunct(arg, ')')) break;
                if (isPunct(arg, ',')) {
                    out.args.push_back(current);
                    current.clear();
                    continue;
                }
                if (!current.empty()) current += ' ';
                current += arg.text;
            }
            if (!current.empty() || !out.args.empty()) out.args.push_back(current);
            const Token &follow = peek();
            if (isPunct(follow, '{')) {
                next();
                out.group = true;
            } else if (isPunct(follow, ';')) {
                next();
            }
            return true;
        }
        fail("unexpected '" + after.text + "' after " + out.name);
    }

    void skipGroup() {
        int depth = 1;
        while (depth > 0) {
            Token token = next();
            if (token.kind == Token::End) fail("unterminated group");
            if (isPunct(token, '{')) depth++;
            else if (isPunct(token, '}')) depth--;
        }
    }
};

std::string unquote(const std::string &value) {
    std::string out = value;
    if (out.size() >= 2 && out.front() == '"' && out.back() == '"') out = out.substr(1, out.size() - 2);
    return out;
}

bool isTrue(const std::string &value) { return unquote(value) == "true"; }

struct BusType {
    int from = 0, to = 0;
};

void applyPinAttribute(Pin &pin, const std::string &name, const std::string &value) {
    if (name == "direction") {
        std::string dir = unquote(value);
        if (dir == "input") pin.dir = Pin::In;
        else if (dir == "output") pin.dir = Pin::Out;
        else if (dir == "inout") pin.dir = Pin::InOut;
        else pin.dir = Pin::Internal;
    } else if (name == "function") {
        pin.function = unquote(value);
    } else if (name == "state_function") {
        pin.stateFunction = unquote(value);
    } else if (name == "clock") {
        pin.clock = isTrue(value);
    } else if (name == "clock_gate_enable_pin") {
        pin.gateEnable = isTrue(value);
    } else if (name == "clock_gate_test_pin") {
        pin.gateTest = isTrue(value);
    } else if (name == "clock_gate_clock_pin") {
        pin.gateClock = isTrue(value);
    } else if (name == "clock_gate_out_pin") {
        pin.gateOut = isTrue(value);
    }
}

void readPinBody(LibParser &parser, Pin &pin, std::string *busType) {
    LibParser::Statement statement;
    while (parser.statement(statement)) {
        if (statement.group) {
            parser.skipGroup();
            continue;
        }
        if (!statement.attribute) continue;
        if (busType && statement.name == "bus_type") *busType = unquote(statement.value);
        applyPinAttribute(pin, statement.name, statement.value);
    }
}

void readCell(LibParser &parser, Cell &cell, const std::map<std::string, BusType> &types) {
    LibParser::Statement statement;
    while (parser.statement(statement)) {
        if (statement.attribute) {
            if (statement.name == "clock_gating_integrated_cell") cell.gatingKind = unquote(statement.value);
            continue;
        }
        if (!statement.group) continue;
        const std::string &kind = statement.name;
        if (kind == "pin") {
            Pin pin;
            pin.name = statement.args.empty() ? "" : statement.args[0];
            readPinBody(parser, pin, nullptr);
            for (const std::string &name : statement.args) {
                Pin copy = pin;
                copy.name = name;
                int existing = cell.pinIndex(name);
                if (existing >= 0) cell.pins[existing] = copy;
                else cell.pins.push_back(copy);
            }
        } else if (kind == "bus") {
            Pin pin;
            std::string busType;
            std::string name = statement.args.empty() ? "" : statement.args[0];
            // bus bodies may hold per-bit pin groups; the bus attributes apply to all bits
            LibParser::Statement inner;
            while (parser.statement(inner)) {
                if (inner.group) {
                    parser.skipGroup();
                    continue;
                }
                if (!inner.attribute) continue;
                if (inner.name == "bus_type") busType = unquote(inner.value);
                applyPinAttribute(pin, inner.name, inner.value);
            }
            auto type = types.find(busType);
            if (type == types.end()) throw std::runtime_error("cell " + cell.name + ": unknown bus type " + busType);
            int from = type->second.from, to = type->second.to;
            cell.buses[name] = {from, to};
            int low = std::min(from, to), high = std::max(from, to);
            for (int bit = low; bit <= high; bit++) {
                Pin copy = pin;
                copy.name = name + "[" + std::to_string(bit) + "]";
                cell.pins.push_back(copy);
            }
        } else if (kind == "ff" || kind == "latch") {
            bool ff = kind == "ff";
            (ff ? cell.hasFF : cell.hasLatch) = true;
            cell.state = statement.args.size() > 0 ? statement.args[0] : "";
            cell.stateNeg = statement.args.size() > 1 ? statement.args[1] : "";
            LibParser::Statement inner;
            while (parser.statement(inner)) {
                if (inner.group) {
                    parser.skipGroup();
                    continue;
                }
                std::string value = unquote(inner.value);
                if (inner.name == "next_state") cell.nextState = value;
                else if (inner.name == "clocked_on") cell.clockedOn = value;
                else if (inner.name == "clear") cell.clear = value;
                else if (inner.name == "preset") cell.preset = value;
                else if (inner.name == "data_in") cell.dataIn = value;
                else if (inner.name == "enable") cell.enable = value;
            }
        } else if (kind == "statetable") {
            cell.hasStatetable = true;
            parser.skipGroup();
        } else if (kind == "memory") {
            cell.hasMemory = true;
            parser.skipGroup();
        } else {
            parser.skipGroup();
        }
    }
}

}  // namespace

void Library::read(const std::string &path) {
    std::string text = readAll(path);
    LibParser parser(text, path);
    files.push_back(path);
    LibParser::Statement statement;
    if (!parser.statement(statement) || !statement.group || statement.name != "library")
        throw std::runtime_error(path + ": no library group");
    std::map<std::string, BusType> types;
    while (parser.statement(statement)) {
        if (!statement.group) continue;
        if (statement.name == "type") {
            BusType type;
            LibParser::Statement inner;
            while (parser.statement(inner)) {
                if (inner.group) {
                    parser.skipGroup();
                    continue;
                }
                if (inner.name == "bit_from") type.from = std::stoi(unquote(inner.value));
                else if (inner.name == "bit_to") type.to = std::stoi(unquote(inner.value));
            }
            if (!statement.args.empty()) types[statement.args[0]] = type;
        } else if (statement.name == "cell") {
            Cell cell;
            cell.name = statement.args.empty() ? "" : statement.args[0];
            cell.source = path;
            readCell(parser, cell, types);
            if (!cells.count(cell.name)) cells[cell.name] = cell;
        } else {
            parser.skipGroup();
        }
    }
}

}  // namespace lib
