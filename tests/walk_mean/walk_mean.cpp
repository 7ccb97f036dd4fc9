// Mean step of the phase walk and the drift

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "../cosim/pce_bench.h"
#include "Vpce.h"
#include "verilated.h"

namespace {

using namespace pce;

// First apb_clk edge, in ps
constexpr uint64_t APB_FIRST_EDGE = 2500;

// Samples of one matrix period, and limits
constexpr uint64_t PERIOD_SAMPLES = 16;
constexpr uint64_t DRIFT_SPAN = 16;
constexpr int POLL_LIMIT = 1000;
constexpr double PHASE_BOUND_TURNS = 3.3;
constexpr double DRIFT_BOUND = 0.25;

// X = 100 + 0j and Y = 0 in both samples for the walk, X = 120 for the drift
constexpr uint64_t PHASE_DATA = 0x0000006400000064ull;
constexpr uint64_t DRIFT_DATA = 0x0000007800000078ull;

// One model with its clocks, resets, stream and APB master
class Bench {
public:
    Bench(uint64_t data, int power_up_seed) : data(data), context(new VerilatedContext) {
        context->randReset(2);
        context->randSeed(power_up_seed);
        model.reset(new Vpce(context.get(), "pce"));
        model->core_clk = 0;
        model->apb_clk = 0;
        model->core_rst_n = 0;
        model->apb_rst_n = 0;
        model->din_valid = 0;
        model->din_data = 0;
        model->apb_psel = 0;
        model->apb_penable = 0;
        model->apb_pwrite = 0;
        model->apb_paddr = 0;
        model->apb_pwdata = 0;
        evaluate();
    }

    ~Bench() { model->final(); }

    // Run until the next falling edge of apb_clk has been evaluated
    void apb_fall() {
        do {
            step();
        } while (!apb_fell);
    }

    // Wait out the APB side's first four edges after reset, as the interface requires
    void start() {
        do {
            apb_fall();
        } while (apb_edges < EDGES_AFTER_RESET);
    }

    // One APB transfer from a falling edge of apb_clk
    uint32_t access(bool write, uint32_t address, uint32_t value) {
        model->apb_psel = 1;
        model->apb_penable = 0;
        model->apb_pwrite = write;
        model->apb_paddr = address;
        model->apb_pwdata = write ? value : 0;
        model->eval();
        apb_fall();

        model->apb_penable = 1;
        model->eval();
        uint32_t read = model->apb_prdata;
        if (!model->apb_pready || model->apb_pslverr) {
            char text[96];
            std::snprintf(text, sizeof text, "%s of 0x%03x returned pready %d, pslverr %d", write ? "write" : "read",
                          address, int(model->apb_pready), int(model->apb_pslverr));
            error = error.empty() ? text : error;
        }
        apb_fall();

        model->apb_psel = 0;
        model->apb_penable = 0;
        model->eval();
        return read;
    }

    // Run until the output holds count pairs, or give up
    bool run_until(uint64_t count) {
        uint64_t limit = core_edges + count + 100;
        while (outputs.size() < count && core_edges < limit) {
            step();
        }
        return outputs.size() >= count;
    }

    // Components of output sample i, 0 to 3 for X I, X Q, Y I and Y Q
    int component(uint64_t sample, int index) const {
        uint64_t word = outputs[sample / 2] >> (32 * (sample % 2));
        return int8_t(word >> (8 * index));
    }

    std::vector<uint64_t> outputs;
    std::string error;

private:
    void evaluate() {
        model->scan_en = 0;
        model->scan_in = 0;
        model->eval();
    }

    // Advance to the next clock or reset event and evaluate it
    void step() {
        uint64_t now = std::min(core_next, apb_next);
        if (!released && MINIMUM_RESET <= now) {
            now = MINIMUM_RESET;
            released = true;
            model->core_rst_n = 1;
            model->apb_rst_n = 1;
        }

        bool core_rise = false;
        bool apb_rise = false;
        apb_fell = false;
        if (core_next == now) {
            model->core_clk = !model->core_clk;
            core_rise = model->core_clk;
            core_next = now + (model->core_clk ? CORE_HIGH : CORE_LOW);
            if (!model->core_clk) {
                model->din_valid = released && core_edges >= EDGES_AFTER_RESET;
                model->din_data = data;
            }
        }
        if (apb_next == now) {
            model->apb_clk = !model->apb_clk;
            apb_rise = model->apb_clk;
            apb_fell = !model->apb_clk;
            apb_next = now + APB_HALF;
        }
        evaluate();

        // Count edges since release and keep every output pair
        if (released && apb_rise) {
            ++apb_edges;
        }
        if (released && core_rise) {
            ++core_edges;
            if (model->dout_valid) {
                outputs.push_back(model->dout_data);
            }
        }
    }

