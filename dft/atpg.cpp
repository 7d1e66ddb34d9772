// stuck-at pattern generation for a full-scan netlist model written by model.py

#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <cctype>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using std::string;
using std::vector;
using Word = uint64_t;

enum Operator { CONST0, CONST1, INPUT, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR };
enum Flag { CLOCK_FLAG = 1, GATE_ENABLE_FLAG = 2, LATCH_CLOCK_FLAG = 4 };
enum Source { FREE, FIXED0, FIXED1, UNKNOWN };
enum Status { UNTRIED, DT, UT, UB, UR, AU, ND, REDUNDANT_CAPTURE };

static double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static void fail(const string &message) {
    std::fprintf(stderr, "atpg: %s\n", message.c_str());
    std::exit(1);
}

static bool spare_name(const string &local) {
    return local.rfind("spare", 0) == 0 && local.size() > 5 && std::isdigit(local[5]);
}

// model

struct InputRole {
    int node;
    string kind;
    string name;
    int capture = 0;
    int shift = 0;
    int cell = -1;
};

struct Observer {
    int node;
    string kind;
    string name;
    int cell = -1;
};

struct Chain {
    string in, out;
    int length = 0;
    int out_parity = 0;
    int lockups = 0;
    vector<int> cells;
    vector<int> parity;
};

struct Fault {
    int node;
    int value;
    int klass;
    string path;
    string pin;
    bool partition;
    bool apart;  // a spare cell or a revision tie, counted apart from the levels
};

struct Model {
    int nodes = 0;
    vector<uint8_t> op, flags;
    vector<int> fanin_start, fanin;
    vector<int> fanout_start, fanout;
    vector<int> order, level;
    int levels = 0;
    vector<InputRole> inputs;
    vector<Observer> observers;
    vector<string> cell_paths;
    vector<int> cell_ppi, cell_ppo;
    vector<Chain> chains;
    vector<int> constrained;  // per cell: -1 or the value
    struct Lockup {
        int gate, q, opaque;
    };
    vector<Lockup> lockups;
    vector<Fault> faults;
    int classes = 0;
    vector<int> class_rep;
    vector<int> class_members;
    vector<vector<int>> class_faults;

    void read(const string &path) {
        std::ifstream in(path);
        if (!in) fail("cannot open " + path);
        string line, word;
        std::getline(in, line);
        if (line != "model 1") fail(path + ": not a model");
        in >> word >> nodes;
        op.resize(nodes);
        flags.resize(nodes);
        fanin_start.assign(nodes + 1, 0);
        for (int node = 0; node < nodes; node++) {
            int operation, flag, count;
            in >> operation >> flag >> count;
            op[node] = operation;
            flags[node] = flag;
            for (int k = 0; k < count; k++) {
                int source;
                in >> source;
                fanin.push_back(source);
            }
            fanin_start[node + 1] = fanin.size();
        }
        std::getline(in, line);
        while (std::getline(in, line)) {
            std::istringstream words(line);
            words >> word;
            if (word == "input") {
                InputRole role;
                words >> role.node >> role.kind;
                if (role.kind == "ppi") {
                    words >> role.cell;
                    role.name = std::to_string(role.cell);
                } else {
                    words >> role.name;
                }
                if (role.kind == "cpi") words >> role.capture >> role.shift;
                if (role.kind == "clock") words >> role.capture;
                inputs.push_back(role);
            } else if (word == "observe") {
                Observer observer;
                words >> observer.node >> observer.kind;
                if (observer.kind == "ppo") {
                    words >> observer.cell;
                    observer.name = std::to_string(observer.cell);
                } else {
                    words >> observer.name;
                }
                observers.push_back(observer);
            } else if (word == "cell") {
                int number;
                string name;
                words >> number >> name;
                cell_paths.push_back(name);
            } else if (word == "chain") {
                Chain chain;
                int number;
                words >> number >> chain.in >> chain.out >> chain.length >> chain.out_parity >> chain.lockups;
                std::getline(in, line);
                std::istringstream items(line);
                items >> word;
                string item;
                while (items >> item) {
                    size_t colon = item.find(':');
                    chain.cells.push_back(std::stoi(item.substr(0, colon)));
                    chain.parity.push_back(std::stoi(item.substr(colon + 1)));
                }
                if ((int)chain.cells.size() != chain.length) fail("chain length mismatch");
                chains.push_back(chain);
            } else if (word == "constrain") {
                int number, value;
                words >> number >> value;
                if (constrained.empty()) constrained.assign(cell_paths.size(), -1);
                constrained[number] = value;
            } else if (word == "lockup") {
                Lockup lockup;
                words >> lockup.gate >> lockup.q >> lockup.opaque;
                lockups.push_back(lockup);
            } else if (word == "classes") {
                words >> classes;
            } else if (word == "fault") {
                Fault fault;
                words >> fault.node >> fault.value >> fault.klass >> fault.path >> fault.pin;
                fault.partition = fault.path.rfind("u_stripe", 0) == 0 && fault.path.find('/') != string::npos;
                string local = fault.path.substr(fault.path.rfind('/') + 1);
                fault.apart = spare_name(local) || local.rfind("u_revision.", 0) == 0;
                faults.push_back(fault);
            } else if (!word.empty()) {
                fail(path + ": cannot read line " + line.substr(0, 60));
            }
        }
        if (constrained.empty()) constrained.assign(cell_paths.size(), -1);
        cell_ppi.assign(cell_paths.size(), -1);
        cell_ppo.assign(cell_paths.size(), -1);
        for (auto &role : inputs)
            if (role.kind == "ppi") cell_ppi[role.cell] = role.node;
        for (auto &observer : observers)
            if (observer.kind == "ppo") cell_ppo[observer.cell] = observer.node;
        class_rep.assign(classes, -1);
        class_members.assign(classes, 0);
        class_faults.assign(classes, {});
        for (int index = 0; index < (int)faults.size(); index++) {
            int klass = faults[index].klass;
            if (class_rep[klass] < 0) class_rep[klass] = index;
            class_members[klass]++;
            class_faults[klass].push_back(index);
        }
        levelize();
    }

    // spare cells that an ECO wired into logic: their faults count in their level
    vector<string> use_spares(const string &path, long &moved) {
        std::ifstream in(path);
        if (!in) fail("cannot open " + path);
        vector<string> names;
        std::map<string, int> matched;
        string line;
        for (int number = 1; std::getline(in, line); number++) {
            std::istringstream words(line.substr(0, line.find('#')));
            string name, extra;
            if (!(words >> name)) continue;
            if (words >> extra) fail(path + ":" + std::to_string(number) + ": one instance name a line");
            if (!spare_name(name.substr(name.rfind('/') + 1)))
                fail(path + ":" + std::to_string(number) + ": " + name + " is not a spare cell");
            if (matched.emplace(name, 0).second) names.push_back(name);
        }
        if (names.empty()) fail(path + " names no instance");
        moved = 0;
        for (auto &fault : faults) {
            auto found = matched.find(fault.path);
            if (found == matched.end()) continue;
            fault.apart = false;
            found->second++;
            moved++;
        }
        string missing;
        for (auto &name : names)
            if (!matched[name]) missing += " " + name;
        if (!missing.empty()) fail(path + ": not in the model:" + missing);
        return names;
    }

    void levelize() {
        vector<int> count(nodes, 0);
        for (int node = 0; node < nodes; node++)
            for (int k = fanin_start[node]; k < fanin_start[node + 1]; k++) count[fanin[k]]++;
        fanout_start.assign(nodes + 1, 0);
        for (int node = 0; node < nodes; node++) fanout_start[node + 1] = fanout_start[node] + count[node];
        fanout.assign(fanin.size(), 0);
        vector<int> fill(fanout_start.begin(), fanout_start.end() - 1);
        for (int node = 0; node < nodes; node++)
            for (int k = fanin_start[node]; k < fanin_start[node + 1]; k++) fanout[fill[fanin[k]]++] = node;
        vector<int> pending(nodes);
        level.assign(nodes, 0);
        order.clear();
        for (int node = 0; node < nodes; node++) {
            pending[node] = fanin_start[node + 1] - fanin_start[node];
            if (!pending[node]) order.push_back(node);
        }
        for (size_t position = 0; position < order.size(); position++) {
            int node = order[position];
            for (int k = fanout_start[node]; k < fanout_start[node + 1]; k++) {
                int next = fanout[k];
                level[next] = std::max(level[next], level[node] + 1);
                if (--pending[next] == 0) order.push_back(next);
            }
        }
        if ((int)order.size() != nodes) fail("the model has a combinational loop");
        for (int node = 0; node < nodes; node++) levels = std::max(levels, level[node] + 1);
    }
};

