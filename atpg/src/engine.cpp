// Stuck-at fault engine

#include <algorithm>
#include <climits>
#include <cstdint>
#include <cstring>
#include <thread>
#include <vector>

typedef uint64_t Word;
static const Word ALL = ~0ULL;

enum Op { SRC = 0, CONST0, CONST1, CONSTX, BUF, NOT, AND, OR, XOR, LATCH, CAPTURE, CLEAR, PRESET };
enum ObsKind { OBS_FLOP = 0, OBS_PO = 1, OBS_SCAN_OUT = 2, OBS_SRAM = 3 };

struct Model {
    int nodes = 0;
    int slots = 0;
    std::vector<int8_t> op;
    std::vector<int> fanin_start, fanin;
    std::vector<int> fanout_start, fanout;
    std::vector<int> slot;
    std::vector<int> order, position, level;
    int levels = 0;
    std::vector<int> obs_kind;
    int faults = 0;
    std::vector<int> fault_node, fault_twin;
    std::vector<int8_t> fault_stuck;
    int clock_high[2] = {-1, -1};
    std::vector<int> eval_list;
};

static Model model;

// Value of one node from its fanins
template <typename Get>
static inline void compute(int node, Get get, Word& one, Word& zero, const Word* source_one, const Word* source_zero) {
    const int* in = model.fanin.data() + model.fanin_start[node];
    int count = model.fanin_start[node + 1] - model.fanin_start[node];
    Word a1, a0, b1, b0;
    switch (model.op[node]) {
    case SRC:
        one = source_one[model.slot[node]];
        zero = source_zero[model.slot[node]];
        break;
    case CONST0: one = 0; zero = ALL; break;
    case CONST1: one = ALL; zero = 0; break;
    case CONSTX: one = 0; zero = 0; break;
    case BUF: get(in[0], one, zero); break;
    case NOT: get(in[0], zero, one); break;
    case AND:
        one = ALL; zero = 0;
        for (int k = 0; k < count; k++) { get(in[k], a1, a0); one &= a1; zero |= a0; }
        break;
    case OR:
        one = 0; zero = ALL;
        for (int k = 0; k < count; k++) { get(in[k], a1, a0); one |= a1; zero &= a0; }
        break;
    case XOR:
        get(in[0], one, zero);
        for (int k = 1; k < count; k++) {
            get(in[k], b1, b0);
            Word o1 = (one & b0) | (zero & b1);
            Word o0 = (one & b1) | (zero & b0);
            one = o1; zero = o0;
        }
        break;
    case LATCH: {
        Word d1, d0, e1, e0, s1, s0;
        get(in[0], d1, d0); get(in[1], e1, e0); get(in[2], s1, s0);
        one = (e0 & d1) | (e1 & s1) | (d1 & s1);
        zero = (e0 & d0) | (e1 & s0) | (d0 & s0);
        break;
    }
    case CAPTURE: {
        Word l1, l0, h1, h0, m1, m0, q1, q0;
        get(in[0], l1, l0); get(in[1], h1, h0); get(in[2], m1, m0); get(in[3], q1, q0);
        Word edge = l0 & h1, still = l1 | h0;
        one = (edge & m1) | (still & q1) | (m1 & q1);
        zero = (edge & m0) | (still & q0) | (m0 & q0);
        break;
    }
    case CLEAR:
        get(in[0], a1, a0); get(in[1], b1, b0);
        one = a1 & b0; zero = a0 | b1;
        break;
    case PRESET:
        get(in[0], a1, a0); get(in[1], b1, b0);
        one = a1 | b1; zero = a0 & b0;
        break;
    }
}

