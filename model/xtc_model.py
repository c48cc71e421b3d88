from collections import deque

PAIRS = 4
TILES = 16
TAPS = 24
LATENCY = 9
LOOP_STAGES = 9
RESET_EDGES = 6
UPDATE_EDGES = 5
STEP_RESET = 4

MB_CMD = 0x000
MB_WDATA = 0x004
MB_RDATA = 0x008
MB_STATUS = 0x00C

OKAY = "OKAY"
ERROR = "ERROR"

READ = "read"
WRITE = "write"
COMMAND = "command"
ADDRESS_ERROR = "address error"
SETTLE_CYCLES = 3


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_range(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, -32768, 32767)


def level(code):
    return 2 * signed(code, 4) + 1


def tap_coefficient(coefficient):
    return signed(coefficient, 16) >> 4


def product(coefficient, code):
    return check_range(tap_coefficient(coefficient) * level(code), 16)


def partial_sum(levels, coefficients):
    total = 0
    for line_level, coefficient in zip(levels, coefficients):
        total += line_level * tap_coefficient(coefficient)
    return check_range(total, 21)


def residual(sample, partial_sums):
    check_range(sample, 10)
    for value in partial_sums:
        check_range(value, 21)
    return check_range(64 * sample - sum(partial_sums), 24)


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def cancelled(value):
    return saturate(round_half_even(value, 4), -2048, 2047)


def sign(line_level):
    return (line_level > 0) - (line_level < 0)


# port packing

def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * index), width) for index in range(count)]


def tile_index(victim, aggressor):
    return 4 * victim + aggressor


# core domain

class Core:
    def __init__(self, taps=TAPS, request_delay=3):
        if not 16 <= taps <= 28:
            raise ValueError("TAPS must be 16 to 28")
        self.taps = taps
        self.cycle = 0
        self.rst_n_history = deque([0] * (RESET_EDGES + 1), maxlen=RESET_EDGES + 1)
        self.request_history = deque([False] * request_delay, maxlen=request_delay)
        self.clear()

    def clear(self):
        self.coefficients = [[0] * self.taps for _ in range(TILES)]
        self.step_size = [STEP_RESET] * TILES
        self.freeze = [True] * TILES
        self.err_lag = 0
        self.slots = [{} for _ in range(PAIRS)]
        self.samples = {}
        self.updates = {}
        self.outputs = {}
        self.out_valid = 0
        self.out_data = 0
        self.ready = False
        self.acknowledge = False
        self.read_result = 0

    @property
    def in_reset(self):
        return self.rst_n_history[0] == 0

    def read(self, target, address):
        if target < TILES and address < self.taps:
            return self.coefficients[target][address] & 0xFFFF
        if target < TILES and address == 31:
            return self.step_size[target] | (self.freeze[target] << 4)
        if target == TILES and address == 0:
            return self.err_lag
        return 0

    def write(self, target, address, data):
        if target < TILES and address < self.taps:
            self.coefficients[target][address] = signed(data, 16)
        elif target < TILES and address == 31:
            self.step_size[target] = data & 0xF
            self.freeze[target] = bool(data >> 4 & 1)
        elif target == TILES and address == 0:
            self.err_lag = data & 0x1F

    def step(self, rst_n=1, tx_valid=0, tx_sym=0, adc_valid=0, adc_data=0,
             err_valid=0, err_sign=0, config=None, request=False, command=None):
        visible = (self.out_valid, self.out_data)
        cycle = self.cycle
        edge = cycle + 1
        self.cycle = edge
        self.rst_n_history.append(rst_n)
        self.request_history.append(request)

        if self.in_reset:
            self.clear()
            return visible

        # mailbox handshake
        request_seen = self.request_history[0]
        if not self.ready:
            self.ready = not request_seen
        elif request_seen and not self.acknowledge:
            config = command
            self.acknowledge = True
        elif not request_seen and self.acknowledge:
            self.acknowledge = False

        # configuration read sees the value before this edge's update
        if config is not None and not config[0]:
            self.read_result = self.read(config[1], config[2])

        # step and freeze are applied when the update lands, while the hardware may take
        # them up to three cycles earlier, so compare coefficients away from control writes
        for tile, terms in self.updates.pop(edge, []):
            if self.freeze[tile]:
                continue
            scale = 1 << self.step_size[tile]
            bank = self.coefficients[tile]
            for tap, term in enumerate(terms):
                bank[tap] = sat16(bank[tap] + scale * term)

        # a configuration write wins over the update of the same edge
        if config is not None and config[0]:
            self.write(config[1], config[2], config[3])

        # accept inputs
        for pair in range(PAIRS):
            for phase in range(2):
                code = tx_sym >> (8 * pair + 4 * phase) & 0xF
                self.slots[pair][2 * cycle + phase] = level(code) if tx_valid else 0
        adc = unpack(adc_data, 10, 2 * PAIRS)
        self.samples[cycle] = (bool(adc_valid), adc)
        if err_valid:
            self.schedule_update(cycle, err_sign, edge + UPDATE_EDGES - 1)

        # cancel the sample whose coefficients are those of this cycle
        self.cancel(cycle - 2)
        self.out_valid, self.out_data = self.outputs.pop(edge, (0, 0))

        self.prune(cycle)
        return visible

    def schedule_update(self, cycle, err_sign, edge):
        # the history is looked up directly, which the tiles match only once their
        # sign histories have refilled after an err_lag write
        target = cycle - self.err_lag - LOOP_STAGES
        valid, _ = self.samples.get(target, (False, None))
        if not valid:
            return
        scheduled = []
        for victim in range(PAIRS):
            errors = [1 - 2 * (err_sign >> (2 * victim + phase) & 1) for phase in range(2)]
            for aggressor in range(PAIRS):
                history = self.slots[aggressor]
                terms = []
                for tap in range(self.taps):
                    term = 0
                    for phase in range(2):
                        slot = history.get(2 * target + phase - tap, 0)
                        term += errors[phase] * sign(slot)
                    terms.append(term)
                scheduled.append((tile_index(victim, aggressor), terms))
        self.updates.setdefault(edge, []).extend(scheduled)

    def cancel(self, cycle):
        valid, adc = self.samples.get(cycle, (False, None))
        if not valid:
            return
        results = []
        for victim in range(PAIRS):
            for phase in range(2):
                index = 2 * cycle + phase
                sums = []
                for aggressor in range(PAIRS):
                    history = self.slots[aggressor]
                    levels = [history.get(index - tap, 0) for tap in range(self.taps)]
                    bank = self.coefficients[tile_index(victim, aggressor)]
                    sums.append(partial_sum(levels, bank))
                results.append(cancelled(residual(adc[2 * victim + phase], sums)))
        self.outputs[cycle + LATENCY] = (1, pack(results, 12))

    def prune(self, cycle):
        oldest = cycle - LOOP_STAGES - 31 - 2
        self.samples.pop(oldest, None)
        for history in self.slots:
            for index in range(2 * oldest - self.taps - 2, 2 * oldest - self.taps):
                history.pop(index, None)