// analysis modes

struct Mode {
    string name;
    vector<uint8_t> source;    // per node with op INPUT: FREE, FIXED0, FIXED1 or UNKNOWN
    vector<uint8_t> observed;  // per node
    vector<uint8_t> may_be_x;  // per node
};

enum ModeKind { CAPTURE, SRAM_BYPASS, UNCONSTRAINED, SHIFT };

static Mode make_mode(const Model &model, ModeKind kind, const vector<int> &extra_observers = {},
                      const vector<int> &extra_controls = {}) {
    Mode mode;
    const char *names[] = {"capture", "sram-bypass", "unconstrained", "shift"};
    mode.name = names[kind];
    mode.source.assign(model.nodes, UNKNOWN);
    mode.observed.assign(model.nodes, 0);
    for (auto &role : model.inputs) {
        uint8_t source = UNKNOWN;
        if (role.kind == "pi") {
            source = FREE;
        } else if (role.kind == "si") {
            source = (kind == CAPTURE || kind == SRAM_BYPASS) ? FIXED0 : FREE;
        } else if (role.kind == "cpi") {
            int value = kind == SHIFT ? role.shift : role.capture;
            source = kind == UNCONSTRAINED ? FREE : (value ? FIXED1 : FIXED0);
        } else if (role.kind == "clock") {
            source = (role.capture || kind == UNCONSTRAINED) ? FIXED1 : FIXED0;
        } else if (role.kind == "ppi") {
            int value = model.constrained[role.cell];
            if (value < 0 || kind == UNCONSTRAINED || kind == SHIFT)
                source = FREE;
            else
                source = value ? FIXED1 : FIXED0;
        } else if (role.kind == "xsram") {
            source = (kind == SRAM_BYPASS || kind == UNCONSTRAINED) ? FREE : UNKNOWN;
        } else if (role.kind == "xhold") {
            source = kind == UNCONSTRAINED ? FREE : UNKNOWN;
        }
        mode.source[role.node] = source;
    }
    for (auto &observer : model.observers) {
        bool scan_out = observer.name.rfind("scan_out[", 0) == 0;
        bool seen = observer.kind == "ppo" || (observer.kind == "po" && (kind == SHIFT ? scan_out : !scan_out));
        if (observer.kind == "po" && kind == UNCONSTRAINED) seen = true;
        if (observer.kind == "sram") seen = kind == SRAM_BYPASS || kind == UNCONSTRAINED;
        if (observer.kind == "hold") seen = kind == UNCONSTRAINED;
        if (seen) mode.observed[observer.node] = 1;
    }
    for (int node : extra_observers) mode.observed[node] = 1;
    for (int node : extra_controls) mode.source[node] = FREE;
    mode.may_be_x.assign(model.nodes, 0);
    for (int node : model.order) {
        if (model.op[node] == INPUT) {
            mode.may_be_x[node] = mode.source[node] == UNKNOWN;
            continue;
        }
        for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
            if (mode.may_be_x[model.fanin[k]]) mode.may_be_x[node] = 1;
    }
    return mode;
}

// three-valued words: one and zero planes, neither set is x

struct Value {
    Word one, zero;
};

static inline Value evaluate(uint8_t operation, const Value *in, int count) {
    Value out{0, 0};
    switch (operation) {
    case CONST0: out = {0, ~Word(0)}; break;
    case CONST1: out = {~Word(0), 0}; break;
    case BUF: out = in[0]; break;
    case NOT: out = {in[0].zero, in[0].one}; break;
    case AND:
    case NAND:
        out = {~Word(0), 0};
        for (int k = 0; k < count; k++) out = {out.one & in[k].one, out.zero | in[k].zero};
        if (operation == NAND) out = {out.zero, out.one};
        break;
    case OR:
    case NOR:
        out = {0, ~Word(0)};
        for (int k = 0; k < count; k++) out = {out.one | in[k].one, out.zero & in[k].zero};
        if (operation == NOR) out = {out.zero, out.one};
        break;
    case XOR:
    case XNOR:
        out = in[0];
        for (int k = 1; k < count; k++)
            out = {(out.one & in[k].zero) | (out.zero & in[k].one), (out.one & in[k].one) | (out.zero & in[k].zero)};
        if (operation == XNOR) out = {out.zero, out.one};
        break;
    default: break;
    }
    return out;
}

// patterns: the values of the free inputs, one bit each

struct PatternSet {
    vector<int> free_nodes;        // the nodes that patterns set
    vector<int> slot;              // per node: index into free_nodes or -1
    vector<vector<Word>> bits;     // per pattern
    vector<vector<Word>> care;     // per pattern, set bits came from a test cube

    void init(const Model &model, const Mode &mode) {
        slot.assign(model.nodes, -1);
        for (auto &role : model.inputs)
            if (mode.source[role.node] == FREE) {
                slot[role.node] = free_nodes.size();
                free_nodes.push_back(role.node);
            }
    }
    size_t words() const { return (free_nodes.size() + 63) / 64; }
    int get(int pattern, int index) const { return (bits[pattern][index / 64] >> (index % 64)) & 1; }
};

// good-machine simulation of up to 64 patterns

struct Simulator {
    const Model &model;
    const Mode &mode;
    vector<Value> good;
    Word valid = 0;

    Simulator(const Model &model, const Mode &mode) : model(model), mode(mode), good(model.nodes) {}

    void load(const PatternSet &set, int first, int count) {
        valid = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
        for (int node = 0; node < model.nodes; node++) {
            if (model.op[node] != INPUT) continue;
            uint8_t source = mode.source[node];
            if (source == FIXED0) good[node] = {0, ~Word(0)};
            else if (source == FIXED1) good[node] = {~Word(0), 0};
            else if (source == UNKNOWN) good[node] = {0, 0};
            else {
                int index = set.slot[node];
                Word word = 0;
                for (int p = 0; p < count; p++) word |= Word(set.get(first + p, index)) << p;
                good[node] = {word, ~word};
            }
        }
        Value in[64];
        for (int node : model.order) {
            if (model.op[node] == INPUT) continue;
            int count_in = 0;
            for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) in[count_in++] = good[model.fanin[k]];
            good[node] = evaluate(model.op[node], in, count_in);
        }
    }
};

// single-fault propagation over the good values of a batch

struct FaultPropagator {
    const Model &model;
    const Mode &mode;
    vector<Value> faulty;
    vector<int> stamp;
    vector<vector<int>> buckets;
    int current = 0;

    FaultPropagator(const Model &model, const Mode &mode)
        : model(model), mode(mode), faulty(model.nodes), stamp(model.nodes, -1), buckets(model.levels) {}

    // the patterns of the batch that detect the fault
    Word detect(const Simulator &sim, int node, int value, Word valid) {
        current++;
        const vector<Value> &good = sim.good;
        int stuck = (model.flags[node] & CLOCK_FLAG) ? 0 : value;
        Value forced = stuck ? Value{~Word(0), 0} : Value{0, ~Word(0)};
        Value g = good[node];
        Word differ = ((g.one & forced.zero) | (g.zero & forced.one) | (~(g.one | g.zero))) & valid;
        if (!differ) return 0;
        Word detected = 0;
        faulty[node] = forced;
        stamp[node] = current;
        if (mode.observed[node]) detected |= ((g.one & forced.zero) | (g.zero & forced.one)) & valid;
        int low = model.levels, high = 0;
        auto push = [&](int from) {
            for (int k = model.fanout_start[from]; k < model.fanout_start[from + 1]; k++) {
                int next = model.fanout[k];
                if (stamp[next] == -current - 2) continue;
                stamp[next] = -current - 2;
                int lv = model.level[next];
                buckets[lv].push_back(next);
                low = std::min(low, lv);
                high = std::max(high, lv);
            }
        };
        push(node);
        Value in[64];
        for (int lv = low; lv <= high; lv++) {
            auto &bucket = buckets[lv];
            for (size_t position = 0; position < bucket.size(); position++) {
                int next = bucket[position];
                int count_in = 0;
                for (int k = model.fanin_start[next]; k < model.fanin_start[next + 1]; k++) {
                    int source = model.fanin[k];
                    in[count_in++] = stamp[source] == current ? faulty[source] : good[source];
                }
                Value out = evaluate(model.op[next], in, count_in);
                Value base = good[next];
                if (((out.one ^ base.one) | (out.zero ^ base.zero)) & valid) {
                    faulty[next] = out;
                    stamp[next] = current;
                    if (mode.observed[next]) detected |= ((base.one & out.zero) | (base.zero & out.one)) & valid;
                    push(next);
                } else {
                    stamp[next] = 0;
                }
            }
            bucket.clear();
        }
        return detected;
    }
};