extern "C" {

int engine_load(int nodes, int slots, const int8_t* op, const int* fanin_start, const int* fanin,
                const int* slot, const int* obs_kind, int faults, const int* fault_node, const int* fault_twin,
                const int8_t* fault_stuck, int clock_det_high, int clock_sys_high) {
    Model& m = model;
    m = Model();
    m.nodes = nodes;
    m.slots = slots;
    m.op.assign(op, op + nodes);
    m.fanin_start.assign(fanin_start, fanin_start + nodes + 1);
    m.fanin.assign(fanin, fanin + fanin_start[nodes]);
    m.slot.assign(slot, slot + nodes);
    m.obs_kind.assign(obs_kind, obs_kind + nodes);
    m.faults = faults;
    m.fault_node.assign(fault_node, fault_node + faults);
    m.fault_twin.assign(fault_twin, fault_twin + faults);
    m.fault_stuck.assign(fault_stuck, fault_stuck + faults);
    m.clock_high[0] = clock_det_high;
    m.clock_high[1] = clock_sys_high;

    // Build the fanout lists
    std::vector<int> count(nodes + 1, 0);
    for (int e : m.fanin) count[e + 1]++;
    for (int i = 0; i < nodes; i++) count[i + 1] += count[i];
    m.fanout_start = count;
    m.fanout.assign(m.fanin.size(), 0);
    std::vector<int> fill(count.begin(), count.end() - 1);
    for (int i = 0; i < nodes; i++)
        for (int k = m.fanin_start[i]; k < m.fanin_start[i + 1]; k++) m.fanout[fill[m.fanin[k]]++] = i;

    // Levelize
    std::vector<int> pending(nodes);
    m.level.assign(nodes, 0);
    m.order.clear();
    m.order.reserve(nodes);
    for (int i = 0; i < nodes; i++) {
        pending[i] = m.fanin_start[i + 1] - m.fanin_start[i];
        if (pending[i] == 0) m.order.push_back(i);
    }
    for (size_t k = 0; k < m.order.size(); k++) {
        int i = m.order[k];
        for (int j = m.fanout_start[i]; j < m.fanout_start[i + 1]; j++) {
            int o = m.fanout[j];
            m.level[o] = std::max(m.level[o], m.level[i] + 1);
            if (--pending[o] == 0) m.order.push_back(o);
        }
    }
    if ((int)m.order.size() != nodes) return -1;
    m.position.assign(nodes, 0);
    for (int k = 0; k < nodes; k++) m.position[m.order[k]] = k;
    m.levels = 0;
    for (int i = 0; i < nodes; i++) m.levels = std::max(m.levels, m.level[i] + 1);
    return m.levels;
}

// Good machine of one word of patterns
void engine_good(const Word* source_one, const Word* source_zero, Word* one, Word* zero) {
    auto get = [&](int i, Word& a, Word& b) { a = one[i]; b = zero[i]; };
    for (int i : model.order) compute(i, get, one[i], zero[i], source_one, source_zero);
}

// Parallel-pattern single-fault propagation against a good machine
struct Propagator {
    std::vector<Word> one, zero;
    std::vector<unsigned> stamp, queued;
    std::vector<std::vector<int>> bucket;
    unsigned now = 0;
    Propagator() : one(model.nodes), zero(model.nodes), stamp(model.nodes, 0), queued(model.nodes, 0), bucket(model.levels) {}
};

static Word propagate(Propagator& p, int fault, const Word* good_one, const Word* good_zero, const Word* source_one,
                      const Word* source_zero, Word po_mask, Word flop_mask) {
    p.now++;
    if (p.now == 0) {
        std::fill(p.stamp.begin(), p.stamp.end(), 0);
        std::fill(p.queued.begin(), p.queued.end(), 0);
        p.now = 1;
    }
    unsigned now = p.now;
    int lowest = INT_MAX, highest = -1;
    Word detect = 0;
    int sites[2] = {model.fault_node[fault], model.fault_twin[fault]};
    Word s1 = model.fault_stuck[fault] ? ALL : 0, s0 = ~s1;
    auto observe = [&](int i) {
        int kind = model.obs_kind[i];
        if (kind < 0) return;
        Word diff = (good_one[i] & p.zero[i]) | (good_zero[i] & p.one[i]);
        if (kind == OBS_FLOP) detect |= diff & flop_mask;
        else if (kind == OBS_PO) detect |= diff & po_mask;
    };
    auto schedule = [&](int i) {
        for (int j = model.fanout_start[i]; j < model.fanout_start[i + 1]; j++) {
            int o = model.fanout[j];
            if (p.queued[o] == now) continue;
            p.queued[o] = now;
            int l = model.level[o];
            p.bucket[l].push_back(o);
            lowest = std::min(lowest, l);
            highest = std::max(highest, l);
        }
    };
    for (int s : sites) {
        if (s < 0) continue;
        p.queued[s] = now;
        if (s1 == good_one[s] && s0 == good_zero[s]) continue;
        p.one[s] = s1; p.zero[s] = s0; p.stamp[s] = now;
        observe(s);
        schedule(s);
    }
    auto get = [&](int i, Word& a, Word& b) {
        if (p.stamp[i] == now) { a = p.one[i]; b = p.zero[i]; }
        else { a = good_one[i]; b = good_zero[i]; }
    };
    for (int l = lowest; l <= highest && lowest != INT_MAX; l++) {
        std::vector<int>& list = p.bucket[l];
        for (size_t k = 0; k < list.size(); k++) {
            int i = list[k];
            Word a, b;
            compute(i, get, a, b, source_one, source_zero);
            if (a == good_one[i] && b == good_zero[i]) continue;
            p.one[i] = a; p.zero[i] = b; p.stamp[i] = now;
            observe(i);
            schedule(i);
        }
        list.clear();
    }
    return detect;
}

// Simulate a list of faults against one word of patterns, in threads
void engine_fault_sim(const Word* source_one, const Word* source_zero, const Word* good_one, const Word* good_zero,
                      Word po_mask, Word flop_mask, int count, const int* faults, Word* detect, int threads) {
    if (threads < 1) threads = 1;
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) {
        pool.emplace_back([=]() {
            Propagator p;
            int begin = (int)((long long)count * t / threads), end = (int)((long long)count * (t + 1) / threads);
            for (int k = begin; k < end; k++)
                detect[k] = propagate(p, faults[k], good_one, good_zero, source_one, source_zero, po_mask, flop_mask);
        });
    }
    for (auto& th : pool) th.join();
}

