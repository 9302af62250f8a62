// ---------------------------------------------------------------------------
// fft_model_tb.cpp : fft_unit against the bit-exact model
// ---------------------------------------------------------------------------
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vfft_model_top.h"
#include "verilated.h"

#include "csar/fixed.h"
#include "csar/transform.h"

using csar::Sample;
using Line = std::vector<Sample>;

constexpr double pi = 3.14159265358979323846;

static const int size = 1 << LOG2N;
static const int latency = 2 * size + 3 * LOG2N + 11;

// ===========================================================================
// Options
// ===========================================================================
struct Options {
    int config = 0;
    std::string kind = "mixed";
    unsigned seed = 1;
    int lines = 8;
    int passes = 1;
    double stall = 0.0;
    bool plant = false;
};

static Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        if (key.rfind("+verilator", 0) == 0)
            continue;
        if (i + 1 >= argc && key != "--plant") {
            std::fprintf(stderr, "option %s needs a value\n", key.c_str());
            std::exit(2);
        }
        if (key == "--config")
            options.config = std::stoi(argv[++i]);
        else if (key == "--kind")
            options.kind = argv[++i];
        else if (key == "--seed")
            options.seed = unsigned(std::stoul(argv[++i]));
        else if (key == "--lines")
            options.lines = std::stoi(argv[++i]);
        else if (key == "--passes")
            options.passes = std::stoi(argv[++i]);
        else if (key == "--stall")
            options.stall = std::stod(argv[++i]);
        else if (key == "--plant")
            options.plant = true;
        else {
            std::fprintf(stderr, "unknown option %s\n", key.c_str());
            std::exit(2);
        }
    }
    return options;
}

// ===========================================================================
// Lines
// ===========================================================================
class Lines {
public:
    explicit Lines(unsigned seed) : random_(seed) {}

    int uniform(int low, int high) { return std::uniform_int_distribution<int>(low, high)(random_); }

    Line full_range()
    {
        Line line(size);
        for (Sample& s : line)
            s = {uniform(-131072, 131071), uniform(-131072, 131071)};
        return line;
    }

    Line bounded(int bound)
    {
        Line line(size);
        for (Sample& s : line)
            s = {uniform(-bound, bound), uniform(-bound, bound)};
        return line;
    }

    Line tone()
    {
        Line line(size);
        int bin = uniform(0, size - 1);
        double amplitude = uniform(1000, 92000);
        double start = uniform(0, 359) * pi / 180.0;
        for (int i = 0; i < size; i++) {
            double angle = 2.0 * pi * bin * i / size + start;
            line[i] = {int32_t(std::lround(amplitude * std::cos(angle))),
                       int32_t(std::lround(amplitude * std::sin(angle)))};
        }
        return line;
    }

    Line impulse()
    {
        Line line(size, Sample{0, 0});
        line[uniform(0, size - 1)] = {uniform(-131072, 131071), uniform(-131072, 131071)};
        return line;
    }

    Line zero() { return Line(size, Sample{0, 0}); }

    // Every component on a rail, so the butterfly differences tie and clamp
    Line rails()
    {
        Line line(size);
        for (Sample& s : line)
            s = {uniform(0, 1) ? 131071 : -131072, uniform(0, 1) ? 131071 : -131072};
        return line;
    }

    // half(-131,072 - 131,071) rounds to -131,072 on the rotated quarter of
    // the first stage pair, whose negation then clamps
    Line rotation_tie()
    {
        Line line(size, Sample{0, 0});
        int n = uniform(0, size / 4 - 1);
        line[n + size / 4] = {-131072, -131072};
        line[n + 3 * size / 4] = {131071, 131071};
        return line;
    }

    Line alternating()
    {
        Line line(size);
        for (int i = 0; i < size; i++)
            line[i] = {i % 2 ? -131072 : 131071, i % 3 ? 131071 : -131072};
        return line;
    }

    Line pick(const std::string& kind, int index)
    {
        if (kind == "random")
            return full_range();
        if (kind == "rails")
            return index % 2 ? alternating() : rails();
        if (kind == "tie")
            return index % 2 ? full_range() : rotation_tie();
        if (kind == "zero")
            return index % 2 ? impulse() : zero();
        if (kind == "mixed") {
            switch (index % 8) {
            case 0: return full_range();
            case 1: return tone();
            case 2: return impulse();
            case 3: return zero();
            case 4: return bounded(3);
            case 5: return rails();
            case 6: return bounded(65535);
            default: return alternating();
            }
        }
        std::fprintf(stderr, "unknown kind %s\n", kind.c_str());
        std::exit(2);
    }

    bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random_) < p; }

private:
    std::mt19937 random_;
};

// ===========================================================================
// Expected line
// ===========================================================================
struct Expected {
    Line samples;
    int64_t peak;
    int shift;
    bool saturation;
    int64_t input_cycle;
};

struct Config {
    bool inverse;
    bool top_invert;
    bool normalize;
};

static Expected expect(const csar::Transform& transform, const Config& config, Line line)
{
    Expected result;
    int events = transform.run(line.data(), config.inverse);
    result.samples.resize(size);
    transform.reorder(line.data(), result.samples.data(),
                      config.top_invert ? csar::Order::top_inverted : csar::Order::natural);
    result.saturation = events > 0;
    result.peak = csar::peak(result.samples.data(), size);
    result.shift = 0;
    if (config.normalize) {
        csar::Normalized normalized = csar::normalize(result.samples.data(), size);
        // The 5-bit port cannot carry norm(0) = 24, and the unit reports 0
        // for an all-zero line. Its samples are zero for any shift.
        result.shift = normalized.peak == 0 ? 0 : normalized.shift;
    }
    return result;
}

static int32_t signed18(uint32_t value)
{
    value &= 0x3FFFF;
    return value & 0x20000 ? int32_t(value) - 0x40000 : int32_t(value);
}