// sat-based test generation on the cone of one fault

enum Verdict { TESTABLE, UNTESTABLE, ABORTED };

struct Cube {
    vector<std::pair<int, int>> values;  // (free input node, value)
};

struct SatGenerator {
    const Model &model;
    const Mode &mode;
    vector<uint8_t> useful;  // node reaches an observed node
    vector<int> good_stamp, faulty_stamp, cone_stamp;
    vector<int> g1, g0, f1, f0;
    int stamp = 0;
    CaDiCaL::Solver *solver = nullptr;
    int next_var = 0;
    int truth = 0;
    long conflicts;
    size_t cone_limit;

    SatGenerator(const Model &model, const Mode &mode, long conflicts, size_t cone_limit)
        : model(model), mode(mode), good_stamp(model.nodes, 0), faulty_stamp(model.nodes, 0),
          cone_stamp(model.nodes, 0), g1(model.nodes), g0(model.nodes), f1(model.nodes), f0(model.nodes),
          conflicts(conflicts), cone_limit(cone_limit) {
        useful.assign(model.nodes, 0);
        for (int k = model.nodes - 1; k >= 0; k--) {
            int node = model.order[k];
            if (mode.observed[node]) useful[node] = 1;
            if (!useful[node]) continue;
            for (int f = model.fanin_start[node]; f < model.fanin_start[node + 1]; f++) useful[model.fanin[f]] = 1;
        }
    }

    int fresh() { return ++next_var; }
    void clause(std::initializer_list<int> lits) {
        for (int lit : lits) solver->add(lit);
        solver->add(0);
    }
    void clause(const vector<int> &lits) {
        for (int lit : lits) solver->add(lit);
        solver->add(0);
    }

    int conj(vector<int> lits) {
        vector<int> kept;
        for (int lit : lits) {
            if (lit == -truth) return -truth;
            if (lit == truth) continue;
            kept.push_back(lit);
        }
        std::sort(kept.begin(), kept.end());
        kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
        for (size_t k = 1; k < kept.size(); k++)
            if (std::binary_search(kept.begin(), kept.end(), -kept[k])) return -truth;
        if (kept.empty()) return truth;
        if (kept.size() == 1) return kept[0];
        int out = fresh();
        vector<int> big{out};
        for (int lit : kept) {
            clause({-out, lit});
            big.push_back(-lit);
        }
        clause(big);
        return out;
    }
    int disj(vector<int> lits) {
        for (int &lit : lits) lit = -lit;
        return -conj(lits);
    }
    int exclusive(int a, int b) {
        if (a == truth) return -b;
        if (a == -truth) return b;
        if (b == truth) return -a;
        if (b == -truth) return a;
        if (a == b) return -truth;
        if (a == -b) return truth;
        int out = fresh();
        clause({-out, a, b});
        clause({-out, -a, -b});
        clause({out, -a, b});
        clause({out, a, -b});
        return out;
    }

    // the rails of a node from the rails of its fanins
    void gate(int node, const vector<int> &one, const vector<int> &zero, int &out1, int &out0) {
        uint8_t operation = model.op[node];
        bool binary = !mode.may_be_x[node];
        switch (operation) {
        case CONST0: out1 = -truth; out0 = truth; return;
        case CONST1: out1 = truth; out0 = -truth; return;
        case BUF: out1 = one[0]; out0 = zero[0]; return;
        case NOT: out1 = zero[0]; out0 = one[0]; return;
        case AND:
        case NAND:
            out1 = conj(one);
            out0 = binary ? -out1 : disj(zero);
            if (operation == NAND) std::swap(out1, out0);
            return;
        case OR:
        case NOR:
            out1 = disj(one);
            out0 = binary ? -out1 : conj(zero);
            if (operation == NOR) std::swap(out1, out0);
            return;
        case XOR:
        case XNOR: {
            int a1 = one[0], a0 = zero[0];
            for (size_t k = 1; k < one.size(); k++) {
                if (binary) {
                    a1 = exclusive(a1, one[k]);
                    a0 = -a1;
                } else {
                    int b1 = one[k], b0 = zero[k];
                    int n1 = disj({conj({a1, b0}), conj({a0, b1})});
                    int n0 = disj({conj({a1, b1}), conj({a0, b0})});
                    a1 = n1;
                    a0 = n0;
                }
            }
            out1 = a1;
            out0 = a0;
            if (operation == XNOR) std::swap(out1, out0);
            return;
        }
        default: break;
        }
        fail("gate: unexpected operator");
    }

    void encode_good(int root) {
        vector<std::pair<int, int>> work{{root, 0}};
        while (!work.empty()) {
            auto [node, state] = work.back();
            if (good_stamp[node] == stamp) {
                work.pop_back();
                continue;
            }
            if (state == 0) {
                work.back().second = 1;
                for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
                    if (good_stamp[model.fanin[k]] != stamp) work.push_back({model.fanin[k], 0});
                continue;
            }
            work.pop_back();
            good_stamp[node] = stamp;
            if (model.op[node] == INPUT) {
                uint8_t source = mode.source[node];
                if (source == FREE) {
                    int var = fresh();
                    g1[node] = var;
                    g0[node] = -var;
                } else if (source == FIXED0) {
                    g1[node] = -truth;
                    g0[node] = truth;
                } else if (source == FIXED1) {
                    g1[node] = truth;
                    g0[node] = -truth;
                } else {
                    g1[node] = -truth;
                    g0[node] = -truth;
                }
                continue;
            }
            vector<int> one, zero;
            for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) {
                one.push_back(g1[model.fanin[k]]);
                zero.push_back(g0[model.fanin[k]]);
            }
            gate(node, one, zero, g1[node], g0[node]);
        }
    }

    // test for stuck-at value at node; fills the cube when testable
    Verdict generate(int site, int value, Cube *cube, const vector<std::pair<int, int>> *assumptions = nullptr) {
        stamp++;
        if (!useful[site]) return UNTESTABLE;
        vector<int> cone;
        cone_stamp[site] = stamp;
        cone.push_back(site);
        for (size_t position = 0; position < cone.size(); position++) {
            int node = cone[position];
            for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
                int next = model.fanout[k];
                if (cone_stamp[next] == stamp || !useful[next]) continue;
                cone_stamp[next] = stamp;
                cone.push_back(next);
            }
            if (cone.size() > cone_limit) return ABORTED;
        }
        std::sort(cone.begin(), cone.end(), [&](int a, int b) { return model.level[a] < model.level[b]; });

        CaDiCaL::Solver sat;
        solver = &sat;
        next_var = 0;
        truth = fresh();
        clause({truth});

        int stuck = (model.flags[site] & CLOCK_FLAG) ? 0 : value;
        for (int node : cone)
            for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++)
                if (cone_stamp[model.fanin[k]] != stamp) encode_good(model.fanin[k]);
        encode_good(site);
        vector<int> detect;
        for (int node : cone) {
            if (node == site) {
                f1[node] = stuck ? truth : -truth;
                f0[node] = stuck ? -truth : truth;
            } else {
                vector<int> one, zero;
                for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) {
                    int source = model.fanin[k];
                    bool inside = cone_stamp[source] == stamp;
                    one.push_back(inside ? f1[source] : g1[source]);
                    zero.push_back(inside ? f0[source] : g0[source]);
                }
                gate(node, one, zero, f1[node], f0[node]);
                if (good_stamp[node] != stamp) encode_good(node);
            }
            if (mode.observed[node]) {
                int differ = disj({conj({g1[node], f0[node]}), conj({g0[node], f1[node]})});
                if (differ != -truth) detect.push_back(differ);
            }
        }
        if (detect.empty()) {
            solver = nullptr;
            return UNTESTABLE;
        }
        clause(detect);
        if (assumptions)
            for (auto [node, bit] : *assumptions)
                if (good_stamp[node] == stamp && mode.source[node] == FREE) sat.assume(bit ? g1[node] : -g1[node]);
        sat.limit("conflicts", conflicts);
        int result = sat.solve();
        Verdict verdict = result == 10 ? TESTABLE : result == 20 ? UNTESTABLE : ABORTED;
        if (verdict == TESTABLE && cube) {
            cube->values.clear();
            for (auto &role : model.inputs) {
                int node = role.node;
                if (good_stamp[node] != stamp || mode.source[node] != FREE) continue;
                int var = g1[node];
                cube->values.push_back({node, sat.val(var) > 0 ? 1 : 0});
            }
        }
        solver = nullptr;
        return verdict;
    }
};

