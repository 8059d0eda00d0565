#include "flow.hpp"

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <fstream>
#include <iomanip>
#include <iostream>
#include <map>
#include <memory>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <sys/stat.h>
#include <set>
#include <thread>

#include "circuit.hpp"
#include "faults.hpp"
#include "liberty.hpp"
#include "netlist.hpp"
#include "patterns.hpp"
#include "sat.hpp"
#include "sim.hpp"

namespace atpg {

namespace {

using Clock = std::chrono::steady_clock;

struct Log {
    Clock::time_point start = Clock::now();
    Clock::time_point stageStart = Clock::now();
    std::vector<std::pair<std::string, double>> stages;

    double elapsed() const { return std::chrono::duration<double>(Clock::now() - start).count(); }

    void say(const std::string &text) {
        std::cout << "[" << std::fixed << std::setprecision(1) << std::setw(7) << elapsed() << "s] " << text
                  << std::endl;
    }

    void stage(const std::string &name) {
        double seconds = std::chrono::duration<double>(Clock::now() - stageStart).count();
        stages.push_back({name, seconds});
        stageStart = Clock::now();
        std::ostringstream text;
        text << "stage " << name << " done in " << std::fixed << std::setprecision(1) << seconds << " s";
        say(text.str());
    }
};

uint64_t mix(uint64_t x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

struct Random {
    uint64_t state;
    Random(uint64_t seed, uint64_t stream) : state(mix(seed * 0x100000001b3ull + stream)) {}
    uint64_t next() { return mix(state++); }
};

// Pattern under construction: -1 for an open bit
struct Draft {
    std::vector<int8_t> stored, pi;
    int clock = -1;
};

bool fits(const Draft &draft, const Cube &cube) {
    if (draft.clock >= 0 && draft.clock != cube.clock) return false;
    for (const auto &bit : cube.flops)
        if (draft.stored[bit.first] >= 0 && draft.stored[bit.first] != bit.second) return false;
    for (const auto &bit : cube.pis)
        if (draft.pi[bit.first] >= 0 && draft.pi[bit.first] != bit.second) return false;
    return true;
}

void place(Draft &draft, const Cube &cube) {
    draft.clock = cube.clock;
    for (const auto &bit : cube.flops) draft.stored[bit.first] = (int8_t)bit.second;
    for (const auto &bit : cube.pis) draft.pi[bit.first] = (int8_t)bit.second;
}

Pattern fill(const Draft &draft, Random &random) {
    Pattern pattern;
    pattern.stored.resize(draft.stored.size());
    pattern.pi.resize(draft.pi.size());
    uint64_t bits = 0;
    int left = 0;
    auto bit = [&]() {
        if (!left) {
            bits = random.next();
            left = 64;
        }
        left--;
        uint8_t value = bits & 1;
        bits >>= 1;
        return value;
    };
    for (size_t i = 0; i < draft.stored.size(); i++) pattern.stored[i] = draft.stored[i] >= 0 ? draft.stored[i] : bit();
    for (size_t i = 0; i < draft.pi.size(); i++) pattern.pi[i] = draft.pi[i] >= 0 ? draft.pi[i] : bit();
    pattern.clock = draft.clock >= 0 ? draft.clock : 0;
    return pattern;
}

struct Design {
    lib::Library library;
    net::Netlist netlist;
    Procedure procedure;
    std::unique_ptr<Circuit> circuit;
};

void loadDesign(const Options &options, Design &design, Log &log) {
    std::vector<lib::Library> parts(options.liberty.size());
    std::vector<std::string> errors(options.liberty.size());
    {
        std::atomic<size_t> cursor{0};
        std::vector<std::thread> workers;
        for (int t = 0; t < std::max(1, std::min<int>(options.threads, (int)parts.size())); t++)
            workers.emplace_back([&]() {
                while (true) {
                    size_t i = cursor.fetch_add(1);
                    if (i >= parts.size()) break;
                    try {
                        parts[i].read(options.liberty[i]);
                    } catch (const std::exception &error) {
                        errors[i] = error.what();
                    }
                }
            });
        for (auto &worker : workers) worker.join();
    }
    for (size_t i = 0; i < parts.size(); i++) {
        if (!errors[i].empty()) throw std::runtime_error(errors[i]);
        for (auto &entry : parts[i].cells)
            if (!design.library.cells.count(entry.first)) design.library.cells.emplace(entry.first, entry.second);
        design.library.files.push_back(options.liberty[i]);
    }
    log.say("liberty: " + std::to_string(options.liberty.size()) + " files, " +
            std::to_string(design.library.cells.size()) + " cells");
    for (const std::string &path : options.netlists) design.netlist.read(path);
    design.procedure = readProcedure(options.procedure);
    log.stage("read");

    design.circuit = std::make_unique<Circuit>();
    Circuit &circuit = *design.circuit;
    circuit.flat = net::flatten(design.netlist, design.library, options.top);
    log.say("flattened: " + std::to_string(circuit.flat.cells.size()) + " cells, " +
            std::to_string(circuit.flat.netCount) + " nets, " + std::to_string(circuit.flat.ports.size()) + " port bits");
    json::Value chains;
    if (!options.chains.empty()) chains = json::parseFile(options.chains);
    buildCircuit(circuit, design.procedure, options.chains.empty() ? nullptr : &chains);
    int memories = 0, latches = 0, icgs = 0;
    std::set<int> memoryCells;
    for (const Gate &gate : circuit.gates) {
        if (gate.kind == GateKind::MemOut || gate.kind == GateKind::MemIn) memoryCells.insert(gate.cell);
        if (gate.kind == GateKind::Latch) latches++;
        if (gate.kind == GateKind::Icg) icgs++;
    }
    memories = (int)memoryCells.size();
    int chained = 0;
    for (const Flop &flop : circuit.flops)
        if (flop.chain >= 0) chained++;
    log.say("model: " + std::to_string(circuit.gates.size()) + " gates, " + std::to_string(circuit.levels) +
            " levels, " + std::to_string(circuit.flops.size()) + " flops (" + std::to_string(chained) + " on " +
            std::to_string(circuit.chains.size()) + " chains), " + std::to_string(latches) + " latches, " +
            std::to_string(icgs) + " clock gates, " + std::to_string(memories) + " memories");
    for (const std::string &warning : circuit.warnings) log.say("warning: " + warning);
    log.stage("model");
}

// Inversions along each chain from a shift frame of all zeros and all ones; returns cells whose table entry differs
int alignChains(Circuit &circuit, std::vector<std::string> &messages) {
    Frame frame = flushFrame(circuit);
    frame.lanes = 3;
    for (size_t p = 0; p < circuit.portInfo.size(); p++)
        if (circuit.portInfo[p].role == PortInfo::ScanIn) frame.port[p] = {2, 1};
    for (V &value : frame.stored) value = {2, 1};
    GoodMachine good;
    simulateGood(circuit, frame, good);
    auto inversion = [&](V value, const std::string &where) {
        if (value.one == 2 && value.zero == 1) return false;
        if (value.one == 1 && value.zero == 2) return true;
        throw std::runtime_error("shift path to " + where + " does not pass its scan data");
    };
    int differing = 0;
    for (Chain &chain : circuit.chains) {
        size_t cells = chain.cells.size();
        std::vector<bool> in(cells), out(cells);
        for (size_t c = 0; c < cells; c++) {
            const std::string &path = circuit.flat.cells[circuit.flops[chain.cells[c].flop].cell].path;
            bool step = inversion(good.next[chain.cells[c].flop], path);
            in[c] = c ? in[c - 1] ^ step : step;
        }
        bool tail = inversion(good.value[circuit.flat.ports[chain.scanOut].net], circuit.flat.ports[chain.scanOut].name);
        int changed = 0;
        for (size_t c = cells; c-- > 0;) {
            out[c] = c + 1 < cells ? out[c + 1] ^ in[c + 1] ^ in[c] : tail;
            if (in[c] != chain.cells[c].inInv || out[c] != chain.cells[c].outInv) changed++;
            chain.cells[c].inInv = in[c];
            chain.cells[c].outInv = out[c];
        }
        bool inverted = cells ? in[0] ^ out[0] : false;
        if (changed || inverted != chain.inverted)
            messages.push_back("chain " + std::to_string(chain.index) + ": " + std::to_string(changed) +
                               " cells differ from the chain table");
        chain.inverted = inverted;
        differing += changed;
    }
    return differing;
}

// Flush frame against the chain table: every flop must load its predecessor and scan-out its last cell
int checkChains(const Circuit &circuit, std::vector<std::string> &messages) {
    Frame frame = flushFrame(circuit);
    GoodMachine good;
    simulateGood(circuit, frame, good);
    int mismatches = 0;
    auto bitOf = [](V value, int lane) { return (value.one >> lane) & 1 ? 1 : (value.zero >> lane) & 1 ? 0 : 2; };
    for (const Chain &chain : circuit.chains) {
        for (size_t c = 0; c < chain.cells.size(); c++) {
            const ChainCell &cell = chain.cells[c];
            for (int phase = 0; phase < 4; phase++) {
                int expected = (((phase + 1 - (int)c) % 4 + 4) % 4 >= 2) ^ cell.inInv;
                int got = bitOf(good.next[cell.flop], phase);
                if (got != expected) {
                    if (mismatches < 10)
                        messages.push_back("chain " + std::to_string(chain.index) + " cell " + std::to_string(c) + " " +
                                           circuit.flat.cells[circuit.flops[cell.flop].cell].path + ": shift loads " +
                                           (got > 1 ? "X" : std::to_string(got)) + ", table says " +
                                           std::to_string(expected));
                    mismatches++;
                    break;
                }
            }
        }
        if (chain.cells.empty()) continue;
        const ChainCell &last = chain.cells.back();
        int net = circuit.flat.ports[chain.scanOut].net;
        for (int phase = 0; phase < 4; phase++) {
            int stored = (((phase - (int)chain.cells.size() + 1) % 4 + 4) % 4 >= 2) ^ last.inInv;
            int expected = stored ^ last.outInv;
            int got = bitOf(good.value[net], phase);
            if (got != expected) {
                if (mismatches < 10)
                    messages.push_back("chain " + std::to_string(chain.index) + " scan-out shows " +
                                       (got > 1 ? "X" : std::to_string(got)) + ", table says " + std::to_string(expected));
                mismatches++;
                break;
            }
        }
    }
    return mismatches;
}

std::string obsName(const Circuit &circuit, int obs) {
    if (obs < 0) return "-";
    if (obs < (int)circuit.flops.size()) {
        const Flop &flop = circuit.flops[obs];
        return "chain" + std::to_string(circuit.chains[flop.chain].index) + ":" + std::to_string(flop.position);
    }
    return circuit.flat.ports[obs - circuit.flops.size()].name;
}

struct Engine {
    const Options &options;
    Circuit &circuit;
    FaultSet &set;
    Log &log;
    std::vector<Pattern> patterns;
    std::vector<uint8_t> byChainTest;  // per fault
    std::vector<int> chainObs;         // per fault, strobe of a possible detection by the chain test, or -1

    // Simulates patterns [first, end) in blocks against the undetected representatives
    long simulate(size_t first, size_t end, bool holdFunctional, bool recordPossible = true) {
        long found = 0;
        GoodMachine good;
        std::vector<Detection> detections;
        for (size_t start = first; start < end; start += 64) {
            size_t count = std::min<size_t>(64, end - start);
            std::vector<int> list;
            for (int r : set.reps)
                if (set.status[r] == FaultClass::ND || set.status[r] == FaultClass::PT || set.status[r] == FaultClass::AU)
                    list.push_back(r);
            if (list.empty()) break;
            Frame frame = captureFrame(circuit, patterns, start, count, holdFunctional);
            simulateGood(circuit, frame, good);
            simulateFaults(circuit, set.faults, list, frame, good, options.threads, detections);
            for (size_t i = 0; i < list.size(); i++) {
                int r = list[i];
                const Detection &detection = detections[i];
                if (detection.lane >= 0) {
                    if (set.status[r] == FaultClass::AU) log.say("warning: AU fault detected by simulation");
                    set.status[r] = FaultClass::DT;
                    set.pattern[r] = (int)(start + detection.lane) + 1;
                    set.obs[r] = detection.obs;
                    found++;
                } else if (detection.possible && recordPossible) {
                    if (set.status[r] != FaultClass::PT) {
                        set.pattern[r] = (int)(start + detection.possibleLane) + 1;
                        set.obs[r] = detection.possibleObs;
                    }
                    set.possible[r] = 1;
                    set.status[r] = FaultClass::PT;
                }
            }
        }
        return found;
    }

    void chainTest(const ChainTest &test) {
        Frame frame = flushFrame(circuit);
        std::vector<std::vector<uint8_t>> unload;
        for (const Chain &chain : circuit.chains) {
            size_t cells = chain.cells.size();
            std::vector<uint8_t> bits(cells);
            for (size_t j = 0; j < cells; j++) {
                const ChainCell &cell = chain.cells[cells - 1 - j];
                bits[j] = test.stored[cell.flop] ^ cell.outInv;
            }
            unload.push_back(bits);
        }
        frame.unload = &unload;
        GoodMachine good;
        simulateGood(circuit, frame, good);
        std::vector<int> list;
        for (int r : set.reps)
            if (set.status[r] == FaultClass::ND) list.push_back(r);
        std::vector<Detection> detections;
        simulateFaults(circuit, set.faults, list, frame, good, options.threads, detections);
        long found = 0, possible = 0;
        for (size_t i = 0; i < list.size(); i++) {
            int r = list[i];
            if (detections[i].lane >= 0) {
                set.status[r] = FaultClass::DT;
                set.pattern[r] = 0;
                set.obs[r] = detections[i].obs;
                byChainTest[r] = 1;
                found++;
            } else if (detections[i].possible) {
                set.status[r] = FaultClass::PT;
                set.pattern[r] = 0;
                set.obs[r] = detections[i].possibleObs;
                set.possible[r] = 1;
                chainObs[r] = detections[i].possibleObs;
                possible++;
            }
        }
        log.say("chain test detects " + std::to_string(found) + " collapsed faults, " + std::to_string(possible) +
                " more possibly");
    }

    size_t undetected() const {
        size_t count = 0;
        for (int r : set.reps)
            if (set.status[r] == FaultClass::ND || set.status[r] == FaultClass::PT) count++;
        return count;
    }

    void randomPhase() {
        int clocks = (int)circuit.clocks.size();
        for (int block = 0; block < options.randomBlocks; block++) {
            size_t first = patterns.size();
            for (int i = 0; i < 64; i++) {
                size_t number = patterns.size();
                Random random(options.seed, number);
                Draft draft;
                draft.stored.assign(circuit.flops.size(), -1);
                draft.pi.assign(circuit.pis.size(), -1);
                // one pattern in eight captures on the second clock
                draft.clock = clocks > 1 && number % 8 == 7 ? 1 : 0;
                patterns.push_back(fill(draft, random));
            }
            if (block == 0) {
                Frame frame = captureFrame(circuit, patterns, first, 64, false);
                GoodMachine good;
                simulateGood(circuit, frame, good);
                long unknownNets = 0, unknownFlops = 0;
                for (const V &value : good.value)
                    if (~(value.one | value.zero) & 1) unknownNets++;
                for (const V &value : good.next)
                    if (~(value.one | value.zero) & 1) unknownFlops++;
                log.say("pattern 1: " + std::to_string(unknownNets) + " of " + std::to_string(good.value.size()) +
                        " nets and " + std::to_string(unknownFlops) + " captured bits are X");
            }
            long found = simulate(first, patterns.size(), false);
            log.say("random block " + std::to_string(block) + ": " + std::to_string(found) + " detected, " +
                    std::to_string(undetected()) + " left");
            if (found < 100 && block >= 3) break;
        }
    }

    SatStats satStats;
    long unconfirmed = 0;

    void deterministicPhase(const Structure &structure) {
        std::vector<uint8_t> targeted(set.faults.size(), 0);
        std::vector<std::unique_ptr<SatEngine>> engines;
        for (int t = 0; t < options.threads; t++)
            engines.push_back(std::make_unique<SatEngine>(circuit, options.conflicts, options.maxGates));
        // same fault of every slice side by side, so that one pattern can carry all eight cubes
        std::vector<int> firstCell(circuit.flat.levelNames.size(), -1);
        for (size_t c = 0; c < circuit.flat.cells.size(); c++) {
            int level = circuit.flat.cells[c].level;
            if (level >= 0 && firstCell[level] < 0) firstCell[level] = (int)c;
        }
        std::vector<std::pair<std::array<long, 3>, int>> keyed;
        for (int r : set.reps) {
            const Fault &fault = set.faults[r];
            // cells in scrambled order, so that a batch spreads over the whole block and its cubes rarely clash
            std::array<long, 3> key{(long)(mix((uint64_t)fault.cell + 1) >> 2), fault.pin * 2 + fault.stuck, r};
            if (fault.cell >= 0 && circuit.flat.cells[fault.cell].level >= 0) {
                int level = circuit.flat.cells[fault.cell].level;
                key = {(long)(mix((uint64_t)(fault.cell - firstCell[level]) + 1) >> 2), fault.pin * 2 + fault.stuck,
                       level};
            } else if (fault.cell < 0) {
                key = {(long)(mix(0x5000000ull + fault.pin) >> 2), fault.stuck, r};
            }
            keyed.push_back({key, r});
        }
        std::sort(keyed.begin(), keyed.end());
        std::vector<int> order;
        for (const auto &entry : keyed) order.push_back(entry.second);
        size_t batchIndex = 0;
        while (true) {
            auto batchStart = Clock::now();
            std::vector<int> batch;
            for (int r : order) {
                if (targeted[r]) continue;
                if (set.status[r] != FaultClass::ND && set.status[r] != FaultClass::PT) continue;
                batch.push_back(r);
                if ((int)batch.size() >= options.batch) break;
            }
            if (batch.empty() || (options.maxBatches >= 0 && (int)batchIndex >= options.maxBatches)) break;
            for (int r : batch) targeted[r] = 1;
            std::vector<SatResult> results(batch.size());
            std::vector<Cube> cubes(batch.size());
            std::vector<FaultClass> untestable(batch.size(), FaultClass::ND);
            std::atomic<size_t> cursor{0};
            auto work = [&](int worker) {
                SatEngine &engine = *engines[worker];
                while (true) {
                    size_t i = cursor.fetch_add(1);
                    if (i >= batch.size()) break;
                    const Fault &fault = set.faults[batch[i]];
                    results[i] = engine.generate(fault, false, &cubes[i]);
                    if (results[i] == SatResult::Untestable) {
                        SatResult relaxed = engine.generate(fault, true, nullptr);
                        if (relaxed == SatResult::Test) untestable[i] = FaultClass::AU;
                        else if (relaxed == SatResult::Untestable) untestable[i] = untestableClass(circuit, structure, fault);
                        else untestable[i] = FaultClass::AU;
                    }
                }
            };
            std::vector<std::thread> workers;
            for (int t = 0; t < options.threads; t++) workers.emplace_back(work, t);
            for (auto &worker : workers) worker.join();

            double satSeconds = std::chrono::duration<double>(Clock::now() - batchStart).count();
            {
                long fanoutGates = 0, faninGates = 0, variables = 0, limitedCalls = 0;
                for (auto &engine : engines) {
                    fanoutGates += engine->fanoutGates;
                    faninGates += engine->faninGates;
                    variables += engine->variables;
                    limitedCalls += engine->limitedCalls;
                    engine->fanoutGates = engine->faninGates = engine->variables = engine->limitedCalls = 0;
                }
                log.say("SAT cones: mean fanout " + std::to_string(fanoutGates / (long)batch.size()) + ", fanin " +
                        std::to_string(faninGates / (long)batch.size()) + " gates, " +
                        std::to_string(variables / (long)batch.size()) + " variables, " +
                        std::to_string(limitedCalls) + " limited");
            }
            std::vector<size_t> pending;
            long tests = 0, proved = 0, aborted = 0;
            for (size_t i = 0; i < batch.size(); i++) {
                int r = batch[i];
                satStats.calls++;
                if (results[i] == SatResult::Test) {
                    tests++;
                    pending.push_back(i);
                } else if (results[i] == SatResult::Untestable) {
                    proved++;
                    // a possible detection stays PT even when no hard test exists
                    if (set.status[r] == FaultClass::PT) continue;
                    set.status[r] = untestable[i];
                } else {
                    aborted++;
                    set.aborted[r] = 1;
                }
            }
            satStats.tests += tests;
            satStats.untestable += proved;
            satStats.aborted += aborted;

            // pack cubes into blocks of 64 patterns
            long found = 0;
            size_t blocks = 0;
            while (!pending.empty()) {
                std::vector<Draft> drafts;
                std::vector<size_t> leftover;
                for (size_t i : pending) {
                    int r = batch[i];
                    if (set.status[r] == FaultClass::DT) continue;
                    bool placed = false;
                    for (Draft &draft : drafts)
                        if (fits(draft, cubes[i])) {
                            place(draft, cubes[i]);
                            placed = true;
                            break;
                        }
                    if (!placed) {
                        if (drafts.size() < 64) {
                            Draft draft;
                            draft.stored.assign(circuit.flops.size(), -1);
                            draft.pi.assign(circuit.pis.size(), -1);
                            place(draft, cubes[i]);
                            drafts.push_back(std::move(draft));
                        } else {
                            leftover.push_back(i);
                        }
                    }
                }
                if (drafts.empty()) break;
                size_t first = patterns.size();
                for (const Draft &draft : drafts) {
                    Random random(options.seed, patterns.size());
                    patterns.push_back(fill(draft, random));
                }
                found += simulate(first, patterns.size(), false);
                blocks++;
                pending.clear();
                for (size_t i : leftover)
                    if (set.status[batch[i]] != FaultClass::DT) pending.push_back(i);
            }
            for (size_t i = 0; i < batch.size(); i++)
                if (results[i] == SatResult::Test && set.status[batch[i]] != FaultClass::DT) unconfirmed++;
            log.say("SAT batch " + std::to_string(batchIndex) + ": " + std::to_string(batch.size()) + " targets, " +
                    std::to_string(tests) + " tests, " + std::to_string(proved) + " untestable, " +
                    std::to_string(aborted) + " aborted in " + std::to_string((int)satSeconds) + " s; " +
                    std::to_string(found) + " detected by " +
                    std::to_string(patterns.size()) + " patterns so far; " + std::to_string(undetected()) + " left");
            batchIndex++;
        }
    }

    // One dropping pass over the patterns in the given order; returns the faults each pattern detects first
    std::vector<long> dropPass(const std::vector<int> &order, const std::vector<int> &list) {
        std::vector<Pattern> sequence;
        for (int index : order) sequence.push_back(patterns[index]);
        std::vector<long> credit(patterns.size(), 0);
        std::vector<uint8_t> done(set.faults.size(), 0);
        GoodMachine good;
        std::vector<Detection> detections;
        for (size_t start = 0; start < sequence.size(); start += 64) {
            size_t count = std::min<size_t>(64, sequence.size() - start);
            std::vector<int> active;
            for (int r : list)
                if (!done[r]) active.push_back(r);
            if (active.empty()) break;
            Frame frame = captureFrame(circuit, sequence, start, count, false);
            simulateGood(circuit, frame, good);
            simulateFaults(circuit, set.faults, active, frame, good, options.threads, detections);
            for (size_t i = 0; i < active.size(); i++) {
                if (detections[i].lane < 0) continue;
                done[active[i]] = 1;
                credit[order[start + detections[i].lane]]++;
            }
        }
        return credit;
    }

    // Drops patterns that detect nothing new, first last to first, then with the strongest patterns first
    // until a pass drops nothing. Every pass keeps each fault detected, so coverage is unchanged.
    void reverseCompaction() {
        std::vector<int> list;
        for (int r : set.reps)
            if (set.status[r] == FaultClass::DT && !byChainTest[r]) list.push_back(r);
        size_t before = patterns.size();
        std::vector<int> order;
        for (size_t i = patterns.size(); i-- > 0;) order.push_back((int)i);
        for (int pass = 0; pass < 6; pass++) {
            std::vector<long> credit = dropPass(order, list);
            std::vector<Pattern> kept;
            std::vector<long> keptCredit;
            for (size_t i = 0; i < patterns.size(); i++)
                if (credit[i]) {
                    kept.push_back(patterns[i]);
                    keptCredit.push_back(credit[i]);
                }
            bool dropped = kept.size() < patterns.size();
            log.say("compaction pass " + std::to_string(pass) + " keeps " + std::to_string(kept.size()) + " of " +
                    std::to_string(patterns.size()) + " patterns");
            patterns.swap(kept);
            if (!dropped && pass > 0) break;
            order.resize(patterns.size());
            for (size_t i = 0; i < order.size(); i++) order[i] = (int)i;
            std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return keptCredit[a] > keptCredit[b]; });
        }
        log.say("compaction keeps " + std::to_string(patterns.size()) + " of " + std::to_string(before) + " patterns");
    }

