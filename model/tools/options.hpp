// Command-line options of the model tools
#pragma once

#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <stdexcept>
#include <string>

namespace ght {

class Options {
public:
    // `flags` take no value, every other known option takes one
    Options(int argc, char **argv, const std::set<std::string> &valued, const std::set<std::string> &flags) {
        for (int i = 1; i < argc; ++i) {
            std::string name = argv[i];
            if (flags.count(name)) {
                values_[name] = "1";
            } else if (valued.count(name) && i + 1 < argc) {
                values_[name] = argv[++i];
            } else {
                throw std::runtime_error("unknown or incomplete option " + name);
            }
        }
    }

    bool has(const std::string &name) const { return values_.count(name) != 0; }

    std::string text(const std::string &name, const std::string &fallback = "") const {
        auto it = values_.find(name);
        if (it != values_.end()) return it->second;
        if (fallback.empty()) throw std::runtime_error("missing option " + name);
        return fallback;
    }

    long long number(const std::string &name, long long fallback) const {
        auto it = values_.find(name);
        return it == values_.end() ? fallback : std::stoll(it->second, nullptr, 0);
    }

private:
    std::map<std::string, std::string> values_;
};

}  // namespace ght