// the run

struct Options {
    string model, out;
    int threads = 8;
    unsigned seed = 1;
    int shift_batches = 8;
    int random_batches = 64;
    int random_stop = 32;
    long conflicts = 2000;
    long retry_conflicts = 50000;
    size_t cone_limit = 400000;
    int sample = 200;
    int subset_first = 64;
    int subset_random = 64;
    bool what_if = true;
    vector<string> observe_points;
    string used_spares;
};

template <typename Body>
static void parallel(int threads, size_t count, Body body) {
    std::atomic<size_t> next{0};
    vector<std::thread> pool;
    for (int t = 0; t < threads; t++)
        pool.emplace_back([&, t] {
            while (true) {
                size_t start = next.fetch_add(64);
                if (start >= count) break;
                size_t end = std::min(count, start + 64);
                for (size_t index = start; index < end; index++) body(t, index);
            }
        });
    for (auto &thread : pool) thread.join();
}

struct Run {
    Model model;
    Options options;
    std::mt19937_64 random;
    vector<uint8_t> status;
    vector<uint8_t> by_chain;
    vector<uint8_t> gate_enable;
    vector<int> first_pattern;
    PatternSet patterns;
    std::chrono::steady_clock::time_point start = std::chrono::steady_clock::now();

    void log(const string &text) { std::printf("atpg: %7.1f s  %s\n", seconds_since(start), text.c_str()); std::fflush(stdout); }

    int rep(int klass) const { return model.class_rep[klass]; }

    vector<int> open_classes() const {
        vector<int> open;
        for (int klass = 0; klass < model.classes; klass++)
            if (status[klass] == UNTRIED || status[klass] == ND) open.push_back(klass);
        return open;
    }

    // constant nets from the tie cells alone
    void tied() {
        Mode mode;
        mode.source.assign(model.nodes, UNKNOWN);
        Simulator sim(model, mode);
        for (int node : model.order) {
            if (model.op[node] == INPUT) {
                sim.good[node] = {0, 0};
                continue;
            }
            Value in[64];
            int count = 0;
            for (int k = model.fanin_start[node]; k < model.fanin_start[node + 1]; k++) in[count++] = sim.good[model.fanin[k]];
            sim.good[node] = evaluate(model.op[node], in, count);
        }
        int found = 0;
        for (int klass = 0; klass < model.classes; klass++) {
            const Fault &fault = model.faults[rep(klass)];
            Value v = sim.good[fault.node];
            int stuck = (model.flags[fault.node] & CLOCK_FLAG) ? 0 : fault.value;
            if ((stuck && v.one) || (!stuck && v.zero)) {
                status[klass] = UT;
                found++;
            }
        }
        log("tied classes " + std::to_string(found));
    }

    // fault simulation of a pattern set range against the given classes; returns detect masks
    vector<Word> simulate(const Mode &mode, const PatternSet &set, int first, int count, const vector<int> &classes) {
        Simulator sim(model, mode);
        sim.load(set, first, count);
        vector<Word> masks(classes.size(), 0);
        vector<std::unique_ptr<FaultPropagator>> workers;
        for (int t = 0; t < options.threads; t++) workers.emplace_back(new FaultPropagator(model, mode));
        parallel(options.threads, classes.size(), [&](int t, size_t index) {
            const Fault &fault = model.faults[rep(classes[index])];
            masks[index] = workers[t]->detect(sim, fault.node, fault.value, sim.valid);
        });
        return masks;
    }

    void random_fill(PatternSet &set, int pattern) {
        for (auto &word : set.bits[pattern]) word = random();
    }

    // chain test: faults that corrupt the shifted data
    void chain_test() {
        Mode mode = make_mode(model, SHIFT);
        PatternSet states;
        states.init(model, mode);
        int total = 0;
        for (int batch = 0; batch < options.shift_batches; batch++) {
            int base = states.bits.size();
            for (int p = 0; p < 64; p++) {
                states.bits.emplace_back(states.words());
                random_fill(states, base + p);
            }
            vector<int> open = open_classes();
            vector<Word> masks = simulate(mode, states, base, 64, open);
            for (size_t k = 0; k < open.size(); k++)
                if (masks[k]) {
                    status[open[k]] = DT;
                    by_chain[open[k]] = 1;
                    total++;
                }
        }
        log("chain test: " + std::to_string(total) + " classes detected by the load and unload");
    }

    // a lockup latch held by its clock pin keeps one value, so the chain test sees it once both
    // stuck values of its output are seen
    void latch_clocks() {
        std::map<long, int> class_of;
        for (auto &fault : model.faults) class_of[long(fault.node) * 2 + fault.value] = fault.klass;
        std::map<int, std::pair<int, int>> latch_at;
        for (auto &lockup : model.lockups) latch_at[lockup.gate] = {lockup.q, lockup.opaque};
        int found = 0;
        for (int klass = 0; klass < model.classes; klass++) {
            const Fault &fault = model.faults[rep(klass)];
            if (!(model.flags[fault.node] & LATCH_CLOCK_FLAG) || status[klass] != UNTRIED) continue;
            vector<std::pair<int, int>> work{{fault.node, 0}};
            bool seen = false;
            for (size_t position = 0; position < work.size() && !seen; position++) {
                auto [node, parity] = work[position];
                auto latch = latch_at.find(node);
                if (latch != latch_at.end() && (fault.value ^ parity) == latch->second.second) {
                    int q = latch->second.first;
                    auto zero = class_of.find(long(q) * 2), one = class_of.find(long(q) * 2 + 1);
                    if (zero != class_of.end() && one != class_of.end() && by_chain[zero->second] && by_chain[one->second])
                        seen = true;
                }
                for (int k = model.fanout_start[node]; k < model.fanout_start[node + 1]; k++) {
                    int next = model.fanout[k];
                    if (model.flags[next] & LATCH_CLOCK_FLAG) work.push_back({next, parity ^ (model.op[next] == NOT)});
                }
            }
            if (seen) {
                status[klass] = DT;
                by_chain[klass] = 1;
                found++;
            }
        }
        log("lockup clocks: " + std::to_string(found) + " classes detected by the load and unload");
    }

    // keep the patterns of a batch that first detect some class
    void take_batch(const Mode &mode, PatternSet &batch, int count, vector<int> *newly = nullptr) {
        vector<int> open = open_classes();
        vector<Word> masks = simulate(mode, batch, 0, count, open);
        vector<int> first(count, 0);
        for (size_t k = 0; k < open.size(); k++)
            if (masks[k]) first[__builtin_ctzll(masks[k])]++;
        vector<int> index_of(count, -1);
        for (int p = 0; p < count; p++)
            if (first[p]) {
                index_of[p] = patterns.bits.size();
                patterns.bits.push_back(batch.bits[p]);
                patterns.care.push_back(batch.care.empty() ? vector<Word>(batch.words(), 0) : batch.care[p]);
            }
        for (size_t k = 0; k < open.size(); k++)
            if (masks[k]) {
                status[open[k]] = DT;
                first_pattern[open[k]] = index_of[__builtin_ctzll(masks[k])];
                if (newly) newly->push_back(open[k]);
            }
    }

