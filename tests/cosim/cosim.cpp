// Co-simulation of two RTL versions of eldfell_pce

#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>

#include "pce_bench.h"
#include "Vcurrent.h"
#include "Vreference.h"
#include "verilated.h"

namespace {

using namespace pce;

class Random {
public:
    explicit Random(uint64_t seed) : engine(seed) {}

    uint64_t bits() { return engine(); }

    uint64_t below(uint64_t count) { return count ? engine() % count : 0; }

    uint64_t between(uint64_t low, uint64_t high) { return low + below(high - low + 1); }

    bool chance(double probability) { return (engine() >> 11) * 0x1.0p-53 < probability; }

    // Spread evenly over the orders of magnitude from low to high
    uint64_t spread(uint64_t low, uint64_t high) {
        double value = std::exp(std::log(double(low)) + (engine() >> 11) * 0x1.0p-53 * std::log(double(high) / low));
        return std::min(high, std::max(low, uint64_t(value)));
    }

private:
    std::mt19937_64 engine;
};

struct Inputs {
    bool core_clk = false;
    bool apb_clk = false;
    bool core_rst_n = false;
    bool apb_rst_n = false;
    bool din_valid = false;
    uint64_t din_data = 0;
    bool psel = false;
    bool penable = false;
    bool pwrite = false;
    uint32_t paddr = 0;
    uint32_t pwdata = 0;
};

struct Outputs {
    uint64_t values[6];
};

const char* const PORT_NAMES[6] = {"dout_valid", "dout_data", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out"};
const int PORT_DIGITS[6] = {1, 16, 8, 1, 1, 3};

template <typename Model>
class Side {
public:
    // Give the model its own power-up values
    // Verilator draws every initial value from the context that is current when the
    // model is built, so each model gets a context of its own with its own seed.
    Side(const char* name, int seed) : context(new VerilatedContext) {
        context->randReset(2);
        context->randSeed(seed);
        Verilated::threadContextp(context.get());
        model.reset(new Model(context.get(), name));
    }

    void evaluate(const Inputs& in) {
        Verilated::threadContextp(context.get());
        model->core_clk = in.core_clk;
        model->apb_clk = in.apb_clk;
        model->core_rst_n = in.core_rst_n;
        model->apb_rst_n = in.apb_rst_n;
        model->scan_en = 0;
        model->scan_in = 0;
        model->din_valid = in.din_valid;
        model->din_data = in.din_data;
        model->apb_psel = in.psel;
        model->apb_penable = in.penable;
        model->apb_pwrite = in.pwrite;
        model->apb_paddr = in.paddr;
        model->apb_pwdata = in.pwdata;
        model->eval();
    }

    Outputs outputs() const {
        return Outputs{{model->dout_valid, model->dout_data, model->apb_prdata, model->apb_pready, model->apb_pslverr,
                        model->scan_out}};
    }

    void finish() { model->final(); }

private:
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Model> model;
};

// Sample stream with gaps of every length
class Stream {
public:
    explicit Stream(Random& random) : random(random) {}

    bool next_valid() {
        if (dense_left) {
            --dense_left;
            return random.chance(density);
        }
        if (burst_left) {
            --burst_left;
            return true;
        }
        if (gap_left) {
            --gap_left;
            return false;
        }
        if (random.chance(0.15)) {
            dense_left = random.spread(16, 20000);
            density = random.chance(0.5) ? random.between(1, 99) / 100.0 : random.between(90, 99) / 100.0;
        } else {
            burst_left = random.spread(1, 20000) - 1;
            gap_left = next_gap();
        }
        return true;
    }

    uint64_t next_data() {
        if (random.chance(0.8)) {
            return random.bits();
        }

        // Full-scale and small components, for the saturation and rounding paths
        static const uint8_t EDGES[] = {0x7f, 0x80, 0x81, 0x7e, 0x00, 0x01, 0xff, 0xfe};
        uint64_t data = 0;
        for (int component = 0; component < 8; ++component) {
            data |= uint64_t(EDGES[random.below(8)]) << (8 * component);
        }
        return data;
    }

private:
    uint64_t next_gap() {
        uint64_t kind = random.below(100);
        if (kind < 30) return 0;
        if (kind < 50) return 1;
        if (kind < 60) return random.between(2, 3);
        if (kind < 80) return random.between(4, 31);
        if (kind < 95) return random.between(32, 600);
        return random.spread(600, 30000);
    }

    Random& random;
    uint64_t burst_left = 0;
    uint64_t gap_left = 0;
    uint64_t dense_left = 0;
    double density = 0.5;
};

// Reset pin with random assertions and lengths
class ResetPin {
public:
    ResetPin(Random& random, uint64_t shortest_interval, uint64_t longest_interval)
        : random(random), shortest_interval(shortest_interval), longest_interval(longest_interval) {}

    // Hold the pin low from time zero for at least the minimum
    void power_up() {
        level = false;
        change = MINIMUM_RESET + random.between(0, 60000);
        released_once = false;
    }

    bool due(uint64_t now) const { return change == now; }

    // Toggle the pin and choose its next change
    void toggle(uint64_t now) {
        level = !level;
        if (level) {
            released_once = true;
            change = now + random.spread(shortest_interval, longest_interval);
        } else {
            ++count;
            change = now + next_length();
        }
    }

    // Assert the pin now, for a reset that starts with the other domain's
    void assert_at(uint64_t now) {
        if (level && change > now) {
            change = now;
        }
    }

    bool level = false;
    bool released_once = false;
    uint64_t change = 0;
    uint64_t count = 0;
    uint64_t short_count = 0;

private:
    uint64_t next_length() {
        if (random.chance(0.35)) {
            ++short_count;
            return random.spread(1, MINIMUM_RESET - 1);
        }
        if (random.chance(0.9)) {
            return random.between(MINIMUM_RESET, 4 * MINIMUM_RESET);
        }
        return random.spread(MINIMUM_RESET, 5000000);
    }

    Random& random;
    uint64_t shortest_interval;
    uint64_t longest_interval;
};

struct Transfer {
    bool write;
    uint32_t address;
    uint32_t data;
    bool poll;
    uint64_t idle;
};

// APB master with a random program of configurations, single accesses and pauses
class Master {
public:
    Master(Random& random, bool walk_drift_off) : random(random), walk_drift_off(walk_drift_off) {}

    void reset() {
        queue.clear();
        phase = Phase::idle;
        idle_left = 0;
        polls_left = 0;
    }

    // Drive the bus for the next apb_clk cycle. The response in view belongs to the
    // transfer in its access phase.
    void drive(Inputs& in, uint32_t prdata, bool pslverr, bool allowed) {
        if (!allowed) {
            reset();
            in.psel = false;
            in.penable = false;
            return;
        }
        if (phase == Phase::setup) {
            in.penable = true;
            phase = Phase::access;
            respond(prdata, pslverr);
            return;
        }
        phase = Phase::idle;
        in.psel = false;
        in.penable = false;
        if (idle_left) {
            --idle_left;
            return;
        }
        if (queue.empty()) {
            plan();
        }
        Transfer next = queue.front();
        queue.pop_front();
        if (next.idle) {
            idle_left = next.idle - 1;
            return;
        }
        current = next;
        in.psel = true;
        in.penable = false;
        in.pwrite = next.write;
        in.paddr = next.address;
        in.pwdata = next.write ? next.data : uint32_t(random.bits());
        phase = Phase::setup;
        ++transfers;
    }

    uint64_t transfers = 0;
    uint64_t errors = 0;
    uint64_t commits = 0;
    uint64_t commits_acted = 0;

private:
    enum class Phase { idle, setup, access };

    void respond(uint32_t prdata, bool pslverr) {
        if (pslverr) {
            ++errors;
        }
        if (current.write && current.address == CTRL && (current.data & 1) && !pslverr) {
            ++commits;
            polls_left = random.between(50, 400);
            poll_gap = random.between(0, 40);
            push_poll();
        }
        if (current.poll) {
            if (!pslverr && !(prdata & 1)) {
                commits_acted += !(prdata & 2);
                push_read(COMMIT_INDEX);
            } else if (polls_left) {
                --polls_left;
                push_poll();
            }
        }
    }

    void push_poll() {
        if (poll_gap) {
            queue.push_front(Transfer{false, 0, 0, false, poll_gap});
        }
        queue.insert(queue.begin() + (poll_gap ? 1 : 0), Transfer{false, STATUS, 0, true, 0});
    }

    void push_read(uint32_t address) { queue.push_front(Transfer{false, address, 0, false, 0}); }

    void plan() {
        uint64_t kind = random.below(100);
        if (!configured) {
            configured = true;
            configure(true);
        } else if (kind < 45) {
            configure(false);
        } else if (kind < 80) {
            for (uint64_t count = random.between(1, 6); count; --count) {
                single();
            }
        } else {
            queue.push_back(Transfer{false, 0, 0, false, random.spread(1, 3000)});
        }
    }

    // Write shadow registers, commit and poll STATUS until PENDING falls
    // The first configuration writes every field and a non-zero DRIFT_STEP, so that
    // the drift steps from the first commit on, unless the walk and drift are held off.
    void configure(bool every_field) {
        uint32_t addresses[7 + FD_TAPS] = {DELAY_X, DELAY_Y, PHASE_INC, PHASE_WALK, DRIFT_STEP, DRIFT_SEED, PHASE_SEED};
        for (int tap = 0; tap < FD_TAPS; ++tap) {
            addresses[7 + tap] = TAP0 + 4 * tap;
        }
        for (int index = 7 + FD_TAPS - 1; index > 0; --index) {
            std::swap(addresses[index], addresses[random.below(index + 1)]);
        }
        for (uint32_t address : addresses) {
            if (!every_field && !random.chance(0.5)) {
                continue;
            }
            uint32_t data = value(address, !every_field);
            if (every_field && address == DRIFT_STEP) {
                uint32_t step = uint32_t(random.between(1, 8));
                data = walk_drift_off ? 0 : step;
            }
            queue.push_back(Transfer{true, address, data, false, 0});
            if (random.chance(0.2)) {
                queue.push_back(Transfer{false, address, 0, false, 0});
            }
            if (random.chance(0.3)) {
                queue.push_back(Transfer{false, 0, 0, false, random.spread(1, 200)});
            }
        }
        queue.push_back(Transfer{true, CTRL, 1, false, 0});
    }

    // One access anywhere in the map, mapped or not
    void single() {
        static const uint32_t ADDRESSES[] = {ID, CTRL, STATUS, COMMIT_INDEX, DELAY_X, DELAY_Y, PHASE_INC, PHASE_WALK,
                                             DRIFT_STEP, DRIFT_SEED, PHASE_SEED, TAP0, TAP0 + 4, TAP0 + 8, TAP0 + 12};
        uint32_t address;
        uint64_t kind = random.below(100);
        if (kind < 80) {
            address = ADDRESSES[random.below(sizeof(ADDRESSES) / sizeof(ADDRESSES[0]))];
        } else if (kind < 90) {
            address = TAP0 + 4 * uint32_t(random.between(FD_TAPS, 15));
        } else if (kind < 95) {
            address = uint32_t(random.below(0x1000)) & ~3u;
        } else {
            address = uint32_t(random.below(0x1000)) | uint32_t(random.between(1, 3));
        }
        bool write = random.chance(0.5);
        uint32_t data = value(address & ~3u, true);
        if (address == CTRL) {
            data = random.chance(0.7) ? 1 : uint32_t(random.bits()) & ~1u;
        }
        queue.push_back(Transfer{write, address, data, false, 0});
    }

    // A field value, mostly in range, sometimes out of range or with bits above the field
    uint32_t value(uint32_t address, bool spoil) {
        uint32_t above = (spoil && random.chance(0.1)) ? uint32_t(random.bits()) : 0;
        bool outside = spoil && random.chance(0.1);
        switch (address) {
        case DELAY_X:
        case DELAY_Y: {
            if (outside) return (above & ~0x1ffu) | uint32_t(random.between(510, 511));
            uint64_t kind = random.below(4);
            uint32_t delay = kind == 0 ? uint32_t(random.below(8)) : kind == 1 ? uint32_t(random.between(500, 509))
                                                                               : uint32_t(random.below(510));
            return (above & ~0x1ffu) | delay;
        }
        case PHASE_WALK:
        case DRIFT_STEP: {
            if (outside) return (above & ~0xfu) | uint32_t(random.between(9, 15));

            // Hold the field at 0 but keep the draw, so the rest of the program is unchanged.
            // An out-of-range value above still returns PSLVERR and leaves the field at 0.
            uint32_t field = uint32_t(random.below(9));
            return (above & ~0xfu) | (walk_drift_off ? 0 : field);
        }
        case PHASE_INC:
            return (above & ~0xffffu) | uint32_t(random.chance(0.3) ? random.below(64) : random.bits() & 0xffff);
        case DRIFT_SEED:
        case PHASE_SEED:
            return (above & ~0xffffu) | uint32_t(random.chance(0.1) ? 0 : random.bits() & 0xffff);
        default:
            if (address >= TAP0 && address < TAP0 + 4 * 16) {
                static const uint32_t TAPS[] = {0x400, 0x000, 0x7ff, 0x800, 0x001, 0xfff, 0x200, 0xc00};
                uint32_t tap = random.chance(0.4) ? TAPS[random.below(8)] : uint32_t(random.bits() & 0xfff);
                return (above & ~0xfffu) | tap;
            }
            return uint32_t(random.bits());
        }
    }

    Random& random;
    bool walk_drift_off;
    std::deque<Transfer> queue;
    Transfer current{};
    Phase phase = Phase::idle;
    bool configured = false;
    uint64_t idle_left = 0;
    uint64_t polls_left = 0;
    uint64_t poll_gap = 0;
};

uint64_t number(const char* text) {
    char* end = nullptr;
    uint64_t value = std::strtoull(text, &end, 10);
    if (!end || *end) {
        std::fprintf(stderr, "cosim: not a number: %s\n", text);
        std::exit(2);
    }
    return value;
}

}  // namespace

int main(int argc, char** argv) {
    uint64_t seed = 1;
    uint64_t cycles = 5000000;
    uint64_t progress = 0;
    bool walk_drift_off = false;
    for (int index = 1; index < argc; ++index) {
        bool valued = index + 1 < argc;
        if (!std::strcmp(argv[index], "--walk-drift-off")) {
            walk_drift_off = true;
        } else if (valued && !std::strcmp(argv[index], "--seed")) {
            seed = number(argv[++index]);
        } else if (valued && !std::strcmp(argv[index], "--cycles")) {
            cycles = number(argv[++index]);
        } else if (valued && !std::strcmp(argv[index], "--progress")) {
            progress = number(argv[++index]);
        } else {
            std::fprintf(stderr, "cosim: unknown option %s\n", argv[index]);
            return 2;
        }
    }
    if (!progress) {
        progress = std::max<uint64_t>(1, cycles / 10);
    }

    // Build both models with power-up values of their own
    int current_seed = int(2 * seed);
    int reference_seed = int(2 * seed + 1);
    Side<Vcurrent> current("current", current_seed);
    Side<Vreference> reference("reference", reference_seed);
    std::printf("seed %" PRIu64 ": %" PRIu64 " core cycles, power-up seeds %d (current) and %d (reference)%s\n",
                seed, cycles, current_seed, reference_seed,
                walk_drift_off ? ", PHASE_WALK and DRIFT_STEP held at 0" : "");
    std::fflush(stdout);

    Random random(0x9e3779b97f4a7c15ull * seed + 1);
    Stream stream(random);
    Master master(random, walk_drift_off);
    ResetPin core_reset(random, 20 * (CORE_HIGH + CORE_LOW), 100000 * (CORE_HIGH + CORE_LOW));
    ResetPin apb_reset(random, 5 * 2 * APB_HALF, 10000 * 2 * APB_HALF);
    core_reset.power_up();
    apb_reset.power_up();

    Inputs in;
    uint64_t core_next = CORE_LOW;
    uint64_t apb_next = random.between(1, 2 * APB_HALF);
    uint64_t core_edges = 0;
    uint64_t apb_edges = 0;
    uint64_t compared = 0;
    uint64_t pairs = 0;
    bool comparing = false;
    current.evaluate(in);
    reference.evaluate(in);

    while (compared < cycles) {
        uint64_t now = std::min(std::min(core_next, apb_next), std::min(core_reset.change, apb_reset.change));

        // Reset pins
        if (core_reset.due(now)) {
            core_reset.toggle(now);
            if (!core_reset.level && random.chance(0.2)) {
                apb_reset.assert_at(now);
            }
        }
        if (apb_reset.due(now)) {
            apb_reset.toggle(now);
        }
        in.core_rst_n = core_reset.level;
        in.apb_rst_n = apb_reset.level;
        core_edges = in.core_rst_n ? core_edges : 0;
        apb_edges = in.apb_rst_n ? apb_edges : 0;

        // Clock edges, with the inputs driven at the falling edges
        bool core_rise = false;
        bool apb_rise = false;
        if (core_next == now) {
            in.core_clk = !in.core_clk;
            core_rise = in.core_clk;
            core_next = now + (in.core_clk ? CORE_HIGH : CORE_LOW);
            if (!in.core_clk) {
                bool allowed = !in.core_rst_n || core_edges >= EDGES_AFTER_RESET;
                bool valid = stream.next_valid();
                in.din_valid = valid && allowed;
                in.din_data = stream.next_data();
            }
        }
        if (apb_next == now) {
            in.apb_clk = !in.apb_clk;
            apb_rise = in.apb_clk;
            apb_next = now + APB_HALF;
            if (!in.apb_clk) {
                Outputs seen = current.outputs();
                bool allowed = in.apb_rst_n && apb_edges >= EDGES_AFTER_RESET;
                master.drive(in, uint32_t(seen.values[2]), seen.values[4], allowed);
            }
        }

        current.evaluate(in);
        reference.evaluate(in);

        // Count edges since each release
        if (apb_rise) {
            apb_edges = in.apb_rst_n ? apb_edges + 1 : 0;
        }
        if (!core_rise) {
            continue;
        }
        core_edges = in.core_rst_n ? core_edges + 1 : 0;

        // Compare from the end of the first reset of both domains
        if (!comparing) {
            comparing = core_reset.released_once && apb_reset.released_once;
            if (!comparing) {
                continue;
            }
        }
        Outputs seen_current = current.outputs();
        Outputs seen_reference = reference.outputs();
        for (int port = 0; port < 6; ++port) {
            if (seen_current.values[port] == seen_reference.values[port]) {
                continue;
            }
            std::printf("seed %" PRIu64 ": FAIL: core cycle %" PRIu64 " (%.4f us), %s: current 0x%0*" PRIx64
                        ", reference 0x%0*" PRIx64 "\n",
                        seed, compared, now * 1e-6, PORT_NAMES[port], PORT_DIGITS[port], seen_current.values[port],
                        PORT_DIGITS[port], seen_reference.values[port]);
            current.finish();
            reference.finish();
            return 1;
        }
        ++compared;
        pairs += seen_current.values[0];

        if (compared % progress == 0 || compared == cycles) {
            std::printf("seed %" PRIu64 ": %s%" PRIu64 " core cycles compared, %" PRIu64 " output pairs, %" PRIu64
                        " core resets (%" PRIu64 " short), %" PRIu64 " APB resets (%" PRIu64 " short), %" PRIu64
                        " APB transfers (%" PRIu64 " PSLVERR), %" PRIu64 " commits accepted, %" PRIu64
                        " seen acted\n",
                        seed, compared == cycles ? "PASS: " : "", compared, pairs, core_reset.count,
                        core_reset.short_count, apb_reset.count, apb_reset.short_count, master.transfers,
                        master.errors, master.commits, master.commits_acted);
            std::fflush(stdout);
        }
    }

    current.finish();
    reference.finish();
    if (!compared) {
        std::printf("seed %" PRIu64 ": FAIL: no core cycle compared\n", seed);
        return 1;
    }
    return 0;
}
