// Randomized comparison of the LMS update against release 2.0's, cycle by
// cycle, with every mu and the corner values of e, t and w
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include "Vlms_compare.h"
#include "verilated.h"

static int sign_extend(uint64_t value, int bits) {
    int64_t shifted = (int64_t)(value << (64 - bits));
    return (int)(shifted >> (64 - bits));
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    uint64_t cycles = argc > 1 ? strtoull(argv[1], nullptr, 10) : 4000000;
    uint32_t seed = argc > 2 ? strtoul(argv[2], nullptr, 10) : 1;
    std::mt19937_64 random(seed);
    auto chance = [&](int percent) { return (int)(random() % 100) < percent; };

    // Corner values first, then any value
    const int corners[] = {-32768, -32767, -16384, -2, -1, 0, 1, 2, 16383, 32766, 32767};
    auto value16 = [&]() -> int {
        if (chance(40))
            return corners[random() % (sizeof corners / sizeof corners[0])];
        if (chance(30))
            return sign_extend(random(), 16) >> (random() % 16);
        return sign_extend(random(), 16);
    };

    Vlms_compare *top = new Vlms_compare;
    top->clk = 0;
    top->rst_n = 0;
    top->scan_en = 0;
    top->step = 0;
    top->eval();
    top->clk = 1;
    top->eval();

    int mu = 0;
    int scale = 0;
    uint64_t updates[16] = {0};
    uint64_t saturated_high = 0, saturated_low = 0, at_limit_moved = 0;
    uint64_t steps = 0;
    int previous[2] = {0, 0};
    for (uint64_t cycle = 0; cycle < cycles; cycle++) {
        // Inputs change while the clock is low
        top->clk = 0;
        top->eval();
        top->rst_n = (random() % 20000) != 0;
        top->scan_en = (random() % 1000) == 0;
        top->step = chance(90);
        top->update = chance(95);
        // mu moves at any step: mostly in runs, at times every cycle
        if ((random() % 64) == 0 || (cycle & 0x3ffff) > 0x3f000)
            mu = random() % 16;
        top->tap_step = mu;
        // Phases of small errors let the weights wander inside their range
        if ((cycle & 0xffff) == 0)
            scale = chance(50) ? 0 : random() % 16;
        top->error_next = (uint16_t)(value16() >> scale);
        top->taps = ((uint32_t)(uint16_t)value16() << 16) | (uint16_t)value16();
        top->eval();

        top->clk = 1;
        top->eval();
        if (top->step)
            steps++;

        uint64_t got = top->weights;
        uint64_t want = top->reference_weights;
        if (got != want) {
            fprintf(stderr, "MISMATCH cycle %llu mu %d: weights %09llx, release 2.0 %09llx\n",
                    (unsigned long long)cycle, mu, (unsigned long long)got, (unsigned long long)want);
            return 1;
        }
        for (int tap = 0; tap < 2; tap++) {
            int weight = sign_extend(want >> (18 * tap), 18);
            if (weight != previous[tap]) {
                updates[mu]++;
                if (previous[tap] == 131071 || previous[tap] == -131072)
                    at_limit_moved++;
            }
            if (weight == 131071 && previous[tap] != 131071)
                saturated_high++;
            if (weight == -131072 && previous[tap] != -131072)
                saturated_low++;
            previous[tap] = weight;
        }
    }

    printf("cycles %llu, steps %llu, seed %u\n", (unsigned long long)cycles, (unsigned long long)steps, seed);
    printf("weight changes by mu:");
    for (int m = 0; m < 16; m++)
        printf(" %llu", (unsigned long long)updates[m]);
    printf("\nclamped high %llu, clamped low %llu, moved off a limit %llu\n",
           (unsigned long long)saturated_high, (unsigned long long)saturated_low, (unsigned long long)at_limit_moved);
    for (int m = 0; m < 16; m++)
        if (updates[m] == 0) {
            printf("no weight change at mu %d\n", m);
            return 1;
        }
    if (saturated_high == 0 || saturated_low == 0 || at_limit_moved == 0)
        return 1;
    printf("LMS COMPARE PASS\n");
    delete top;
    return 0;
}