    void random_phase(const Mode &mode) {
        PatternSet batch;
        batch.init(model, mode);
        for (int round = 0; round < options.random_batches; round++) {
            batch.bits.assign(64, vector<Word>(batch.words()));
            for (int p = 0; p < 64; p++) random_fill(batch, p);
            vector<int> newly;
            take_batch(mode, batch, 64, &newly);
            if ((int)newly.size() < options.random_stop) {
                log("random patterns: stopped after " + std::to_string(round + 1) + " batches, the last found " +
                    std::to_string(newly.size()));
                break;
            }
        }
        log("random patterns kept " + std::to_string(patterns.bits.size()));
    }

    // test cubes packed into batches of 64, the rest filled at random
    void deterministic_phase(const Mode &mode, long conflicts, vector<int> &untestable, vector<int> &aborted,
                             const vector<int> &targets) {
        vector<std::unique_ptr<SatGenerator>> workers;
        for (int t = 0; t < options.threads; t++)
            workers.emplace_back(new SatGenerator(model, mode, conflicts, options.cone_limit));
        PatternSet batch;
        batch.init(model, mode);
        const size_t chunk = 4096;
        vector<int> slot_used;
        auto reset = [&] {
            batch.bits.assign(64, vector<Word>(batch.words(), 0));
            batch.care.assign(64, vector<Word>(batch.words(), 0));
            slot_used.assign(64, 0);
        };
        auto flush = [&] {
            int used = 0;
            while (used < 64 && slot_used[used]) used++;
            if (!used) return;
            for (int p = 0; p < used; p++)
                for (size_t w = 0; w < batch.words(); w++) batch.bits[p][w] = (random() & ~batch.care[p][w]) | batch.bits[p][w];
            take_batch(mode, batch, used);
            reset();
        };
        reset();
        for (size_t begin = 0; begin < targets.size(); begin += chunk) {
            size_t end = std::min(targets.size(), begin + chunk);
            vector<int> work;
            for (size_t k = begin; k < end; k++)
                if (status[targets[k]] == UNTRIED) work.push_back(targets[k]);
            vector<Cube> cubes(work.size());
            vector<uint8_t> verdicts(work.size());
            parallel(options.threads, work.size(), [&](int t, size_t index) {
                const Fault &fault = model.faults[rep(work[index])];
                verdicts[index] = workers[t]->generate(fault.node, fault.value, &cubes[index]);
            });
            for (size_t index = 0; index < work.size(); index++) {
                int klass = work[index];
                if (verdicts[index] == UNTESTABLE) {
                    untestable.push_back(klass);
                    status[klass] = REDUNDANT_CAPTURE;
                    continue;
                }
                if (verdicts[index] == ABORTED) {
                    aborted.push_back(klass);
                    status[klass] = ND;
                    continue;
                }
                if (status[klass] != UNTRIED) continue;
                int chosen = -1;
                for (int p = 0; p < 64 && chosen < 0; p++) {
                    bool fits = true;
                    for (auto [node, bit] : cubes[index].values) {
                        int position = batch.slot[node];
                        Word mask = Word(1) << (position % 64);
                        if ((batch.care[p][position / 64] & mask) &&
                            (((batch.bits[p][position / 64] & mask) != 0) != (bit != 0))) {
                            fits = false;
                            break;
                        }
                    }
                    if (fits) chosen = p;
                }
                if (chosen < 0) {
                    flush();
                    if (status[klass] != UNTRIED) continue;
                    chosen = 0;
                }
                for (auto [node, bit] : cubes[index].values) {
                    int position = batch.slot[node];
                    Word mask = Word(1) << (position % 64);
                    batch.care[chosen][position / 64] |= mask;
                    if (bit) batch.bits[chosen][position / 64] |= mask;
                }
                slot_used[chosen] = 1;
                int last = 0;
                while (last < 64 && slot_used[last]) last++;
                if (last == 64) flush();
            }
            flush();
            log("deterministic: " + std::to_string(end) + " of " + std::to_string(targets.size()) +
                " targets, patterns " + std::to_string(patterns.bits.size()) + ", untestable " +
                std::to_string(untestable.size()) + ", aborted " + std::to_string(aborted.size()));
        }
        // a fault that a later batch detected after it was aborted is detected
        aborted.erase(std::remove_if(aborted.begin(), aborted.end(), [&](int klass) { return status[klass] == DT; }),
                      aborted.end());
    }
};

struct Driver : Run {
    Mode capture, bypass, unconstrained, shift;
    vector<int> classify_aborted;
    std::map<string, double> times;

    // classes that no capture pattern can detect, by the relaxation that makes them testable
    void classify(const vector<int> &untestable) {
        vector<uint8_t> au(untestable.size()), free_verdict(untestable.size()), shift_verdict(untestable.size());
        vector<std::unique_ptr<SatGenerator>> a, b, c;
        for (int t = 0; t < options.threads; t++) {
            a.emplace_back(new SatGenerator(model, bypass, options.retry_conflicts, options.cone_limit));
            b.emplace_back(new SatGenerator(model, unconstrained, options.retry_conflicts, options.cone_limit));
            c.emplace_back(new SatGenerator(model, shift, options.retry_conflicts, options.cone_limit));
        }
        parallel(options.threads, untestable.size(), [&](int t, size_t index) {
            const Fault &fault = model.faults[rep(untestable[index])];
            au[index] = a[t]->generate(fault.node, fault.value, nullptr);
            if (au[index] == TESTABLE) return;
            free_verdict[index] = b[t]->generate(fault.node, fault.value, nullptr);
            if (free_verdict[index] == TESTABLE) return;
            shift_verdict[index] = c[t]->generate(fault.node, fault.value, nullptr);
        });
        for (size_t index = 0; index < untestable.size(); index++) {
            int klass = untestable[index];
            if (au[index] == TESTABLE) status[klass] = AU;
            else if (au[index] == ABORTED) status[klass] = ND;
            else if (free_verdict[index] == TESTABLE) status[klass] = UB;
            else if (free_verdict[index] == ABORTED) status[klass] = ND;
            else if (shift_verdict[index] == UNTESTABLE) status[klass] = UR;
            else status[klass] = ND;
        }
    }

    // data nodes whose every path to an observed node runs through a clock gate's enable
    void gate_enable_cones() {
        vector<uint8_t> other(model.nodes, 0), gate(model.nodes, 0);
        for (int k = model.nodes - 1; k >= 0; k--) {
            int node = model.order[k];
            if (unconstrained.observed[node]) other[node] = 1;
            for (int f = model.fanout_start[node]; f < model.fanout_start[node + 1]; f++) {
                int next = model.fanout[f];
                if (model.flags[next] & CLOCK_FLAG) {
                    gate[node] = 1;
                } else {
                    other[node] |= other[next];
                    gate[node] |= gate[next];
                }
            }
        }
        gate_enable.assign(model.nodes, 0);
        for (int node = 0; node < model.nodes; node++)
            gate_enable[node] = !(model.flags[node] & CLOCK_FLAG) && gate[node] && !other[node];
    }

    // reverse-order fault simulation drops patterns that detect nothing new
    void compact() {
        vector<int> targets;
        for (int klass = 0; klass < model.classes; klass++)
            if (status[klass] == DT && !by_chain[klass]) targets.push_back(klass);
        vector<uint8_t> found(model.classes, 0);
        int total = patterns.bits.size();
        vector<uint8_t> keep(total, 0);
        PatternSet batch;
        batch.init(model, capture);
        for (int end = total; end > 0; end -= 64) {
            int begin = std::max(0, end - 64);
            batch.bits.clear();
            for (int p = end - 1; p >= begin; p--) batch.bits.push_back(patterns.bits[p]);
            vector<int> open;
            for (int klass : targets)
                if (!found[klass]) open.push_back(klass);
            vector<Word> masks = simulate(capture, batch, 0, end - begin, open);
            for (size_t k = 0; k < open.size(); k++)
                if (masks[k]) {
                    found[open[k]] = 1;
                    keep[end - 1 - __builtin_ctzll(masks[k])] = 1;
                }
        }
        PatternSet kept;
        kept.free_nodes = patterns.free_nodes;
        kept.slot = patterns.slot;
        for (int p = 0; p < total; p++)
            if (keep[p]) {
                kept.bits.push_back(patterns.bits[p]);
                kept.care.push_back(patterns.care[p]);
            }
        int lost = 0;
        for (int klass : targets)
            if (!found[klass]) lost++;
        if (lost) fail("compaction lost " + std::to_string(lost) + " classes");
        log("compaction: " + std::to_string(total) + " patterns to " + std::to_string(kept.bits.size()));
        patterns = kept;
    }

