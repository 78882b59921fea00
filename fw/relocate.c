#include "firmware.h"

#define EXPANSIONS 4
#define NODES      (4 + 12 + 36 + 108)
#define NO_PARENT  0xFFu

/* node_place: entry 16:0, parent 24:17, function it was reached by 26:25,
   word 0 bits 34:32 in 29:27, read error in 30 */
#define NODE_BROKEN (1u << 30)

static uint32_t node_place[NODES];
static uint32_t node_word0[NODES];
static uint32_t node_word1[NODES];
static uint32_t node_word2[NODES];
static uint8_t node_high[NODES];
static uint16_t node_bucket[NODES];

static uint32_t found_parent, found_entry, found_via;

static inline uint32_t place_entry(uint32_t node)
{
    return node_place[node] & ENTRY_MASK;
}

static inline uint32_t place_parent(uint32_t node)
{
    return node_place[node] >> 17 & 0xFF;
}

static inline uint32_t place_via(uint32_t node)
{
    return node_place[node] >> 25 & 3;
}

static inline uint32_t place_function(uint32_t node)
{
    return node_place[node] >> 28 & 3;
}

static inline uint32_t place_sig_high(uint32_t node)
{
    return node_place[node] >> 27 & 1;
}

static inline void words_issue(uint32_t node)
{
    uint32_t base = place_entry(node) << 2;

    sram_read(base | 1);
    sram_read(base | 2);
}

/* breadth first, one occupant at a time, with the next occupant's words read behind its
   probes; the occupant in expansion is kept in locals */
static int search(uint32_t roots)
{
    uint32_t node, count = roots, level = 0, level_end = roots;

    for (node = 0; node < count; node++) {
        uint32_t place, entry, own, sig_high, word0, word1, word2, high1, high2;
        uint32_t b_low, b_high, a_low, t1, t2, u, f, ahead, open, found, depth;
        uint32_t child[CANDIDATES], path[EXPANSIONS];

        if (node == level_end) {
            level++;
            level_end = count;
        }

        /* words 1 and 2, read ahead */
        word1 = response();
        high1 = response_high();
        word2 = response();
        high2 = response_high();
        if ((high1 | high2) & RESPONSE_ERROR) {
            if (node + 1 < count)
                words_issue(node + 1);
            continue;
        }
        high1 &= 0xF;
        high2 &= 0xF;
        node_word1[node] = word1;
        node_word2[node] = word2;
        node_high[node] = high1 | high2 << 4;

        /* the key with key[16:0] = 0, so the answers are the mixes of t alone */
        place = node_place[node];
        entry = place & ENTRY_MASK;
        own = place >> 28 & 3;
        sig_high = place >> 27 & 1;
        word0 = node_word0[node];
        b_low = word2 >> 16 | high2 << 16 | word1 << 20;
        b_high = word1 >> 12 | high1 << 20;
        a_low = word0 ^ b_low ^ b_high >> 1;
        t1 = b_high | a_low << 24;
        t2 = a_low >> 8 | ((sig_high ^ b_high) & 1) << 24;
        command(CMD_HASH_KEY0, b_low << 17);
        command(CMD_HASH_KEY0 + 4, b_low >> 15 | t1 << 17);
        command(CMD_HASH_KEY0 + 8, t1 >> 15 | t2 << 17);
        command(CMD_HASH_KEY0 + 12, t2 >> 15);
        command(CMD_HASH, 0);

        /* index_f = u ^ mix_f(t) and the bucket hash is linear in u, so both follow from the entry */
#pragma GCC unroll 4
        for (f = 0; f < CANDIDATES; f++)
            child[f] = response() & ENTRY_MASK;
        u = entry ^ child[own];
        node_bucket[node] = (response() & 0x3FF) ^ (u & 0x1FF) ^ u >> 9;
#pragma GCC unroll 4
        for (f = 0; f < CANDIDATES; f++) {
            child[f] ^= u;
            if (f != own)
                sram_read(child[f] << 2);
        }
        ahead = node + 1 < count;
        if (ahead)
            words_issue(node + 1);

        /* answers in candidate order; those above the moved flow's lowest signature match
           are closed to it, and the answers after a decision are only drained */
        open = 1;
        found = 0;
        depth = 0;
        for (f = 0; f < CANDIDATES; f++) {
            uint32_t low, high, k;

            if (f == own)
                continue;
            low = response();
            high = response_high() & (RESPONSE_ERROR | 0xF);
            if (!open)
                continue;
            if (low == word0 && high == word0_high(f, sig_high)) {
                open = 0;
                continue;
            }
            if (entry_free(low, high)) {
                found_parent = node;
                found_entry = child[f];
                found_via = f;
                found = 1;
                open = 0;
                continue;
            }
            if (level == EXPANSIONS - 1 || !entry_valid(high) || count == NODES)
                continue;

            /* an entry on the way back to the root is never used twice */
            if (!depth)
                for (k = node; k != NO_PARENT; k = place_parent(k))
                    path[depth++] = place_entry(k);
            for (k = 0; k < depth && path[k] != child[f]; k++)
                ;
            if (k == depth) {
                node_place[count] = child[f] | node << 17 | f << 25 | (high & 7) << 27;
                node_word0[count] = low;
                count++;
            }
        }
        if (found) {
            if (ahead) {
                (void)response();
                (void)response();
            }
            return 1;
        }
        if (!ahead && node + 1 < count)
            words_issue(node + 1);
    }
    return 0;
}

