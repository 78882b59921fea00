from .defs import DEFS

RB_GLOBAL = DEFS["RB_GLOBAL"]
RB_PARSE = DEFS["RB_PARSE"]
RB_FLOW = DEFS["RB_FLOW"]
RB_POLICE = DEFS["RB_POLICE"]
RB_ACTION = DEFS["RB_ACTION"]
RB_STATS = DEFS["RB_STATS"]

CONTROL = RB_GLOBAL + 0x008
CONTROL_FORWARD = 1
MGMT_MAC_LOW = RB_PARSE + 0x010
MGMT_MAC_HIGH = RB_PARSE + 0x014
MGMT_ETHERTYPE = RB_PARSE + 0x018
MGMT_ETHERTYPE_RESET = 0x88B5
TICK_SHIFT = RB_FLOW + 0x024
TICK_SHIFT_RESET = 14
AGE_LIMIT = RB_FLOW + 0x028
AGE_LIMIT_RESET = 6
TABLE_ADDR = RB_FLOW + 0x000
TABLE_WDATA_LO = RB_FLOW + 0x004
TABLE_WDATA_HI = RB_FLOW + 0x008
TABLE_CMD = RB_FLOW + 0x00C
EVENT_CLK_NS = 16

B_SLOW_RESET = {"golden": 475, "upgrade": 400}

# qspi at 25 MHz: a read is 8 command, 6 address, 32 dummy, 1 status and 8 data clocks,
# a write 8 command, 6 address and 8 data clocks, and the host deselects between them
QSPI_CLOCK_NS = 40
QSPI_READ_CLOCKS = 8 + 6 + 32 + 1 + 8
QSPI_WRITE_CLOCKS = 8 + 6 + 8
QSPI_DESELECT_NS = 80


# a write has finished on the register bus long before the next command's request edge
# (every block but a timed-out one answers within 40 event_clk cycles), so the host does
# not wait after it
RESET_SETTLE_NS = 2000


def access_ns(op):
    if op == 1:
        return QSPI_READ_CLOCKS * QSPI_CLOCK_NS + QSPI_DESELECT_NS
    return QSPI_WRITE_CLOCKS * QSPI_CLOCK_NS + QSPI_DESELECT_NS


def default_action_address(port):
    return RB_PARSE + 4 * port


def action_addresses(index):
    return RB_ACTION + 8 * index, RB_ACTION + 8 * index + 4


def stats_address(ident, word):
    return RB_STATS + 16 * ident + 4 * word


# CIR_INC, PIR_INC, BURST, UNIT_SHIFT, the last write commits the profile
def profile_address(profile, field):
    return RB_POLICE + 0x100 + 16 * profile + 4 * field


# subscriber meters of the upgrade image
SUB_CONTROL = RB_POLICE + 0x800
SUB_INDEX = RB_POLICE + 0x804
SUB_CIR_INC = RB_POLICE + 0x808
SUB_PIR_INC = RB_POLICE + 0x80C
SUB_BURST = RB_POLICE + 0x810
SUB_UNIT = RB_POLICE + 0x814
SUB_BIND_ACTION = RB_POLICE + 0x818
SUB_BIND = RB_POLICE + 0x81C
SUB_FWD_FRAMES = RB_POLICE + 0x820
SUB_COUNTERS = [RB_POLICE + 0x820 + 4 * k for k in range(6)]
SUB_BOUND = 1 << 31
SUB_RED_DROP = 1 << 8
SUBSCRIBERS = 4096


RB_SCHED = DEFS["RB_SCHED"]
RB_MAC = DEFS["RB_MAC"]
RB_BUFFER = DEFS["RB_BUFFER"]
RB_WATCHDOG = DEFS["RB_WATCHDOG"]
RB_SLOW = DEFS["RB_SLOW"]
RB_FIRMWARE = DEFS["RB_FIRMWARE"]

