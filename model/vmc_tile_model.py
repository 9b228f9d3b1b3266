# ----------------------------------------------------------------------------
# vmc_tile_model.py
# Cycle-based transaction model of one tile
# ----------------------------------------------------------------------------

import collections
import dataclasses

import numpy as np

from vmc_hash import LANES, bank_of, bank_row, lane_address, row_of, supported
from vmc_network import route_read, route_write, write_controls

BUFFERS = 2
BANKS = 16
ROWS = 256
SAMPLES = 4096
WORD_MASK = 0xFFFFFFFF
BEAT_SAMPLES = 4
LINE_BEATS = 4

SRAM_EDGE = 3
READ_LATENCY = 6
RESPONSE_ENTRIES = READ_LATENCY + 2
RELEASE_DEPTH = 2
INGRESS_BEATS = 4
EGRESS_CREDITS = 4
COUNTER_MAX = 0xFFFF

# Lines the egress engine may hold between its SRAM read and its last beat.
# The interface leaves this depth open, so the model picks two.
EGRESS_LINES = 2

# MBIST command from the port to the SRAM: boundary register, slice register
BIST_DELAY = 2

# Register crossing, in clk edges each way
CROSSING_EDGES = 2
ANSWER_EDGES = 2

ZERO_LINE = (0,) * LANES
ZERO_BEAT = (0,) * BEAT_SAMPLES


# ----------------------------------------------------------------------------
# Port bundles
# ----------------------------------------------------------------------------

@dataclasses.dataclass(frozen=True)
class Request:
    buffer: int
    base: int
    stride: int = 0
    stage: int = 2
    rev: int = 0
    data: tuple = ZERO_LINE


@dataclasses.dataclass
class TileInputs:
    rst_n: int = 1
    lane_write: Request | None = None
    lane_read: Request | None = None
    lane_rsp_ready: int = 0
    lane_release: int = 0
    ing_valid: int = 0
    ing_data: tuple = ZERO_BEAT
    ing_last: int = 0
    egr_credit: int = 0
    bist_active: int = 0
    bist_valid: int = 0
    bist_write: int = 0
    bist_addr: int = 0
    bist_data: int = 0
    bist_compare: int = 0


@dataclasses.dataclass
class TileOutputs:
    lane_wr_ready: int = 0
    lane_rd_ready: int = 0
    lane_rsp_valid: int = 0
    lane_rsp_err: int = 0
    lane_rsp_data: tuple = ZERO_LINE
    lane_owned: int = 0
    ing_credit: int = 0
    egr_valid: int = 0
    egr_data: tuple = ZERO_BEAT
    egr_last: int = 0


class ProtocolError(Exception):
    pass


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

ID_VALUE = 0x564D4301

# address: name, writable, reset, write mask
REGISTERS = {
    0x00: ("ID",         False, ID_VALUE, 0),
    0x01: ("CONTROL",    True,  0x0,      0x3),
    0x02: ("ING_BUFFER", True,  0x0,      0x1),
    0x03: ("ING_BASE",   True,  0x0,      0xFF0),
    0x04: ("ING_LINES",  True,  0x0,      0x1FF),
    0x05: ("EGR_BUFFER", True,  0x0,      0x1),
    0x06: ("EGR_BASE",   True,  0x0,      0xFFF),
    0x07: ("EGR_LINES",  True,  0x0,      0x1FF),
    0x08: ("EGR_ORDER",  True,  0xC0,     0xF3),
    0x10: ("STATUS",     False, 0x3,      0),
    0x11: ("REJECTED",   True,  0x0,      0),
    0x12: ("COLLIDED",   True,  0x0,      0),
    0x13: ("ING_COUNT",  False, 0x0,      0),
    0x14: ("EGR_COUNT",  False, 0x0,      0),
    0x20: ("BIST_FAIL",  False, 0x0,      0),
}
ADDRESS = {name: address for address, (name, _, _, _) in REGISTERS.items()}

ORDER_NATURAL = 0
ORDER_DIGIT_REVERSED = 1
ORDER_BIT_REVERSED = 2

STATUS_OK = "OK"
STATUS_ERROR = "ERROR"
STATUS_LOST = "LOST"