static int chain_claim(const uint32_t *path, uint32_t length)
{
    uint32_t k, granted = 1, low, high, source[EXPANSIONS];

    for (k = 0; k < length; k++)
        source[k] = place_entry(path[k]);

    /* claims ahead of the reads, because a claim waits for every read before it */
    command(CMD_CLAIM, found_entry);
    for (k = 0; k < length; k++)
        command(CMD_CLAIM, source[k]);
    sram_read(found_entry << 2);
    for (k = 0; k < length; k++)
        sram_read(source[k] << 2);

    /* every entry must still hold what the search saw */
    for (k = 0; k <= length; k++)
        granted &= response() == 1;
    low = response();
    high = response_high() & (RESPONSE_ERROR | 0xF);
    granted &= entry_free(low, high);
    for (k = 0; k < length; k++) {
        uint32_t node = path[k];

        low = response();
        high = response_high() & (RESPONSE_ERROR | 0xF);
        granted &= low == node_word0[node];
        granted &= high == word0_high(place_function(node), place_sig_high(node));
    }
    return granted;
}

static int chain_move(const uint32_t *path, uint32_t length)
{
    uint32_t k, errors = 0;
    uint32_t destination = found_entry, via = found_via;

    /* last hop first, each under a freeze of the moved flow's bucket */
    for (k = 0; k < length; k++) {
        uint32_t node = path[k];
        uint32_t place = node_place[node];
        uint32_t source = place & ENTRY_MASK;
        uint32_t high = node_high[node];
        uint32_t meter_low, meter_high;

        /* the free entry that the chain ends in takes words 1 and 2 before the freeze, and
           every other destination right behind it; either stays free until its word 0 */
        if (k == 0) {
            sram_write(destination << 2 | 1, high & 0xF, node_word1[node]);
            sram_write(destination << 2 | 2, high >> 4, node_word2[node]);
            command(CMD_FREEZE, node_bucket[node]);
            sram_read(source << 2 | 3);
        } else {
            command(CMD_FREEZE, node_bucket[node]);
            sram_read(source << 2 | 3);
            errors = response();
            if (errors != 0) {
                (void)response();
                (void)response();
                command(CMD_THAW, 0);
                return 0;
            }
            counters.moves++;
            sram_write(destination << 2 | 1, high & 0xF, node_word1[node]);
            sram_write(destination << 2 | 2, high >> 4, node_word2[node]);
        }

        (void)response();
        meter_low = response();
        meter_high = response_high();
        if (meter_high & RESPONSE_ERROR) {
            command(CMD_THAW, 0);
            return 0;
        }
        sram_write(destination << 2 | 3, meter_high & 0xF, meter_low);
        sram_write(destination << 2, word0_high(via, place >> 27 & 1), node_word0[node]);
        sram_write(source << 2, 0, 0);
        command(CMD_FENCE, 0);
        command(CMD_THAW, 0);

        destination = source;
        via = place >> 25 & 3;
    }

    if (response() != 0)
        return 0;
    counters.moves++;
    return 1;
}

/* roots: the key's own candidates that the placement rule leaves open; the first root's
   words are read at once, so that they arrive while the key is classified */
uint32_t relocate_start(const struct flow *flow, uint32_t limit)
{
    uint32_t f, count = 0, top = limit < CANDIDATES ? limit : CANDIDATES - 1;

#pragma GCC unroll 4
    for (f = 0; f < CANDIDATES; f++) {
        uint32_t high = flow->word0_high[f];

        if (f > top || !entry_valid(high))
            continue;
        node_place[count] = flow->entry[f] | NO_PARENT << 17 | f << 25 | (high & 7) << 27;
        node_word0[count] = flow->word0_low[f];
        count++;
    }
    if (count != 0)
        words_issue(0);
    return count;
}

int relocate(uint32_t roots, uint32_t *function)
{
    uint32_t path[EXPANSIONS];
    uint32_t length, node;
    int moved;

    if (roots == 0 || !search(roots))
        return 0;

    length = 0;
    for (node = found_parent; node != NO_PARENT; node = place_parent(node))
        path[length++] = node;

    if (!chain_claim(path, length))
        return 0;
    moved = chain_move(path, length);
    publish(2, counters.moves);
    if (!moved)
        return 0;
    *function = place_via(path[length - 1]);
    return 1;
}