    // Untestable proofs checked against the final patterns; a contradiction is counted and the fault is DT
    long contradicted = 0;
    void checkUntestable() {
        std::vector<int> list;
        for (int r : set.reps)
            if (set.status[r] == FaultClass::UDRedundant || set.status[r] == FaultClass::UDBlocked) list.push_back(r);
        GoodMachine good;
        std::vector<Detection> detections;
        for (size_t start = 0; start < patterns.size() && !list.empty(); start += 64) {
            size_t count = std::min<size_t>(64, patterns.size() - start);
            Frame frame = captureFrame(circuit, patterns, start, count, false);
            simulateGood(circuit, frame, good);
            simulateFaults(circuit, set.faults, list, frame, good, options.threads, detections);
            std::vector<int> left;
            for (size_t i = 0; i < list.size(); i++) {
                if (detections[i].lane < 0) {
                    left.push_back(list[i]);
                    continue;
                }
                set.status[list[i]] = FaultClass::DT;
                set.pattern[list[i]] = (int)(start + detections[i].lane) + 1;
                set.obs[list[i]] = detections[i].obs;
                contradicted++;
            }
            list.swap(left);
        }
        log.say("untestable check: " + std::to_string(contradicted) + " proofs contradicted by simulation");
    }

    // Final pass: first detecting pattern and observation point on the final set
    void finalSimulation(bool holdFunctional) {
        for (int r : set.reps) {
            if (byChainTest[r]) continue;
            if (set.status[r] == FaultClass::DT || set.status[r] == FaultClass::PT) {
                set.status[r] = FaultClass::ND;
                set.pattern[r] = -1;
                set.obs[r] = -1;
                set.possible[r] = 0;
            }
            if (chainObs[r] >= 0 && set.status[r] == FaultClass::ND) {
                set.status[r] = FaultClass::PT;
                set.pattern[r] = 0;
                set.obs[r] = chainObs[r];
                set.possible[r] = 1;
            }
        }
        simulate(0, patterns.size(), holdFunctional);
    }
};

struct Counts {
    long byClass[8] = {0};
    long total = 0;
    void add(FaultClass value) {
        byClass[(int)value]++;
        total++;
    }
    long untestable() const {
        return byClass[(int)FaultClass::UDTied] + byClass[(int)FaultClass::UDUnused] +
               byClass[(int)FaultClass::UDBlocked] + byClass[(int)FaultClass::UDRedundant];
    }
    double testCoverage() const {
        long base = total - untestable();
        if (base <= 0) return 0;
        return 100.0 * (byClass[(int)FaultClass::DT] + 0.5 * byClass[(int)FaultClass::PT]) / base;
    }
    double faultCoverage() const {
        return total ? 100.0 * byClass[(int)FaultClass::DT] / total : 0;
    }
};

const FaultClass classOrder[] = {FaultClass::DT,        FaultClass::PT,          FaultClass::UDTied,
                                 FaultClass::UDUnused,  FaultClass::UDBlocked,   FaultClass::UDRedundant,
                                 FaultClass::AU,        FaultClass::ND};

std::string countsLine(const std::string &name, const Counts &counts) {
    std::ostringstream line;
    line << std::left << std::setw(28) << name << std::right << std::setw(10) << counts.total;
    for (FaultClass value : classOrder) line << std::setw(13) << counts.byClass[(int)value];
    line << std::fixed << std::setprecision(2) << std::setw(9) << counts.testCoverage() << std::setw(9)
         << counts.faultCoverage();
    return line.str();
}

std::string countsHeader(const std::string &name) {
    std::ostringstream line;
    line << std::left << std::setw(28) << name << std::right << std::setw(10) << "faults";
    for (FaultClass value : classOrder) line << std::setw(13) << className(value);
    line << std::setw(9) << "TC%" << std::setw(9) << "FC%";
    return line.str();
}

std::string countsJson(const Counts &counts) {
    std::ostringstream text;
    text << "{\"faults\": " << counts.total;
    for (FaultClass value : classOrder) text << ", \"" << className(value) << "\": " << counts.byClass[(int)value];
    text << std::fixed << std::setprecision(4) << ", \"test_coverage\": " << counts.testCoverage()
         << ", \"fault_coverage\": " << counts.faultCoverage() << "}";
    return text.str();
}

std::string jsonString(const std::string &text) {
    std::string out = "\"";
    for (char c : text) {
        if (c == '"' || c == '\\') out += '\\';
        out += c;
    }
    return out + "\"";
}

void writeOutputs(const Options &options, const Design &design, Engine &engine, const std::vector<std::string> &modules,
                  const std::map<std::string, std::string> &facts, Log &log) {
    const Circuit &circuit = *design.circuit;
    FaultSet &set = engine.set;
    // representatives pass their result to their class
    for (size_t i = 0; i < set.faults.size(); i++) {
        int r = set.rep[i];
        set.status[i] = set.status[r];
        set.pattern[i] = set.pattern[r];
        set.obs[i] = set.obs[r];
    }
    auto writeList = [&](const std::string &path, bool collapsed) {
        std::ofstream out(path, std::ios::binary);
        if (!out) throw std::runtime_error("cannot write " + path);
        out << "# path\tpin\tfault\tclass\tpattern\tobserved\trepresentative path\tpin\tfault\n";
        for (size_t i = 0; i < set.faults.size(); i++) {
            if (collapsed && set.rep[i] != (int)i) continue;
            const Fault &fault = set.faults[i];
            const Fault &rep = set.faults[set.rep[i]];
            bool named = set.status[i] == FaultClass::DT || set.status[i] == FaultClass::PT;
            out << faultPath(circuit, fault) << '\t' << faultPin(circuit, fault) << '\t' << (fault.stuck ? "sa1" : "sa0")
                << '\t' << className(set.status[i]) << '\t'
                << (set.pattern[i] >= 0 && named ? std::to_string(set.pattern[i]) : "-") << '\t'
                << (named ? obsName(circuit, set.obs[i]) : "-") << '\t'
                << faultPath(circuit, rep) << '\t' << faultPin(circuit, rep) << '\t' << (rep.stuck ? "sa1" : "sa0")
                << '\n';
        }
    };
    {
        std::ofstream aborted(options.out + "/aborted.txt", std::ios::binary);
        for (int r : set.reps)
            if (set.aborted[r] && set.status[r] == FaultClass::ND)
                aborted << faultPath(circuit, set.faults[r]) << '\t' << faultPin(circuit, set.faults[r]) << '\t'
                        << (set.faults[r].stuck ? "sa1" : "sa0") << '\n';
    }
    writeList(options.out + "/faults_full.txt", false);
    writeList(options.out + "/faults_collapsed.txt", true);

    Counts full, collapsed;
    std::map<std::string, Counts> byLevel, byModule, byLevelCollapsed, byModuleCollapsed;
    for (size_t i = 0; i < set.faults.size(); i++) {
        const Fault &fault = set.faults[i];
        std::string level = faultLevel(circuit, fault), module = faultModule(circuit, modules, fault);
        full.add(set.status[i]);
        byLevel[level].add(set.status[i]);
        byModule[module].add(set.status[i]);
        if (set.rep[i] == (int)i) {
            collapsed.add(set.status[i]);
            byLevelCollapsed[level].add(set.status[i]);
            byModuleCollapsed[module].add(set.status[i]);
        }
    }
    std::vector<std::string> levelOrder{"spine"};
    for (const std::string &name : circuit.flat.levelNames) levelOrder.push_back(name);

    std::ofstream report(options.out + "/coverage.rpt", std::ios::binary);
    report << "qm_atpg " << options.command << " on " << options.top << "\n\n";
    for (const auto &fact : facts) report << std::left << std::setw(26) << fact.first << fact.second << "\n";
    report << "\nTotals\n";
    report << countsHeader("list") << "\n" << countsLine("full", full) << "\n" << countsLine("collapsed", collapsed) << "\n";
    report << "\nTest coverage (full)       " << std::fixed << std::setprecision(2) << full.testCoverage() << " %\n";
    report << "Fault coverage (full)      " << full.faultCoverage() << " %\n";
    report << "Test coverage (collapsed)  " << collapsed.testCoverage() << " %\n";
    report << "Fault coverage (collapsed) " << collapsed.faultCoverage() << " %\n";
    report << "\nBy level, full list\n" << countsHeader("level") << "\n";
    for (const std::string &name : levelOrder)
        if (byLevel.count(name)) report << countsLine(name, byLevel[name]) << "\n";
    report << "\nBy level, collapsed list\n" << countsHeader("level") << "\n";
    for (const std::string &name : levelOrder)
        if (byLevelCollapsed.count(name)) report << countsLine(name, byLevelCollapsed[name]) << "\n";
    report << "\nBy module, full list (flat-named cells take the module of the nearest named flop or memory\n"
              "downstream, ties by name; ports are counted as (port))\n"
           << countsHeader("module") << "\n";
    for (const auto &entry : byModule) report << countsLine(entry.first, entry.second) << "\n";
    report << "\nBy module, collapsed list\n" << countsHeader("module") << "\n";
    for (const auto &entry : byModuleCollapsed) report << countsLine(entry.first, entry.second) << "\n";
    report << "\nUnknown (X) sources\n";
    for (const auto &entry : circuit.xSources) report << "  " << std::left << std::setw(26) << entry.first << entry.second << "\n";
    report << "  " << std::left << std::setw(26) << "scan_in during capture" << circuit.scanIns.size() << "\n";
    report << "\nStage times (s)\n";
    for (const auto &stage : log.stages)
        report << "  " << std::left << std::setw(26) << stage.first << std::fixed << std::setprecision(1) << stage.second << "\n";
    report << "\nCell models\n";
    for (const std::string &line : circuit.modelReport) report << "  " << line << "\n";
    if (!report) throw std::runtime_error("cannot write coverage.rpt");

    std::ofstream js(options.out + "/coverage.json", std::ios::binary);
    js << "{\n";
    for (const auto &fact : facts) js << "  " << jsonString(fact.first) << ": " << jsonString(fact.second) << ",\n";
    js << "  \"full\": " << countsJson(full) << ",\n  \"collapsed\": " << countsJson(collapsed) << ",\n";
    js << "  \"by_level\": {";
    bool firstEntry = true;
    for (const std::string &name : levelOrder) {
        if (!byLevel.count(name)) continue;
        js << (firstEntry ? "\n" : ",\n") << "    " << jsonString(name) << ": {\"full\": " << countsJson(byLevel[name])
           << ", \"collapsed\": " << countsJson(byLevelCollapsed[name]) << "}";
        firstEntry = false;
    }
    js << "\n  },\n  \"by_module\": {";
    firstEntry = true;
    for (const auto &entry : byModule) {
        js << (firstEntry ? "\n" : ",\n") << "    " << jsonString(entry.first) << ": {\"full\": " << countsJson(entry.second)
           << ", \"collapsed\": " << countsJson(byModuleCollapsed[entry.first]) << "}";
        firstEntry = false;
    }
    js << "\n  },\n  \"x_sources\": {";
    firstEntry = true;
    for (const auto &entry : circuit.xSources) {
        js << (firstEntry ? "\n" : ",\n") << "    " << jsonString(entry.first) << ": " << entry.second;
        firstEntry = false;
    }
    js << ",\n    \"scan_in during capture\": " << circuit.scanIns.size();
    js << "\n  },\n  \"stages\": {";
    firstEntry = true;
    for (const auto &stage : log.stages) {
        js << (firstEntry ? "\n" : ",\n") << "    " << jsonString(stage.first) << ": " << std::fixed
           << std::setprecision(2) << stage.second;
        firstEntry = false;
    }
    js << "\n  }\n}\n";

    std::ostringstream summary;
    summary << "full list " << full.total << " faults: TC " << std::fixed << std::setprecision(2) << full.testCoverage()
            << " %, FC " << full.faultCoverage() << " %; collapsed " << collapsed.total << ": TC "
            << collapsed.testCoverage() << " %, FC " << collapsed.faultCoverage() << " %";
    log.say(summary.str());
}

}  // namespace

