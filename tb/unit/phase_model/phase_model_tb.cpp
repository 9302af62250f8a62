// ---------------------------------------------------------------------------
// phase_model_tb.cpp : phase units driven from take table and line files
// ---------------------------------------------------------------------------
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vphase_model_top.h"
#include "verilated.h"

static const int lengths[3] = {6, 8, 12};
// phi1, phi2 and phi3
static const int latencies[3] = {12, 14, 14};

struct Options {
    int config = 0;
    std::string take;
    std::string in[3];
    std::string out;
    int lines = 0;
    int offset[3] = {0, 0, 0};
    double stall = 0.0;
    double scrub = 0.0;
    int passes = 1;
    unsigned seed = 1;
};

static void usage_error(const std::string& text)
{
    std::fprintf(stderr, "%s\n", text.c_str());
    std::exit(2);
}

static Options parse(int argc, char** argv)
{
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string key = argv[i];
        if (key.rfind("+verilator", 0) == 0 || key == "--plant")
            continue;
        if (i + 1 >= argc)
            usage_error("option " + key + " needs a value");
        std::string value = argv[++i];
        if (key == "--config")
            options.config = std::stoi(value);
        else if (key == "--take")
            options.take = value;
        else if (key == "--in1" || key == "--in2" || key == "--in3")
            options.in[key[4] - '1'] = value;
        else if (key == "--out")
            options.out = value;
        else if (key == "--lines")
            options.lines = std::stoi(value);
        else if (key == "--offset2")
            options.offset[1] = std::stoi(value);
        else if (key == "--offset3")
            options.offset[2] = std::stoi(value);
        else if (key == "--stall")
            options.stall = std::stod(value);
        else if (key == "--scrub")
            options.scrub = std::stod(value);
        else if (key == "--passes")
            options.passes = std::stoi(value);
        else if (key == "--seed")
            options.seed = unsigned(std::stoul(value));
        else
            usage_error("unknown option " + key);
    }
    if (options.config < 0 || options.config > 2 || options.take.empty() || options.out.empty()
        || options.in[0].empty() || options.in[1].empty() || options.in[2].empty())
        usage_error("needs --config 0..2, --take, --in1, --in2, --in3 and --out");
    return options;
}

struct Sample {
    int32_t re;
    int32_t im;
};

static std::vector<Sample> read_samples(const std::string& path, size_t count)
{
    std::ifstream in(path);
    std::vector<Sample> samples;
    std::string text;
    while (std::getline(in, text)) {
        std::istringstream fields(text);
        Sample s;
        if (!(fields >> s.re >> s.im))
            continue;
        samples.push_back(s);
    }
    if (samples.size() < count)
        usage_error(path + " holds " + std::to_string(samples.size()) + " samples, needs " +
                    std::to_string(count));
    return samples;
}

static int32_t signed18(uint32_t value)
{
    value &= 0x3FFFF;
    return value & 0x20000 ? int32_t(value) - 0x40000 : int32_t(value);
}