// Nodes needed to evaluate the roots, not entering the blocked nodes
int engine_closure(int roots_count, const int* roots, int blocked_count, const int* blocked, int* out_list) {
    std::vector<char> seen(model.nodes, 0);
    for (int k = 0; k < blocked_count; k++) seen[blocked[k]] = 2;
    std::vector<int> stack(roots, roots + roots_count);
    std::vector<int> found;
    while (!stack.empty()) {
        int i = stack.back();
        stack.pop_back();
        if (seen[i]) continue;
        seen[i] = 1;
        found.push_back(i);
        for (int k = model.fanin_start[i]; k < model.fanin_start[i + 1]; k++) stack.push_back(model.fanin[k]);
    }
    std::sort(found.begin(), found.end(), [](int a, int b) { return model.position[a] < model.position[b]; });
    std::copy(found.begin(), found.end(), out_list);
    return (int)found.size();
}

// Chain test with up to 64 faults a word. The vectors give scan_in values
// per chain (0, 1, 2 for X), a clock flag and a compare flag; the expected
// strobes are 0, 1 or 2 (not compared). Returns per fault the first
// failing vector or -1, and the first vector with an unknown strobe where
// a value is expected; with no faults, records the good strobes. A faulty
// word evaluates only the nodes that its faults can reach, through the
// state elements too, and takes the good machine's values elsewhere.
void engine_chain_sim(int eval_count, const int* eval_list, const Word* base_one, const Word* base_zero, int state_count,
                      const int* state_slot, const int* state_node, int chains, const int* scan_in_slot,
                      const int* scan_out_node, int vectors, const int8_t* scan_in_value, const int8_t* pulse,
                      const int8_t* compare, const int8_t* expected, int fault_count, const int* faults, int* failed,
                      int* unknown, int8_t* record, int8_t* steady, int gated_count, const int* gated,
                      const int* control, int threads) {
    std::vector<int> control_of(model.nodes, -1);
    for (int k = 0; k < gated_count; k++) control_of[gated[k]] = control[k];
    int stride = (model.nodes + 63) / 64;
    std::vector<Word> good_one, good_zero;
    std::vector<char> in_eval(model.nodes, 0);
    for (int k = 0; k < eval_count; k++) in_eval[eval_list[k]] = 1;
    std::vector<int> slot_node(model.slots, -1), state_of(model.nodes, -1);
    for (int i = 0; i < model.nodes; i++)
        if (model.op[i] == SRC && in_eval[i]) slot_node[model.slot[i]] = i;
    for (int k = 0; k < state_count; k++) state_of[state_node[k]] = k;

    auto set_inputs = [&](int v, Word* src1, Word* src0) {
        for (int c = 0; c < chains; c++) {
            int8_t x = scan_in_value[v * chains + c];
            src1[scan_in_slot[c]] = x == 1 ? ALL : 0;
            src0[scan_in_slot[c]] = x == 0 ? ALL : 0;
        }
        for (int c = 0; c < 2; c++) {
            int s = model.clock_high[c];
            if (s < 0) continue;
            src1[s] = pulse[v] ? ALL : 0;
            src0[s] = pulse[v] ? 0 : ALL;
        }
    };

    // Good machine
    {
        std::vector<Word> one(model.nodes, 0), zero(model.nodes, 0);
        std::vector<Word> src1(base_one, base_one + model.slots), src0(base_zero, base_zero + model.slots);
        if (fault_count > 0) {
            good_one.assign((size_t)vectors * stride, 0);
            good_zero.assign((size_t)vectors * stride, 0);
        }
        auto get = [&](int i, Word& a, Word& b) { a = one[i]; b = zero[i]; };
        for (int v = 0; v < vectors; v++) {
            set_inputs(v, src1.data(), src0.data());
            for (int k = 0; k < eval_count; k++) {
                int i = eval_list[k];
                Word a = 0, b = 0;
                compute(i, get, a, b, src1.data(), src0.data());
                one[i] = a; zero[i] = b;
                if (fault_count == 0 && steady) {
                    int8_t now = (a & 1) ? 1 : (b & 1) ? 0 : 2;
                    steady[i] = steady[i] == 3 ? now : (steady[i] == now ? now : 2);
                }
                if (fault_count > 0) {
                    size_t at = (size_t)v * stride + i / 64;
                    if (a & 1) good_one[at] |= 1ULL << (i % 64);
                    if (b & 1) good_zero[at] |= 1ULL << (i % 64);
                }
            }
            if (compare[v] && fault_count == 0)
                for (int c = 0; c < chains; c++) {
                    int n = scan_out_node[c];
                    record[v * chains + c] = (one[n] & 1) ? 1 : (zero[n] & 1) ? 0 : 2;
                }
            for (int k = 0; k < state_count; k++) {
                src1[state_slot[k]] = one[state_node[k]];
                src0[state_slot[k]] = zero[state_node[k]];
            }
        }
    }
    if (fault_count == 0) return;

    int words = (fault_count + 63) / 64;
    if (threads < 1) threads = 1;
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) {
        pool.emplace_back([&, t]() {
            std::vector<Word> one(model.nodes, 0), zero(model.nodes, 0);
            std::vector<Word> src1(model.slots), src0(model.slots);
            std::vector<Word> force1(model.nodes, 0), force0(model.nodes, 0);
            std::vector<int> mark(model.nodes, -1);
            for (int w = t; w < words; w += threads) {
                int first = w * 64, last = std::min(fault_count, first + 64);
                std::copy(base_one, base_one + model.slots, src1.begin());
                std::copy(base_zero, base_zero + model.slots, src0.begin());
                std::vector<int> touched, region;
                for (int k = first; k < last; k++) {
                    int f = faults[k];
                    Word bit = 1ULL << (k - first);
                    for (int s : {model.fault_node[f], model.fault_twin[f]}) {
                        if (s < 0) continue;
                        if (model.fault_stuck[f]) force1[s] |= bit; else force0[s] |= bit;
                        touched.push_back(s);
                        if (mark[s] != w) { mark[s] = w; region.push_back(s); }
                    }
                }

                // Nodes the faults can reach. A data pin counts only once its
                // scan enable is reached, since the mux ignores it otherwise.
                std::vector<int> waiting;
                size_t done = 0;
                while (true) {
                    for (; done < region.size(); done++) {
                        int i = region[done];
                        auto visit = [&](int o) {
                            if (o < 0 || !in_eval[o] || mark[o] == w) return;
                            if (control_of[o] >= 0 && mark[control_of[o]] != w) { waiting.push_back(o); return; }
                            mark[o] = w;
                            region.push_back(o);
                        };
                        for (int j = model.fanout_start[i]; j < model.fanout_start[i + 1]; j++) visit(model.fanout[j]);
                        if (state_of[i] >= 0) visit(slot_node[state_slot[state_of[i]]]);
                    }
                    bool more = false;
                    std::vector<int> still;
                    for (int o : waiting) {
                        if (mark[o] == w) continue;
                        if (mark[control_of[o]] == w) { mark[o] = w; region.push_back(o); more = true; }
                        else still.push_back(o);
                    }
                    waiting.swap(still);
                    if (!more) break;
                }
                std::sort(region.begin(), region.end(), [](int a, int b) { return model.position[a] < model.position[b]; });
                for (int i : region) { one[i] = 0; zero[i] = 0; }

                Word live = last - first == 64 ? ALL : ((1ULL << (last - first)) - 1);
                Word failing = 0, blurred = 0;
                std::vector<int> first_fail(64, -1), first_unknown(64, -1);
                int v = 0;
                auto get = [&](int i, Word& a, Word& b) {
                    if (mark[i] == w) { a = one[i]; b = zero[i]; return; }
                    size_t at = (size_t)v * stride + i / 64;
                    a = (good_one[at] >> (i % 64)) & 1 ? ALL : 0;
                    b = (good_zero[at] >> (i % 64)) & 1 ? ALL : 0;
                };
                for (v = 0; v < vectors; v++) {
                    set_inputs(v, src1.data(), src0.data());
                    for (int i : region) {
                        if (!in_eval[i]) continue;
                        Word a = 0, b = 0;
                        compute(i, get, a, b, src1.data(), src0.data());
                        Word f = force1[i] | force0[i];
                        if (f) { a = (a & ~f) | force1[i]; b = (b & ~f) | force0[i]; }
                        one[i] = a; zero[i] = b;
                    }
                    if (compare[v]) {
                        for (int c = 0; c < chains; c++) {
                            int8_t e = expected[v * chains + c];
                            if (e == 2) continue;
                            Word a, b;
                            get(scan_out_node[c], a, b);
                            Word lost = ~(a | b) & live & ~blurred;
                            while (lost) {
                                int bit = __builtin_ctzll(lost);
                                first_unknown[bit] = v;
                                lost &= lost - 1;
                                blurred |= 1ULL << bit;
                            }
                            Word bad = (e == 1 ? b : a) & live & ~failing;
                            while (bad) {
                                int bit = __builtin_ctzll(bad);
                                first_fail[bit] = v;
                                bad &= bad - 1;
                                failing |= 1ULL << bit;
                            }
                        }
                    }
                    if (failing == live) break;
                    for (int k = 0; k < state_count; k++) {
                        int n = state_node[k];
                        if (mark[n] != w) continue;
                        src1[state_slot[k]] = one[n];
                        src0[state_slot[k]] = zero[n];
                    }
                }
                for (int k = first; k < last; k++) {
                    failed[k] = first_fail[k - first];
                    unknown[k] = first_unknown[k - first];
                }
                for (int s : touched) { force1[s] = 0; force0[s] = 0; }
            }
        });
    }
    for (auto& th : pool) th.join();
}
}