    uint64_t data;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vpce> model;
    uint64_t core_next = CORE_LOW;
    uint64_t apb_next = APB_FIRST_EDGE;
    uint64_t core_edges = 0;
    uint64_t apb_edges = 0;
    bool released = false;
    bool apb_fell = false;
};

struct Commit {
    uint64_t index = 0;
    uint64_t centre = 0;
};

// Write the fields, commit, and wait until the commit has acted
bool configure(Bench& bench, uint32_t walk, uint32_t step, uint32_t seed_address, uint32_t seed, Commit& commit,
               std::string& failure) {
    bench.start();
    uint32_t id = bench.access(false, ID, 0);
    uint32_t taps = id & 0xff;
    if ((id >> 16) != 0x5043 || taps < 2 || taps > 5) {
        char text[64];
        std::snprintf(text, sizeof text, "ID reads 0x%08x", id);
        failure = text;
        return false;
    }
    commit.centre = (taps - 1) / 2;

    const uint32_t writes[][2] = {{DELAY_X, 0}, {DELAY_Y, 0}, {PHASE_INC, 0}, {PHASE_WALK, walk}, {DRIFT_STEP, step},
                                  {seed_address, seed}};
    for (const auto& write : writes) {
        bench.access(true, write[0], write[1]);
    }
    bench.access(true, CTRL, 1);

    // Poll STATUS until PENDING falls
    uint32_t status = 1;
    for (int poll = 0; poll < POLL_LIMIT && (status & 1); ++poll) {
        status = bench.access(false, STATUS, 0);
    }
    if (status & 1) {
        failure = "STATUS.PENDING still 1 after " + std::to_string(POLL_LIMIT) + " reads";
        return false;
    }
    if (status & 2) {
        failure = "STATUS.DEFAULTS still 1, the commit did not act";
        return false;
    }
    commit.index = bench.access(false, COMMIT_INDEX, 0);
    if (!bench.error.empty()) {
        failure = bench.error;
        return false;
    }
    if (commit.index < 8 || commit.index % 8) {
        failure = "COMMIT_INDEX reads " + std::to_string(commit.index);
        return false;
    }
    return true;
}

// Unwrapped angle of X at the first sample of every period
bool measure_phase(uint32_t walk, uint32_t seed, uint64_t periods) {
    std::printf("phase W=%u seed 0x%04x: ", walk, seed);
    Bench bench(PHASE_DATA, 1);
    Commit commit;
    std::string failure;
    bool ran = configure(bench, walk, 0, PHASE_SEED, seed, commit, failure);

    // The walk first reaches M(R/8 + 2), so the periods start one later
    uint64_t first = commit.index / 8 + 3;
    uint64_t last_sample = PERIOD_SAMPLES * (first + periods - 1) + commit.centre;
    if (ran && !bench.run_until(last_sample / 2 + 1)) {
        failure = "only " + std::to_string(bench.outputs.size()) + " output pairs";
        ran = false;
    }
    if (!ran) {
        std::printf("FAIL: %s\n", failure.c_str());
        return false;
    }

    double previous = 0.0;
    double unwrapped = 0.0;
    double start = 0.0;
    double largest = 0.0;
    for (uint64_t period = first; period < first + periods; ++period) {
        uint64_t sample = PERIOD_SAMPLES * period + commit.centre;
        double angle = std::atan2(bench.component(sample, 1), bench.component(sample, 0)) / (2 * M_PI);
        if (period == first) {
            unwrapped = angle;
            start = angle;
        } else {
            double change = angle - previous;
            unwrapped += change - std::nearbyint(change);
        }
        previous = angle;
        largest = std::max(largest, std::fabs(unwrapped));
    }

    // Scale the bound with the walk, 3.3 turns at W = 8
    double bound = PHASE_BOUND_TURNS * std::ldexp(1.0, int(walk) - 8);
    double mean = (unwrapped - start) * 65536.0 / double(periods - 1) / std::ldexp(1.0, int(walk) - 1);
    bool pass = largest <= bound;
    std::printf("%s: R %" PRIu64 ", periods %" PRIu64 " to %" PRIu64 ", end %+.3f turns, largest %.3f turns "
                "(bound %.2f), mean step %+.3f x 2^(W-1)\n",
                pass ? "PASS" : "FAIL", commit.index, first, first + periods - 1, unwrapped, largest, bound, mean);
    return pass;
}

struct Quaternion {
    double a, b, c, d;
};

Quaternion product(const Quaternion& p, const Quaternion& q) {
    return Quaternion{p.a * q.a - p.b * q.b - p.c * q.c - p.d * q.d, p.a * q.b + p.b * q.a + p.c * q.d - p.d * q.c,
                      p.a * q.c - p.b * q.d + p.c * q.a + p.d * q.b, p.a * q.d + p.b * q.c - p.c * q.b + p.d * q.a};
}

// Sum of the drift step angles from the quaternion turn over every 16 periods
bool measure_drift(uint32_t step, uint32_t seed, uint64_t periods) {
    std::printf("drift S=%u seed 0x%04x: ", step, seed);
    Bench bench(DRIFT_DATA, 1);
    Commit commit;
    std::string failure;
    bool ran = configure(bench, 0, step, DRIFT_SEED, seed, commit, failure);

    // X carries (a + jb) * 120 and Y (-c + jd) * 120, mid-period
    uint64_t first = commit.index / 8 + 3;
    auto quaternion = [&](uint64_t period) {
        uint64_t sample = PERIOD_SAMPLES * period + 8 + commit.centre;
        return Quaternion{double(bench.component(sample, 0)), double(bench.component(sample, 1)),
                          -double(bench.component(sample, 2)), double(bench.component(sample, 3))};
    };
    uint64_t last_sample = PERIOD_SAMPLES * (first + periods) + 8 + commit.centre;
    if (ran && !bench.run_until(last_sample / 2 + 1)) {
        failure = "only " + std::to_string(bench.outputs.size()) + " output pairs";
        ran = false;
    }
    if (ran && periods % DRIFT_SPAN) {
        failure = "periods not a multiple of " + std::to_string(DRIFT_SPAN);
        ran = false;
    }
    if (!ran) {
        std::printf("FAIL: %s\n", failure.c_str());
        return false;
    }

    // Add up vector over scalar of conj(q_i) * q_(i+16)
    double sum[3] = {0.0, 0.0, 0.0};
    for (uint64_t period = first; period < first + periods; period += DRIFT_SPAN) {
        Quaternion from = quaternion(period);
        Quaternion turn = product(Quaternion{from.a, -from.b, -from.c, -from.d}, quaternion(period + DRIFT_SPAN));
        if (turn.a <= 0.0) {
            std::printf("FAIL: the quaternion turned by more than a right angle from period %" PRIu64 "\n", period);
            return false;
        }
        sum[0] += turn.b / turn.a;
        sum[1] += turn.c / turn.a;
        sum[2] += turn.d / turn.a;
    }

    // Angles are in units of 2^-17, and the mean is given in steps of 2^(S-1)
    double mean[3];
    bool pass = true;
    for (int axis = 0; axis < 3; ++axis) {
        mean[axis] = sum[axis] * 131072.0 / double(periods) / std::ldexp(1.0, int(step) - 1);
        pass = pass && std::fabs(mean[axis]) <= DRIFT_BOUND;
    }
    std::printf("%s: R %" PRIu64 ", periods %" PRIu64 " to %" PRIu64 ", mean step x %+.3f, y %+.3f, z %+.3f "
                "x 2^(S-1) (bound %.2f)\n",
                pass ? "PASS" : "FAIL", commit.index, first, first + periods, mean[0], mean[1], mean[2], DRIFT_BOUND);
    return pass;
}

std::vector<uint32_t> numbers(const char* text) {
    std::vector<uint32_t> list;
    char* end = nullptr;
    for (const char* next = text; *next; next = *end ? end + 1 : end) {
        list.push_back(uint32_t(std::strtoul(next, &end, 0)));
        if (end == next || (*end && *end != ',')) {
            std::fprintf(stderr, "walk_mean: not a list of numbers: %s\n", text);
            std::exit(2);
        }
    }
    return list;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<uint32_t> steps = {8, 7};

    // Take seeds whose distance on the LFSR cycle is not a multiple of 8. A run of 8,192
    // periods of eight LFSR steps goes once round the cycle and visits every eighth state,
    // so two seeds a multiple of 8 steps apart measure nearly the same states.
    std::vector<uint32_t> seeds = {0x1234, 0xace1, 0xbeef};
    uint64_t periods = 8192;
    for (int index = 1; index + 1 < argc; index += 2) {
        if (!std::strcmp(argv[index], "--steps")) {
            steps = numbers(argv[index + 1]);
        } else if (!std::strcmp(argv[index], "--seeds")) {
            seeds = numbers(argv[index + 1]);
        } else if (!std::strcmp(argv[index], "--periods")) {
            periods = numbers(argv[index + 1]).at(0);
        } else {
            std::fprintf(stderr, "walk_mean: unknown option %s\n", argv[index]);
            return 2;
        }
    }
    if (argc % 2 == 0 || periods < 2) {
        std::fprintf(stderr, "walk_mean: options come in pairs, and --periods must be at least 2\n");
        return 2;
    }

    std::printf("== steps");
    for (uint32_t step : steps) {
        if (step < 1 || step > 8) {
            std::fprintf(stderr, "walk_mean: step %u is outside 1 to 8\n", step);
            return 2;
        }
        std::printf(" %u", step);
    }
    std::printf(", seeds");
    for (uint32_t seed : seeds) {
        std::printf(" 0x%04x", seed);
    }
    std::printf(", %" PRIu64 " periods each\n", periods);

    // Run every measurement on a freshly powered-up model
    int count = 0;
    int failed = 0;
    for (uint32_t step : steps) {
        for (uint32_t seed : seeds) {
            failed += !measure_phase(step, seed, periods);
            std::fflush(stdout);
            failed += !measure_drift(step, seed, periods);
            std::fflush(stdout);
            count += 2;
        }
    }
    std::printf("== %d measurements, %d failed\n", count, failed);
    return failed ? 1 : 0;
}