int runFlow(const Options &options) {
    Log log;
    mkdir(options.out.c_str(), 0755);
    Design design;
    loadDesign(options, design, log);
    Circuit &circuit = *design.circuit;
    std::map<std::string, std::string> facts;
    facts["command"] = options.command;
    facts["seed"] = std::to_string(options.seed);
    facts["threads"] = std::to_string(options.threads);
    std::string sources;
    for (const std::string &path : options.netlists) sources += (sources.empty() ? "" : " ") + path;
    facts["netlists"] = sources;
    facts["model check"] = "pass: " + std::to_string(circuit.modelReport.size()) + " cell types, all modelled";

    std::vector<std::string> messages;
    int differing = alignChains(circuit, messages);
    for (const std::string &message : messages) log.say("chain table: " + message);
    messages.clear();
    int mismatches = checkChains(circuit, messages);
    for (const std::string &message : messages) log.say("chain check: " + message);
    log.say("chain check: " + std::to_string(differing) + " inversion and " + std::to_string(mismatches) +
            " order mismatches against the chain table");

    // The chain table is the inversion source of the specification, so any disagreement stops the run
    if (differing || mismatches) throw std::runtime_error("chain table does not match the netlist shift path");
    facts["chain table"] = "in_inv and out_inv match the netlist shift path";
    facts["chain check"] = "pass: shift frame matches the chain table for every cell";

    FaultSet set;
    buildFaults(circuit, set);
    collapseFaults(circuit, set);
    Structure structure = analyseStructure(circuit);
    long tied = 0, unused = 0;
    for (int r : set.reps) {
        FaultClass value = structuralClass(circuit, structure, set.faults[r]);
        if (value != FaultClass::ND) set.status[r] = value;
        if (value == FaultClass::UDTied) tied++;
        if (value == FaultClass::UDUnused) unused++;
    }
    log.say("faults: " + std::to_string(set.faults.size()) + " full, " + std::to_string(set.reps.size()) +
            " collapsed; structural: " + std::to_string(tied) + " tied, " + std::to_string(unused) + " unused");
    std::vector<std::string> modules = cellModules(circuit);
    log.stage("faults");

    Engine engine{options, circuit, set, log, {}, std::vector<uint8_t>(set.faults.size(), 0),
                  std::vector<int>(set.faults.size(), -1), {}, 0};
    ChainTest chainTest = makeChainTest(circuit);
    if (!circuit.chains.empty()) engine.chainTest(chainTest);
    log.stage("chain test");

    StilInfo info;
    info.sources = options.netlists;
    info.seed = options.seed;
    info.threads = options.threads;

    if (options.command == "faultsim") {
        StilPatterns read = readStil(options.stil, circuit);
        if (!read.hasChainTest) {
            for (int r : set.reps)
                if (engine.byChainTest[r] || engine.chainObs[r] >= 0) {
                    engine.byChainTest[r] = 0;
                    engine.chainObs[r] = -1;
                    set.possible[r] = 0;
                    set.status[r] = FaultClass::ND;
                    set.pattern[r] = -1;
                    set.obs[r] = -1;
                }
        }
        if (!options.classes.empty()) {
            // untestable classes of an earlier run, so that test coverage has the same base
            std::ifstream in(options.classes);
            if (!in) throw std::runtime_error("cannot read " + options.classes);
            std::map<std::string, FaultClass> known;
            std::string line;
            while (std::getline(in, line)) {
                if (line.empty() || line[0] == '#') continue;
                std::istringstream fields(line);
                std::string path, pin, stuck, name;
                std::getline(fields, path, '\t');
                std::getline(fields, pin, '\t');
                std::getline(fields, stuck, '\t');
                std::getline(fields, name, '\t');
                for (FaultClass value : {FaultClass::UDTied, FaultClass::UDUnused, FaultClass::UDBlocked,
                                         FaultClass::UDRedundant, FaultClass::AU})
                    if (name == className(value)) known[path + "\t" + pin + "\t" + stuck] = value;
            }
            long applied = 0;
            for (int r : set.reps) {
                if (set.status[r] != FaultClass::ND) continue;
                const Fault &fault = set.faults[r];
                auto it = known.find(faultPath(circuit, fault) + "\t" + faultPin(circuit, fault) + "\t" +
                                     (fault.stuck ? "sa1" : "sa0"));
                if (it == known.end()) continue;
                set.status[r] = it->second;
                applied++;
            }
            log.say("classes from " + options.classes + ": " + std::to_string(applied) + " collapsed faults UD or AU");
            facts["classes"] = options.classes + " (UD and AU taken from it)";
        }
        engine.patterns = read.patterns;
        log.say("read " + std::to_string(read.patterns.size()) + " capture patterns from " + options.stil +
                (read.hasChainTest ? " (with chain test)" : ""));
        engine.simulate(0, engine.patterns.size(), options.holdFunctional);
        log.stage("fault simulation");
        facts["stil"] = options.stil;
        facts["hold functional"] = options.holdFunctional ? "yes: _pi at functional_hold, no _po strobes" : "no";
        facts["patterns"] = std::to_string(engine.patterns.size() + (read.hasChainTest ? 1 : 0));
        facts["note"] = options.classes.empty()
                            ? "faultsim classes are DT, PT, structural UD (tied, unused) and ND; no SAT is run"
                            : "DT and PT from simulation; UD and AU from the classes file; no SAT is run";
        facts["run time"] = std::to_string((int)log.elapsed()) + " s";
        writeOutputs(options, design, engine, modules, facts, log);
        return 0;
    }

    if (!options.debugFault.empty()) {
        std::istringstream fields(options.debugFault);
        std::string path, pin, stuck;
        fields >> path >> pin >> stuck;
        for (size_t i = 0; i < set.faults.size(); i++) {
            const Fault &fault = set.faults[i];
            if (faultPath(circuit, fault) != path || faultPin(circuit, fault) != pin || (fault.stuck ? "sa1" : "sa0") != stuck)
                continue;
            SatEngine engine(circuit, options.conflicts, options.maxGates);
            engine.verbose = true;
            Cube cube;
            for (int relaxed = 0; relaxed < 2; relaxed++) {
                auto begin = Clock::now();
                SatResult result = engine.generate(fault, relaxed, &cube);
                double seconds = std::chrono::duration<double>(Clock::now() - begin).count();
                log.say(std::string(relaxed ? "relaxed" : "normal") + ": " +
                        (result == SatResult::Test ? "test" : result == SatResult::Untestable ? "untestable" : "aborted") +
                        " in " + std::to_string(seconds) + " s, cube " + std::to_string(cube.flops.size()) + " flops, " +
                        std::to_string(cube.pis.size()) + " inputs, clock " + std::to_string(cube.clock));
            }
            return 0;
        }
        throw std::runtime_error("fault not found: " + options.debugFault);
    }
    engine.randomPhase();
    log.stage("random patterns");
    {
        std::vector<Response> expected = responses(circuit, engine.patterns, false);
        writeStil(options.out + "/patterns_random.stil", circuit, info, chainTest, engine.patterns, expected);
        log.say("wrote " + options.out + "/patterns_random.stil");
    }
    if (options.stopAfter == "random") {
        facts["run time"] = std::to_string((int)log.elapsed()) + " s";
        writeOutputs(options, design, engine, modules, facts, log);
        return 0;
    }
    engine.deterministicPhase(structure);
    log.stage("deterministic patterns");
    engine.reverseCompaction();
    engine.finalSimulation(false);
    engine.checkUntestable();
    log.stage("compaction");

    std::vector<Response> expected = responses(circuit, engine.patterns, false);
    writeStil(options.out + "/patterns.stil", circuit, info, chainTest, engine.patterns, expected);
    log.stage("write patterns");
    long possibleOnly = 0;
    for (int r : set.reps)
        if (set.status[r] == FaultClass::PT) possibleOnly++;
    facts["patterns"] = std::to_string(engine.patterns.size() + 1) + " (chain test + " +
                        std::to_string(engine.patterns.size()) + " capture patterns)";
    facts["test cycles"] = std::to_string((long)engine.patterns.size() * (circuit.shiftLength + 1) + circuit.shiftLength) +
                           " (patterns x " + std::to_string(circuit.shiftLength + 1) + " + chain test " +
                           std::to_string(circuit.shiftLength) + ")";
    facts["sat"] = std::to_string(engine.satStats.calls) + " targets, " + std::to_string(engine.satStats.tests) +
                   " tests, " + std::to_string(engine.satStats.untestable) + " untestable, " +
                   std::to_string(engine.satStats.aborted) + " aborted (conflict limit " +
                   std::to_string(options.conflicts) + ")";
    facts["cubes not confirmed"] = std::to_string(engine.unconfirmed);
    facts["untestable check"] = std::to_string(engine.contradicted) +
                                " UD-redundant/UD-blocked faults detected by the final patterns (counted DT)";
    facts["run time"] = std::to_string((int)log.elapsed()) + " s";
    writeOutputs(options, design, engine, modules, facts, log);
    log.stage("reports");
    return 0;
}

}  // namespace atpg
