#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "firmware.h"
#include "iss.h"
#include "reference.h"
#include "sim.h"

#define LEARN_METER ((uint64_t)LEARN_METER_HIGH << 32 | LEARN_METER_LOW)
#define QUARANTINE  2ull

/* core_clk cycles at 71% fill: record to verdict median, whole learn mean */
#define FIRMWARE_SHARE 300u
#define LEARN_BUDGET   1600u

static uint64_t rng_state;
static char failure[512];
static const char *image_folder;

#define CHECK(condition)                                                         \
    do {                                                                         \
        if (!(condition)) {                                                      \
            snprintf(failure, sizeof failure, "line %d: %s%s%s", __LINE__,      \
                     #condition, sim.fault[0] ? ", " : "", sim.fault);           \
            return 0;                                                            \
        }                                                                        \
    } while (0)

static uint64_t rng(void)
{
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 0x2545F4914F6CDD1Dull;
}

static struct key key_make(uint32_t port, uint32_t protocol, uint32_t source,
                           uint32_t destination, uint32_t source_port, uint32_t destination_port)
{
    struct key key;

    key.word[0] = source_port << 16 | destination_port;
    key.word[1] = destination;
    key.word[2] = source;
    key.word[3] = port << 8 | protocol;
    return key;
}

static struct key key_random(void)
{
    uint64_t bits = rng();

    return key_make(bits & 3, bits >> 2 & 1 ? 6 : 17, (uint32_t)rng(), (uint32_t)rng(),
                    bits >> 8 & 0xFFFF, bits >> 24 & 0xFFFF);
}

static uint32_t lr_entry(void) { return sim.verdict_lr >> 14 & ENTRY_MASK; }
static uint32_t lr_action(void) { return sim.verdict_lr >> 2 & 0xFFF; }
static uint32_t lr_status(void) { return sim.verdict_lr & 3; }

static int miss(const struct key *key)
{
    uint32_t record[21];

    if (sim_configure())
        return -1;
    sim_miss_record(key->word, record);
    sim_mailbox(record, 21);
    return sim_detour();
}

static void plant(const struct key *key, uint32_t entry, uint32_t function, uint32_t action,
                  uint64_t meter)
{
    uint64_t words[4];

    ref_entry(key, function, action, meter, words);
    memcpy(&sim.table[entry * 4], words, sizeof words);
}

/* a flow whose candidate `function` is `entry`, with the given signature */
static struct key occupant(uint32_t entry, uint32_t function, uint64_t sig, uint64_t meter)
{
    uint64_t b = rng() & 0xFFFFFFFFFFFFFFull;
    struct key key = ref_decode(entry, function, sig, b);

    plant(&key, entry, function, 0x5A, meter);
    return key;
}

static struct key occupant_random(uint32_t entry, uint64_t meter)
{
    return occupant(entry, rng() & 3, rng() & 0x1FFFFFFFFull, meter);
}

static void block_others(const struct key *key, uint32_t keep)
{
    uint32_t index[4], entry, f;

    ref_candidates(key, index);
    ref_lookup(sim.table, key, &entry, &f);
    for (f = 0; f < 4; f++)
        if (index[f] != entry && index[f] != keep && sim.table[index[f] * 4] == 0)
            sim.table[index[f] * 4] = QUARANTINE;
}

static int reachable(const struct key *key, uint32_t entry, uint32_t action)
{
    uint32_t found_entry, found_action;

    return ref_lookup(sim.table, key, &found_entry, &found_action) &&
           found_entry == entry && found_action == action;
}

/* position of the next event of a kind at or after `from`, or -1 */
static int log_find(uint32_t from, enum sim_event event, uint32_t address)
{
    for (uint32_t k = from; k < sim.log_count; k++)
        if (sim.log[k].event == event && (event != EVENT_WRITE || sim.log[k].address == address))
            return (int)k;
    return -1;
}

/* claim granted, words 3, 1, 2, 0, verdict, fence, release */
static int learn_order(uint32_t entry)
{
    int claim = -1, at;

    for (uint32_t k = 0; k < sim.log_count; k++)
        if (sim.log[k].event == EVENT_CLAIM && sim.log[k].address == entry && sim.log[k].value)
            claim = (int)k;
    if (claim < 0)
        return 0;
    at = claim;
    for (uint32_t k = 0; k < 4; k++) {
        static const uint32_t order[4] = {3, 1, 2, 0};
        at = log_find((uint32_t)at, EVENT_WRITE, entry * 4 + order[k]);
        if (at < 0 || sim.log[at].frozen)
            return 0;
    }
    at = log_find((uint32_t)at, EVENT_VERDICT, 0);
    if (at < 0)
        return 0;
    at = log_find((uint32_t)at, EVENT_FENCE, 0);
    if (at < 0)
        return 0;
    return log_find((uint32_t)at, EVENT_RELEASE, 0) >= 0;
}

static int test_lowest_free(void)
{
    for (uint32_t taken = 0; taken < 4; taken++) {
        struct key key = key_random();
        uint32_t index[4], port = key.word[3] >> 8 & 3;

        sim_reset();
        sim.config[CONFIG_DEFAULT + port] = 0x123;
        ref_candidates(&key, index);
        for (uint32_t f = 0; f < taken; f++)
            occupant_random(index[f], 0);

        CHECK(miss(&key) == 0);
        CHECK(sim.verdict == VERDICT_REINJECT);
        CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[taken] && lr_action() == 0x123);
        CHECK(learn_order(index[taken]));
        CHECK(sim.table[index[taken] * 4 + 3] == LEARN_METER);
        CHECK(reachable(&key, index[taken], 0x123));
        CHECK(sim.writes == 4 && counters.learns == 1 && counters.failures == 0);
        CHECK(sim.published[8] == 1 && (sim.published[11] & 0xFFFF) == 1);
    }
    return 1;
}