# fabric domain

class Mailbox:
    def __init__(self):
        self.not_ready = True
        self.reset()

    def reset(self):
        self.command = 0
        self.write_data = 0
        self.read_data = 0
        self.done = False
        self.aborted = False
        self.core_reset = False
        self.request = False
        self.held = None
        self.releasing = True
        self.finishing = False
        self.settle = SETTLE_CYCLES

    @property
    def busy(self):
        return self.request or self.releasing

    def status(self):
        return (self.busy | self.done << 1 | self.aborted << 2
                | self.not_ready << 3 | self.core_reset << 4)

    # the handshake acts on the core's readiness as it stood before this update
    def update(self, acknowledge_seen, request_drained, ready_seen, rst_n_seen, read_result):
        not_ready = self.not_ready
        self.not_ready = not ready_seen or not rst_n_seen
        if self.request and acknowledge_seen:
            if not self.held[0]:
                self.read_data = read_result
            self.request = False
            self.releasing = True
            self.finishing = True
        if not_ready:
            self.core_reset = True
            if self.request:
                self.request = False
                self.aborted = True
        if self.settle:
            self.settle -= 1
        elif self.releasing and request_drained and not acknowledge_seen:
            self.releasing = False
            if self.finishing:
                self.done = True
                self.finishing = False

    def write(self, address, data):
        if address == MB_CMD:
            target = data >> 8 & 0x1F
            if self.busy or self.not_ready or target > TILES:
                return ERROR
            self.command = data & 0x11F1F
            write = bool(data >> 16 & 1)
            self.held = (write, target, data & 0x1F, self.write_data)
            self.request = True
            self.done = False
            self.aborted = False
            return OKAY
        if address == MB_WDATA:
            self.write_data = data & 0xFFFF
            return OKAY
        if address == MB_STATUS:
            if data >> 4 & 1:
                self.core_reset = False
            return OKAY
        return ERROR

    def read(self, address):
        registers = {
            MB_CMD: self.command,
            MB_WDATA: self.write_data,
            MB_RDATA: self.read_data,
            MB_STATUS: self.status(),
        }
        if address not in registers:
            return 0, ERROR
        return registers[address], OKAY