int main(int argc, char** argv)
{
    Options options = parse(argc, argv);
    const int log2n = lengths[options.config];
    const int size = 1 << log2n;
    const int lines = options.lines > 0 && options.lines <= size ? options.lines : size;
    const int64_t line_samples = int64_t(lines) * size;

    // Take table words
    std::vector<uint64_t> words;
    {
        std::ifstream in(options.take);
        std::string text;
        while (std::getline(in, text))
            if (!text.empty() && text[0] != '#')
                words.push_back(std::stoull(text, nullptr, 16));
        if (int(words.size()) != 2601 + size)
            usage_error(options.take + " holds " + std::to_string(words.size()) + " words, expected " +
                        std::to_string(2601 + size));
    }
    std::vector<Sample> inputs[3];
    for (int s = 0; s < 3; s++)
        inputs[s] = read_samples(options.in[s], size_t(line_samples));

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto dut = std::make_unique<Vphase_model_top>(context.get());
    std::mt19937 random(options.seed);
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random) < p; };
    const uint8_t clock = uint8_t(1u << options.config);

    std::FILE* out[3];
    for (int s = 0; s < 3; s++) {
        std::string path = options.out + "_phi" + std::to_string(s + 1) + ".txt";
        out[s] = std::fopen(path.c_str(), "w");
        if (!out[s])
            usage_error("cannot write " + path);
    }
    std::string terms_path = options.out + "_terms.txt";
    std::FILE* terms = std::fopen(terms_path.c_str(), "w");
    if (!terms)
        usage_error("cannot write " + terms_path);

    int errors = 0;
    int64_t cycle = 0;
    auto fail = [&](const std::string& message) {
        if (errors < 10)
            std::printf("ERROR at cycle %lld: %s\n", (long long)cycle, message.c_str());
        errors++;
    };

    // Flags that must stay low in every cycle
    int late_pulses = 0;
    auto check_flags = [&]() {
        if (dut->late) {
            late_pulses++;
            fail("late");
        }
        if (dut->corrected || dut->uncorrectable)
            fail("table flags " + std::to_string(dut->corrected) + " " + std::to_string(dut->uncorrectable));
    };

    auto edge = [&]() {
        dut->clk = clock;
        dut->eval();
        dut->clk = 0;
        dut->eval();
        cycle++;
    };

    // The units take their advance one cycle ahead. It stays high outside
    // the line loop, so en_ahead is set only where it changes. The enable
    // registers are cleared first, and the ninth reset edge keeps eight
    // enabled ones.
    dut->select = uint8_t(options.config);
    dut->clk = 0;
    dut->rst = 1;
    dut->enable_rst = 1;
    dut->en_ahead = 1;
    dut->eval();
    dut->enable_rst = 0;
    dut->in_valid = 0;
    dut->in_sol = 0;
    dut->start = 0;
    dut->load_write = 0;
    dut->scrub_request = 0;
    for (int i = 0; i < 9; i++) {
        dut->eval();
        edge();
    }
    dut->rst = 0;
    dut->eval();

    // Load, one word when load_ready is high
    int scrubs = 0;
    for (size_t i = 0; i < words.size(); i++) {
        int wait = 0;
        while (true) {
            dut->load_write = 0;
            dut->scrub_request = 0;
            dut->eval();
            if (dut->load_ready)
                break;
            if (++wait > 100) {
                fail("load_ready low for 100 cycles at word " + std::to_string(i));
                break;
            }
            edge();
        }
        dut->load_address = uint16_t(i);
        dut->load_data = words[i];
        dut->load_write = 1;
        dut->eval();
        check_flags();
        edge();
    }
    dut->load_write = 0;
    int64_t load_cycles = cycle;

    int taken_count[3] = {0, 0, 0};
    int out_lines[3] = {0, 0, 0};
    int out_index[3] = {0, 0, 0};
    int saturated = 0;
    int longest_ready = 0;
    std::deque<int64_t> sol_times[3];

    for (int pass = 0; pass < options.passes; pass++) {
        // Start, then the first in_sol waits for ready
        dut->start = 1;
        for (int s = 0; s < 3; s++)
            taken_count[s] = 0;
        dut->in_valid = 0;
        dut->eval();
        edge();
        dut->start = 0;
        int wait = 0;
        while (true) {
            dut->eval();
            check_flags();
            if (dut->ready)
                break;
            if (++wait > 1000) {
                fail("ready low 1,000 cycles after start");
                break;
            }
            edge();
        }
        if (wait > longest_ready)
            longest_ready = wait;

        int64_t end = 0;
        for (int s = 0; s < 3; s++)
            if (options.offset[s] + line_samples > end)
                end = options.offset[s] + line_samples;
        end += 14 + 16;

        // The first cycle of the loop was announced high, and the last
        // announces a high cycle for the next pass
        int64_t enabled = 0;
        bool en_next = true;
        while (enabled < end) {
            bool en = en_next;
            en_next = (en && enabled + 1 >= end) || !chance(options.stall);
            dut->en_ahead = en_next;
            dut->scrub_request = chance(options.scrub);
            scrubs += dut->scrub_request;
            uint8_t valid = 0;
            uint8_t sol = 0;
            Sample sample[3];
            for (int s = 0; s < 3; s++) {
                int64_t k = enabled - options.offset[s];
                if (en && k >= 0 && k < line_samples) {
                    valid |= 1 << s;
                    sol |= (k % size == 0) << s;
                    sample[s] = inputs[s][size_t(k)];
                } else {
                    valid |= (random() & 1) << s;
                    sol |= (random() & 1) << s;
                    sample[s] = {int32_t(random() % 262144) - 131072, int32_t(random() % 262144) - 131072};
                    if (en)
                        valid &= ~(1 << s);
                }
            }
            dut->in_valid = valid;
            dut->in_sol = sol;
            dut->phi1_in_re = uint32_t(sample[0].re) & 0x3FFFF;
            dut->phi1_in_im = uint32_t(sample[0].im) & 0x3FFFF;
            dut->phi2_in_re = uint32_t(sample[1].re) & 0x3FFFF;
            dut->phi2_in_im = uint32_t(sample[1].im) & 0x3FFFF;
            dut->phi3_in_re = uint32_t(sample[2].re) & 0x3FFFF;
            dut->phi3_in_im = uint32_t(sample[2].im) & 0x3FFFF;
            dut->eval();
            check_flags();

            if (en) {
                for (int s = 0; s < 3; s++)
                    if ((valid >> s & 1) && (sol >> s & 1))
                        sol_times[s].push_back(enabled);

                // Terms as the rotators take them
                if (dut->taken & 1)
                    std::fprintf(terms, "phi1 %d %012llX %012llX %012llX\n", taken_count[0]++,
                                 (unsigned long long)dut->phi1_phase, (unsigned long long)dut->phi1_step,
                                 (unsigned long long)dut->phi1_curve);
                if (dut->taken & 2)
                    std::fprintf(terms, "phi2 %d %012llX %012llX %012llX\n", taken_count[1]++,
                                 (unsigned long long)dut->phi2_phase, (unsigned long long)dut->phi2_step,
                                 (unsigned long long)dut->phi2_curve);
                if (dut->taken & 4)
                    std::fprintf(terms, "phi3 %d %012llX %012llX %012llX %u\n", taken_count[2]++,
                                 (unsigned long long)dut->phi3_phase, (unsigned long long)dut->phi3_step,
                                 (unsigned long long)dut->phi3_curve, unsigned(dut->phi3_weight));

                // Outputs of this enabled cycle
                const uint32_t re[3] = {dut->phi1_out_re, dut->phi2_out_re, dut->phi3_out_re};
                const uint32_t im[3] = {dut->phi1_out_im, dut->phi2_out_im, dut->phi3_out_im};
                for (int s = 0; s < 3; s++) {
                    bool out_valid = dut->out_valid >> s & 1;
                    bool out_sol = dut->out_sol >> s & 1;
                    if (out_sol && !out_valid)
                        fail("phi" + std::to_string(s + 1) + " out_sol without out_valid");
                    if (!out_valid)
                        continue;
                    if (out_sol) {
                        if (out_index[s] != 0 && out_index[s] != size)
                            fail("phi" + std::to_string(s + 1) + " line cut at " + std::to_string(out_index[s]));
                        if (sol_times[s].empty())
                            fail("phi" + std::to_string(s + 1) + " out_sol without a line");
                        else {
                            int64_t latency = enabled - sol_times[s].front();
                            sol_times[s].pop_front();
                            if (latency != latencies[s])
                                fail("phi" + std::to_string(s + 1) + " latency " + std::to_string(latency));
                        }
                        std::fprintf(out[s], "line %d\n", out_lines[s]++);
                        out_index[s] = 0;
                    }
                    bool clamp = dut->out_saturation >> s & 1;
                    saturated += clamp;
                    std::fprintf(out[s], "%d %d %d\n", signed18(re[s]), signed18(im[s]), int(clamp));
                    out_index[s]++;
                }
                enabled++;
            }
            edge();
        }
    }

    for (int s = 0; s < 3; s++) {
        std::fclose(out[s]);
        if (out_lines[s] != lines * options.passes)
            fail("phi" + std::to_string(s + 1) + " sent " + std::to_string(out_lines[s]) + " lines");
    }
    std::fclose(terms);
    dut->final();
    std::printf("%s lines %d passes %d cycles %lld load %lld ready %d scrubs %d saturated %d errors %d\n",
                errors ? "FAIL" : "PASS", lines, options.passes, (long long)cycle, (long long)load_cycles,
                longest_ready, scrubs, saturated, errors);
    return errors ? 1 : 0;
}