static int test_placement_rule(void)
{
    struct key key, lower, shadow;
    uint32_t index[4];

    /* a free candidate below the signature match */
    sim_reset();
    key = key_random();
    ref_candidates(&key, index);
    shadow = occupant(index[1], 1, ref_sig(&key), 0);
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[0]);
    CHECK(reachable(&key, index[0], 0) && reachable(&shadow, index[1], 0x5A));

    /* nothing free below it: relocate, never place above */
    sim_reset();
    key = key_random();
    ref_candidates(&key, index);
    lower = occupant_random(index[0], 7);
    shadow = occupant(index[1], 1, ref_sig(&key), 9);
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_HIT && (lr_entry() == index[0] || lr_entry() == index[1]));
    CHECK(sim.table[index[2] * 4] == 0 && sim.table[index[3] * 4] == 0);
    CHECK(reachable(&key, lr_entry(), 0));
    CHECK(ref_lookup(sim.table, &lower, &index[2], &index[3]) &&
          ref_lookup(sim.table, &shadow, &index[2], &index[3]));
    CHECK(counters.moves == 1);

    /* neither: the learn fails although candidates 2 and 3 are free */
    sim_reset();
    sim.config[CONFIG_DEFAULT + (key.word[3] >> 8 & 3)] = 0x44;
    ref_candidates(&key, index);
    lower = occupant_random(index[0], 0);
    shadow = occupant(index[1], 1, ref_sig(&key), 0);
    block_others(&lower, index[1]);
    block_others(&shadow, index[0]);
    sim.table[index[2] * 4] = 0;
    sim.table[index[3] * 4] = 0;
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_DEFAULT && lr_action() == 0x44);
    CHECK(sim.writes == 0 && counters.failures == 1 && counters.learns == 0);
    return 1;
}

static int test_shadowed(void)
{
    struct key key = key_random();
    uint32_t index[4];

    /* the key sits above a signature match of another flow, so lookups miss */
    sim_reset();
    ref_candidates(&key, index);
    plant(&key, index[2], 2, 0x77, 0);
    occupant(index[1], 1, ref_sig(&key), 0);
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[0]);
    CHECK(reachable(&key, index[0], 0));

    /* the key is reachable already: answered from its entry, nothing written */
    sim_reset();
    plant(&key, index[1], 1, 0x77, 0);
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[1] && lr_action() == 0x77);
    CHECK(sim.writes == 0 && log_find(0, EVENT_CLAIM, 0) >= 0 && log_find(0, EVENT_RELEASE, 0) >= 0);
    return 1;
}