// ===========================================================================
// Bench
// ===========================================================================
int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    Lines lines(options.seed);
    csar::Transform transform(LOG2N);
    if (options.config < 0 || options.config > 7) {
        std::fprintf(stderr, "configuration %d outside 0 to 7\n", options.config);
        return 2;
    }
    Config config{(options.config & 4) != 0, (options.config & 2) != 0, (options.config & 1) == 0};
    const uint8_t clock = uint8_t(1u << options.config);

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vfft_model_top>(context.get());
    dut->select = uint8_t(options.config);

    std::deque<Expected> pending;
    int64_t enabled = 0;
    int64_t cycles = 0;
    int errors = 0;
    int received = 0;
    int sent = 0;
    int zero_lines = 0;
    int saturated_lines = 0;
    bool in_line = false;
    int index = 0;
    bool line_wrong = false;
    int held_shift = 0;
    uint32_t held_peak = 0;
    uint8_t held_saturation = 0;
    Expected current;

    auto fail = [&](const char* format, auto... values) {
        if (errors < 10) {
            std::printf("ERROR at enabled cycle %lld: ", (long long)enabled);
            std::printf(format, values...);
            std::printf("\n");
        }
        errors++;
    };

    // Outputs are taken in every enabled cycle, before the edge
    auto observe = [&]() {
        if (dut->table_corrected || dut->table_error)
            fail("table flags %d %d", dut->table_corrected, dut->table_error);
        if (!dut->out_valid) {
            if (dut->out_sol)
                fail("out_sol without out_valid");
            return;
        }
        if (dut->out_error)
            fail("out_error on line %d", received);
        if (dut->out_sol) {
            if (in_line)
                fail("line %d ended after %d samples", received, index);
            if (pending.empty()) {
                fail("out_sol with no line in flight");
                in_line = false;
                return;
            }
            current = pending.front();
            pending.pop_front();
            if (enabled - current.input_cycle != latency)
                fail("line %d latency %lld, expected %d", received,
                     (long long)(enabled - current.input_cycle), latency);
            in_line = true;
            line_wrong = false;
            index = 0;
        }
        if (!in_line) {
            fail("out_valid outside a line");
            return;
        }
        int shift = dut->out_shift & 0x10 ? int(dut->out_shift) - 32 : int(dut->out_shift);
        if (dut->out_sol) {
            held_shift = shift;
            held_peak = dut->out_peak;
            held_saturation = dut->out_saturation;
            if (shift != current.shift || int64_t(dut->out_peak) != current.peak)
                fail("line %d shift %d peak %u, expected %d %lld", received, shift, dut->out_peak,
                     current.shift, (long long)current.peak);
            if (bool(dut->out_saturation) != current.saturation)
                fail("line %d saturation %d, expected %d", received, dut->out_saturation,
                     int(current.saturation));
        } else if (shift != held_shift || dut->out_peak != held_peak
                   || dut->out_saturation != held_saturation) {
            fail("line %d results changed at bin %d", received, index);
        }
        int32_t re = signed18(dut->out_re);
        int32_t im = signed18(dut->out_im);
        if ((re != current.samples[index].re || im != current.samples[index].im) && !line_wrong) {
            line_wrong = true;
            fail("line %d bin %d got (%d, %d) expected (%d, %d)", received, index, re, im,
                 current.samples[index].re, current.samples[index].im);
        }
        index++;
        if (index == size) {
            in_line = false;
            received++;
        }
    };

    // The unit takes its advance one cycle ahead, so every cycle is held
    // back until the next one is known and then run with en_ahead set to
    // the advance of that next cycle
    struct Step {
        bool rst;
        bool en;
        bool valid;
        bool sol;
        Sample s;
    };
    Step held{true, false, false, false, {0, 0}};
    bool holding = false;

    auto run = [&](const Step& step, bool en_ahead) {
        dut->rst = step.rst;
        dut->en_ahead = en_ahead;
        dut->in_valid = step.valid;
        dut->in_sol = step.sol;
        dut->in_re = uint32_t(step.s.re) & 0x3FFFF;
        dut->in_im = uint32_t(step.s.im) & 0x3FFFF;
        dut->eval();
        if (step.en && !step.rst)
            observe();
        dut->clk = clock;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycles++;
        if (step.en)
            enabled++;
    };

    // Enabled cycles asked for so far, which a line's start is counted from
    bool reset = true;
    int64_t requested = 0;
    auto tick = [&](bool en, bool valid, bool sol, Sample s) {
        if (holding)
            run(held, en);
        held = {reset, en, valid, sol, s};
        holding = true;
        requested += en;
    };

    // Stalled cycles carry garbage, which the unit must ignore
    auto enabled_tick = [&](bool valid, bool sol, Sample s) {
        while (lines.chance(options.stall))
            tick(false, lines.uniform(0, 1), lines.uniform(0, 1),
                 {lines.uniform(-131072, 131071), lines.uniform(-131072, 131071)});
        tick(true, valid, sol, s);
    };

    // The table flag pipeline has no reset, so the reset runs enabled long
    // enough to fill it from the table. The enable registers are cleared
    // first and load the advance of the first reset cycle in one more edge.
    dut->clk = 0;
    dut->rst = 1;
    dut->enable_rst = 1;
    dut->en_ahead = 1;
    dut->eval();
    dut->enable_rst = 0;
    dut->clk = clock;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    for (int i = 0; i < 8; i++)
        tick(true, 0, 0, {0, 0});
    reset = false;

    bool planted = false;
    for (int pass = 0; pass < options.passes; pass++) {
        for (int number = 0; number < options.lines; number++) {
            Line line = lines.pick(options.kind, sent);
            Expected expected = expect(transform, config, line);
            expected.input_cycle = requested;
            // Planted bad expectation, to show that a mismatch fails
            if (options.plant && !planted && sent == 1) {
                expected.samples[size / 2].re ^= 1;
                planted = true;
            }
            zero_lines += expected.peak == 0;
            saturated_lines += expected.saturation;
            pending.push_back(expected);
            for (int i = 0; i < size; i++)
                enabled_tick(true, i == 0, line[i]);
            sent++;
        }

        // Flush of at least LATENCY, not a whole number of lines except at the end
        int flush = latency;
        if (pass + 1 < options.passes)
            flush += lines.uniform(1, 2 * size - 1);
        for (int i = 0; i < flush; i++)
            enabled_tick(false, lines.uniform(0, 1),
                         {lines.uniform(-131072, 131071), lines.uniform(-131072, 131071)});
    }

    run(held, false);

    if (received != sent || !pending.empty() || in_line)
        fail("%d lines sent, %d received, %zu pending", sent, received, pending.size());
    if ((options.kind == "rails" || options.kind == "tie") && saturated_lines == 0)
        fail("no line with a saturation event");

    dut->final();
    std::printf("%s lines %d cycles %lld enabled %lld zero %d saturated %d errors %d\n",
                errors ? "FAIL" : "PASS", sent, (long long)cycles, (long long)enabled, zero_lines,
                saturated_lines, errors);
    return errors ? 1 : 0;
}