# AHB-Lite slave, one call for each rising edge of hclk

def transfer_kind(address, write, size=2):
    if size != 2 or address & 3 or address >> 4 or (write and address == MB_RDATA):
        return ADDRESS_ERROR
    if write and address == MB_CMD:
        return COMMAND
    return WRITE if write else READ


class Slave:
    def __init__(self, mailbox):
        self.mailbox = mailbox
        self.reset()

    def reset(self):
        self.ready = 1
        self.error = 0
        self.waiting = False
        self.data = None

    def outputs(self):
        rdata = 0
        if self.data is not None and self.data[0] == READ:
            rdata = self.mailbox.read(self.data[1])[0]
        return self.ready, self.error, rdata

    # The decisions read the mailbox as it stood in the cycle before the edge.
    def edge(self, hresetn=1, hsel=0, haddr=0, htrans=0, hwrite=0, hsize=2, hwdata=0, hready=None):
        if hready is None:
            hready = self.ready
        if not hresetn:
            self.reset()
            return "reset"
        if self.waiting:
            self.waiting = False
            if self.mailbox.write(MB_CMD, hwdata & 0xFFFFFFFF) == OKAY:
                self.ready, self.error = 1, 0
                return "accepted"
            self.ready, self.error = 0, 1
            return "refused"
        if not self.ready:
            self.ready, self.error = 1, 1
            return None
        if self.data is not None and self.data[0] == WRITE:
            self.mailbox.write(self.data[1], hwdata & 0xFFFFFFFF)
        self.data = None
        self.ready, self.error = 1, 0
        if hready and hsel and htrans & 2:
            kind = transfer_kind(haddr, hwrite, hsize)
            self.data = (kind, haddr)
            if kind == ADDRESS_ERROR:
                self.ready, self.error = 0, 1
            elif kind == COMMAND:
                self.ready = 0
                self.waiting = True
        return None


# whole block

class Xtc:
    def __init__(self, taps=TAPS, request_delay=3, acknowledge_delay=8):
        self.core = Core(taps, request_delay)
        self.mailbox = Mailbox()
        self.slave = Slave(self.mailbox)
        self.acknowledge_view = deque([False] * acknowledge_delay, maxlen=acknowledge_delay)
        self.ready_view = deque([False] * acknowledge_delay, maxlen=acknowledge_delay)
        self.rst_n = 0
        self.hresetn = 1

    def step(self, rst_n=1, **inputs):
        self.rst_n = rst_n
        visible = self.core.step(rst_n=rst_n, request=self.mailbox.request,
                                 command=self.mailbox.held, **inputs)
        self.acknowledge_view.append(self.core.acknowledge)
        self.ready_view.append(self.core.ready)
        self.fabric_update()
        return visible

    def run(self, cycles, **inputs):
        return [self.step(**inputs) for _ in range(cycles)]

    def fabric_update(self):
        if not self.hresetn:
            return
        # a request dropped by a fabric reset can still be in the core's synchronizer
        # and raise a late acknowledge, so stay busy until neither is in flight
        drained = not any(self.core.request_history) and not any(self.acknowledge_view)
        self.mailbox.update(self.acknowledge_view[0], drained, self.ready_view[0],
                            bool(self.rst_n), self.core.read_result)

    def set_hresetn(self, level):
        self.hresetn = level
        if not level:
            self.mailbox.reset()

    # One rising edge of hclk with one core cycle, which keeps the two
    # domains in step. Returns what the edge decided, and hreadyout, hresp
    # and hrdata in the cycle after it.
    def clock(self, rst_n=1, hresetn=1, **bus):
        self.set_hresetn(hresetn)
        decision = self.slave.edge(hresetn=hresetn, **bus)
        self.step(rst_n=rst_n)
        return decision, self.slave.outputs()

    def ahb_write(self, address, data, size=2, trans=2):
        if not self.hresetn or not trans & 2:
            return OKAY
        self.fabric_update()
        if size != 2:
            return ERROR
        return self.mailbox.write(address, data & 0xFFFFFFFF)

    def ahb_read(self, address, size=2, trans=2):
        if not self.hresetn or not trans & 2:
            return 0, OKAY
        self.fabric_update()
        if size != 2:
            return 0, ERROR
        return self.mailbox.read(address)