/* the four candidates are taken and one chain of `moves` moves leads to a free entry */
static int chain_build(struct key *key, struct key *chain, uint32_t moves)
{
    uint32_t index[4], next[4], f, k, free_entry;

    sim_reset();
    *key = key_random();
    ref_candidates(key, index);
    for (f = 0; f < 4; f++)
        if (sim.table[index[f] * 4] == 0)
            chain[f == 2 ? 0 : 4 + f] = occupant_random(index[f], 0x100000000ull + f);
    for (f = 0; f < 4; f++)
        if (f != 2)
            block_others(&chain[4 + f], ~0u);

    for (k = 0; k < moves; k++) {
        ref_candidates(&chain[k], next);
        ref_lookup(sim.table, &chain[k], &free_entry, &f);
        for (f = 0; f < 4 && (next[f] == free_entry || sim.table[next[f] * 4] != 0); f++)
            ;
        if (f == 4)
            return 0;
        if (k + 1 < moves)
            chain[k + 1] = occupant_random(next[f], 0x200000000ull + k);
        block_others(&chain[k], next[f]);
    }
    for (f = 0; f < 4; f++)
        if (sim.table[index[f] * 4] == 0)
            return 0;
    return 1;
}

static int test_relocation(void)
{
    static const uint32_t lengths[] = {1, 2, 4, 5};

    for (uint32_t n = 0; n < 4; n++) {
        uint32_t moves = lengths[n], index[4], entry[6], action, k;
        struct key key, chain[8];
        uint64_t meter[6];
        int at = 0;

        while (!chain_build(&key, chain, moves))
            ;
        ref_candidates(&key, index);
        for (k = 0; k < moves; k++) {
            ref_lookup(sim.table, &chain[k], &entry[k], &action);
            meter[k] = sim.table[entry[k] * 4 + 3];
        }

        CHECK(miss(&key) == 0);
        if (moves > 4) {
            CHECK(lr_status() == LOOKUP_DEFAULT && sim.writes == 0 && counters.failures == 1);
            continue;
        }
        CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[2] && counters.moves == moves);
        CHECK(reachable(&key, index[2], 0));

        /* last hop first, each frozen on its own bucket, source cleared after */
        for (k = moves; k-- > 0;) {
            uint32_t destination = 0, bucket = ref_bucket(&chain[k]);

            CHECK(ref_lookup(sim.table, &chain[k], &destination, &action) && action == 0x5A);
            CHECK(sim.table[destination * 4 + 3] == meter[k]);
            CHECK(k + 1 == moves || destination == entry[k + 1]);
            /* words 1 and 2 of the free entry at the end of the chain go ahead of its freeze,
               those of every other destination behind it */
            if (k + 1 != moves) {
                at = log_find((uint32_t)at, EVENT_FREEZE, 0);
                CHECK(at >= 0 && sim.log[at].value == bucket);
            }
            for (uint32_t w = 1; w <= 2; w++) {
                at = log_find((uint32_t)at, EVENT_WRITE, destination * 4 + w);
                CHECK(at >= 0 && sim.log[at].frozen == (k + 1 != moves));
            }
            if (k + 1 == moves) {
                at = log_find((uint32_t)at, EVENT_FREEZE, 0);
                CHECK(at >= 0 && sim.log[at].value == bucket);
            }
            for (uint32_t w = 0; w < 2; w++) {
                static const uint32_t order[2] = {3, 0};
                at = log_find((uint32_t)at, EVENT_WRITE, destination * 4 + order[w]);
                CHECK(at >= 0 && sim.log[at].frozen && sim.log[at].bucket == bucket);
            }
            at = log_find((uint32_t)at, EVENT_WRITE, entry[k] * 4);
            CHECK(at >= 0 && sim.log[at].value == 0 && sim.log[at].frozen);
            at = log_find((uint32_t)at, EVENT_THAW, 0);
            CHECK(at >= 0);
        }
        CHECK(learn_order(index[2]));
        for (k = 0; k < 4; k++)
            CHECK(k == 2 || reachable(&chain[4 + k], index[k], 0x5A));
    }
    return 1;
}

static int test_claim_refused(void)
{
    struct key key = key_random();
    uint32_t index[4];

    sim_reset();
    sim.config[CONFIG_DEFAULT + (key.word[3] >> 8 & 3)] = 0x321;
    ref_candidates(&key, index);
    sim.other_claim[index[0]] = 1;
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_DEFAULT && lr_action() == 0x321 && sim.verdict == VERDICT_REINJECT);
    CHECK(sim.writes == 0 && counters.failures == 1 && counters.learns == 0);
    CHECK(sim.published[9] == 1);

    /* a refused write shows in the fence */
    sim_reset();
    sim.refuse_writes = 1;
    CHECK(miss(&key) == 0);
    CHECK(log_find(0, EVENT_FENCE, 0) > log_find(0, EVENT_VERDICT, 0));
    CHECK(sim.writes == 0 && counters.failures == 1 && counters.learns == 0);
    return 1;
}

