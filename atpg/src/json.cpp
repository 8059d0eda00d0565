#include "json.hpp"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace json {

const Value *Value::find(const std::string &key) const {
    for (const auto &member : members)
        if (member.first == key) return &member.second;
    return nullptr;
}

const Value &Value::at(const std::string &key) const {
    const Value *value = find(key);
    if (!value) throw std::runtime_error("JSON: missing key " + key);
    return *value;
}

namespace {

struct Parser {
    const std::string &text;
    size_t pos = 0;

    explicit Parser(const std::string &source) : text(source) {}

    void skipSpace() {
        while (pos < text.size() && (text[pos] == ' ' || text[pos] == '\n' || text[pos] == '\r' || text[pos] == '\t'))
            pos++;
    }

    [[noreturn]] void fail(const std::string &what) {
        throw std::runtime_error("JSON: " + what + " at offset " + std::to_string(pos));
    }

    std::string parseString() {
        std::string out;
        pos++;
        while (pos < text.size() && text[pos] != '"') {
            char c = text[pos++];
            if (c == '\\') {
                if (pos >= text.size()) fail("bad escape");
                char e = text[pos++];
                switch (e) {
                    case 'n': out += '\n'; break;
                    case 't': out += '\t'; break;
                    case 'r': out += '\r'; break;
                    case 'b': out += '\b'; break;
                    case 'f': out += '\f'; break;
                    case 'u': {
                        unsigned code = std::stoul(text.substr(pos, 4), nullptr, 16);
                        pos += 4;
                        if (code < 0x80) out += (char)code;
                        else if (code < 0x800) {
                            out += (char)(0xC0 | (code >> 6));
                            out += (char)(0x80 | (code & 0x3F));
                        } else {
                            out += (char)(0xE0 | (code >> 12));
                            out += (char)(0x80 | ((code >> 6) & 0x3F));
                            out += (char)(0x80 | (code & 0x3F));
                        }
                        break;
                    }
                    default: out += e;
                }
            } else {
                out += c;
            }
        }
        if (pos >= text.size()) fail("unterminated string");
        pos++;
        return out;
    }

    Value parseValue() {
        skipSpace();
        if (pos >= text.size()) fail("unexpected end");
        Value value;
        char c = text[pos];
        if (c == '{') {
            value.kind = Value::Object;
            pos++;
            skipSpace();
            if (text[pos] == '}') { pos++; return value; }
            while (true) {
                skipSpace();
                if (text[pos] != '"') fail("expected key");
                std::string key = parseString();
                skipSpace();
                if (text[pos] != ':') fail("expected ':'");
                pos++;
                value.members.emplace_back(key, parseValue());
                skipSpace();
                if (text[pos] == ',') { pos++; continue; }
                if (text[pos] == '}') { pos++; break; }
                fail("expected ',' or '}'");
            }
        } else if (c == '[') {
            value.kind = Value::Array;
            pos++;
            skipSpace();
            if (text[pos] == ']') { pos++; return value; }
            while (true) {
                value.items.push_back(parseValue());
                skipSpace();
                if (text[pos] == ',') { pos++; continue; }
                if (text[pos] == ']') { pos++; break; }
                fail("expected ',' or ']'");
            }
        } else if (c == '"') {
            value.kind = Value::String;
            value.text = parseString();
        } else if (text.compare(pos, 4, "true") == 0) {
            value.kind = Value::Bool;
            value.boolean = true;
            pos += 4;
        } else if (text.compare(pos, 5, "false") == 0) {
            value.kind = Value::Bool;
            pos += 5;
        } else if (text.compare(pos, 4, "null") == 0) {
            pos += 4;
        } else {
            size_t end = pos;
            while (end < text.size() && (isdigit((unsigned char)text[end]) || text[end] == '-' || text[end] == '+' ||
                                         text[end] == '.' || text[end] == 'e' || text[end] == 'E'))
                end++;
            if (end == pos) fail("unexpected character");
            value.kind = Value::Number;
            value.number = std::stod(text.substr(pos, end - pos));
            pos = end;
        }
        return value;
    }
};

}  // namespace

Value parse(const std::string &text) {
    Parser parser(text);
    Value value = parser.parseValue();
    parser.skipSpace();
    if (parser.pos != text.size()) parser.fail("trailing text");
    return value;
}

Value parseFile(const std::string &path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::stringstream buffer;
    buffer << in.rdbuf();
    return parse(buffer.str());
}

}  // namespace json
