// Comparison of the LMS update against release 2.0's, cycle by cycle, on
// directed cases at the extremes of e, t and w and then on random inputs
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

    // One clock with the inputs as set, then both sets of weights compared
    uint64_t cycle = 0;
    bool mismatch = false;
    auto clock = [&](const char *phase, int mu) {
        top->clk = 1;
        top->eval();
        uint64_t got = top->weights;
        uint64_t want = top->reference_weights;
        if (got != want) {
            fprintf(stderr, "MISMATCH %s cycle %llu mu %d: weights %09llx, release 2.0 %09llx\n",
                    phase, (unsigned long long)cycle, mu, (unsigned long long)got, (unsigned long long)want);
            mismatch = true;
        }
        cycle++;
        top->clk = 0;
        top->eval();
    };

    // Directed phase
    // Each case clears the weights, brings each tap's weight to its extreme
    // with updates at mu 0 and checks it there, then makes one update at the
    // case's mu. e, t and the weight take their extremes and the values next
    // to 0, and tap 1 takes the lists in reverse order.
    const int e_values[] = {-32768, -32767, -1, 0, 1, 32767};
    const int t_values[] = {-32768, -32767, -1, 0, 1, 32767};
    const int w_values[] = {-131072, -131071, -1, 0, 1, 131070, 131071};
    const int e_count = sizeof e_values / sizeof e_values[0];
    const int t_count = sizeof t_values / sizeof t_values[0];
    const int w_count = sizeof w_values / sizeof w_values[0];

    // One update: the taps and e held over the pipeline, the flag on one step
    auto directed_update = [&](int e, int t0, int t1, int mu) {
        top->step = 1;
        top->scan_en = 0;
        top->error_next = (uint16_t)e;
        top->taps = ((uint32_t)(uint16_t)t1 << 16) | (uint16_t)t0;
        top->tap_step = mu;
        for (int i = 0; i < 5; i++) {
            top->update = i == 4;
            top->eval();
            clock("directed", mu);
        }
        top->update = 0;
        top->eval();
        clock("directed", mu);
    };
    auto weight_of = [&](int tap) { return sign_extend((uint64_t)top->reference_weights >> (18 * tap), 18); };

    enum { E_LOW, E_HIGH, T_LOW, T_HIGH, W_LOW, W_HIGH, CLAMP_HIGH, CLAMP_LOW, EXTREMES };
    const char *extreme_names[EXTREMES] = {"e min", "e max", "t min", "t max", "w min", "w max", "clamp high", "clamp low"};
    uint64_t hits[16][EXTREMES] = {{0}};
    uint64_t directed_cases = 0;
    for (int mu = 0; mu < 16; mu++)
        for (int ei = 0; ei < e_count; ei++)
            for (int ti = 0; ti < t_count; ti++)
                for (int wi = 0; wi < w_count; wi++) {
                    int e = e_values[ei];
                    int t[2] = {t_values[ti], t_values[t_count - 1 - ti]};
                    int w[2] = {w_values[wi], w_values[w_count - 1 - wi]};

                    top->rst_n = 0;
                    top->step = 0;
                    top->update = 0;
                    top->eval();
                    clock("directed", mu);
                    top->rst_n = 1;
                    top->eval();

                    // Weights to the limit of their sign, then the rest in steps of e = 1
                    int coarse[2];
                    for (int tap = 0; tap < 2; tap++)
                        coarse[tap] = w[tap] > 32767 ? 32767 : (w[tap] < -32768 ? -32767 : 0);
                    if (coarse[0] != 0 || coarse[1] != 0)
                        directed_update(32767, coarse[0], coarse[1], 0);
                    directed_update(1, w[0] - weight_of(0), w[1] - weight_of(1), 0);
                    if (weight_of(0) != w[0] || weight_of(1) != w[1]) {
                        fprintf(stderr, "SETUP mu %d: weights %d %d, wanted %d %d\n", mu, weight_of(0), weight_of(1), w[0], w[1]);
                        return 1;
                    }

                    directed_update(e, t[0], t[1], mu);
                    for (int tap = 0; tap < 2; tap++) {
                        int64_t product = (int64_t)e * t[tap] + (mu ? (int64_t)1 << (mu - 1) : 0);
                        int64_t sum = w[tap] + (product >> mu);
                        int64_t expected = sum > 131071 ? 131071 : (sum < -131072 ? -131072 : sum);
                        if (weight_of(tap) != expected) {
                            fprintf(stderr, "MISMATCH directed mu %d tap %d e %d t %d w %d: release 2.0 %d, rule %lld\n",
                                    mu, tap, e, t[tap], w[tap], weight_of(tap), (long long)expected);
                            return 1;
                        }
                        hits[mu][E_LOW] += e == -32768;
                        hits[mu][E_HIGH] += e == 32767;
                        hits[mu][T_LOW] += t[tap] == -32768;
                        hits[mu][T_HIGH] += t[tap] == 32767;
                        hits[mu][W_LOW] += w[tap] == -131072;
                        hits[mu][W_HIGH] += w[tap] == 131071;
                        hits[mu][CLAMP_HIGH] += sum > 131071;
                        hits[mu][CLAMP_LOW] += sum < -131072;
                    }
                    directed_cases++;
                    if (mismatch)
                        return 1;
                }

    printf("directed cases %llu (two taps each), cycles %llu\n", (unsigned long long)directed_cases, (unsigned long long)cycle);
    printf("mu");
    for (int x = 0; x < EXTREMES; x++)
        printf(", %s", extreme_names[x]);
    printf("\n");
    bool missed = false;
    for (int mu = 0; mu < 16; mu++) {
        printf("%d", mu);
        for (int x = 0; x < EXTREMES; x++) {
            printf(", %llu", (unsigned long long)hits[mu][x]);
            missed |= hits[mu][x] == 0;
        }
        printf("\n");
    }
    if (missed) {
        printf("an extreme was not reached at some mu\n");
        return 1;
    }

    // Random phase
    int mu = 0;
    int scale = 0;
    uint64_t updates[16] = {0};
    uint64_t saturated_high = 0, saturated_low = 0, at_limit_moved = 0;
    uint64_t steps = 0;
    int previous[2] = {weight_of(0), weight_of(1)};
    for (uint64_t random_cycle = 0; random_cycle < cycles; random_cycle++) {
        // Inputs change while the clock is low
        top->rst_n = (random() % 20000) != 0;
        // Scan shift is not function: the pipeline gate opens on scan_en,
        // where release 2.0's copy held on its step mux.
        top->scan_en = 0;
        top->step = chance(90);
        top->update = chance(95);
        // mu moves at any step: mostly in runs, at times every cycle
        if ((random() % 64) == 0 || (random_cycle & 0x3ffff) > 0x3f000)
            mu = random() % 16;
        top->tap_step = mu;
        // Phases of small errors let the weights wander inside their range
        if ((random_cycle & 0xffff) == 0)
            scale = chance(50) ? 0 : random() % 16;
        top->error_next = (uint16_t)(value16() >> scale);
        top->taps = ((uint32_t)(uint16_t)value16() << 16) | (uint16_t)value16();
        top->eval();

        bool stepped = top->step;
        clock("random", mu);
        if (mismatch)
            return 1;
        if (stepped)
            steps++;

        uint64_t want = top->reference_weights;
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

    printf("random cycles %llu, steps %llu, seed %u\n", (unsigned long long)cycles, (unsigned long long)steps, seed);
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