static int test_quarantine(void)
{
    struct key key = key_random();
    uint32_t index[4];

    sim_reset();
    ref_candidates(&key, index);
    sim.table[index[0] * 4] = QUARANTINE;
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_HIT && lr_entry() == index[1]);

    sim_reset();
    for (uint32_t f = 0; f < 4; f++)
        sim.table[index[f] * 4] = f == 3 ? 1 : QUARANTINE;
    CHECK(miss(&key) == 0);
    CHECK(lr_status() == LOOKUP_DEFAULT && sim.writes == 0 && counters.failures == 1);
    return 1;
}

static void frame_put(uint8_t *frame, uint32_t at, uint64_t value, uint32_t count)
{
    for (uint32_t k = 0; k < count; k++)
        frame[at + k] = value >> (8 * (count - 1 - k));
}

static int arp_case(uint32_t tags, uint32_t target, uint32_t gateway, uint32_t error)
{
    uint8_t request[64] = {0}, reply[64] = {0};
    uint32_t record[21] = {0}, offset = 12 + 4 * tags, head = 40, port = 3;

    sim_reset();
    sim.config[CONFIG_GATEWAY_IP] = gateway;
    sim.config[CONFIG_GATEWAY_MAC] = 0x0000AA01;
    sim.config[CONFIG_GATEWAY_MAC + 1] = 0x0200;
    sim.buffer_error = error;

    frame_put(request, 0, 0xFFFFFFFFFFFFull, 6);
    frame_put(request, 6, 0x021122334455ull, 6);
    for (uint32_t t = 0; t < tags; t++)
        frame_put(request, 12 + 4 * t, 0x81000000u | (100 + t), 4);
    frame_put(request, offset, 0x0806, 2);
    frame_put(request, offset + 2, 0x0001080006040001ull, 8);
    frame_put(request, offset + 10, 0x021122334455ull, 6);
    frame_put(request, offset + 16, 0x0A000007, 4);
    frame_put(request, offset + 26, target, 4);
    for (uint32_t w = 0; w < 16; w++)
        sim.buffer[head * 4 + w / 4][w % 4] = request[4 * w] | request[4 * w + 1] << 8 |
                                             request[4 * w + 2] << 16 |
                                             (uint32_t)request[4 * w + 3] << 24;

    record[0] = 0x1F | REASON_ARP << 16;
    record[1] = port | 60u << 2 | head << 13;
    record[6] = tags << 13 | 1u << 10;
    sim_mailbox(record, 21);
    CHECK(sim_detour() == 0);
    CHECK(sim.verdict == VERDICT_CONSUME);
    if (target != gateway || gateway == 0 || error) {
        CHECK(sim.originated == 0);
        return 1;
    }

    frame_put(reply, 0, 0x021122334455ull, 6);
    frame_put(reply, 6, 0x02000000AA01ull, 6);
    for (uint32_t t = 0; t < tags; t++)
        frame_put(reply, 12 + 4 * t, 0x81000000u | (100 + t), 4);
    frame_put(reply, offset, 0x0806, 2);
    frame_put(reply, offset + 2, 0x0001080006040002ull, 8);
    frame_put(reply, offset + 10, 0x02000000AA01ull, 6);
    frame_put(reply, offset + 16, gateway, 4);
    frame_put(reply, offset + 20, 0x021122334455ull, 6);
    frame_put(reply, offset + 26, 0x0A000007, 4);

    CHECK(sim.originated == 1 && sim.origin_port == port && sim.origin_length == 60);
    CHECK(sim.links == 0);
    for (uint32_t w = 0; w < 16; w++) {
        uint32_t expected = reply[4 * w] | reply[4 * w + 1] << 8 | reply[4 * w + 2] << 16 |
                            (uint32_t)reply[4 * w + 3] << 24;
        CHECK(sim.buffer[sim.origin_head * 4 + w / 4][w % 4] == expected);
    }
    return 1;
}

