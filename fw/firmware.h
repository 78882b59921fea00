#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdint.h>
#include "io.h"

#define RECORD_WORDS 21
#define CANDIDATES   4

#define REASON_MISS 0u
#define REASON_ARP  1u
#define REASON_MGMT 2u
#define REASON_PUNT 3u

#define VERDICT_REINJECT 0u
#define VERDICT_DROP     1u
#define VERDICT_CONSUME  2u

#define LOOKUP_HIT     0u
#define LOOKUP_DEFAULT 3u

/* FW_CONFIG */
#define CONFIG_GATEWAY_IP   0u
#define CONFIG_GATEWAY_MAC  1u
#define CONFIG_LEARN_OFF    3u
#define CONFIG_DEFAULT      4u
#define CONFIG_RULES        8u
#define RULES               8u

#define CONFIG_FIRST CONFIG_LEARN_OFF
#define CONFIG_END   (CONFIG_RULES + 2 * RULES)

/* the copy of FW_CONFIG is read again when older than this, in core_clk cycles (655 us) */
#define CONFIG_PERIOD (1u << 15)

/* word 0 bits 35:32 */
#define ENTRY_VALID 0x8u

/* meter word of a new flow: age 2 makes the policer start from full buckets */
#define LEARN_METER_HIGH 0x4u
#define LEARN_METER_LOW  0x0u

#define ENTRY_MASK 0x1FFFFu

struct counters {
    uint32_t learns;
    uint32_t failures;
    uint32_t moves;
    uint32_t detours;
    uint32_t most_cycles;
};

extern struct counters counters;

/* 36-bit flow table words as {high, low}, high holding bits 35:32 in 3:0 */
struct entry_words {
    uint32_t low[4];
    uint32_t high[4];
};

struct flow {
    uint32_t key[4];
    uint32_t b_low;
    uint32_t b_high;
    uint32_t sig_low;
    uint32_t sig_high;
    uint32_t entry[CANDIDATES];
    uint32_t word0_low[CANDIDATES];
    uint32_t word0_high[CANDIDATES];
};

static inline uint32_t word0_high(uint32_t function, uint32_t sig_high)
{
    return ENTRY_VALID | function << 1 | sig_high;
}

static inline int entry_free(uint32_t low, uint32_t high)
{
    return (low | high) == 0;
}

static inline int entry_valid(uint32_t high)
{
    return (high & (RESPONSE_ERROR | ENTRY_VALID)) == ENTRY_VALID;
}

static inline uint32_t lookup_result(uint32_t entry, uint32_t action, uint32_t status)
{
    return entry << 14 | action << 2 | status;
}

extern uint32_t core_id;

/* copy of FW_CONFIG as read, and decoded; port_rules holds port p's rules in bits 8p + 7:8p */
struct config {
    uint32_t learn_off;
    uint32_t port_rules;
    uint32_t port_default[4];
    uint32_t rule_protocol[RULES];
    uint32_t rule_low[RULES];
    uint32_t rule_span[RULES];
    uint32_t rule_action[RULES];
    uint32_t raw[CONFIG_END];
    uint32_t time;
    uint32_t begin;
    uint32_t index;
    uint32_t pending;
    uint32_t answer;
};

extern struct config config;

void detour_serve(uint32_t now);
void publish(uint32_t index, uint32_t value);
void publish_all(void);
void miss_serve(uint32_t start);
void arp_serve(uint32_t base_low, uint32_t vlan_count);

void config_change(uint32_t index, uint32_t value);
void config_refresh(uint32_t now);

void entry_write(uint32_t entry, const struct entry_words *words);
void flow_words(const struct flow *flow, uint32_t function, uint32_t action,
                struct entry_words *words);

uint32_t relocate_start(const struct flow *flow, uint32_t limit);
int relocate(uint32_t roots, uint32_t *function);

/* a pending answer (1) leaves the response FIFO ahead of a detour's own (2) */
static inline void config_pop(void)
{
    if (config.pending == 1) {
        config.answer = response();
        config.pending = 2;
    }
}

static inline void config_settle(void)
{
    uint32_t index = config.index;

    config_pop();
    if (!config.pending)
        return;
    config.pending = 0;
    if (config.answer != config.raw[index])
        config_change(index, config.answer);
    if (++index == CONFIG_END) {
        config.time = config.begin;
        index = CONFIG_FIRST;
    }
    config.index = index;
}

/* one word a call while the mailbox is empty, its answer taken by the next call */
static inline void config_step(uint32_t now)
{
    config_settle();
    if (config.index == CONFIG_FIRST)
        config.begin = now;
    command(CMD_CONFIG_READ, config.index);
    config.pending = 1;
}

/* first matching rule wins */
static inline uint32_t classify(uint32_t port, uint32_t protocol, uint32_t destination)
{
    uint32_t rules = config.port_rules >> 8 * port & 0xFF, rule;

    for (rule = 0; rules; rule++, rules >>= 1) {
        if (!(rules & 1))
            continue;
        if (config.rule_protocol[rule] != 0 && config.rule_protocol[rule] != protocol)
            continue;
        if (destination - config.rule_low[rule] > config.rule_span[rule])
            continue;
        return config.rule_action[rule];
    }
    return config.port_default[port];
}

#endif