    // final fault simulation in application order, with dropping
    void final_simulation() {
        vector<int> targets;
        for (int klass = 0; klass < model.classes; klass++)
            if (status[klass] == DT && !by_chain[klass]) targets.push_back(klass);
        vector<uint8_t> found(model.classes, 0);
        for (int begin = 0; begin < (int)patterns.bits.size(); begin += 64) {
            int count = std::min<int>(64, patterns.bits.size() - begin);
            vector<int> open;
            for (int klass : targets)
                if (!found[klass]) open.push_back(klass);
            vector<Word> masks = simulate(capture, patterns, begin, count, open);
            for (size_t k = 0; k < open.size(); k++)
                if (masks[k]) {
                    found[open[k]] = 1;
                    first_pattern[open[k]] = begin + __builtin_ctzll(masks[k]);
                }
        }
        int lost = 0;
        for (int klass : targets)
            if (!found[klass]) lost++;
        if (lost) fail("final simulation lost " + std::to_string(lost) + " classes");
        log("final simulation: " + std::to_string(targets.size()) + " classes detected in capture by " +
            std::to_string(patterns.bits.size()) + " patterns");
    }
};

static const char *status_name(int status, bool gate) {
    switch (status) {
    case DT: return "DT";
    case UT: return "UT";
    case UB: return gate ? "UB-CG" : "UB";
    case UR: return "UR";
    case AU: return "AU";
    case ND: return "ND";
    default: return "ND";
    }
}

struct Writer : Driver {
    vector<vector<Value>> expected_cells;  // per pattern, per scan cell
    vector<vector<Value>> expected_outputs;
    vector<int> output_nodes, input_nodes;
    vector<string> output_names, input_names;
    vector<int> input_capture, input_shift;

    static char bit(Value v) { return v.one ? '1' : v.zero ? '0' : 'X'; }

    void responses() {
        for (auto &observer : model.observers)
            if (observer.kind == "po" && observer.name.rfind("scan_out[", 0) != 0) {
                output_nodes.push_back(observer.node);
                output_names.push_back(observer.name);
            }
        for (auto &role : model.inputs)
            if (role.kind == "pi" || role.kind == "cpi") {
                input_nodes.push_back(role.node);
                input_names.push_back(role.name);
                input_capture.push_back(role.kind == "cpi" ? role.capture : -1);
                input_shift.push_back(role.kind == "cpi" ? role.shift : 0);
            }
        Simulator sim(model, capture);
        for (int begin = 0; begin < (int)patterns.bits.size(); begin += 64) {
            int count = std::min<int>(64, patterns.bits.size() - begin);
            sim.load(patterns, begin, count);
            for (int p = 0; p < count; p++) {
                vector<Value> cells(model.cell_paths.size()), outputs(output_nodes.size());
                for (size_t c = 0; c < cells.size(); c++) {
                    Value v = sim.good[model.cell_ppo[c]];
                    cells[c] = {(v.one >> p) & 1, (v.zero >> p) & 1};
                }
                for (size_t o = 0; o < outputs.size(); o++) {
                    Value v = sim.good[output_nodes[o]];
                    outputs[o] = {(v.one >> p) & 1, (v.zero >> p) & 1};
                }
                expected_cells.push_back(cells);
                expected_outputs.push_back(outputs);
            }
        }
    }

    int loaded(int pattern, int cell) const {
        int node = model.cell_ppi[cell];
        if (capture.source[node] == FIXED0) return 0;
        if (capture.source[node] == FIXED1) return 1;
        return patterns.get(pattern, patterns.slot[node]);
    }

    void write_patterns(const string &path) {
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) fail("cannot write " + path);
        int cycles = 0;
        for (auto &chain : model.chains) cycles = std::max(cycles, chain.length);
        std::fprintf(out, "# stuck-at scan patterns of criffel_lrc, written by the pattern generator dft/atpg.cpp\n");
        std::fprintf(out, "patterns 1\nshift_cycles %d\nshift_period_ns 40\ncapture_period_ns 20\n", cycles);
        std::fprintf(out, "inputs %zu", input_names.size());
        for (auto &name : input_names) std::fprintf(out, " %s", name.c_str());
        std::fprintf(out, "\nshift_inputs ");
        for (int value : input_shift) std::fputc('0' + value, out);
        std::fprintf(out, "\noutputs %zu", output_names.size());
        for (auto &name : output_names) std::fprintf(out, " %s", name.c_str());
        std::fprintf(out, "\n");
        for (size_t k = 0; k < model.chains.size(); k++)
            std::fprintf(out, "chain %zu %d\n", k, model.chains[k].length);
        for (size_t k = 0; k < model.chains.size(); k++) {
            std::fprintf(out, "cells %zu", k);
            for (int cell : model.chains[k].cells) std::fprintf(out, " %s", model.cell_paths[cell].c_str());
            std::fprintf(out, "\n");
        }
        string line;
        for (size_t p = 0; p < patterns.bits.size(); p++) {
            std::fprintf(out, "pattern %zu\n", p);
            for (size_t k = 0; k < model.chains.size(); k++) {
                auto &chain = model.chains[k];
                line.assign(cycles, '0');
                for (int j = 0; j < chain.length; j++)
                    line[cycles - 1 - j] = '0' + (loaded(p, chain.cells[j]) ^ chain.parity[j]);
                std::fprintf(out, "si %zu %s\n", k, line.c_str());
            }
            line.clear();
            for (size_t i = 0; i < input_nodes.size(); i++)
                line += input_capture[i] >= 0 ? char('0' + input_capture[i])
                                              : char('0' + patterns.get(p, patterns.slot[input_nodes[i]]));
            std::fprintf(out, "pi %s\n", line.c_str());
            line.clear();
            for (auto &v : expected_outputs[p]) line += bit(v);
            std::fprintf(out, "po %s\n", line.c_str());
            for (size_t k = 0; k < model.chains.size(); k++) {
                auto &chain = model.chains[k];
                line.assign(cycles, 'X');
                for (int t = 0; t < chain.length; t++) {
                    int j = chain.length - 1 - t;
                    Value v = expected_cells[p][chain.cells[j]];
                    char c = bit(v);
                    if (c != 'X' && (chain.out_parity ^ chain.parity[j])) c = c == '1' ? '0' : '1';
                    line[t] = c;
                }
                std::fprintf(out, "so %zu %s\n", k, line.c_str());
            }
            std::fprintf(out, "end\n");
        }
        std::fclose(out);
    }

    void write_faults(const string &path) {
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) fail("cannot write " + path);
        std::fprintf(out, "# collapsed stuck-at faults of criffel_lrc, written by the pattern generator dft/atpg.cpp\n");
        std::fprintf(out, "# fault <class id> <class> <value> <instance> <pin> <members> <first pattern or ->\n");
        for (int klass = 0; klass < model.classes; klass++) {
            const Fault &fault = model.faults[rep(klass)];
            string first = by_chain[klass] ? "chain" : first_pattern[klass] >= 0 ? std::to_string(first_pattern[klass]) : "-";
            std::fprintf(out, "fault %d %s %d %s %s %d %s\n", klass,
                         status_name(status[klass], gate_enable[fault.node]), fault.value, fault.path.c_str(),
                         fault.pin.c_str(), model.class_members[klass], first.c_str());
        }
        std::fclose(out);
        string members = path + ".members";
        out = std::fopen(members.c_str(), "w");
        std::fprintf(out, "# every uncollapsed fault with its class id, written by the pattern generator dft/atpg.cpp\n");
        for (auto &fault : model.faults)
            std::fprintf(out, "%d %d %s %s\n", fault.klass, fault.value, fault.path.c_str(), fault.pin.c_str());
        std::fclose(out);
    }

    void write_xcheck(const string &path) {
        std::mt19937_64 draw(options.seed * 7919 + 17);
        int total = patterns.bits.size();
        vector<int> subset;
        for (int p = 0; p < std::min(total, options.subset_first); p++) subset.push_back(p);
        vector<int> rest;
        for (int p = options.subset_first; p < total; p++) rest.push_back(p);
        std::shuffle(rest.begin(), rest.end(), draw);
        for (int k = 0; k < std::min<int>(rest.size(), options.subset_random); k++) subset.push_back(rest[k]);
        std::sort(subset.begin(), subset.end());
        vector<int> sample(model.classes);
        for (int k = 0; k < model.classes; k++) sample[k] = k;
        std::shuffle(sample.begin(), sample.end(), draw);
        sample.resize(std::min(options.sample, model.classes));
        std::sort(sample.begin(), sample.end());
        PatternSet set;
        set.free_nodes = patterns.free_nodes;
        set.slot = patterns.slot;
        for (int p : subset) set.bits.push_back(patterns.bits[p]);
        vector<int> first(sample.size(), -1);
        for (int begin = 0; begin < (int)subset.size(); begin += 64) {
            int count = std::min<int>(64, subset.size() - begin);
            vector<Word> masks = simulate(capture, set, begin, count, sample);
            for (size_t k = 0; k < sample.size(); k++)
                if (masks[k] && first[k] < 0) first[k] = begin + __builtin_ctzll(masks[k]);
        }
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) fail("cannot write " + path);
        std::fprintf(out, "# sampled faults and the pattern generator's verdicts on a pattern subset, written by dft/atpg.cpp\n");
        std::fprintf(out, "subset %zu", subset.size());
        for (int p : subset) std::fprintf(out, " %d", p);
        std::fprintf(out, "\n");
        for (size_t k = 0; k < sample.size(); k++) {
            int klass = sample[k];
            const Fault &fault = model.faults[rep(klass)];
            bool chain = by_chain[klass];
            bool detected = chain || first[k] >= 0;
            string where = chain ? "0" : first[k] >= 0 ? std::to_string(first[k]) : "-";
            std::fprintf(out, "fault %d %d %s %s %d %s %s %s\n", klass, fault.value, fault.path.c_str(), fault.pin.c_str(),
                         detected ? 1 : 0, where.c_str(), status_name(status[klass], gate_enable[fault.node]),
                         chain ? "chain" : "capture");
        }
        std::fclose(out);
    }
};