SCRATCH = RB_GLOBAL + 0x020
BUS_ERROR = RB_GLOBAL + 0x018
BUS_ERROR_ADDR = RB_GLOBAL + 0x01C
MDIO_COMMAND = RB_GLOBAL + 0x030
MDIO_STATUS = RB_GLOBAL + 0x034
MDIO_DIVIDER = RB_GLOBAL + 0x038
PORT_ENABLE = RB_MAC + 0x000
PORT_STATUS = RB_MAC + 0x004
RX_RESET = RB_MAC + 0x008
ERROR_FLAGS = RB_GLOBAL + 0x028
PLL_STATUS = RB_GLOBAL + 0x024
ECC_INJECT = RB_BUFFER + 0x030
ECC_CORRECTED = RB_BUFFER + 0x050
ECC_UNCORRECTABLE = RB_BUFFER + 0x054
ECC_LAST = RB_BUFFER + 0x058
STATS_CONTROL = RB_STATS + 0x2004
WD_CONTROL = RB_WATCHDOG + 0x000
WD_TIMEOUT = RB_WATCHDOG + 0x004
WD_STATUS = RB_WATCHDOG + 0x008
WD_KICK = RB_WATCHDOG + 0x00C
WD_STARTUP = RB_WATCHDOG + 0x010
WD_KEY = 0x4B49434B
LINK_MASK = RB_BUFFER + 0x048
FREE_MASK = RB_BUFFER + 0x04C
LINK_CORRECTED = RB_BUFFER + 0x05C
LINK_SELECT = RB_BUFFER + 0x060
LINK_DATA = RB_BUFFER + 0x064
LINK_UNCORRECTABLE = RB_BUFFER + 0x068
FREE_STOPPED = RB_BUFFER + 0x06C
BUFFER_STATUS = RB_BUFFER + 0x020
FREE_CELLS = RB_BUFFER + 0x000
STATS_CLEAR_ONE = RB_STATS + 0x2008
CORE_RESET = RB_SLOW + 0x000
CORE_STATUS = RB_SLOW + 0x004


def ecc_mask_address(k):
    return RB_BUFFER + 0x034 + 4 * k


def fw_config_address(index):
    return RB_SLOW + 0x080 + 4 * index


def fw_words_address(index):
    return RB_SLOW + 0x040 + 4 * index


def firmware_address(core, dram, word):
    return RB_FIRMWARE + 0x8000 * core + (0x4000 if dram else 0) + 4 * word


# status nibble of a QSPI read
STATUS_READY = 0x1
STATUS_ERROR = 0x3
STATUS_REFUSED = 0x4
STATUS_FLOATING = 0xF

# time from the start of a write to its effect on the register bus: 22 clocks to the
# request edge and a few event_clk cycles of crossing and decode
WRITE_EFFECT_NS = QSPI_WRITE_CLOCKS * QSPI_CLOCK_NS + 8 * EVENT_CLK_NS
# a read is served at its request edge, after 14 clocks
READ_SAMPLE_NS = 14 * QSPI_CLOCK_NS + 8 * EVENT_CLK_NS


class Field:
    def __init__(self, high, low, access, reset, name=""):
        self.high = high
        self.low = low
        self.access = access
        self.reset = reset
        self.name = name

    @property
    def mask(self):
        return ((1 << (self.high - self.low + 1)) - 1) << self.low

    def value(self, word):
        return (word & self.mask) >> self.low


class Register:
    # reset: an integer, None where the table gives none, or a (low, high) range for a
    # field that moves on its own (a status that follows the clocks or the traffic)
    def __init__(self, name, address, fields, patterns="rw", store=None, image=None):
        self.name = name
        self.address = address
        self.fields = [Field(*f) for f in fields]
        self.patterns = patterns
        self.store = store
        self.image = image

    @property
    def listed(self):
        mask = 0
        for field in self.fields:
            mask |= field.mask
        return mask

    def accesses(self):
        return {f.access for f in self.fields}


def _clamp_tick(value):
    return min(16, max(12, value))


def _age(value):
    return value or 1


def _divider(value):
    return max(4, value)