// Dual-rail CNF of a fault's cone
struct Cnf {
    int detect = 0;
    std::vector<int> observed, detection;
    std::vector<int> clauses;
    int variables = 1;
    std::vector<int> slot_var;
    std::vector<int> slot_list;
};
static thread_local Cnf cnf;
static const int* slot_link = nullptr;

static const int TRUE = 1, FALSE = -1;

static int fresh() { return ++cnf.variables; }
static void clause(std::initializer_list<int> literals) {
    for (int l : literals) cnf.clauses.push_back(l);
    cnf.clauses.push_back(0);
}

static int make_and(std::vector<int> in) {
    std::vector<int> kept;
    for (int l : in) {
        if (l == FALSE) return FALSE;
        if (l == TRUE) continue;
        kept.push_back(l);
    }
    std::sort(kept.begin(), kept.end());
    kept.erase(std::unique(kept.begin(), kept.end()), kept.end());
    for (size_t k = 0; k + 1 < kept.size(); k++)
        for (size_t j = k + 1; j < kept.size(); j++)
            if (kept[k] == -kept[j]) return FALSE;
    if (kept.empty()) return TRUE;
    if (kept.size() == 1) return kept[0];
    int o = fresh();
    for (int l : kept) clause({-o, l});
    for (int l : kept) cnf.clauses.push_back(-l);
    cnf.clauses.push_back(o);
    cnf.clauses.push_back(0);
    return o;
}