struct Program : Writer {
    struct Counts {
        std::map<string, long> collapsed, uncollapsed;
    };
    std::map<string, Counts> counts;

    static const char *level_of(const Fault &fault) {
        return fault.apart ? "spare" : fault.partition ? "partition" : "top";
    }

    void tally() {
        for (const char *level : {"partition", "top", "all", "spare"}) counts[level] = Counts();
        for (int klass = 0; klass < model.classes; klass++) {
            const Fault &fault = model.faults[rep(klass)];
            string name = status_name(status[klass], gate_enable[fault.node]);
            counts[level_of(fault)].collapsed[name]++;
            if (!fault.apart) counts["all"].collapsed[name]++;
            if (by_chain[klass]) {
                counts[level_of(fault)].collapsed["DT-chain"]++;
                if (!fault.apart) counts["all"].collapsed["DT-chain"]++;
            }
        }
        for (auto &fault : model.faults) {
            string name = status_name(status[fault.klass], gate_enable[model.faults[rep(fault.klass)].node]);
            counts[level_of(fault)].uncollapsed[name]++;
            if (!fault.apart) counts["all"].uncollapsed[name]++;
            if (by_chain[fault.klass]) {
                counts[level_of(fault)].uncollapsed["DT-chain"]++;
                if (!fault.apart) counts["all"].uncollapsed["DT-chain"]++;
            }
        }
    }

    struct WhatIf {
        string name;
        long classes = 0, faults = 0, partition = 0, top = 0;
        size_t patterns = 0;
    };
    vector<WhatIf> what_ifs;

    // the open classes that a relaxed model detects, from patterns made for it
    void what_if(const string &name, const Mode &mode, const vector<char> &excluded = {}) {
        vector<uint8_t> saved_status = status;
        vector<int> saved_first = first_pattern;
        PatternSet saved = patterns;
        vector<int> targets;
        for (int klass = 0; klass < model.classes; klass++)
            if (status[klass] == AU || status[klass] == ND) {
                status[klass] = UNTRIED;
                targets.push_back(klass);
            }
        patterns = PatternSet();
        patterns.init(model, mode);
        random_phase(mode);
        vector<int> untestable, aborted;
        deterministic_phase(mode, options.conflicts, untestable, aborted, targets);
        WhatIf result;
        result.name = name;
        result.patterns = patterns.bits.size();
        for (int klass : targets)
            if (status[klass] == DT) {
                result.classes++;
                for (int index : model.class_faults[klass]) {
                    if ((!excluded.empty() && excluded[index]) || model.faults[index].apart) continue;
                    result.faults++;
                    (model.faults[index].partition ? result.partition : result.top)++;
                }
            }
        log("what-if " + name + ": " + std::to_string(result.classes) + " classes (" + std::to_string(result.faults) +
            " faults) detected with " + std::to_string(result.patterns) + " patterns");
        what_ifs.push_back(result);
        status = saved_status;
        first_pattern = saved_first;
        patterns = saved;
    }

    // Observe taps as the 2.0 trees place them: one tap for each macro and net, on the pin side of the
    // net's buffers, and none on a tied pin, a clock or a net that may be X in capture. The macro pins
    // themselves stay unobserved, so their faults are taken out of the gain.
    Mode planned_taps(vector<char> &excluded, long &taps, long &x_stems, const string &read_control = "") {
        vector<vector<int>> node_faults(model.nodes);
        for (size_t index = 0; index < model.faults.size(); index++)
            node_faults[model.faults[index].node].push_back(index);
        auto owner = [](const string &name) { return name.substr(0, name.rfind('/')); };
        std::set<string> macros;
        for (auto &observer : model.observers)
            if (observer.kind == "sram") macros.insert(owner(observer.name));
        auto driven_here = [&](int node) {
            for (int index : node_faults[node])
                if (!macros.count(model.faults[index].path)) return true;
            return false;
        };
        auto single_fanin = [&](int node) {
            return model.op[node] == BUF && model.fanin_start[node + 1] - model.fanin_start[node] == 1;
        };
        auto buffer_output = [&](int node) {
            if (!single_fanin(node)) return false;
            for (int index : node_faults[node])
                if (model.faults[index].pin == "X" && !macros.count(model.faults[index].path)) return true;
            return false;
        };
        auto stem_of = [&](int node) {
            if (!driven_here(node) && single_fanin(node)) return model.fanin[model.fanin_start[node]];
            return node;
        };
        std::map<std::pair<string, int>, int> chosen;
        vector<std::pair<string, int>> pins;
        for (auto &observer : model.observers) {
            if (observer.kind != "sram") continue;
            int node = observer.node;
            if (model.op[node] == CONST0 || model.op[node] == CONST1 || (model.flags[node] & CLOCK_FLAG)) continue;
            int stem = stem_of(node);
            int root = stem;
            while (buffer_output(root)) root = stem_of(model.fanin[model.fanin_start[root]]);
            auto key = std::make_pair(owner(observer.name), root);
            if (chosen.count(key)) continue;
            if (capture.may_be_x[stem]) {
                x_stems++;
                continue;
            }
            chosen[key] = stem;
        }
        vector<int> observers;
        for (auto &[key, stem] : chosen) observers.push_back(stem);
        taps = observers.size();
        excluded.assign(model.faults.size(), 0);
        for (size_t index = 0; index < model.faults.size(); index++)
            if (macros.count(model.faults[index].path)) excluded[index] = 1;
        vector<int> controls;
        for (auto &role : model.inputs)
            if (!read_control.empty() && role.kind == "xsram" && role.name.find(read_control) != string::npos)
                controls.push_back(role.node);
        Mode mode = make_mode(model, CAPTURE, observers, controls);
        mode.name = read_control.empty() ? "planned-taps" : "planned-taps-read-control";
        return mode;
    }

