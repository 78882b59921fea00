#include "firmware.h"

#define LEARN_FAILED  0u
#define LEARN_WRITTEN 1u
#define LEARN_FOUND   2u

void entry_write(uint32_t entry, const struct entry_words *words)
{
    uint32_t base = entry << 2;

    sram_write(base | 3, words->high[3], words->low[3]);
    sram_write(base | 1, words->high[1], words->low[1]);
    sram_write(base | 2, words->high[2], words->low[2]);
    sram_write(base, words->high[0], words->low[0]);
}

void flow_words(const struct flow *flow, uint32_t function, uint32_t action,
                struct entry_words *words)
{
    words->low[0] = flow->sig_low;
    words->high[0] = word0_high(function, flow->sig_high);
    words->low[1] = flow->b_low >> 20 | flow->b_high << 12;
    words->high[1] = flow->b_high >> 20;
    words->low[2] = flow->b_low << 16 | action;
    words->high[2] = flow->b_low >> 16 & 0xF;
    words->low[3] = LEARN_METER_LOW;
    words->high[3] = LEARN_METER_HIGH;
}

static uint32_t claim_verify(void)
{
    uint32_t granted, low, high;

    granted = response();
    low = response();
    high = response_high();
    return granted == 1 && entry_free(low, high & (RESPONSE_ERROR | 0xF));
}

/* the key is already at its signature match: answer from that entry */
static int key_present(const struct flow *flow, uint32_t limit, const struct entry_words *words,
                       uint32_t *action)
{
    uint32_t low[2], high[2];

    sram_read(flow->entry[limit] << 2 | 1);
    sram_read(flow->entry[limit] << 2 | 2);
    low[0] = response();
    high[0] = response_high() & (RESPONSE_ERROR | 0xF);
    low[1] = response();
    high[1] = response_high() & (RESPONSE_ERROR | 0xF);
    if (low[0] != words->low[1] || high[0] != words->high[1] ||
        (low[1] & ~0xFFFu) != (words->low[2] & ~0xFFFu) || high[1] != words->high[2])
        return 0;

    command(CMD_CLAIM, flow->entry[limit]);
    if (response() != 1)
        return 0;
    *action = low[1] & 0xFFF;
    return 1;
}

static uint32_t learn_moved(const struct flow *flow, uint32_t roots, struct entry_words *words,
                            uint32_t action, uint32_t *entry)
{
    uint32_t f;

    if (!relocate(roots, &f))
        return LEARN_FAILED;
    *entry = flow->entry[f];
    flow_words(flow, f, action, words);
    entry_write(*entry, words);
    return LEARN_WRITTEN;
}

/* signature match */
static uint32_t learn_other(struct flow *flow, struct entry_words *words, uint32_t *action,
                            uint32_t *entry)
{
    uint32_t f, high, limit = CANDIDATES, choice = CANDIDATES;

    /* placement rule: never above the lowest signature match */
    high = word0_high(0, flow->sig_high);
    for (f = 0; f < CANDIDATES; f++, high += 2) {
        if (flow->word0_low[f] == flow->sig_low && flow->word0_high[f] == high) {
            limit = f;
            break;
        }
        if (choice == CANDIDATES && entry_free(flow->word0_low[f], flow->word0_high[f]))
            choice = f;
    }

    if (limit < CANDIDATES && key_present(flow, limit, words, action)) {
        *entry = flow->entry[limit];
        return LEARN_FOUND;
    }
    if (choice < CANDIDATES) {
        *entry = flow->entry[choice];
        command(CMD_CLAIM, *entry);
        sram_read(*entry << 2);
        if (!claim_verify())
            return LEARN_FAILED;
        flow_words(flow, choice, *action, words);
        entry_write(*entry, words);
        return LEARN_WRITTEN;
    }
    return learn_moved(flow, relocate_start(flow, limit), words, *action, entry);
}