static int make_or(std::vector<int> in) {
    for (int& l : in) l = -l;
    return -make_and(in);
}

struct Rails { int one, zero; };

template <typename Get>
static Rails encode(int node, Get get, const int8_t* slot_mode) {
    const int* in = model.fanin.data() + model.fanin_start[node];
    int count = model.fanin_start[node + 1] - model.fanin_start[node];
    Rails r{FALSE, FALSE};
    switch (model.op[node]) {
    case SRC: {
        int s = model.slot[node];
        bool invert = false;
        if (slot_link && slot_link[s] >= 0) {
            invert = slot_link[s] & 1;
            s = slot_link[s] >> 1;
        }
        int mode = slot_mode[s];
        if (invert && (mode == 1 || mode == 2)) mode = 3 - mode;
        if (mode == 1) return {FALSE, TRUE};
        if (mode == 2) return {TRUE, FALSE};
        if (mode == 3) return {FALSE, FALSE};
        if (cnf.slot_var[s] == 0) { cnf.slot_var[s] = fresh(); cnf.slot_list.push_back(s); }
        if (invert) return {-cnf.slot_var[s], cnf.slot_var[s]};
        return {cnf.slot_var[s], -cnf.slot_var[s]};
    }
    case CONST0: return {FALSE, TRUE};
    case CONST1: return {TRUE, FALSE};
    case CONSTX: return {FALSE, FALSE};
    case BUF: return get(in[0]);
    case NOT: { Rails a = get(in[0]); return {a.zero, a.one}; }
    case AND: case OR: {
        std::vector<int> ones, zeros;
        for (int k = 0; k < count; k++) { Rails a = get(in[k]); ones.push_back(a.one); zeros.push_back(a.zero); }
        if (model.op[node] == AND) return {make_and(ones), make_or(zeros)};
        return {make_or(ones), make_and(zeros)};
    }
    case XOR: {
        r = get(in[0]);
        for (int k = 1; k < count; k++) {
            Rails b = get(in[k]);
            int o1 = make_or({make_and({r.one, b.zero}), make_and({r.zero, b.one})});
            int o0 = make_or({make_and({r.one, b.one}), make_and({r.zero, b.zero})});
            r = {o1, o0};
        }
        return r;
    }
    case LATCH: {
        Rails d = get(in[0]), e = get(in[1]), s = get(in[2]);
        return {make_or({make_and({e.zero, d.one}), make_and({e.one, s.one}), make_and({d.one, s.one})}),
                make_or({make_and({e.zero, d.zero}), make_and({e.one, s.zero}), make_and({d.zero, s.zero})})};
    }
    case CAPTURE: {
        Rails l = get(in[0]), h = get(in[1]), m = get(in[2]), q = get(in[3]);
        int edge = make_and({l.zero, h.one}), still = make_or({l.one, h.zero});
        return {make_or({make_and({edge, m.one}), make_and({still, q.one}), make_and({m.one, q.one})}),
                make_or({make_and({edge, m.zero}), make_and({still, q.zero}), make_and({m.zero, q.zero})})};
    }
    case CLEAR: {
        Rails a = get(in[0]), c = get(in[1]);
        return {make_and({a.one, c.zero}), make_or({a.zero, c.one})};
    }
    case PRESET: {
        Rails a = get(in[0]), c = get(in[1]);
        return {make_or({a.one, c.one}), make_and({a.zero, c.zero})};
    }
    }
    return r;
}