def _registers():
    g, s, b, p, f, w = RB_GLOBAL, RB_SCHED, RB_BUFFER, RB_PARSE, RB_FLOW, RB_WATCHDOG
    table = [
        Register("ID", g + 0x000, [(31, 0, "RO", 0x4C4F4745)]),
        Register("VERSION", g + 0x004, [(15, 0, "RO", 0x0101), (16, 16, "RO", "build")]),
        Register("CONTROL", g + 0x008, [(0, 0, "RW", 0, "forward"), (4, 4, "RO", "build"), (8, 8, "W1P", 0),
                                        (9, 9, "W1P", 0), (10, 10, "W1P", 0), (11, 11, "W1P", 0)],
                 patterns="control"),
        # the four links are up at idle, and their history bits were set during the reset
        Register("LINK", g + 0x00C, [(3, 0, "RO", "up"), (11, 8, "W1C", "up")]),
        Register("PHY_RESET", g + 0x010, [(3, 0, "RW", 0)]),
        # every core of the firmware kicks once as it starts, the stand-in never
        Register("HEARTBEAT", g + 0x014, [(15, 0, "RO", "heartbeat"), (31, 16, "RO", "kicks")]),
        Register("BUS_ERROR", g + 0x018, [(0, 0, "W1C", 0), (1, 1, "W1C", 0), (2, 2, "W1C", 0)]),
        Register("BUS_ERROR_ADDR", g + 0x01C, [(23, 0, "RO", 0)]),
        Register("SCRATCH", g + 0x020, [(31, 0, "RW", 0)]),
        Register("PLL_STATUS", g + 0x024, [(0, 0, "RO", 1), (1, 1, "RO", 1), (15, 8, "RO", 0), (23, 16, "RO", 0)]),
        Register("ERROR_FLAGS", g + 0x028, [(0, 0, "W1C", 0), (1, 1, "W1C", 0), (2, 2, "W1C", 0), (3, 3, "W1C", 0),
                                            (4, 4, "W1C", 0)]),
        Register("MDIO_COMMAND", g + 0x030, [(15, 0, "RW", 0), (20, 16, "RW", 0), (25, 21, "RW", 0),
                                             (26, 26, "RW", 0)], patterns=None),
        Register("MDIO_STATUS", g + 0x034, [(15, 0, "RO", 0), (31, 31, "RO", 0)]),
        Register("MDIO_DIVIDER", g + 0x038, [(7, 0, "RW", 13)], store=_divider,
                 patterns=[0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFF03]),

        # the receive domains are out of reset and the transmit FIFOs empty at idle
        Register("PORT_ENABLE", RB_MAC + 0x000, [(3, 0, "RW", 0xF), (11, 8, "RW", 0xF)]),
        Register("PORT_STATUS", RB_MAC + 0x004, [(3, 0, "RO", 0), (11, 8, "RO", "up"), (19, 16, "RO", "up")]),
        Register("RX_RESET", RB_MAC + 0x008, [(3, 0, "W1P", 0)]),

        Register("B_SLOW", s + 0x000, [(11, 0, "RW", "b_slow")]),
        Register("LATENCY_LIMIT", s + 0x004, [(11, 0, "RW", 1768)]),
        Register("EGRESS_LIMIT", s + 0x008, [(6, 0, "RW", 64)], patterns=[0xFFFFFFC0, 0x2A, 0x15, 0x01]),
        Register("HOLD_WINDOW", s + 0x00C, [(9, 0, "RW", 187)]),
        Register("DETOUR_TIMEOUT", s + 0x010, [(19, 0, "RW", 62500)]),
        Register("FREEZE_TIMEOUT", s + 0x014, [(11, 0, "RW", 625)]),
        Register("EGRESS_BYTES", s + 0x018, [(15, 0, "RW", 65535)]),
    ]
    for port in range(4):
        table.append(Register("EGRESS_BACKLOG[%d]" % port, s + 0x020 + 4 * port, [(15, 0, "RO", 0)]))
    for port in range(4):
        table.append(Register("EVENTS_USED[%d]" % port, s + 0x030 + 4 * port, [(6, 0, "RO", 0)]))
    table += [
        Register("EVENTS_SLOW", s + 0x040, [(5, 0, "RO", 0)]),
        Register("HOLD_USED", s + 0x044, [(5, 0, "RO", 0), (12, 8, "RO", 0), (20, 16, "RO", 0)]),
        Register("HOLD_PEAK", s + 0x048, [(12, 8, "WC", 0), (20, 16, "WC", 0)]),
        Register("SLOW_SLOTS", s + 0x04C, [(4, 0, "RO", 0), (12, 8, "RO", 0)]),
        Register("FREEZES", s + 0x050, [(31, 0, "RO", 0)]),
        Register("FREEZE_TIMEOUTS", s + 0x054, [(31, 0, "RO", 0)]),
        Register("DETOUR_TIMEOUTS", s + 0x058, [(31, 0, "RO", 0)]),
        Register("QUEUE_FILL_0", s + 0x060, [(6, 0, "RO", 0), (23, 16, "RO", 0)]),
        Register("QUEUE_FILL_1", s + 0x064, [(6, 0, "RO", 0), (22, 16, "RO", 0)]),
        Register("QUEUE_PEAK_0", s + 0x068, [(6, 0, "WC", 0), (23, 16, "WC", 0)]),
        Register("QUEUE_PEAK_1", s + 0x06C, [(6, 0, "WC", 0), (22, 16, "WC", 0)]),
        Register("EVENTS_PEAK", s + 0x070, [(9, 0, "WC", 0)]),
        Register("TRACKER_STALLS", s + 0x074, [(31, 0, "RO", 0)]),
        Register("BACKOFF_DROPS", s + 0x078, [(31, 0, "RO", 0)]),

        Register("FREE_CELLS", b + 0x000, [(10, 0, "RO", 1536)]),
        Register("SLOW_CELLS", b + 0x004, [(8, 0, "RO", 0)]),
    ]
    for port in range(4):
        table.append(Register("PORT_CELLS[%d]" % port, b + 0x008 + 4 * port, [(8, 0, "RO", 0)]))
    table += [
        Register("SLOTS_LOW", b + 0x018, [(15, 0, "RO", 0), (31, 16, "RO", 0)]),
        Register("SLOTS_HIGH", b + 0x01C, [(15, 0, "RO", 0), (31, 16, "RO", 0)]),
        Register("BUFFER_STATUS", b + 0x020, [(0, 0, "W1C", 0), (1, 1, "RO", 0)]),
        Register("ECC_INJECT", b + 0x030, [(0, 0, "RW", 0), (1, 1, "RW", 0), (2, 2, "RW", 0)]),
    ]
    for k in range(4):
        table.append(Register("ECC_MASK[%d]" % k, b + 0x034 + 4 * k, [(31, 0, "RW", 0)]))
    table += [
        Register("ECC_MASK[4]", b + 0x044, [(15, 0, "RW", 0)]),
        Register("LINK_MASK", b + 0x048, [(20, 0, "RW", 0)]),
        Register("FREE_MASK", b + 0x04C, [(15, 0, "RW", 0)]),
        Register("ECC_CORRECTED", b + 0x050, [(31, 0, "RO", 0)]),
        Register("ECC_UNCORRECTABLE", b + 0x054, [(31, 0, "RO", 0)]),
        Register("ECC_LAST", b + 0x058, [(12, 0, "RO", 0), (16, 16, "RO", 0)]),
        Register("LINK_CORRECTED", b + 0x05C, [(31, 0, "RO", 0)]),
        Register("LINK_SELECT", b + 0x060, [(10, 0, "RW", 0)]),
        # an entry never written since configuration reads as zero
        Register("LINK_DATA", b + 0x064, [(10, 0, "RO", 0), (11, 11, "RO", 0), (14, 12, "RO", 0), (15, 15, "RO", 0)]),
        Register("LINK_UNCORRECTABLE", b + 0x068, [(31, 0, "RO", 0)]),
        Register("FREE_STOPPED", b + 0x06C, [(31, 0, "RO", 0)]),
    ]
    for port in range(4):
        table.append(Register("DEFAULT_ACTION[%d]" % port, p + 4 * port, [(11, 0, "RW", 0)]))
    table += [
        Register("MGMT_MAC_LO", p + 0x010, [(31, 0, "RW", 0)]),
        Register("MGMT_MAC_HI", p + 0x014, [(15, 0, "RW", 0)]),
        Register("MGMT_ETHERTYPE", p + 0x018, [(15, 0, "RW", MGMT_ETHERTYPE_RESET)]),

        Register("TABLE_ADDR", f + 0x000, [(18, 0, "RW", 0)]),
        Register("TABLE_WDATA_LO", f + 0x004, [(31, 0, "RW", 0)]),
        Register("TABLE_WDATA_HI", f + 0x008, [(3, 0, "RW", 0)]),
        # a pattern with bits 31:1 set is ignored, so it starts no command
        Register("TABLE_CMD", f + 0x00C, [(0, 0, "WO", 0), (31, 31, "RO", 0), (30, 30, "RO", 0)],
                 patterns=[0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A]),
        Register("TABLE_RDATA_LO", f + 0x010, [(31, 0, "RO", 0)]),
        Register("TABLE_RDATA_HI", f + 0x014, [(3, 0, "RO", 0)]),
        Register("SWEEP_CONTROL", f + 0x020, [(0, 0, "RW", 1)]),
        Register("TICK_SHIFT", f + 0x024, [(4, 0, "RW", TICK_SHIFT_RESET)], store=_clamp_tick),
        Register("AGE_LIMIT", f + 0x028, [(2, 0, "RW", 6)], store=_age,
                 patterns=[0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0xFFFFFFF8]),
        Register("SWEEP_POSITION", f + 0x02C, [(16, 0, "RO", "moving")]),
        Register("SWEEP_REMOVED", f + 0x030, [(31, 0, "RO", 0)]),
        Register("SWEEP_PERIODS", f + 0x034, [(31, 0, "RO", "periods")]),
        Register("LEARN_WRITES", f + 0x038, [(31, 0, "RO", 0)]),
        Register("LEARN_ERRORS", f + 0x03C, [(31, 0, "RO", 0)]),

        # reads zero and ignores writes in the golden image; the profile registers return
        # the committed profile, so the subscribers group tests them instead of the codes
        Register("SUB_CONTROL", SUB_CONTROL, [(0, 0, "RW", 0)], image="upgrade"),
        Register("SUB_INDEX", SUB_INDEX, [(11, 0, "RW", 0)], image="upgrade"),
        Register("SUB_CIR_INC", SUB_CIR_INC, [(10, 0, "RW", 0)], patterns=None, image="upgrade"),
        Register("SUB_PIR_INC", SUB_PIR_INC, [(10, 0, "RW", 0)], patterns=None, image="upgrade"),
        Register("SUB_BURST", SUB_BURST, [(10, 0, "RW", 0), (26, 16, "RW", 0)], patterns=None, image="upgrade"),
        Register("SUB_UNIT", SUB_UNIT, [(3, 0, "RW", 0), (8, 8, "RW", 0)], patterns=None, image="upgrade"),
        Register("SUB_BIND_ACTION", SUB_BIND_ACTION, [(11, 0, "RW", 0)], image="upgrade"),
        Register("SUB_BIND", SUB_BIND, [(11, 0, "RW", 0), (31, 31, "RW", 0)], image="upgrade"),
        Register("SUB_FWD_FRAMES", SUB_COUNTERS[0], [(26, 0, "RO", 0)], image="upgrade"),
        Register("SUB_FWD_BYTES_LO", SUB_COUNTERS[1], [(31, 0, "RO", 0)], image="upgrade"),
        Register("SUB_FWD_BYTES_HI", SUB_COUNTERS[2], [(3, 0, "RO", 0)], image="upgrade"),
        Register("SUB_DROP_FRAMES", SUB_COUNTERS[3], [(26, 0, "RO", 0)], image="upgrade"),
        Register("SUB_DROP_BYTES_LO", SUB_COUNTERS[4], [(31, 0, "RO", 0)], image="upgrade"),
        Register("SUB_DROP_BYTES_HI", SUB_COUNTERS[5], [(3, 0, "RO", 0)], image="upgrade"),

        Register("WD_CONTROL", w + 0x000, [(0, 0, "RW", 1)]),
        Register("WD_TIMEOUT", w + 0x004, [(15, 0, "RW", 1000)]),
        # a heartbeat change may reach the watchdog while the forward bit is under test
        Register("WD_STATUS", w + 0x008, [(0, 0, "RO", 0), (1, 1, "W1C", 0), (2, 2, "RO", 0), (3, 3, "RO", 0),
                                          (4, 4, "RO", 1), (5, 5, "RO", "heartbeat_running"),
                                          (31, 16, "RO", "remaining")]),
        Register("WD_KICK", w + 0x00C, [(31, 0, "WO", 0)]),
        Register("WD_STARTUP", w + 0x010, [(15, 0, "RW", 10000)]),

        Register("STATS_LOST", RB_STATS + 0x2000, [(31, 0, "RO", 0)]),
        Register("STATS_CONTROL", RB_STATS + 0x2004, [(0, 0, "W1P", 0)], patterns="clear"),
        Register("STATS_CLEAR_ONE", RB_STATS + 0x2008, [(8, 0, "WO", 0)]),
    ]
    return table


REGISTERS = _registers()

# offsets that a block serves without a register, which read zero and are acknowledged
UNLISTED = [RB_GLOBAL + 0x02C, RB_GLOBAL + 0x03C, RB_GLOBAL + 0xFFC, RB_MAC + 0x00C, RB_MAC + 0xFFC, RB_SCHED + 0x01C, RB_SCHED + 0x05C,
            RB_SCHED + 0xFFC, RB_BUFFER + 0x024, RB_BUFFER + 0x070, RB_BUFFER + 0xFFC, RB_PARSE + 0x01C,
            RB_PARSE + 0xFFC, RB_FLOW + 0x018, RB_FLOW + 0x040, RB_FLOW + 0xFFC, RB_POLICE + 0x000,
            RB_POLICE + 0x0FC, RB_POLICE + 0x500, RB_POLICE + 0xFFC, RB_WATCHDOG + 0x014, RB_WATCHDOG + 0xFFC,
            RB_STATS + 0x200C, RB_STATS + 0x3FFC]

# addresses that belong to no block: the access ends at once with the error status
NO_BLOCK = [0x15000, 0x1FFFC, 0x40000, 0xFC0000]
