// Small JSON reader for the chain table and the procedure
#pragma once

#include <map>
#include <memory>
#include <string>
#include <vector>

namespace json {

struct Value {
    enum Kind { Null, Bool, Number, String, Array, Object } kind = Null;
    bool boolean = false;
    double number = 0;
    std::string text;
    std::vector<Value> items;
    std::vector<std::pair<std::string, Value>> members;

    const Value *find(const std::string &key) const;
    const Value &at(const std::string &key) const;
    long integer() const { return (long)number; }
};

Value parse(const std::string &text);
Value parseFile(const std::string &path);

}  // namespace json