static int test_arp(void)
{
    uint32_t record[21] = {0};

    CHECK(arp_case(0, 0x0A000001, 0x0A000001, 0));
    CHECK(arp_case(1, 0x0A000001, 0x0A000001, 0));
    CHECK(arp_case(0, 0x0A000002, 0x0A000001, 0));
    CHECK(arp_case(0, 0, 0, 0));
    CHECK(arp_case(0, 0x0A000001, 0x0A000001, 1));

    /* management frames and punts are consumed without a reply */
    for (uint32_t reason = REASON_MGMT; reason <= REASON_PUNT; reason++) {
        sim_reset();
        record[0] = reason << 16;
        sim_mailbox(record, 21);
        CHECK(sim_detour() == 0 && sim.verdict == VERDICT_CONSUME && sim.originated == 0);
    }
    return 1;
}

static void rule_set(uint32_t rule, uint32_t valid, uint32_t ports, uint32_t protocol,
                     uint32_t low, uint32_t high, uint32_t action)
{
    sim.config[CONFIG_RULES + 2 * rule] = valid << 31 | ports << 24 | protocol << 16 | action;
    sim.config[CONFIG_RULES + 2 * rule + 1] = high << 16 | low;
}

static int test_classify(void)
{
    static const struct {
        uint32_t port, protocol, destination, action;
    } cases[] = {
        {1, 6, 80, 0x10},     /* port mask and protocol */
        {0, 6, 80, 0x200},    /* port not in the mask, default */
        {0, 17, 1500, 0x20},  /* protocol 0 matches, first match wins */
        {2, 17, 53, 0x40},
        {3, 6, 999, 0x203},
        {3, 6, 1000, 0x20},   /* range bounds included */
        {3, 6, 2000, 0x20},
        {3, 6, 2001, 0x203},
        {1, 17, 80, 0x40},
    };

    for (uint32_t n = 0; n < sizeof cases / sizeof cases[0]; n++) {
        struct key key = key_make(cases[n].port, cases[n].protocol, (uint32_t)rng(),
                                  (uint32_t)rng(), 40000, cases[n].destination);
        uint32_t index[4];

        sim_reset();
        for (uint32_t p = 0; p < 4; p++)
            sim.config[CONFIG_DEFAULT + p] = 0x200 + p;
        rule_set(0, 1, 0x2, 6, 80, 80, 0x10);
        rule_set(1, 1, 0xF, 0, 1000, 2000, 0x20);
        rule_set(2, 0, 0xF, 0, 0, 0xFFFF, 0x30);
        rule_set(3, 1, 0xF, 17, 0, 0xFFFF, 0x40);
        ref_candidates(&key, index);
        CHECK(miss(&key) == 0);
        CHECK(lr_status() == LOOKUP_HIT && lr_action() == cases[n].action);
        CHECK(reachable(&key, index[0], cases[n].action));
    }

    /* learning off: the action, no entry written */
    sim.config[CONFIG_LEARN_OFF] = 1;
    {
        struct key key = key_make(2, 17, 1, 2, 3, 53);

        CHECK(miss(&key) == 0);
        CHECK(lr_status() == LOOKUP_DEFAULT && lr_action() == 0x40 && sim.writes == 0);
        CHECK(counters.failures == 0);
    }
    return 1;
}

struct band {
    double low, high;
    uint64_t learns, reads, words, accesses;
    uint32_t worst_reads, worst_words;
};

