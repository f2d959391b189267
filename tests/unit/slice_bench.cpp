#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <utility>

#include "Vpdcr_slice.h"
#include "verilated.h"

namespace {

template <typename T>
void put_hex(FILE* out, const T& value, int width) {
    std::string text;
    for (int bit = 0; bit < width; bit += 4) {
        int nibble = 0;
        for (int k = 0; k < 4 && bit + k < width; ++k) {
            int index = bit + k;
            uint32_t word = 0;
            if constexpr (sizeof(T) <= 8) {
                word = static_cast<uint32_t>((static_cast<uint64_t>(value) >> (index & ~31)) & 0xffffffffu);
            } else {
                word = value[index / 32];
            }
            nibble |= ((word >> (index % 32)) & 1u) << k;
        }
        text.insert(text.begin(), "0123456789abcdef"[nibble]);
    }
    std::fputs(text.c_str(), out);
}

template <typename T>
void set_hex(T& target, const std::string& text, int width) {
    int words = (width + 31) / 32;
    uint32_t buffer[8] = {0};
    int bit = 0;
    for (auto it = text.rbegin(); it != text.rend() && bit < width; ++it, bit += 4) {
        char c = *it;
        uint32_t nibble = (c >= 'a') ? (c - 'a' + 10) : (c - '0');
        buffer[bit / 32] |= nibble << (bit % 32);
    }
    if constexpr (sizeof(T) <= 8) {
        uint64_t value = buffer[0] | (static_cast<uint64_t>(buffer[1]) << 32);
        target = static_cast<T>(value);
    } else {
        for (int k = 0; k < words; ++k) target[k] = buffer[k];
    }
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 5) {
        std::fprintf(stderr, "usage: %s STIMULUS LOG PHASES SEED\n", argv[0]);
        return 2;
    }
    FILE* stimulus = std::fopen(argv[1], "r");
    FILE* log = std::fopen(argv[2], "w");
    if (!stimulus || !log) {
        std::fprintf(stderr, "cannot open the stimulus or the log\n");
        return 2;
    }
    const int phases = std::atoi(argv[3]);
    std::mt19937 random(static_cast<uint32_t>(std::atoi(argv[4])));
    int index_bits = 0;
    while ((1 << index_bits) < phases) ++index_bits;
    const int sum_width = phases * (50 / phases + 7);

    auto context = std::make_unique<VerilatedContext>();
    auto slice = std::make_unique<Vpdcr_slice>(context.get());
    slice->clk = 0;
    slice->scan_en = 0;
    slice->test_mode = 0;
    slice->scan_in = 0;

    std::deque<std::pair<long, int>> decisions;
    char line[1024];
    long cycle = 0;
    while (std::fgets(line, sizeof line, stimulus)) {
        char samples[64];
        char taps[64];
        int reset_n = 0;
        int valid = 0;
        int start = 0;
        int window = 0;
        if (std::sscanf(line, "%d %d %63s %63s %d %d", &reset_n, &valid, samples, taps, &start, &window) != 6) {
            std::fprintf(stderr, "bad stimulus line %ld\n", cycle);
            return 2;
        }
        slice->rst_n = reset_n;
        slice->samp_valid = valid;
        set_hex(slice->samp_data, samples, 56);
        set_hex(slice->tap_data, taps, 160);
        slice->cr_start = start;
        slice->cfg_window = window;
        slice->phase_valid = 0;
        slice->phase_data = random() & ((1 << (index_bits + 2)) - 1);
        if (!decisions.empty() && decisions.front().first == cycle) {
            slice->phase_valid = 1;
            slice->phase_data = decisions.front().second;
            decisions.pop_front();
        }
        slice->clk = 0;
        slice->eval();

        // the combiner has seven registers from the wsum pins to the phase pins
        if (slice->wsum_valid) {
            int fine = static_cast<int>(random() % phases);
            int quadrant = static_cast<int>(random() % 4);
            decisions.emplace_back(cycle + 7, fine | (quadrant << index_bits));
        }

        std::fprintf(log, "%ld %d %d ", cycle, reset_n, valid);
        put_hex(log, slice->samp_data, 56);
        std::fputc(' ', log);
        put_hex(log, slice->tap_data, 160);
        std::fprintf(log, " %d %d %d %d %d ", start, window, slice->phase_valid, slice->phase_data, slice->eq_valid);
        put_hex(log, slice->eq_data, 28);
        std::fprintf(log, " %d ", slice->wsum_valid);
        put_hex(log, slice->wsum_data, sum_width);
        std::fprintf(log, " %d ", slice->sym_valid);
        put_hex(log, slice->sym_data, 28);
        std::fprintf(log, " %d\n", slice->scan_out);

        slice->clk = 1;
        slice->eval();
        ++cycle;
    }
    slice->final();
    std::fclose(log);
    std::fclose(stimulus);
    return 0;
}