    Mode relaxed(const string &name, bool observe, bool control, const string &part) {
        vector<int> observers, controls;
        for (auto &observer : model.observers)
            if (observe && observer.kind == "sram" && observer.name.find(part) != string::npos)
                observers.push_back(observer.node);
        for (auto &role : model.inputs)
            if (control && role.kind == "xsram" && role.name.find(part) != string::npos) controls.push_back(role.node);
        Mode mode = make_mode(model, CAPTURE, observers, controls);
        mode.name = name;
        return mode;
    }

    vector<string> used_spares;

    void write_summary(const string &path, double runtime) {
        FILE *out = std::fopen(path.c_str(), "w");
        if (!out) fail("cannot write " + path);
        int cycles = 0;
        for (auto &chain : model.chains) cycles = std::max(cycles, chain.length);
        std::fprintf(out, "{\n  \"generator\": \"dft/atpg.cpp\",\n  \"seed\": %u,\n  \"threads\": %d,\n", options.seed,
                     options.threads);
        std::fprintf(out, "  \"runtime_s\": %.1f,\n  \"patterns\": %zu,\n  \"longest_chain\": %d,\n", runtime,
                     patterns.bits.size(), cycles);
        std::fprintf(out, "  \"faults\": %zu,\n  \"classes\": %d,\n", model.faults.size(), model.classes);
        if (!used_spares.empty()) {
            std::fprintf(out, "  \"used_spares\": [");
            for (size_t k = 0; k < used_spares.size(); k++)
                std::fprintf(out, "%s\"%s\"", k ? ", " : "", used_spares[k].c_str());
            std::fprintf(out, "],\n");
        }
        std::fprintf(out, "  \"what_if\": [");
        for (size_t k = 0; k < what_ifs.size(); k++)
            std::fprintf(out, "%s\n    {\"name\": \"%s\", \"classes\": %ld, \"faults\": %ld, \"partition\": %ld, \"top\": %ld, \"patterns\": %zu}",
                         k ? "," : "", what_ifs[k].name.c_str(), what_ifs[k].classes, what_ifs[k].faults,
                         what_ifs[k].partition, what_ifs[k].top, what_ifs[k].patterns);
        std::fprintf(out, "\n  ],\n");
        std::fprintf(out, "  \"levels\": {\n");
        bool first_level = true;
        for (auto &[level, count] : counts) {
            std::fprintf(out, "%s    \"%s\": {", first_level ? "" : ",\n", level.c_str());
            first_level = false;
            bool first_kind = true;
            for (auto *table : {&count.collapsed, &count.uncollapsed}) {
                std::fprintf(out, "%s\"%s\": {", first_kind ? "" : ", ", table == &count.collapsed ? "collapsed" : "uncollapsed");
                first_kind = false;
                bool first = true;
                for (auto &[name, number] : *table) {
                    std::fprintf(out, "%s\"%s\": %ld", first ? "" : ", ", name.c_str(), number);
                    first = false;
                }
                std::fprintf(out, "}");
            }
            std::fprintf(out, "}");
        }
        std::fprintf(out, "\n  }\n}\n");
        std::fclose(out);
    }
};

int main(int argc, char **argv) {
    Program run;
    Options &options = run.options;
    for (int k = 1; k < argc; k++) {
        string arg = argv[k];
        auto value = [&]() -> string {
            if (k + 1 >= argc) fail("no value for " + arg);
            return argv[++k];
        };
        if (arg == "--model") options.model = value();
        else if (arg == "--out") options.out = value();
        else if (arg == "--threads") options.threads = std::stoi(value());
        else if (arg == "--seed") options.seed = std::stoul(value());
        else if (arg == "--random-batches") options.random_batches = std::stoi(value());
        else if (arg == "--conflicts") options.conflicts = std::stol(value());
        else if (arg == "--retry-conflicts") options.retry_conflicts = std::stol(value());
        else if (arg == "--sample") options.sample = std::stoi(value());
        else if (arg == "--no-what-if") options.what_if = false;
        else if (arg == "--used-spares") options.used_spares = value();
        else fail("unknown option " + arg);
    }
    if (options.model.empty() || options.out.empty()) fail("usage: atpg --model FILE --out FOLDER [--threads N] [--seed N]");
    run.random.seed(options.seed);
    run.log("reading " + options.model);
    run.model.read(options.model);
    Model &model = run.model;
    if (!options.used_spares.empty()) {
        long moved = 0;
        run.used_spares = model.use_spares(options.used_spares, moved);
        run.log(std::to_string(run.used_spares.size()) + " used spare cells in " + options.used_spares + ", " +
                std::to_string(moved) + " faults counted in their level");
    }
    run.log(std::to_string(model.nodes) + " nodes, " + std::to_string(model.levels) + " levels, " +
            std::to_string(model.faults.size()) + " faults in " + std::to_string(model.classes) + " classes");
    run.status.assign(model.classes, UNTRIED);
    run.by_chain.assign(model.classes, 0);
    run.first_pattern.assign(model.classes, -1);
    run.capture = make_mode(model, CAPTURE);
    run.bypass = make_mode(model, SRAM_BYPASS);
    run.unconstrained = make_mode(model, UNCONSTRAINED);
    run.shift = make_mode(model, SHIFT);
    run.patterns.init(model, run.capture);
    run.gate_enable_cones();

    run.tied();
    run.chain_test();
    run.latch_clocks();
    run.random_phase(run.capture);
    vector<int> untestable, aborted;
    run.deterministic_phase(run.capture, options.conflicts, untestable, aborted, run.open_classes());
    if (!aborted.empty()) {
        for (int klass : aborted) run.status[klass] = UNTRIED;
        vector<int> retry = aborted, still;
        aborted.clear();
        run.deterministic_phase(run.capture, options.retry_conflicts, untestable, still, retry);
        aborted = still;
    }
    run.log("classifying " + std::to_string(untestable.size()) + " classes that capture cannot test");
    run.classify(untestable);
    run.compact();
    run.final_simulation();
    run.responses();
    run.tally();
    if (options.what_if) {
        run.what_if("sram-bypass", run.bypass);
        run.what_if("bank-inputs-observed", run.relaxed("bank-inputs-observed", true, false, "u_cand_banks"));
        run.what_if("bank-outputs-controlled", run.relaxed("bank-outputs-controlled", false, true, "u_cand_banks"));
        run.what_if("map-inputs-observed", run.relaxed("map-inputs-observed", true, false, "_map.u_macro"));
        run.what_if("map-outputs-controlled", run.relaxed("map-outputs-controlled", false, true, "_map.u_macro"));
        vector<char> excluded;
        long taps = 0, x_stems = 0;
        Mode taps_mode = run.planned_taps(excluded, taps, x_stems);
        run.log("planned taps: " + std::to_string(taps) + " stems, " + std::to_string(x_stems) + " left out as X in capture");
        run.what_if("planned-taps", taps_mode, excluded);
        run.what_if("planned-taps-bank-read-control", run.planned_taps(excluded, taps, x_stems, "u_cand_banks"), excluded);
        run.what_if("planned-taps-read-control", run.planned_taps(excluded, taps, x_stems, "u_macro"), excluded);
    }
    double runtime = seconds_since(run.start);
    run.write_patterns(options.out + "/patterns.txt");
    run.write_faults(options.out + "/faults.txt");
    run.write_xcheck(options.out + "/xcheck.txt");
    run.write_summary(options.out + "/summary.json", runtime);
    auto &all = run.counts["all"].uncollapsed;
    long total = model.faults.size();
    long dt = all["DT"], excluded = all["UT"] + all["UB"] + all["UB-CG"] + all["UR"];
    run.log("patterns " + std::to_string(run.patterns.bits.size()) + ", test coverage " +
            std::to_string(100.0 * dt / (total - excluded)) + "%, fault coverage " + std::to_string(100.0 * dt / total) + "%");
    return 0;
}