static int test_fill(void)
{
    static struct key learned[TABLE_ENTRIES];
    /* one point wide around 71, 85 and 90%, then the five-point bands of the fill study */
    struct band bands[] = {{.low = 0.705, .high = 0.715}, {.low = 0.845, .high = 0.855},
                           {.low = 0.895, .high = 0.905}, {.low = 0.70, .high = 0.75},
                           {.low = 0.85, .high = 0.90}, {.low = 0.90, .high = 0.95}};
    const uint32_t band_count = sizeof bands / sizeof bands[0];
    uint32_t used = 0, entry;
    double first_fail = 0;
    clock_t start = clock();

    sim_reset();
    rng_state = 0x9E3779B97F4A7C15ull;
    for (uint32_t p = 0; p < 4; p++)
        sim.config[CONFIG_DEFAULT + p] = 0x100 + p;

    while (used < TABLE_ENTRIES) {
        struct key key = key_random();
        double fill = (double)used / TABLE_ENTRIES;

        CHECK(miss(&key) == 0);
        for (uint32_t n = 0; n < band_count; n++) {
            uint32_t words = 4 + sim.reads + sim.writes;

            if (fill < bands[n].low || fill >= bands[n].high)
                continue;
            bands[n].learns++;
            bands[n].reads += sim.reads;
            bands[n].words += words;
            bands[n].accesses += sim.accesses;
            if (sim.reads > bands[n].worst_reads)
                bands[n].worst_reads = sim.reads;
            if (words > bands[n].worst_words)
                bands[n].worst_words = words;
        }
        if (lr_status() != LOOKUP_HIT) {
            first_fail = fill;
            break;
        }
        learned[used++] = key;
    }

    printf("  fill: first failed learn at %.2f%% (%u flows), %.1f s\n", 100 * first_fail,
           used, (double)(clock() - start) / CLOCKS_PER_SEC);
    for (uint32_t n = 0; n < band_count; n++)
        printf("  fill %.1f to %.1f%%: %llu learns, SRAM reads mean %.1f worst %u, words with "
               "prefetch and writes mean %.1f worst %u, I/O accesses mean %.0f\n",
               100 * bands[n].low, 100 * bands[n].high, (unsigned long long)bands[n].learns,
               (double)bands[n].reads / bands[n].learns, bands[n].worst_reads,
               (double)bands[n].words / bands[n].learns, bands[n].worst_words,
               (double)bands[n].accesses / bands[n].learns);

    CHECK(first_fail > 0.935 && first_fail < 0.955);
    for (uint32_t k = 0; k < used; k++) {
        uint32_t action;
        CHECK(ref_lookup(sim.table, &learned[k], &entry, &action) &&
              action == 0x100 + (learned[k].word[3] >> 8 & 3));
    }
    return 1;
}

static int time_compare(const void *left, const void *right)
{
    uint64_t a = *(const uint64_t *)left, b = *(const uint64_t *)right;

    return (a > b) - (a < b);
}

/* FW_PROFILE=<prefix> keeps <prefix>.<fill>: address, count and cycles of each instruction run */
static int profile_write(uint32_t fill)
{
    const char *prefix = getenv("FW_PROFILE");
    char path[512];
    FILE *out;

    if (prefix) {
        snprintf(path, sizeof path, "%s.%u", prefix, fill);
        out = fopen(path, "w");
        if (!out)
            return 0;
        for (uint32_t k = 0; k < 2048; k++)
            if (iss_counts[k])
                fprintf(out, "%x %llu %llu\n", 4 * k, (unsigned long long)iss_counts[k],
                        (unsigned long long)iss_cycles[k]);
        fclose(out);
    }
    memset(iss_cycles, 0, sizeof iss_cycles);
    memset(iss_counts, 0, sizeof iss_counts);
    return 1;
}