class RegisterAccess:
    def __init__(self, write, address, data=0):
        self.write = write
        self.address = address
        self.data = data & WORD_MASK
        self.status = None
        self.result = 0
        self.performed = False


# ----------------------------------------------------------------------------
# Reordering
# ----------------------------------------------------------------------------

# Both reversals keep the bits at and above size, so a count past one block
# reads the following blocks in turn
def brev(value, size):
    result = value & ~((1 << size) - 1)
    for bit in range(size):
        result = result | (((value >> bit) & 1) << (size - 1 - bit))
    return result


def drev(value, size):
    digits = [(value >> (2 * index)) & 3 for index in range(size // 2)]
    result = value & ~((1 << size) - 1)
    shift = size
    for digit in digits:
        shift = shift - 2
        result = result | (digit << shift)
    if size & 1:
        result = result | ((value >> (size - 1)) & 1)
    return result


def egress_line_request(buffer, base, order, size, line):
    if order == ORDER_NATURAL:
        return Request(buffer, (base + 16 * line) % SAMPLES, 0, 2, 0)
    offset = drev(16 * line, size) if order == ORDER_DIGIT_REVERSED else brev(16 * line, size)
    rev = 1 if order == ORDER_BIT_REVERSED else 0
    return Request(buffer, (base ^ offset) % SAMPLES, size - 2, size - 4, rev)


def decode_order(value):
    order = value & 3
    size = (value >> 4) & 15
    if order == 3 or size < 7 or size > 12:
        return ORDER_NATURAL, 12
    return order, size


# ----------------------------------------------------------------------------
# Stream engines
# ----------------------------------------------------------------------------

class IngressEngine:
    def __init__(self, buffer, base, lines):
        self.buffer = buffer
        self.base = base & 0xFF0
        self.lines = min(lines, 256)
        self.issued = 0
        self.written = 0

    def finished(self):
        return self.written == self.lines


class EgressEngine:
    def __init__(self, buffer, base, lines, order_value):
        self.buffer = buffer
        self.base = base
        self.lines = min(lines, 256)
        self.order, self.size = decode_order(order_value)
        self.issued = 0
        self.read = 0
        self.held = 0

    def finished(self):
        return self.read == self.lines


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class ResponseEntry:
    def __init__(self, ready_edge, error):
        self.ready_edge = ready_edge
        self.error = error
        self.data = ZERO_LINE


class Tile:
    def __init__(self):
        self.memory = np.zeros((BUFFERS, BANKS, ROWS), dtype=np.uint32)
        self.keep_mask = np.full((BUFFERS, BANKS, ROWS), WORD_MASK, dtype=np.uint32)
        self.force_mask = np.zeros((BUFFERS, BANKS, ROWS), dtype=np.uint32)
        self.edge = 0
        self.reset_pipe = [0] * RELEASE_DEPTH
        self.ring_running = True
        self.crossing = None
        self._clear_clk_domain()

    # clk domain reset state
    def _clear_clk_domain(self):
        self.running = False
        self.outputs = TileOutputs()
        self.owned = [True, True]
        self.release_edge = [None, None]
        self.registers = {address: reset for address, (_, _, reset, _) in REGISTERS.items()}
        self.rejected = 0
        self.collided = 0
        self.ingress_count = 0
        self.egress_count = 0
        self.bist_fail = 0
        self.bist_active = 0
        self.sram_ops = collections.defaultdict(list)
        self.responses = collections.deque()
        self.credits_used = 0
        self.ingress = None
        self.egress = None
        self.ingress_beats = collections.deque()
        self.ingress_credit_pending = 0
        self.egress_beats = collections.deque()
        self.egress_credits = EGRESS_CREDITS
        self.bist_pipe = collections.deque([None] * BIST_DELAY)
        self.functional_edge = None

    # ------------------------------------------------------------------
    # Direct memory access for checks
    # ------------------------------------------------------------------

    def sample(self, buffer, address):
        return int(self.memory[buffer, bank_of(address), row_of(address)])

    def load(self, buffer, address, value):
        self._store(buffer, bank_of(address), row_of(address), value)

    def load_all(self, buffer, values):
        for address, value in enumerate(values):
            self.load(buffer, address, value)

    def dump(self, buffer):
        return [self.sample(buffer, address) for address in range(SAMPLES)]

    def inject_stuck_bit(self, buffer, bank, row, bit, value):
        self.keep_mask[buffer, bank, row] &= np.uint32(WORD_MASK ^ (1 << bit))
        self.force_mask[buffer, bank, row] &= np.uint32(WORD_MASK ^ (1 << bit))
        self.force_mask[buffer, bank, row] |= np.uint32(value << bit)
        self._store(buffer, bank, row, int(self.memory[buffer, bank, row]))

    def _store(self, buffer, bank, row, value):
        kept = np.uint32(value & WORD_MASK) & self.keep_mask[buffer, bank, row]
        self.memory[buffer, bank, row] = kept | self.force_mask[buffer, bank, row]

    # ------------------------------------------------------------------
    # Overridable rules
    # ------------------------------------------------------------------

    def same_edge(self, write_executed, read_executed):
        """Outcome of a lane write and read on one buffer at one edge."""
        return write_executed, False

    def executes(self, request, owned):
        return bool(supported(request.stride, request.stage)) and owned

    # ------------------------------------------------------------------
    # Clock edge
    # ------------------------------------------------------------------

    def step(self, inputs):
        self.edge = self.edge + 1
        running = self.reset_pipe[-1] == 1
        self.reset_pipe = [1 if inputs.rst_n else 0] + self.reset_pipe[:-1]

        if not running:
            if self.crossing is not None:
                access = self.crossing
                if access.performed:
                    access.status, access.result = access.answer
                else:
                    access.status = STATUS_ERROR
                self.crossing = None
            self._clear_clk_domain()
            return self.outputs
        self.running = True

        previous = self.outputs
        bist_rising = inputs.bist_active and not self.bist_active
        self.bist_active = inputs.bist_active
        if bist_rising:
            self.bist_fail = 0

        # transfers at this edge
        write = inputs.lane_write if previous.lane_wr_ready else None
        read = inputs.lane_read if previous.lane_rd_ready else None
        transfer = previous.lane_rsp_valid and inputs.lane_rsp_ready

        # release and arming
        for buffer in range(BUFFERS):
            if (inputs.lane_release >> buffer) & 1 and self.owned[buffer]:
                self.owned[buffer] = False
                self.release_edge[buffer] = self.edge
                self._arm(buffer)

        # lane requests
        self._accept_lane(write, read)

        # SRAM accesses of this edge
        self._sram(self.edge)

        # buffer return
        for buffer in range(BUFFERS):
            if not self.owned[buffer] and self.release_edge[buffer] < self.edge \
                    and not self._engines_on(buffer):
                self.owned[buffer] = True

        # stream slots
        if not self.bist_active:
            if write is None:
                self._ingress_slot()
            if read is None:
                self._egress_slot()

        outputs = TileOutputs()

        # response queue
        if transfer:
            self.responses.popleft()
            self.credits_used = self.credits_used - 1
        if self.responses and self.responses[0].ready_edge <= self.edge:
            head = self.responses[0]
            outputs.lane_rsp_valid = 1
            outputs.lane_rsp_err = 1 if head.error else 0
            outputs.lane_rsp_data = ZERO_LINE if head.error else head.data

        # ready registers
        free = RESPONSE_ENTRIES - self.credits_used
        outputs.lane_rd_ready = 1 if free >= 1 and not self.bist_active else 0
        outputs.lane_wr_ready = 0 if self.bist_active else 1
        outputs.lane_owned = int(self.owned[0]) | (int(self.owned[1]) << 1)

        # ingress beats and credits
        if self.ingress_credit_pending:
            outputs.ing_credit = 1
            self.ingress_credit_pending = self.ingress_credit_pending - 1
        if inputs.ing_valid:
            if len(self.ingress_beats) >= INGRESS_BEATS:
                raise ProtocolError(f"edge {self.edge}: ingress beat without a free slot")
            self.ingress_beats.append((tuple(inputs.ing_data), bool(inputs.ing_last)))

        # egress beats and credits
        if inputs.egr_credit:
            self.egress_credits = self.egress_credits + 1
            if self.egress_credits > EGRESS_CREDITS:
                raise ProtocolError(f"edge {self.edge}: egress credit beyond {EGRESS_CREDITS}")
        if self.egress_beats and self.egress_beats[0][0] <= self.edge and self.egress_credits > 0:
            _, data, last, engine = self.egress_beats.popleft()
            self.egress_credits = self.egress_credits - 1
            outputs.egr_valid = 1
            outputs.egr_data = data
            outputs.egr_last = 1 if last else 0
            if engine is not None:
                engine.held = engine.held - 1

        # MBIST command pipeline
        self.bist_pipe.append((inputs.bist_valid, inputs.bist_write, inputs.bist_addr,
                               inputs.bist_data, inputs.bist_compare))
        self._bist(self.bist_pipe.popleft())

        # register crossing
        self._crossing_step()

        self.outputs = outputs
        return outputs

    # ------------------------------------------------------------------
    # Lane port
    # ------------------------------------------------------------------

    def _accept_lane(self, write, read):
        write_allowed = write is not None and self.executes(write, self.owned[write.buffer])
        read_allowed = read is not None and self.executes(read, self.owned[read.buffer])
        write_executed = write_allowed
        read_executed = read_allowed
        read_collided = False

        if write is not None and read is not None and write.buffer == read.buffer:
            write_executed, read_executed = self.same_edge(write_allowed, read_allowed)
            read_collided = read_allowed and not read_executed

        if write is not None:
            if not write_allowed:
                self._count_rejected()
            if write_executed:
                self.sram_ops[self.edge + SRAM_EDGE].append(("write", write, None))

        if read is not None:
            entry = ResponseEntry(self.edge + READ_LATENCY, not read_executed)
            self.responses.append(entry)
            self.credits_used = self.credits_used + 1
            if not read_allowed:
                self._count_rejected()
            if read_collided:
                self._count_collided()
            if read_executed:
                self.sram_ops[self.edge + SRAM_EDGE].append(("read", read, entry))

    def _count_rejected(self):
        self.rejected = min(self.rejected + 1, COUNTER_MAX)

    def _count_collided(self):
        self.collided = min(self.collided + 1, COUNTER_MAX)

    # ------------------------------------------------------------------
    # SRAM and networks
    # ------------------------------------------------------------------

    def _sram(self, edge):
        operations = self.sram_ops.pop(edge, [])
        self.functional_edge = edge if operations else None
        touched = {}
        for kind, request, target in operations:
            rows = [bank_row(bank, request.base, request.stride, request.stage, request.rev)
                    for bank in range(BANKS)]
            for bank, row in enumerate(rows):
                key = (request.buffer, bank, row)
                if key in touched:
                    raise ProtocolError(f"edge {edge}: two accesses to buffer {request.buffer}"
                                        f" bank {bank} row {row}")
                touched[key] = kind
            controls = write_controls(request.stride, request.stage, request.rev, request.base)

            if kind in ("write", "ingress"):
                banks = route_write(list(request.data), controls)
                for bank, row in enumerate(rows):
                    self._store(request.buffer, bank, row, banks[bank])
                if kind == "ingress":
                    target.written = target.written + 1
                    self.ingress_count = (self.ingress_count + 1) & 0xFFFF
            else:
                words = [int(self.memory[request.buffer, bank, row]) for bank, row in enumerate(rows)]
                lanes = tuple(route_read(words, controls))
                if kind == "read":
                    target.data = lanes
                else:
                    engine, line = target
                    engine.read = engine.read + 1
                    self.egress_count = (self.egress_count + 1) & 0xFFFF
                    ready = edge + READ_LATENCY - SRAM_EDGE
                    for beat in range(LINE_BEATS):
                        data = lanes[BEAT_SAMPLES * beat:BEAT_SAMPLES * (beat + 1)]
                        last = line == engine.lines - 1 and beat == LINE_BEATS - 1
                        self.egress_beats.append((ready, data, last, engine if beat == LINE_BEATS - 1 else None))

    # ------------------------------------------------------------------
    # Stream engines
    # ------------------------------------------------------------------

    def _arm(self, buffer):
        control = self.registers[ADDRESS["CONTROL"]]
        ingress_lines = self.registers[ADDRESS["ING_LINES"]]
        egress_lines = self.registers[ADDRESS["EGR_LINES"]]

        # An engine still armed on the other buffer is not armed again
        if control & 1 and ingress_lines and self.ingress is None \
                and self.registers[ADDRESS["ING_BUFFER"]] == buffer:
            self.ingress = IngressEngine(buffer, self.registers[ADDRESS["ING_BASE"]], ingress_lines)
        if control & 2 and egress_lines and self.egress is None \
                and self.registers[ADDRESS["EGR_BUFFER"]] == buffer:
            self.egress = EgressEngine(buffer, self.registers[ADDRESS["EGR_BASE"]], egress_lines,
                                       self.registers[ADDRESS["EGR_ORDER"]])

    def _engines_on(self, buffer):
        busy = False
        if self.ingress is not None and self.ingress.buffer == buffer:
            if self.ingress.finished():
                self.ingress = None
            else:
                busy = True
        if self.egress is not None and self.egress.buffer == buffer:
            if self.egress.finished():
                self.egress = None
            else:
                busy = True
        return busy

    def _ingress_line(self):
        count = 0
        for _, last in self.ingress_beats:
            count = count + 1
            if last or count == LINE_BEATS:
                return count
        return None

    def _ingress_slot(self):
        engine = self.ingress
        if engine is None or engine.issued == engine.lines:
            return
        if self.egress is not None and self.egress.buffer == engine.buffer and not self.egress.finished():
            return
        count = self._ingress_line()
        if count is None:
            return

        samples = []
        for _ in range(count):
            data, _ = self.ingress_beats.popleft()
            samples.extend(data)
        samples.extend([0] * (LANES - len(samples)))
        base = (engine.base + 16 * engine.issued) % SAMPLES
        request = Request(engine.buffer, base, 0, 2, 0, tuple(samples))
        self.sram_ops[self.edge + SRAM_EDGE].append(("ingress", request, engine))
        engine.issued = engine.issued + 1
        self.ingress_credit_pending = self.ingress_credit_pending + count

    def _egress_slot(self):
        engine = self.egress
        if engine is None or engine.issued == engine.lines or engine.held >= EGRESS_LINES:
            return
        request = egress_line_request(engine.buffer, engine.base, engine.order, engine.size, engine.issued)
        self.sram_ops[self.edge + SRAM_EDGE].append(("egress", request, (engine, engine.issued)))
        engine.issued = engine.issued + 1
        engine.held = engine.held + 1

    # ------------------------------------------------------------------
    # MBIST collar
    # ------------------------------------------------------------------

    def _bist(self, command):
        if command is None:
            return
        valid, write, address, data, compare = command
        if not valid:
            return
        if self.functional_edge == self.edge:
            raise ProtocolError(f"edge {self.edge}: MBIST command meets a lane or stream access")
        address = address & 0xFF
        if write:
            kept = np.uint32(data & WORD_MASK) & self.keep_mask[:, :, address]
            self.memory[:, :, address] = kept | self.force_mask[:, :, address]
        elif compare:
            differ = self.memory[:, :, address] != np.uint32(data & WORD_MASK)
            for buffer in range(BUFFERS):
                for bank in range(BANKS):
                    if differ[buffer, bank]:
                        self.bist_fail = self.bist_fail | (1 << (2 * bank + buffer))

    # ------------------------------------------------------------------
    # Registers and crossing
    # ------------------------------------------------------------------

    def post(self, access):
        if not self.ring_running:
            access.status = STATUS_LOST
        elif not self.running or self.reset_pipe[-1] == 0:
            access.status = STATUS_ERROR
        elif self.crossing is not None:
            access.status = STATUS_ERROR
        else:
            access.countdown = CROSSING_EDGES
            self.crossing = access
        return access

    def set_ring_reset(self, asserted):
        self.ring_running = not asserted
        if asserted and self.crossing is not None:
            # An access that has reached the clk side still completes there
            self.crossing.status = STATUS_LOST
            if not self.crossing.performed:
                self.crossing = None

    def _crossing_step(self):
        access = self.crossing
        if access is None:
            return
        access.countdown = access.countdown - 1
        if access.countdown > 0:
            return
        if not access.performed:
            access.performed = True
            status, value = self.register_write(access.address, access.data) if access.write \
                else self.register_read(access.address)
            access.answer = (status, value)
            access.countdown = ANSWER_EDGES
            return
        if access.status is None:
            access.status, access.result = access.answer
        self.crossing = None

    def status_word(self):
        owned = int(self.owned[0]) | (int(self.owned[1]) << 1)
        ingress = self.ingress is not None and not self.ingress.finished()
        egress = self.egress is not None and not self.egress.finished()
        return owned | (int(ingress) << 2) | (int(egress) << 3) | (int(bool(self.bist_active)) << 4)

    def register_read(self, address):
        if address not in REGISTERS:
            return STATUS_ERROR, 0
        name = REGISTERS[address][0]
        value = {
            "STATUS":    self.status_word,
            "REJECTED":  lambda: self.rejected,
            "COLLIDED":  lambda: self.collided,
            "ING_COUNT": lambda: self.ingress_count,
            "EGR_COUNT": lambda: self.egress_count,
            "BIST_FAIL": lambda: self.bist_fail,
        }.get(name, lambda: self.registers[address])()
        return STATUS_OK, value

    def register_write(self, address, data):
        if address not in REGISTERS or not REGISTERS[address][1]:
            return STATUS_ERROR, data
        name, _, _, mask = REGISTERS[address]
        if name == "REJECTED":
            self.rejected = 0
        elif name == "COLLIDED":
            self.collided = 0
        else:
            self.registers[address] = data & mask
        return STATUS_OK, data


# ----------------------------------------------------------------------------
# MBIST controller
# ----------------------------------------------------------------------------

DRAIN_CYCLES = 16
BACKGROUNDS = ((0x00000000, 0xFFFFFFFF), (0x55555555, 0xAAAAAAAA))
TAIL_CYCLES = BIST_DELAY + 2


def march_c_minus(zero, one):
    up = range(ROWS)
    down = range(ROWS - 1, -1, -1)
    elements = (
        (up,   (("w", zero),)),
        (up,   (("r", zero), ("w", one))),
        (up,   (("r", one), ("w", zero))),
        (down, (("r", zero), ("w", one))),
        (down, (("r", one), ("w", zero))),
        (up,   (("r", zero),)),
    )
    for rows, operations in elements:
        for row in rows:
            for kind, data in operations:
                yield kind == "w", row, data


class MbistController:
    def __init__(self):
        self.reset()

    def reset(self):
        self.running = False
        self.done = False
        self.cycles = 0
        self.commands = None

    def start(self):
        if self.running:
            return
        self.running = True
        self.done = False
        self.cycles = 0
        commands = [None] * DRAIN_CYCLES
        for zero, one in BACKGROUNDS:
            commands.extend(march_c_minus(zero, one))
        commands.extend([None] * TAIL_CYCLES)
        self.commands = iter(commands)

    def status(self):
        return int(self.running) | (int(self.done) << 1)

    def drive(self, inputs):
        if not inputs.rst_n:
            self.reset()
        if not self.running:
            return inputs
        command = next(self.commands, "end")
        if command == "end":
            self.running = False
            self.done = True
            return inputs
        self.cycles = self.cycles + 1
        inputs.bist_active = 1
        if command is not None:
            write, row, data = command
            inputs.bist_valid = 1
            inputs.bist_write = 1 if write else 0
            inputs.bist_addr = row
            inputs.bist_data = data
            inputs.bist_compare = 0 if write else 1
        return inputs


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def run_register(tile, write, address, data=0, limit=32):
    access = tile.post(RegisterAccess(write, address, data))
    for _ in range(limit):
        if access.status is not None:
            break
        tile.step(TileInputs())
    if access.status is None:
        raise ProtocolError(f"register 0x{address:02x} not answered in {limit} edges")
    return access


def read_register(tile, name):
    access = run_register(tile, False, ADDRESS[name])
    if access.status != STATUS_OK:
        raise ProtocolError(f"{name} read answered {access.status}")
    return access.result


def write_register(tile, name, value):
    access = run_register(tile, True, ADDRESS[name], value)
    if access.status != STATUS_OK:
        raise ProtocolError(f"{name} write answered {access.status}")


def start_tile():
    tile = Tile()
    for _ in range(RELEASE_DEPTH + 1):
        tile.step(TileInputs())
    return tile


def lane_addresses_of(request):
    return [lane_address(request.base, request.stride, request.stage, request.rev, lane)
            for lane in range(LANES)]