extern "C" {

// Build the CNF of a fault. observe_sram adds the SRAM input pins as
// observation points; limit keeps the nearest observation points only.
// Returns the number of observation points used, 0 when none is reachable,
// and -1 when the limit cut some off.
// Tie a slot to another one (target * 2 + inversion), or -1
void engine_links(const int* links) { slot_link = links; }

// Values that hold whatever the free slots are: 0, 1, or 2 for neither
void engine_static(const int8_t* slot_mode, int8_t* value) {
    std::vector<Word> one(model.nodes), zero(model.nodes), src1(model.slots), src0(model.slots);
    for (int s = 0; s < model.slots; s++) {
        int mode = slot_mode[s];
        if (slot_link && slot_link[s] >= 0) mode = 0;
        src1[s] = mode == 2 ? ALL : 0;
        src0[s] = mode == 1 ? ALL : 0;
    }
    auto get = [&](int i, Word& a, Word& b) { a = one[i]; b = zero[i]; };
    for (int i : model.order) compute(i, get, one[i], zero[i], src1.data(), src0.data());
    for (int i = 0; i < model.nodes; i++) value[i] = one[i] ? 1 : zero[i] ? 0 : 2;
}

int engine_cnf(int fault, const int8_t* slot_mode, const int8_t* static_value, int observe_sram, int limit,
               int* clause_count, int* variable_count, int* slot_count) {
    cnf = Cnf();
    {
        // A fault that holds a node at its constant value changes nothing
        bool inert = true;
        for (int s : {model.fault_node[fault], model.fault_twin[fault]})
            if (s >= 0 && static_value[s] != model.fault_stuck[fault]) inert = false;
        if (inert) { *clause_count = 0; *variable_count = 0; *slot_count = 0; return 0; }
    }
    cnf.slot_var.assign(model.slots, 0);
    cnf.clauses.push_back(TRUE);
    cnf.clauses.push_back(0);

    // Forward cone of the fault, through the gates whose other inputs do
    // not hold a controlling constant
    std::vector<int> cone;
    std::vector<char> in_cone(model.nodes, 0), queued(model.nodes, 0);
    int sites[2] = {model.fault_node[fault], model.fault_twin[fault]};
    std::vector<int> frontier;
    for (int s : sites)
        if (s >= 0 && !in_cone[s]) { in_cone[s] = 1; queued[s] = 1; frontier.push_back(s); }
    std::vector<std::vector<int>> bucket(model.levels);
    auto push_fanout = [&](int i) {
        for (int j = model.fanout_start[i]; j < model.fanout_start[i + 1]; j++) {
            int o = model.fanout[j];
            if (!queued[o]) { queued[o] = 1; bucket[model.level[o]].push_back(o); }
        }
    };
    for (int s : frontier) { cone.push_back(s); push_fanout(s); }
    for (int l = 0; l < model.levels; l++) {
        for (size_t k = 0; k < bucket[l].size(); k++) {
            int i = bucket[l][k];
            if (in_cone[i]) continue;
            const int* in = model.fanin.data() + model.fanin_start[i];
            int count = model.fanin_start[i + 1] - model.fanin_start[i];
            bool reached = false, blocked = false;
            int op = model.op[i];
            for (int c = 0; c < count; c++) {
                int f = in[c];
                if (in_cone[f]) { reached = true; continue; }
                if (op == AND && static_value[f] == 0) blocked = true;
                if (op == OR && static_value[f] == 1) blocked = true;
            }
            if (!reached || blocked) continue;
            in_cone[i] = 1;
            cone.push_back(i);
            push_fanout(i);
        }
    }
    std::vector<int> observed;
    for (int i : cone) {
        int kind = model.obs_kind[i];
        if (kind == OBS_FLOP || kind == OBS_PO || (kind == OBS_SRAM && observe_sram)) observed.push_back(i);
    }
    if (observed.empty()) { *clause_count = 0; *variable_count = 0; *slot_count = 0; return 0; }
    std::sort(observed.begin(), observed.end(), [](int a, int b) {
        if (model.level[a] != model.level[b]) return model.level[a] < model.level[b];
        return a < b;
    });
    bool cut = false;
    if (limit > 0 && (int)observed.size() > limit) { observed.resize(limit); cut = true; }

    // Fanin closure of the observation points, in order
    std::vector<int> needed;
    std::vector<char> seen(model.nodes, 0);
    std::vector<int> stack(observed.begin(), observed.end());
    for (int c = 0; c < 2; c++)
        if (model.clock_high[c] >= 0) stack.push_back(model.clock_high[c]);
    while (!stack.empty()) {
        int i = stack.back();
        stack.pop_back();
        if (seen[i]) continue;
        seen[i] = 1;
        needed.push_back(i);
        for (int k = model.fanin_start[i]; k < model.fanin_start[i + 1]; k++) stack.push_back(model.fanin[k]);
    }
    std::sort(needed.begin(), needed.end(), [](int a, int b) { return model.position[a] < model.position[b]; });

    // Good and faulty rails
    std::vector<Rails> good(0), bad(0);
    std::vector<int> index(model.nodes, -1);
    good.resize(needed.size());
    bad.resize(needed.size());
    for (size_t k = 0; k < needed.size(); k++) index[needed[k]] = (int)k;
    auto get_good = [&](int i) { return good[index[i]]; };
    auto get_bad = [&](int i) { return in_cone[i] ? bad[index[i]] : good[index[i]]; };
    Rails stuck = model.fault_stuck[fault] ? Rails{TRUE, FALSE} : Rails{FALSE, TRUE};
    for (size_t k = 0; k < needed.size(); k++) {
        int i = needed[k];
        good[k] = encode(i, get_good, slot_mode);
        if (in_cone[i]) bad[k] = (i == sites[0] || i == sites[1]) ? stuck : encode(i, get_bad, slot_mode);
    }

    // Detection at any observation point. A port counts only in a capture
    // that pulses a clock.
    int clock_any = FALSE;
    {
        std::vector<int> clocks;
        for (int c = 0; c < 2; c++)
            if (model.clock_high[c] >= 0) clocks.push_back(good[index[model.clock_high[c]]].one);
        clock_any = make_or(clocks);
    }
    // With the protocol lifted the proof asks for any difference from a
    // known good value, an unknown included, so that a fault is booked
    // redundant only when no observation point can change at all
    std::vector<int> detections;
    for (int i : observed) {
        Rails g = good[index[i]], f = bad[index[i]];
        int d = observe_sram ? make_or({make_and({g.one, -f.one}), make_and({g.zero, -f.zero})})
                             : make_or({make_and({g.one, f.zero}), make_and({g.zero, f.one})});
        if (model.obs_kind[i] == OBS_PO) d = make_and({d, clock_any});
        if (d != FALSE) detections.push_back(d);
        cnf.observed.push_back(i);
        cnf.detection.push_back(d);
    }
    int any = make_or(detections);
    if (any == FALSE) { *clause_count = 0; *variable_count = 0; *slot_count = 0; return cut ? -1 : 0; }
    cnf.detect = any;
    int clauses = 0;
    for (int l : cnf.clauses) clauses += l == 0;
    *clause_count = clauses;
    *variable_count = cnf.variables;
    *slot_count = (int)cnf.slot_list.size();
    return cut ? -1 : (int)observed.size();
}

// Copy out the CNF built last in this thread
void engine_cnf_fetch(int* literals, int* slots, int* variables) {
    std::copy(cnf.clauses.begin(), cnf.clauses.end(), literals);
    for (size_t k = 0; k < cnf.slot_list.size(); k++) {
        slots[k] = cnf.slot_list[k];
        variables[k] = cnf.slot_var[cnf.slot_list[k]];
    }
}

int engine_cnf_literals() { return (int)cnf.clauses.size(); }

// Literal that is true when the last CNF's fault is detected
int engine_cnf_detect() { return cnf.detect; }

// Observation points of the last CNF with their detection literals
int engine_cnf_observed(int* nodes, int* literals) {
    std::copy(cnf.observed.begin(), cnf.observed.end(), nodes);
    std::copy(cnf.detection.begin(), cnf.detection.end(), literals);
    return (int)cnf.observed.size();
}

// Slots in the fan-in of a node, with tied slots resolved
int engine_support(int node, int* slots) {
    std::vector<char> seen(model.nodes, 0);
    std::vector<char> taken(model.slots, 0);
    std::vector<int> stack{node};
    int count = 0;
    while (!stack.empty()) {
        int i = stack.back();
        stack.pop_back();
        if (seen[i]) continue;
        seen[i] = 1;
        if (model.op[i] == SRC) {
            int s = model.slot[i];
            if (slot_link && slot_link[s] >= 0) s = slot_link[s] >> 1;
            if (!taken[s]) { taken[s] = 1; slots[count++] = s; }
        }
        for (int k = model.fanin_start[i]; k < model.fanin_start[i + 1]; k++) stack.push_back(model.fanin[k]);
    }
    return count;
}

// Topological position of every node
void engine_levels(int* level) { std::copy(model.level.begin(), model.level.end(), level); }
}