/* the image itself on the instruction-level model, learning at 71, 85 and 90% fill */
static int test_learn_time(void)
{
    static const uint32_t fills[] = {71, 85, 90};
    enum { SAMPLES = 2000, LENGTHS = 5 };
    static uint64_t latency[SAMPLES];
    static uint64_t by_length[LENGTHS][SAMPLES];
    uint32_t counts[LENGTHS];
    uint64_t cycles_total = 0, words_total, instructions = 0, most = 0, median = 0, mean = 0;

    for (uint32_t n = 0; n < 3; n++) {
        uint32_t used = 0, failures = 0;

        sim_reset();
        for (uint32_t p = 0; p < 4; p++)
            sim.config[CONFIG_DEFAULT + p] = 0x100 + p;
        while (used < fills[n] * TABLE_ENTRIES / 100) {
            struct key key = key_random();
            CHECK(miss(&key) == 0 && lr_status() == LOOKUP_HIT);
            used++;
        }

        CHECK(iss_load(image_folder) == 0);
        CHECK(sim_boot(iss_run) == 0);
        CHECK(profile_write(fills[n]));
        cycles_total = 0;
        words_total = 0;
        instructions = iss_instructions;
        most = 0;
        memset(counts, 0, sizeof counts);
        for (uint32_t k = 0; k < SAMPLES; k++) {
            struct key key = key_random();
            uint32_t record[21], length;
            uint64_t start;

            sim_miss_record(key.word, record);
            sim_mailbox(record, 21);
            start = sim.now;
            CHECK(sim_run(iss_run) == 0);
            failures += lr_status() != LOOKUP_HIT;
            latency[k] = sim.verdict_time - start;
            length = sim.hashes < LENGTHS - 1 ? sim.hashes : LENGTHS - 1;
            by_length[length][counts[length]++] = latency[k];
            cycles_total += sim.now - start;
            words_total += 4 + sim.reads + sim.writes;
            if (sim.now - start > most)
                most = sim.now - start;
        }
        CHECK(profile_write(fills[n]));
        qsort(latency, SAMPLES, sizeof latency[0], time_compare);
        printf("  learn time at %u%% fill: record to verdict median %llu, 99th percentile %llu "
               "cycles, whole learn mean %.0f worst %llu cycles, %.2f cycles per instruction, "
               "%.1f SRAM words per learn, %u failed\n", fills[n],
               (unsigned long long)latency[SAMPLES / 2],
               (unsigned long long)latency[SAMPLES * 99 / 100],
               (double)cycles_total / SAMPLES, (unsigned long long)most,
               (double)cycles_total / (iss_instructions - instructions),
               (double)words_total / SAMPLES, failures);
        /* by occupants searched */
        for (uint32_t length = 0; length < LENGTHS; length++) {
            if (!counts[length])
                continue;
            qsort(by_length[length], counts[length], sizeof latency[0], time_compare);
            printf("    %u%s occupants searched: %u learns, record to verdict median %llu, worst %llu cycles\n",
                   length, length == LENGTHS - 1 ? " or more" : "", counts[length],
                   (unsigned long long)by_length[length][counts[length] / 2],
                   (unsigned long long)by_length[length][counts[length] - 1]);
        }
        if (n == 0) {
            median = latency[SAMPLES / 2];
            mean = cycles_total / SAMPLES;
        }
    }
    CHECK(median <= FIRMWARE_SHARE);
    CHECK(mean <= LEARN_BUDGET);
    return 1;
}

/* a change of FW_CONFIG reaches the image's copy while it idles, and within CONFIG_PERIOD always */
static int test_config_copy(void)
{
    struct key key = key_random();
    uint32_t port = key.word[3] >> 8 & 3, record[21];

    sim_reset();
    sim.config[CONFIG_DEFAULT + port] = 0x111;
    CHECK(iss_load(image_folder) == 0);
    CHECK(sim_boot(iss_run) == 0);
    sim_miss_record(key.word, record);
    sim_mailbox(record, 21);
    CHECK(sim_run(iss_run) == 0 && lr_action() == 0x111);

    /* a few microseconds of empty mailbox */
    sim.config[CONFIG_DEFAULT + port] = 0x222;
    CHECK(sim_idle(iss_run, 2000) == 0);
    key.word[0] ^= 1u << 20;
    sim_miss_record(key.word, record);
    sim_mailbox(record, 21);
    CHECK(sim_run(iss_run) == 0 && lr_action() == 0x222);

    /* never idle since the change, but CONFIG_PERIOD later */
    sim.config[CONFIG_DEFAULT + port] = 0x333;
    sim.now += CONFIG_PERIOD;
    key.word[0] ^= 1u << 21;
    sim_miss_record(key.word, record);
    sim_mailbox(record, 21);
    CHECK(sim_run(iss_run) == 0 && lr_action() == 0x333);
    return 1;
}

int main(int argc, char **argv)
{
    static const struct {
        const char *name;
        int (*run)(void);
    } tests[] = {
        {"lowest_free", test_lowest_free},
        {"placement_rule", test_placement_rule},
        {"shadowed_key", test_shadowed},
        {"relocation", test_relocation},
        {"claim_refused", test_claim_refused},
        {"quarantine", test_quarantine},
        {"arp_reply", test_arp},
        {"classify", test_classify},
        {"fill", test_fill},
        {"learn_time", test_learn_time},
        {"config_copy", test_config_copy},
    };
    uint32_t passed = 0, failed = 0;

    image_folder = argc > 1 ? argv[1] : "../build/fw";

    for (uint32_t n = 0; n < sizeof tests / sizeof tests[0]; n++) {
        rng_state = 0x243F6A8885A308D3ull + n;
        failure[0] = 0;
        if (tests[n].run()) {
            printf("PASS %s\n", tests[n].name);
            passed++;
        } else {
            printf("FAIL %s: %s\n", tests[n].name, failure);
            failed++;
        }
    }
    printf("%u passed, %u failed\n", passed, failed);
    return failed != 0;
}