void miss_serve(uint32_t start)
{
    struct flow flow;
    struct entry_words words;
    uint32_t f, t0, t1, t2, action, cycles;
    uint32_t choice = CANDIDATES, entry = 0, outcome = LEARN_WRITTEN, roots = 0;
    int unmatched = 0;

    /* rest of the record */
    (void)mailbox();
    flow.key[0] = mailbox();
    flow.key[1] = mailbox();
    flow.key[2] = mailbox();
    flow.key[3] = mailbox() & 0x3FF;
    (void)mailbox();
    (void)mailbox();
#pragma GCC unroll 4
    for (f = 0; f < CANDIDATES; f++)
        flow.entry[f] = mailbox() & ENTRY_MASK;
#pragma GCC unroll 4
    for (f = 0; f < CANDIDATES; f++) {
        flow.word0_low[f] = mailbox();
        flow.word0_high[f] = mailbox() & (RESPONSE_ERROR | 0xF);
    }

    /* t = key[105:17], b = t[55:0], a = t[88:56], sig = a ^ b[32:0] ^ b[55:33] */
    t0 = flow.key[0] >> 17 | flow.key[1] << 15;
    t1 = flow.key[1] >> 17 | flow.key[2] << 15;
    t2 = flow.key[2] >> 17 | flow.key[3] << 15;
    flow.b_low = t0;
    flow.b_high = t1 & 0xFFFFFF;
    flow.sig_low = (t1 >> 24 | t2 << 8) ^ t0 ^ flow.b_high >> 1;
    flow.sig_high = (t2 >> 24 ^ t1) & 1;

    /* common case: no signature match, claim the lowest free candidate and check it, or
       with none free start the relocation search */
    if (__builtin_expect(!config.learn_off && flow.word0_low[0] != flow.sig_low &&
                         flow.word0_low[1] != flow.sig_low && flow.word0_low[2] != flow.sig_low &&
                         flow.word0_low[3] != flow.sig_low, 1)) {
        unmatched = 1;
#pragma GCC unroll 4
        for (f = CANDIDATES; f-- > 0;)
            if (entry_free(flow.word0_low[f], flow.word0_high[f]))
                choice = f;
        if (choice < CANDIDATES) {
            entry = flow.entry[choice];
            command(CMD_CLAIM, entry);
            sram_read(entry << 2);
        } else {
            roots = relocate_start(&flow, CANDIDATES);
        }
    }

    action = classify(flow.key[3] >> 8, flow.key[3] & 0xFF, flow.key[0] & 0xFFFF);
    flow_words(&flow, choice, action, &words);

    if (__builtin_expect(config.learn_off, 0)) {
        command(CMD_VERDICT_LR, lookup_result(0, action, LOOKUP_DEFAULT));
        command(CMD_VERDICT, VERDICT_REINJECT);
        return;
    }
    if (__builtin_expect(choice < CANDIDATES, 1) && __builtin_expect(claim_verify(), 1))
        entry_write(entry, &words);
    else if (choice < CANDIDATES)
        outcome = LEARN_FAILED;
    else if (unmatched)
        outcome = learn_moved(&flow, roots, &words, action, &entry);
    else
        outcome = learn_other(&flow, &words, &action, &entry);

    command(CMD_VERDICT_LR, outcome == LEARN_FAILED ? lookup_result(0, action, LOOKUP_DEFAULT)
                                                    : lookup_result(entry, action, LOOKUP_HIT));
    command(CMD_VERDICT, VERDICT_REINJECT);

    /* the release waits in the shell for the writes, so it need not wait for the fence */
    if (outcome == LEARN_WRITTEN)
        command(CMD_FENCE, 0);
    command(CMD_RELEASE, 0);
    cycles = local_read(REG_CYCLE) - start;
    if (outcome == LEARN_WRITTEN && response() != 0)
        outcome = LEARN_FAILED;

    if (outcome != LEARN_FAILED) {
        counters.learns++;
        publish(0, counters.learns);
    } else {
        counters.failures++;
        publish(1, counters.failures);
    }
    if (cycles > counters.most_cycles)
        counters.most_cycles = cycles;
}
