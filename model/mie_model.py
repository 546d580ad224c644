#!/usr/bin/env python3

import collections
import hashlib
import sys
import time
import traceback
from pathlib import Path

if __name__ == "__main__":
    sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from keccak import tag56  # noqa: E402

# address map
ADDRESS_BITS = 30
DATA_BITS = 512
KEY_BITS = 256
BASE_SHIFT = 25
REGION_SHIFT = 14
REGION_LINES = 1 << REGION_SHIFT
REGIONS = 2048
TABLE_BANKS = 8
TABLE_WORDS = 256

# line and table fields
COUNTER_BITS = 8
EPOCH_BITS = 24
COUNTER_MAX = (1 << COUNTER_BITS) - 1
EPOCH_LAST = (1 << EPOCH_BITS) - 1
DIGEST_BITS = 40
DIGEST_MASK = (1 << DIGEST_BITS) - 1
TAG_BITS = 56
TAG_MASK = (1 << TAG_BITS) - 1
STAGING_SLOTS = 64
WAIT_ENTRIES = 4
WRITE_QUEUE_ENTRIES = 4

# ee_rd_status
STATUS_OK = 0
STATUS_MISMATCH = 1
STATUS_OUTSIDE = 2

# fault kinds
FAULT_READ = 1
FAULT_SWEPT_LINE = 2
FAULT_DIGEST = 3
FAULT_EPOCH_EXHAUSTED = 4
FAULT_EPOCH_AHEAD = 5
FAULT_COUNT_MAX = 0xFFFF

# write outcomes
FORWARDED = "forwarded"
DISCARDED = "discarded"
WAITS = "waits"
UNDECIDED = "undecided"

# line states during a refresh
OLD = "old"
WINDOW = "window"
NEW = "new"
WRAPPING = "wrapping"

# ring registers
KEY_WORDS = 16
KEY_ALL_WRITTEN = (1 << KEY_WORDS) - 1
REG_BASE = 0x10
REG_CTRL = 0x11
REG_CMD = 0x12
REG_SWEEP = 0x13
REG_STATUS = 0x14
REG_FAULT_COUNT = 0x15
REG_FAULT_KIND = 0x16
REG_FAULT_ADDR0 = 0x17
REG_FAULT_ADDR1 = 0x18
REG_KEY_WRITTEN = 0x19

CTRL_ENABLE = 1 << 0
CTRL_INTERRUPT_ENABLE = 1 << 1
CMD_COMMIT = 1 << 0
CMD_SWEEP = 1 << 1
CMD_FAULT_CLEAR = 1 << 2
STATUS_KEY_VALID = 1 << 0
STATUS_COMMIT_PENDING = 1 << 1
STATUS_COMMIT_REFUSED = 1 << 2
STATUS_SWEEP_PENDING = 1 << 3
STATUS_REFRESH_RUNNING = 1 << 4
STATUS_IDLE = 1 << 5
STATUS_CLEARING = 1 << 6
STATUS_EPOCH_EXHAUSTED = 1 << 7

# ring frame header
RING_WRITE_REQUEST = 0
RING_READ_REQUEST = 1
RING_DONE = 1 << 15


VerifiedRead = collections.namedtuple("VerifiedRead", "data ctr epoch status")
WriteOutcome = collections.namedtuple("WriteOutcome", "action ecc")
LineWrite = collections.namedtuple("LineWrite", "addr data ecc")
RefreshRequest = collections.namedtuple("RefreshRequest", "addr slot")


class NotReady(Exception):
    pass


class ProtocolError(Exception):
    pass


def _check_width(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} does not fit in {bits} bits")


def tag_block(key, addr, data, counter, epoch):
    return (key
            | data << 256
            | addr << 768
            | counter << 800
            | epoch << 808
            | 1 << 832
            | 1 << 1087)


def line_tag(key, addr, data, counter, epoch):
    return tag56(tag_block(key, addr, data, counter, epoch))


def ecc_field(counter, tag):
    return counter << TAG_BITS | tag


def split_ecc(ecc):
    return ecc >> TAG_BITS, ecc & TAG_MASK


class StagedLine:
    def __init__(self, index, addr):
        self.index = index
        self.addr = addr
        self.returned = False
        self.data = None
        self.ecc = None
        self.passed = None
        self.writeback_ecc = None
        self.demand_counter = None


class RefreshState:
    def __init__(self, region, epoch, old_digest, wrapping_offset, length):
        self.region = region
        self.epoch = epoch
        self.old_digest = old_digest
        self.new_digest = 0
        self.wrapping_offset = wrapping_offset
        self.wrapping_new = False
        self.length = length
        self.requested = 0
        self.new_count = 0
        self.staged = {}
        self.marked = False
        if wrapping_offset is None:
            self.first = 0
            self.sweep_sum = 0
        else:
            self.first = (wrapping_offset + 1) % REGION_LINES
            self.sweep_sum = COUNTER_MAX

    def offset_at(self, index):
        return (self.first + index) % REGION_LINES

    def index_of(self, offset):
        return (offset - self.first) % REGION_LINES

    def line_state(self, offset):
        if offset == self.wrapping_offset:
            return NEW if self.wrapping_new else WRAPPING
        index = self.index_of(offset)
        if index < self.new_count:
            return NEW
        if index < self.requested:
            return WINDOW
        return OLD

    def in_flight(self):
        return self.requested - self.new_count

    def complete(self):
        swept = self.new_count == self.length
        return swept and (self.wrapping_offset is None or self.wrapping_new)


class _Write:
    def __init__(self, addr, data, ctr, epoch):
        self.addr = addr
        self.data = data
        self.ctr = ctr
        self.epoch = epoch
        self.ecc = None
        self.wrapping = False
        self.waited = False
        self.finished = False
        self.reported = False


class Engine:
    def __init__(self, node_id=0, revision="A"):
        _check_width(node_id, 5, "ring_node_id")
        if revision not in ("A", "B"):
            raise ValueError(f"revision {revision!r}, expected A or B")
        self.node_id = node_id
        self.revision = revision
        self.table = [[0] * TABLE_WORDS for _ in range(TABLE_BANKS)]
        self._done_pulses = []
        self._clear_ring()
        self._clear_core()

    # reset state
    def _clear_core(self):
        self.key = 0
        self.base = 0
        self.key_valid = False
        self.refresh = None
        self.fault_count = 0
        self.fault_kind = 0
        self.fault_addr = 0
        self.epoch_exhausted = False
        self.sweep_ahead = False
        self._waiting = []
        self._undecided = collections.deque()
        self._demand_writes = collections.deque()
        self._done_order = collections.deque()

    def _clear_ring(self):
        self.key_words = [0] * KEY_WORDS
        self.key_written = 0
        self.ring_base = 0
        self.ctrl = 0
        self.sweep_region = 0
        self.commit_pending = False
        self.commit_refused = False
        self.sweep_pending = False
        self._sweep_request_region = 0
        self.sweep_ahead = False

    def core_reset(self):
        self._clear_core()
        self._settle()

    def ring_reset(self):
        self._clear_ring()
        self._settle()

    # addresses and table
    def inside(self, addr):
        return self.key_valid and addr >> BASE_SHIFT == self.base

    def region_address(self, region):
        return self.base << BASE_SHIFT | region << REGION_SHIFT

    def line_address(self, region, offset):
        return self.region_address(region) | offset

    @staticmethod
    def locate(addr):
        return (addr >> REGION_SHIFT) % REGIONS, addr % REGION_LINES

    def entry(self, region):
        word = self.table[region % TABLE_BANKS][region // TABLE_BANKS]
        return word >> DIGEST_BITS, word & DIGEST_MASK

    def _set_entry(self, region, epoch, digest):
        self.table[region % TABLE_BANKS][region // TABLE_BANKS] = epoch << DIGEST_BITS | digest

    def expected_epoch(self, addr):
        region, offset = self.locate(addr)
        refresh = self.refresh
        if refresh is not None and refresh.region == region:
            if refresh.line_state(offset) == NEW:
                return refresh.epoch + 1
            return refresh.epoch
        return self.entry(region)[0]

    def _tag(self, addr, data, counter, epoch):
        return line_tag(self.key, addr, data, counter, epoch)

    # port readiness
    @property
    def enabled(self):
        return bool(self.ctrl & CTRL_ENABLE)

    @property
    def mc_rd_ready(self):
        return self.key_valid

    @property
    def ee_wr_ready(self):
        return self.key_valid and self.enabled and len(self._undecided) < WRITE_QUEUE_ENTRIES

    @property
    def irq_fault(self):
        return self.fault_count != 0 and bool(self.ctrl & CTRL_INTERRUPT_ENABLE)

    @property
    def idle(self):
        return (not self._demand_writes and self.refresh is None and not self._waiting
                and not self._undecided)

    @property
    def waiting_writes(self):
        return [write.addr for write in self._waiting]

    # fault log
    def _log_fault(self, kind, addr):
        if self.fault_count == 0:
            self.fault_kind = kind
            self.fault_addr = addr
        self.fault_count = min(self.fault_count + 1, FAULT_COUNT_MAX)
        if kind == FAULT_EPOCH_EXHAUSTED:
            self.epoch_exhausted = True

    # demand reads
    def read_return(self, addr, data, ecc, refresh=False, tag=0):
        _check_width(addr, ADDRESS_BITS, "mc_rd_addr")
        _check_width(data, DATA_BITS, "mc_rd_data")
        _check_width(ecc, 64, "mc_rd_ecc")
        _check_width(tag, 8, "mc_rd_tag")
        if not self.mc_rd_ready:
            raise NotReady("mc_rd_ready is low")
        if refresh:
            self._stage_return(addr, data, ecc, tag % STAGING_SLOTS)
            self._settle()
            return None

        if not self.inside(addr):
            return VerifiedRead(data, 0, 0, STATUS_OUTSIDE)
        counter, stored_tag = split_ecc(ecc)
        epoch = self.expected_epoch(addr)
        self._window_compare(addr, counter)
        if stored_tag == self._tag(addr, data, counter, epoch):
            return VerifiedRead(data, counter, epoch, STATUS_OK)
        self._log_fault(FAULT_READ, addr)
        return VerifiedRead(0, counter, epoch, STATUS_MISMATCH)

    # a demand return of a window line is compared with the line's staged
    # copy, or held for its refresh return, and a difference marks the refresh
    def _window_compare(self, addr, counter):
        refresh = self.refresh
        region, offset = self.locate(addr)
        if refresh is None or refresh.region != region or refresh.line_state(offset) != WINDOW:
            return
        line = refresh.staged[refresh.index_of(offset) % STAGING_SLOTS]
        if line.returned:
            staged_counter = split_ecc(line.ecc)[0]
        elif line.demand_counter is None:
            line.demand_counter = counter
            return
        else:
            staged_counter = line.demand_counter
        if counter != staged_counter:
            refresh.marked = True

    # demand writes
    def write(self, addr, data, ctr, epoch):
        _check_width(addr, ADDRESS_BITS, "ee_wr_addr")
        _check_width(data, DATA_BITS, "ee_wr_data")
        _check_width(ctr, COUNTER_BITS, "ee_wr_ctr")
        _check_width(epoch, EPOCH_BITS, "ee_wr_epoch")
        if not self.ee_wr_ready:
            raise NotReady("ee_wr_ready is low")
        write = _Write(addr, data, ctr, epoch)
        self._done_order.append(write)
        if len(self._waiting) == WAIT_ENTRIES or self._undecided:
            self._undecided.append(write)
            outcome = WriteOutcome(UNDECIDED, None)
        else:
            outcome = self._decide(write)
        self._settle()
        return outcome

    # a write of a line with an earlier write in the wait buffer waits behind it
    def _decide(self, write):
        if any(earlier.addr == write.addr for earlier in self._waiting):
            outcome = WriteOutcome(WAITS, None)
        else:
            outcome = self._take_write(write)
        if outcome.action == WAITS:
            write.waited = True
            self._waiting.append(write)
        return outcome

    def _take_write(self, write):
        if not self.inside(write.addr):
            return self._forward(write, 0)

        region, offset = self.locate(write.addr)
        refresh = self.refresh
        if refresh is not None and refresh.region == region:
            if refresh.line_state(offset) in (WINDOW, WRAPPING):
                return WriteOutcome(WAITS, None)

        expected = self.expected_epoch(write.addr)
        if write.epoch > expected:
            return self._discard(write, FAULT_EPOCH_AHEAD)

        if write.epoch == expected and write.ctr == COUNTER_MAX:
            if expected == EPOCH_LAST:
                return self._discard(write, FAULT_EPOCH_EXHAUSTED)
            if refresh is not None:
                return WriteOutcome(WAITS, None)
            # only a refresh that starts while the sweep is eligible goes ahead of it
            ahead = self.revision == "B" and self._sweep_eligible()
            self.refresh = self._new_refresh(region, offset)
            if ahead:
                self.sweep_ahead = True
            write.wrapping = True
            return self._forward(write, ecc_field(0, self._tag(write.addr, write.data, 0, expected + 1)))

        counter = write.ctr + 1 if write.epoch == expected else 1
        self._count_write(region, offset)
        return self._forward(write, ecc_field(counter, self._tag(write.addr, write.data, counter, expected)))

    def _forward(self, write, ecc):
        write.ecc = ecc
        self._demand_writes.append(write)
        return WriteOutcome(FORWARDED, ecc)

    def _discard(self, write, kind):
        self._log_fault(kind, write.addr)
        write.finished = True
        return WriteOutcome(DISCARDED, None)

    def _count_write(self, region, offset):
        refresh = self.refresh
        if refresh is None or refresh.region != region:
            epoch, digest = self.entry(region)
            self._set_entry(region, epoch, (digest + 1) & DIGEST_MASK)
        elif refresh.line_state(offset) == NEW:
            refresh.new_digest = (refresh.new_digest + 1) & DIGEST_MASK
        else:
            refresh.old_digest = (refresh.old_digest + 1) & DIGEST_MASK

    def accept_write(self):
        if not self._demand_writes:
            return None
        write = self._demand_writes.popleft()
        write.finished = True
        refresh = self.refresh
        if write.wrapping and refresh is not None:
            if self.line_address(refresh.region, refresh.wrapping_offset) == write.addr:
                refresh.wrapping_new = True
        self._settle()
        return LineWrite(write.addr, write.data, write.ecc)

    def take_done(self):
        pulses = self._done_pulses
        self._done_pulses = []
        return pulses

    # refresh sequencer
    def _sweep_length(self, wrapping):
        return REGION_LINES - 1 if wrapping else REGION_LINES

    def _new_refresh(self, region, wrapping_offset):
        epoch, digest = self.entry(region)
        return RefreshState(region, epoch, digest, wrapping_offset,
                            self._sweep_length(wrapping_offset is not None))

    def request_line(self):
        refresh = self.refresh
        if refresh is None or refresh.requested == refresh.length:
            return None
        if refresh.in_flight() == STAGING_SLOTS:
            return None
        addr = self.line_address(refresh.region, refresh.offset_at(refresh.requested))
        if any(write.addr == addr for write in self._demand_writes):
            return None
        slot = refresh.requested % STAGING_SLOTS
        refresh.staged[slot] = StagedLine(refresh.requested, addr)
        refresh.requested += 1
        return RefreshRequest(addr, slot)

    def _stage_return(self, addr, data, ecc, slot):
        line = None if self.refresh is None else self.refresh.staged.get(slot)
        if line is None or line.returned:
            raise ProtocolError(f"refresh return for slot {slot}, which has no request in flight")
        if addr != line.addr:
            raise ProtocolError(f"refresh return of {addr:#x} in the slot of {line.addr:#x}")
        line.returned = True
        line.data = data
        line.ecc = ecc
        if line.demand_counter is not None and line.demand_counter != split_ecc(ecc)[0]:
            self.refresh.marked = True

    def check_line(self):
        refresh = self.refresh
        if refresh is None:
            return None
        returned = [line for line in refresh.staged.values() if line.returned and line.passed is None]
        if not returned:
            return None
        line = min(returned, key=lambda staged: staged.index)

        counter, stored_tag = split_ecc(line.ecc)
        if stored_tag == self._tag(line.addr, line.data, counter, refresh.epoch):
            line.passed = True
            line.writeback_ecc = ecc_field(0, self._tag(line.addr, line.data, 0, refresh.epoch + 1))
            refresh.sweep_sum = (refresh.sweep_sum + counter) & DIGEST_MASK
        else:
            line.passed = False
            self._log_fault(FAULT_SWEPT_LINE, line.addr)

        self._retire_failed(refresh)
        self._settle()
        return line.addr, line.passed

    def _retire_failed(self, refresh):
        while refresh.new_count < refresh.requested:
            slot = refresh.new_count % STAGING_SLOTS
            if refresh.staged[slot].passed is not False:
                return
            del refresh.staged[slot]
            refresh.new_count += 1

    def accept_writeback(self):
        refresh = self.refresh
        if refresh is None or refresh.new_count == refresh.requested:
            return None
        slot = refresh.new_count % STAGING_SLOTS
        line = refresh.staged[slot]
        if line.passed is not True:
            return None
        del refresh.staged[slot]
        refresh.new_count += 1
        self._retire_failed(refresh)
        self._settle()
        return LineWrite(line.addr, line.data, line.writeback_ecc)

    def _end_refresh(self):
        refresh = self.refresh
        if refresh.sweep_sum != refresh.old_digest or refresh.marked:
            self._log_fault(FAULT_DIGEST, self.region_address(refresh.region))
        self._set_entry(refresh.region, refresh.epoch + 1, refresh.new_digest)
        self.refresh = None

    def _start_sweep(self):
        region = self._sweep_request_region
        self.sweep_pending = False
        self.sweep_ahead = False
        if self.entry(region)[0] == EPOCH_LAST:
            self._log_fault(FAULT_EPOCH_EXHAUSTED, self.region_address(region))
            return
        self.refresh = self._new_refresh(region, None)

    # commit and follow-on steps
    def _load_commit(self):
        self.key = sum(word << (16 * index) for index, word in enumerate(self.key_words))
        self.base = self.ring_base
        self.table = [[0] * TABLE_WORDS for _ in range(TABLE_BANKS)]
        self.key_valid = True
        self.key_words = [0] * KEY_WORDS
        self.key_written = 0
        self.commit_pending = False

    # Revision B holds a requested sweep back while a commit is pending with
    # the engine disabled, as the core does. Revision A does not.
    def _sweep_eligible(self):
        if not self.sweep_pending or not self.key_valid or self.refresh is not None:
            return False
        return self.revision == "A" or not (self.commit_pending and not self.enabled)

    def _sweep_goes_first(self):
        return self.revision == "B" and self.sweep_ahead and self._sweep_eligible()

    def _settle(self):
        progress = True
        while progress:
            progress = False
            if self.refresh is not None and self.refresh.complete():
                self._end_refresh()
                progress = True
            if self._sweep_goes_first():
                self._start_sweep()
                progress = True
            if self._retry_waiting():
                progress = True
            elif self._undecided and len(self._waiting) < WAIT_ENTRIES:
                self._decide(self._undecided.popleft())
                progress = True
            if self._sweep_eligible() and not self._waiting:
                self._start_sweep()
                progress = True
            if self.commit_pending and not self.enabled and self.idle:
                self._load_commit()
                progress = True
        self._report_done()

    # waiting writes are tried again oldest first, and a write that waits
    # again keeps its place
    def _retry_waiting(self):
        for index, write in enumerate(self._waiting):
            if any(earlier.addr == write.addr for earlier in self._waiting[:index]):
                continue
            if self._take_write(write).action != WAITS:
                del self._waiting[index]
                return True
        return False

    # a write that did not wait reports after every earlier one that did not
    # wait, and every write reports after the earlier writes of its line
    def _report_done(self):
        pulsed = True
        while pulsed:
            pulsed = False
            earlier_lines = set()
            earlier_unreported = False
            for write in self._done_order:
                ready = write.finished and write.addr not in earlier_lines
                if ready and (write.waited or not earlier_unreported):
                    write.reported = True
                    self._done_pulses.append(write.addr)
                    pulsed = True
                    break
                earlier_lines.add(write.addr)
                if not write.waited:
                    earlier_unreported = True
            self._done_order = collections.deque(write for write in self._done_order if not write.reported)

    # register ring
    def ring_write(self, address, value):
        _check_width(address, 8, "register address")
        _check_width(value, 16, "ring data")
        if address < KEY_WORDS:
            self.key_words[address] = value
            self.key_written |= 1 << address
        elif address == REG_BASE:
            self.ring_base = value & 0x1F
        elif address == REG_CTRL:
            if self.commit_pending:
                value = (value & ~CTRL_ENABLE) | (self.ctrl & CTRL_ENABLE)
            self.ctrl = value & (CTRL_ENABLE | CTRL_INTERRUPT_ENABLE)
        elif address == REG_CMD:
            self._command(value)
        elif address == REG_SWEEP:
            self.sweep_region = value % REGIONS
        self._settle()

    def _command(self, value):
        if value & CMD_FAULT_CLEAR:
            self.fault_count = 0
            self.fault_kind = 0
            self.fault_addr = 0
            self.epoch_exhausted = False
        if value & CMD_COMMIT and not self.commit_pending:
            if self.key_written == KEY_ALL_WRITTEN:
                self.commit_pending = True
                self.commit_refused = False
            else:
                self.commit_refused = True
        if value & CMD_SWEEP and not self.sweep_pending:
            self.sweep_pending = True
            self._sweep_request_region = self.sweep_region

    def status(self):
        # The table clear of a commit takes no time here, so STATUS.clearing
        # always reads as zero.
        bits = [
            (self.key_valid, STATUS_KEY_VALID),
            (self.commit_pending, STATUS_COMMIT_PENDING),
            (self.commit_refused, STATUS_COMMIT_REFUSED),
            (self.sweep_pending, STATUS_SWEEP_PENDING),
            (self.refresh is not None, STATUS_REFRESH_RUNNING),
            (self.idle, STATUS_IDLE),
            (self.epoch_exhausted, STATUS_EPOCH_EXHAUSTED),
        ]
        return sum(bit for flag, bit in bits if flag)

    def ring_read(self, address):
        _check_width(address, 8, "register address")
        registers = {
            REG_BASE: self.ring_base,
            REG_CTRL: self.ctrl,
            REG_SWEEP: self.sweep_region,
            REG_STATUS: self.status(),
            REG_FAULT_COUNT: self.fault_count,
            REG_FAULT_KIND: self.fault_kind,
            REG_FAULT_ADDR0: self.fault_addr & 0xFFFF,
            REG_FAULT_ADDR1: self.fault_addr >> 16,
            REG_KEY_WRITTEN: self.key_written,
        }
        return registers.get(address, 0)

    def ring_frame(self, header, data):
        _check_width(header, 16, "ring header")
        _check_width(data, 16, "ring data")
        operation = header >> 14
        if (header >> 9) & 0x1F != self.node_id or operation not in (RING_WRITE_REQUEST, RING_READ_REQUEST):
            return header, data
        address = header & 0xFF
        if operation == RING_WRITE_REQUEST:
            self.ring_write(address, data)
        else:
            data = self.ring_read(address)
        return header | RING_DONE, data

    # software sequences
    def write_key(self, key, base):
        _check_width(key, KEY_BITS, "key")
        for index in range(KEY_WORDS):
            self.ring_write(index, (key >> (16 * index)) & 0xFFFF)
        self.ring_write(REG_BASE, base)

    def commit(self):
        self.ring_write(REG_CMD, CMD_COMMIT)

    def request_sweep(self, region):
        self.ring_write(REG_SWEEP, region)
        self.ring_write(REG_CMD, CMD_SWEEP)

    def fault_clear(self):
        self.ring_write(REG_CMD, CMD_FAULT_CLEAR)


# self-test

TEST_KEY = int.from_bytes(hashlib.sha256(b"mie test key").digest(), "little")
OTHER_KEY = int.from_bytes(hashlib.sha256(b"mie other key").digest(), "little")
TEST_BASE = 0x13
SHORT_SWEEP = 40


class ShortSweepEngine(Engine):
    # Test hook: a sweep covers only the first SHORT_SWEEP lines of its sweep
    # order, so that scenarios needing several refreshes stay short. These
    # scenarios write no line outside that part, and such a line counts 0.
    def _sweep_length(self, wrapping):
        return SHORT_SWEEP - 1 if wrapping else SHORT_SWEEP


class ShortSweepEngineB(ShortSweepEngine):
    def __init__(self, node_id=0):
        super().__init__(node_id, revision="B")


def preset_entry(engine, region, epoch, digest):
    engine._set_entry(region, epoch, digest)


def line_data(addr, version=0):
    seed = f"{addr}:{version}".encode()
    return int.from_bytes(hashlib.blake2b(seed, digest_size=64).digest(), "little")


class Bench:
    def __init__(self, engine_class=ShortSweepEngine, key=TEST_KEY, base=TEST_BASE, node_id=0):
        self.engine = engine_class(node_id)
        self.memory = {}
        self.copies = {}
        self.written_back = []
        self.engine.write_key(key, base)
        self.engine.commit()
        self.engine.ring_write(REG_CTRL, CTRL_ENABLE)

    def address(self, region, offset):
        return self.engine.line_address(region, offset)

    def read(self, addr, tag=0):
        data, ecc = self.memory.get(addr, (0, 0))
        result = self.engine.read_return(addr, data, ecc, tag=tag)
        self.copies[addr] = (result.ctr, result.epoch)
        return result

    def write(self, addr, version=0):
        ctr, epoch = self.copies.pop(addr, (0, 0))
        return self.engine.write(addr, line_data(addr, version), ctr, epoch)

    def store(self, line):
        self.memory[line.addr] = (line.data, line.ecc)

    def deliver(self):
        while True:
            line = self.engine.accept_write()
            if line is None:
                return
            self.store(line)

    def update(self, addr, version=0):
        self.read(addr)
        outcome = self.write(addr, version)
        self.deliver()
        return outcome

    def initialize(self, region, offsets):
        for offset in offsets:
            self.write(self.address(region, offset))
        self.deliver()

    def request_all(self):
        requests = []
        while True:
            request = self.engine.request_line()
            if request is None:
                return requests
            requests.append(request)

    def return_lines(self, requests):
        for request in requests:
            data, ecc = self.memory.get(request.addr, (0, 0))
            self.engine.read_return(request.addr, data, ecc, refresh=True, tag=request.slot)

    def check_all(self):
        while self.engine.check_line() is not None:
            pass

    def write_back(self, count=None):
        accepted = 0
        while count is None or accepted < count:
            line = self.engine.accept_writeback()
            if line is None:
                break
            self.store(line)
            self.written_back.append(line.addr)
            accepted += 1
        return accepted

    def step_refresh(self):
        requests = self.request_all()
        self.return_lines(reversed(requests))
        self.check_all()
        self.write_back()

    def run_refresh(self):
        refresh = self.engine.refresh
        while self.engine.refresh is refresh and refresh is not None:
            self.deliver()
            progress = (refresh.requested, refresh.new_count)
            self.step_refresh()
            if self.engine.refresh is refresh and (refresh.requested, refresh.new_count) == progress:
                raise RuntimeError("refresh makes no progress")


class Checker:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)


def scenario_tag_block(check):
    fields = [TEST_KEY, 0x2A5A5A5, line_data(1), 7, 9]
    reference = line_tag(*fields)
    for position, name in enumerate(("key", "address", "data", "counter", "epoch")):
        changed = list(fields)
        changed[position] ^= 1
        check.expect(line_tag(*changed) != reference, f"tag ignores the {name}")
    check.expect(tag_block(0, 0, 0, 0, 0) == 1 << 832 | 1 << 1087, "padding bits 832 and 1087")
    check.expect(tag_block(0, 1, 0, 0, 0) == 1 << 768 | 1 << 832 | 1 << 1087, "address at bit 768")
    check.expect(tag_block(0, 0, 0, 1, 0) >> 800 & 0xFF == 1, "counter at bit 800")
    check.expect(tag_block(0, 0, 0, 0, 1) >> 808 & EPOCH_LAST == 1, "epoch at bit 808")
    check.expect(tag_block(0, 0, 1, 0, 0) >> 256 & 1 == 1, "data at bit 256")


def scenario_outside_window(check):
    bench = Bench()
    engine = bench.engine
    addr = (TEST_BASE ^ 1) << BASE_SHIFT | 77
    table = [list(bank) for bank in engine.table]
    outcome = bench.write(addr)
    check.expect(outcome == WriteOutcome(FORWARDED, 0), "forwarded with ECC field zero")
    check.expect(engine.table == table, "no table change")
    bench.deliver()
    check.expect(engine.take_done() == [addr], "one done pulse")
    data, ecc = bench.memory[addr]
    check.expect(data == line_data(addr) and ecc == 0, "data unchanged, ECC field zero on mc_wr")
    result = engine.read_return(addr, data, 0x1234, tag=0x5A)
    check.expect(result == VerifiedRead(data, 0, 0, STATUS_OUTSIDE), "read passed with status 2")
    check.expect(engine.fault_count == 0, "no fault")


def scenario_write_same_epoch(check):
    bench = Bench()
    engine = bench.engine
    addr = bench.address(9, 100)
    first = bench.write(addr)
    bench.deliver()
    check.expect(split_ecc(first.ecc)[0] == 1, "unread line (0, 0) stores counter 1")
    check.expect(engine.entry(9) == (0, 1), "digest plus one")
    check.expect(bench.read(addr, tag=0x81) == VerifiedRead(line_data(addr), 1, 0, STATUS_OK), "read back")
    second = bench.write(addr, 1)
    bench.deliver()
    counter, tag = split_ecc(second.ecc)
    check.expect(counter == 2, "c + 1 stored")
    check.expect(tag == line_tag(TEST_KEY, addr, line_data(addr, 1), 2, 0), "tagged under C")
    check.expect(engine.entry(9) == (0, 2), "digest of C plus one")
    check.expect(engine.take_done() == [addr, addr], "a pulse for each write")

    # two writes of one region back to back
    bench.read(addr)
    bench.write(bench.address(9, 101))
    bench.write(addr, 2)
    bench.deliver()
    check.expect(engine.entry(9) == (0, 4), "both writes counted")


def scenario_write_older_epoch(check):
    bench = Bench()
    engine = bench.engine
    region = 12
    addr = bench.address(region, 3)
    bench.initialize(region, range(SHORT_SWEEP))
    check.expect(bench.read(addr).epoch == 0, "read under epoch 0")
    engine.request_sweep(region)
    bench.run_refresh()
    check.expect(engine.entry(region) == (1, 0) and engine.fault_count == 0, "clean sweep to epoch 1")
    outcome = bench.write(addr, 1)
    bench.deliver()
    counter, tag = split_ecc(outcome.ecc)
    check.expect(counter == 1, "e < C stores counter 1")
    check.expect(tag == line_tag(TEST_KEY, addr, line_data(addr, 1), 1, 1), "tagged under C")
    check.expect(engine.entry(region) == (1, 1), "digest of C plus one")
    check.expect(bench.read(addr) == VerifiedRead(line_data(addr, 1), 1, 1, STATUS_OK), "read under C")

    preset_entry(engine, 13, 5000, 17)
    far = bench.address(13, 4)
    outcome = bench.write(far)
    bench.deliver()
    check.expect(split_ecc(outcome.ecc)[0] == 1 and engine.entry(13) == (5000, 18), "e = 0 under epoch 5000")
    check.expect(bench.read(far).epoch == 5000, "read under epoch 5000")


def scenario_write_epoch_ahead(check):
    bench = Bench()
    engine = bench.engine
    ahead = bench.address(20, 5)
    bench.write(bench.address(20, 1))
    bench.write(bench.address(20, 2))
    outcome = engine.write(ahead, line_data(ahead), 3, 1)
    check.expect(outcome == WriteOutcome(DISCARDED, None), "e > C discarded")
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr) == (1, FAULT_EPOCH_AHEAD, ahead),
                 "fault of kind 5 with the line")
    check.expect(engine.entry(20) == (0, 2), "digest unchanged by the discard")
    check.expect(engine.take_done() == [], "no pulse before the controller accepts")
    engine.accept_write()
    check.expect(engine.take_done() == [bench.address(20, 1)], "first write reported")
    engine.accept_write()
    check.expect(engine.take_done() == [bench.address(20, 2), ahead], "discard reported in ee_wr order")
    check.expect(engine.accept_write() is None, "discarded line never reaches mc_wr")


def scenario_wrap_exhausted(check):
    bench = Bench()
    engine = bench.engine
    preset_entry(engine, 30, EPOCH_LAST, 255)
    addr = bench.address(30, 9)
    outcome = engine.write(addr, line_data(addr), COUNTER_MAX, EPOCH_LAST)
    check.expect(outcome == WriteOutcome(DISCARDED, None), "wrap at 2^24 - 1 discarded")
    check.expect((engine.fault_kind, engine.fault_addr) == (FAULT_EPOCH_EXHAUSTED, addr), "fault of kind 4")
    check.expect(engine.ring_read(REG_STATUS) & STATUS_EPOCH_EXHAUSTED, "STATUS.epoch_exhausted")
    check.expect(engine.refresh is None and engine.entry(30) == (EPOCH_LAST, 255), "nothing started")
    check.expect(engine.take_done() == [addr], "discard reported")

    engine.fault_clear()
    check.expect(engine.ring_read(REG_STATUS) & STATUS_EPOCH_EXHAUSTED == 0, "fault clear ends epoch_exhausted")
    engine.request_sweep(30)
    check.expect(engine.refresh is None and not engine.sweep_pending, "exhausted sweep starts nothing")
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr)
                 == (1, FAULT_EPOCH_EXHAUSTED, bench.address(30, 0)), "sweep fault with the first line")

    preset_entry(engine, 31, EPOCH_LAST - 1, 0)
    engine.request_sweep(31)
    bench.run_refresh()
    check.expect(engine.entry(31) == (EPOCH_LAST, 0), "a refresh reaches the last epoch")


def scenario_whole_region(check):
    bench = Bench(engine_class=Engine)
    engine = bench.engine
    region = 5
    wrap_offset = 9000
    wrap_line = bench.address(region, wrap_offset)
    first_line = bench.address(region, wrap_offset + 1)
    new_line = bench.address(region, wrap_offset + 5)
    late_line = bench.address(region, 3000)
    old_line = bench.address(region, 5000)

    bench.initialize(region, range(REGION_LINES))
    check.expect(engine.entry(region) == (0, REGION_LINES), "every line written once")
    for _ in range(COUNTER_MAX - 1):
        bench.update(wrap_line)
        bench.update(late_line)
    digest = REGION_LINES + 2 * (COUNTER_MAX - 1)
    check.expect(engine.entry(region) == (0, digest), "digest follows the writes")
    for addr in (new_line, late_line, old_line):
        bench.read(addr)
    old_copy = bench.memory[old_line]

    # wrap
    check.expect(bench.read(wrap_line).ctr == COUNTER_MAX, "line at 255")
    outcome = bench.write(wrap_line, 1)
    check.expect(outcome == WriteOutcome(FORWARDED, line_tag(TEST_KEY, wrap_line, line_data(wrap_line, 1), 0, 1)),
                 "stored with counter 0 under C + 1")
    refresh = engine.refresh
    check.expect(refresh is not None and refresh.first == wrap_offset + 1, "sweep starts after w")
    check.expect(refresh.length == REGION_LINES - 1, "sweep covers every line but w")
    check.expect(refresh.sweep_sum == COUNTER_MAX and refresh.old_digest == digest, "w adds 255")
    check.expect(engine.ring_read(REG_STATUS) & STATUS_REFRESH_RUNNING, "STATUS.refresh_running")

    data, ecc = bench.memory[wrap_line]
    check.expect(engine.read_return(wrap_line, data, ecc) == VerifiedRead(data, COUNTER_MAX, 0, STATUS_OK),
                 "w under E before its write is accepted")
    bench.deliver()
    check.expect(bench.read(wrap_line) == VerifiedRead(line_data(wrap_line, 1), 0, 1, STATUS_OK),
                 "w under E + 1 after its write is accepted")

    # a demand write holds back the request of its line
    bench.read(first_line)
    bench.write(first_line, 1)
    check.expect(engine.request_line() is None, "no request while the line's write is in the engine")
    bench.deliver()
    requests = bench.request_all()
    check.expect(requests and requests[0] == RefreshRequest(first_line, 0), "request once the write is accepted")
    check.expect(len(requests) == STAGING_SLOTS and refresh.in_flight() == STAGING_SLOTS, "64 lines in flight")
    check.expect([request.slot for request in requests] == list(range(STAGING_SLOTS)), "slot is the sweep index")

    # a window line
    window_line = requests[10].addr
    bench.read(window_line)
    engine.take_done()
    check.expect(bench.write(window_line, 1) == WriteOutcome(WAITS, None), "window line write waits")
    check.expect(engine.ee_wr_ready and engine.waiting_writes == [window_line], "write set aside, ee_wr_ready high")
    bench.return_lines(reversed(requests))
    bench.check_all()
    bench.write_back(10)
    data, ecc = bench.memory[window_line]
    check.expect(engine.read_return(window_line, data, ecc).epoch == 0, "window line under E before its write-back")
    bench.write_back(1)
    check.expect(engine.ee_wr_ready and not engine.waiting_writes, "waiting write goes once the line is new")
    data, ecc = bench.memory[window_line]
    check.expect(engine.read_return(window_line, data, ecc) == VerifiedRead(data, 0, 1, STATUS_OK),
                 "window line under E + 1 after its write-back")
    released = engine.accept_write()
    bench.store(released)
    check.expect(split_ecc(released.ecc)[0] == 1 and refresh.new_digest == 1, "then a new-line write")
    check.expect(engine.take_done() == [window_line], "waiting write reported once accepted")
    bench.write_back()

    # new and old lines
    bench.write(new_line, 1)
    bench.deliver()
    check.expect(refresh.new_digest == 2, "new-line write adds to the new digest")
    bench.write(old_line, 1)
    bench.deliver()
    check.expect(refresh.old_digest == digest + 2, "old-line write adds to the old digest")
    check.expect(bench.read(old_line).epoch == 0, "old line under E")

    # wrapping write of an old line
    check.expect(bench.write(late_line, 1).action == WAITS, "wrapping write of an old line waits")
    while engine.waiting_writes:
        bench.step_refresh()
    released = engine.accept_write()
    bench.store(released)
    check.expect(split_ecc(released.ecc)[0] == 1 and refresh.new_digest == 3, "then a counter 1 write")

    bench.run_refresh()
    check.expect(engine.refresh is None and engine.fault_count == 0, "refresh ends without a fault")
    check.expect(engine.entry(region) == (1, 3), "entry becomes {E + 1, new digest}")
    for offset in (0, 3000, 5000, wrap_offset, wrap_offset + 1, wrap_offset + 5, REGION_LINES - 1):
        addr = bench.address(region, offset)
        check.expect(bench.read(addr).status == STATUS_OK, f"line {offset} passes under epoch 1")
    data, ecc = old_copy
    replay = engine.read_return(old_line, data, ecc)
    check.expect(replay == VerifiedRead(0, 1, 1, STATUS_MISMATCH), "copy from epoch 0 fails")


def scenario_wrap_of_new_line(check):
    bench = Bench()
    engine = bench.engine
    region = 40
    addr = bench.address(region, 0)
    bench.initialize(region, range(SHORT_SWEEP))
    engine.request_sweep(region)
    refresh = engine.refresh
    check.expect(refresh.first == 0 and refresh.length == SHORT_SWEEP, "sweep request starts at line 0")
    engine.request_sweep(41)
    engine.request_sweep(42)
    check.expect(engine.sweep_pending and engine.ring_read(REG_SWEEP) == 42, "second request while pending")
    bench.return_lines([engine.request_line()])
    bench.check_all()
    bench.write_back()
    check.expect(refresh.line_state(0) == NEW, "line 0 new")

    for _ in range(COUNTER_MAX):
        bench.update(addr)
    check.expect(bench.read(addr) == VerifiedRead(line_data(addr), COUNTER_MAX, 1, STATUS_OK), "255 under E + 1")
    check.expect(refresh.new_digest == COUNTER_MAX, "new digest counts the writes")
    check.expect(bench.write(addr, 1).action == WAITS, "wrapping write of a new line waits")
    bench.run_refresh()
    check.expect(engine.entry(region) == (1, COUNTER_MAX), "entry after the first refresh")
    second = engine.refresh
    check.expect(second is not None and second.region == region and second.wrapping_offset == 0
                 and second.epoch == 1, "the waiting write starts the next refresh")
    check.expect(engine.sweep_pending, "sweep request held behind it")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.entry(region) == (2, 0) and engine.fault_count == 0, "second refresh clean")
    check.expect(engine.refresh is not None and engine.refresh.region == 41, "then the first sweep request starts")


def scenario_wrap_of_other_region(check):
    bench = Bench()
    engine = bench.engine
    swept, wrapping = 44, 45
    addr = bench.address(wrapping, 7)
    bench.initialize(swept, range(SHORT_SWEEP))
    bench.initialize(wrapping, range(7, 7 + SHORT_SWEEP))
    for _ in range(COUNTER_MAX - 1):
        bench.update(addr)
    engine.request_sweep(swept)
    bench.read(addr)
    check.expect(bench.write(addr, 1).action == WAITS, "wrap of another region waits")
    engine.request_sweep(46)
    check.expect(engine.sweep_pending, "sweep held while a refresh runs")
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == wrapping, "wrap starts its refresh first")
    check.expect(engine.sweep_pending, "sweep still held")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.entry(wrapping) == (1, 0) and engine.fault_count == 0, "wrapped region clean")
    check.expect(engine.refresh is not None and engine.refresh.region == 46, "sweep started last")
    check.expect(bench.read(addr) == VerifiedRead(line_data(addr, 1), 0, 1, STATUS_OK), "w under epoch 1")


def scenario_wait_buffer(check):
    bench = Bench()
    engine = bench.engine
    region = 48
    window = [bench.address(region, offset) for offset in (5, 6, 7, 8)]
    other = [bench.address(region + 1, offset) for offset in range(6)]
    bench.initialize(region, range(SHORT_SWEEP))
    engine.take_done()
    engine.request_sweep(region)
    requests = bench.request_all()

    # a later write passes a waiting one
    bench.read(window[0])
    check.expect(bench.write(window[0], 1).action == WAITS, "window line waits")
    check.expect(bench.write(other[0]).action == FORWARDED, "write of another line passes it")
    bench.deliver()
    check.expect(engine.take_done() == [other[0]], "passing write reported first")

    # writes of one line keep their order
    check.expect(bench.write(window[0], 2).action == WAITS, "second write of the line waits behind the first")
    check.expect(engine.waiting_writes == [window[0], window[0]], "both in the wait buffer")

    # full buffer
    for addr in window[1:3]:
        bench.read(addr)
        bench.write(addr, 1)
    check.expect(len(engine.waiting_writes) == WAIT_ENTRIES, "four writes wait")
    outcomes = [bench.write(addr).action for addr in other[1:5]]
    check.expect(outcomes == [UNDECIDED] * 4, "writes behind a full buffer are not decided")
    check.expect(not engine.ee_wr_ready and engine.accept_write() is None, "ee_wr stops once the queue is full")

    # the sweep frees the buffer in order
    bench.return_lines(reversed(requests))
    bench.check_all()
    bench.write_back(6)
    first = engine.accept_write()
    second = engine.accept_write()
    check.expect((first.data, second.data) == (line_data(window[0], 1), line_data(window[0], 2)),
                 "writes of one line reach mc_wr in ee_wr order")
    check.expect(split_ecc(first.ecc)[0] == 1 and split_ecc(second.ecc)[0] == 1, "both stored as new-line writes")
    check.expect(engine.take_done() == [window[0], window[0]], "and are reported in ee_wr order")
    check.expect(engine.ee_wr_ready and len(engine.waiting_writes) == 2, "ee_wr goes on with two entries free")
    released = []
    while True:
        line = engine.accept_write()
        if line is None:
            break
        released.append(line.addr)
    check.expect(released == other[1:5], "undecided writes decided in ee_wr order")
    check.expect(engine.take_done() == other[1:5], "and reported before the waiting writes")
    bench.run_refresh()
    bench.deliver()
    check.expect(engine.take_done() == window[1:3] and engine.fault_count == 0, "waiting writes done last")


def scenario_same_line_order(check):
    bench = Bench()
    engine = bench.engine
    region = 52
    addr = bench.address(region, 10)
    bench.initialize(region, range(SHORT_SWEEP))
    engine.take_done()
    engine.request_sweep(region)
    bench.return_lines([engine.request_line()])

    # the second write alone would be stored at once, on an old line
    first = engine.write(addr, line_data(addr, 1), COUNTER_MAX, 0)
    second = engine.write(addr, line_data(addr, 2), 0, 0)
    check.expect((first.action, second.action) == (WAITS, WAITS), "second write waits behind the wrap")
    check.expect(engine.waiting_writes == [addr, addr], "both in the wait buffer")
    for _ in range(SHORT_SWEEP):
        if not engine.waiting_writes:
            break
        bench.step_refresh()
    check.expect(engine.take_done() == [], "no pulse before the controller accepts")
    lines = [engine.accept_write(), engine.accept_write()]
    check.expect([line and line.data for line in lines] == [line_data(addr, 1), line_data(addr, 2)],
                 "mc_wr in ee_wr order")
    check.expect(engine.take_done() == [addr, addr], "one pulse for each write")


def scenario_waiting_wraps(check):
    bench = Bench()
    engine = bench.engine
    swept, wrapping = 56, 57
    new_wrap = bench.address(swept, 0)
    other_wrap = bench.address(wrapping, 0)
    bench.initialize(swept, range(SHORT_SWEEP))
    bench.initialize(wrapping, range(SHORT_SWEEP))
    for _ in range(COUNTER_MAX - 1):
        bench.update(other_wrap)
    engine.request_sweep(swept)
    bench.return_lines([engine.request_line()])
    bench.check_all()
    bench.write_back()
    for _ in range(COUNTER_MAX):
        bench.update(new_wrap)
    engine.take_done()

    bench.read(other_wrap)
    check.expect(bench.write(other_wrap, 1).action == WAITS, "wrap of another region waits")
    bench.read(new_wrap)
    check.expect(bench.write(new_wrap, 1).action == WAITS, "wrap of a new line waits")
    engine.request_sweep(58)
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == wrapping,
                 "oldest waiting wrap starts the next refresh")
    check.expect(engine.waiting_writes == [new_wrap] and engine.sweep_pending, "the other wrap and the sweep wait")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == swept, "then the second wrap")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == 58, "then the sweep request")
    check.expect(engine.take_done() == [other_wrap, new_wrap] and engine.fault_count == 0, "both reported")


def _sweep_order_setup(bench, regions, requested):
    wraps = [bench.address(region, 0) for region in regions[1:]]
    for region in regions + [requested]:
        bench.initialize(region, range(SHORT_SWEEP))
    for addr in wraps:
        for _ in range(COUNTER_MAX - 1):
            bench.update(addr)
    bench.engine.request_sweep(regions[0])
    bench.engine.take_done()
    for addr in wraps:
        bench.read(addr)
        bench.write(addr, 1)
    return wraps


def scenario_sweep_order_b(check):
    # one refresh goes ahead of the requested sweep, then the sweep, then the
    # wrap that waited behind both
    bench = Bench(engine_class=ShortSweepEngineB)
    engine = bench.engine
    swept, first, second, requested = 120, 121, 122, 123
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    check.expect(engine.waiting_writes == [first_wrap, second_wrap], "two wraps wait")
    engine.request_sweep(requested)
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == first and engine.sweep_ahead,
                 "oldest waiting wrap goes ahead of the request")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == requested,
                 "the sweep starts before the second wrap")
    check.expect(engine.waiting_writes == [second_wrap] and not engine.sweep_pending, "second wrap waits again")
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == second, "then the second wrap")
    bench.deliver()
    check.expect(engine.take_done() == [first_wrap, second_wrap] and engine.fault_count == 0, "both reported")

    # refused at the last epoch, and the waiting wrap is tried at once
    bench = Bench(engine_class=ShortSweepEngineB)
    engine = bench.engine
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    preset_entry(engine, requested, EPOCH_LAST, 0)
    engine.request_sweep(requested)
    bench.run_refresh()
    bench.deliver()
    bench.run_refresh()
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr)
                 == (1, FAULT_EPOCH_EXHAUSTED, bench.address(requested, 0)), "sweep refused at the last epoch")
    check.expect(engine.refresh is not None and engine.refresh.region == second and not engine.sweep_pending,
                 "waiting wrap starts after the refusal")

    # a commit pending as the refresh ahead ends
    bench = Bench(engine_class=ShortSweepEngineB)
    engine = bench.engine
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    engine.request_sweep(requested)
    bench.run_refresh()
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.ring_write(REG_CTRL, 0)
    engine.commit()
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == second and engine.commit_pending,
                 "waiting wrap goes first while the commit is pending")
    bench.deliver()
    bench.run_refresh()
    check.expect(not engine.commit_pending and engine.key == OTHER_KEY, "commit done once idle")
    check.expect(engine.refresh is not None and engine.refresh.region == requested, "then the sweep")

    # refreshes that start while a commit holds the sweep back are not counted
    bench = Bench(engine_class=ShortSweepEngineB)
    engine = bench.engine
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    engine.request_sweep(requested)
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.ring_write(REG_CTRL, 0)
    engine.commit()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == first and not engine.sweep_ahead,
                 "refresh under a pending commit is not a refresh ahead")
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == second and not engine.sweep_ahead,
                 "nor is the next one")
    bench.deliver()
    bench.run_refresh()
    check.expect(not engine.commit_pending and engine.key == OTHER_KEY, "commit done once idle")
    check.expect(engine.refresh is not None and engine.refresh.region == requested, "then the sweep")

    # a ring reset withdraws the request, and the waiting wrap goes
    bench = Bench(engine_class=ShortSweepEngineB)
    engine = bench.engine
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    engine.request_sweep(requested)
    bench.run_refresh()
    engine.ring_reset()
    check.expect(not engine.sweep_ahead, "ring reset clears the flag")
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == second, "waiting wrap goes")

    # revision A keeps the request behind every waiting wrap
    bench = Bench()
    engine = bench.engine
    first_wrap, second_wrap = _sweep_order_setup(bench, [swept, first, second], requested)
    engine.request_sweep(requested)
    bench.run_refresh()
    bench.deliver()
    bench.run_refresh()
    check.expect(engine.refresh is not None and engine.refresh.region == second and engine.sweep_pending,
                 "revision A: both wraps before the sweep")


def scenario_hidden_rollback(check):
    bench = Bench()
    engine = bench.engine
    region = 50
    rolled = bench.address(region, 3)
    forged = bench.address(region, 7)
    bench.initialize(region, range(SHORT_SWEEP))
    old_copy = bench.memory[rolled]
    bench.update(rolled, 1)
    check.expect(engine.entry(region) == (0, SHORT_SWEEP + 1), "digest before the attack")

    # roll one line back and forge another to make up the counter
    bench.memory[rolled] = old_copy
    data, ecc = bench.memory[forged]
    bench.memory[forged] = (data ^ 1, ecc_field(2, split_ecc(ecc)[1]))
    check.expect(bench.read(rolled).status == STATUS_OK, "replay inside an epoch passes a demand read")

    engine.request_sweep(region)
    bench.return_lines(bench.request_all())
    bench.check_all()
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr) == (1, FAULT_SWEPT_LINE, forged),
                 "forged line fails its check")
    check.expect(engine.refresh.sweep_sum == SHORT_SWEEP - 1, "failed line adds nothing")
    engine.fault_clear()
    bench.write_back()
    check.expect(engine.refresh is None, "refresh ends")
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr)
                 == (1, FAULT_DIGEST, bench.address(region, 0)), "digest fault with the region's first line")
    check.expect(engine.entry(region) == (1, 0), "entry moves on after a digest fault")
    check.expect(forged not in bench.written_back and bench.memory[forged][0] == data ^ 1,
                 "failed line not written back")
    check.expect(bench.read(forged).status == STATUS_MISMATCH, "failed line keeps failing under E + 1")


def scenario_window_compare(check):
    bench = Bench()
    engine = bench.engine

    # honest reads of a window line, before and after its refresh return
    region = 64
    addr = bench.address(region, 6)
    bench.initialize(region, range(SHORT_SWEEP))
    bench.update(addr, 1)
    engine.request_sweep(region)
    requests = bench.request_all()
    check.expect(bench.read(addr) == VerifiedRead(line_data(addr, 1), 2, 0, STATUS_OK),
                 "window read ahead of its refresh return")
    check.expect(bench.read(addr).status == STATUS_OK, "second window read ahead of its refresh return")
    bench.return_lines(requests)
    check.expect(bench.read(addr).status == STATUS_OK, "window read of a returned line")
    bench.check_all()
    check.expect(bench.read(addr).status == STATUS_OK, "window read of a staged line")
    bench.write(addr, 2)
    bench.write_back()
    bench.deliver()
    check.expect(engine.refresh is None and engine.fault_count == 0, "honest window reads mark nothing")
    check.expect(engine.entry(region) == (1, 1), "window write counted under E + 1")

    # rollback after the sweep read the line, then a write from the rolled-back read
    region = 66
    addr = bench.address(region, 6)
    bench.initialize(region, range(SHORT_SWEEP))
    older = bench.memory[addr]
    bench.update(addr, 1)
    engine.request_sweep(region)
    bench.return_lines(bench.request_all())
    bench.check_all()
    bench.memory[addr] = older
    check.expect(bench.read(addr) == VerifiedRead(line_data(addr), 1, 0, STATUS_OK),
                 "rolled-back window read passes under E")
    check.expect(bench.write(addr, 2).action == WAITS, "write from it waits for the line")
    bench.write_back()
    released = engine.accept_write()
    bench.store(released)
    check.expect(split_ecc(released.ecc)[0] == 1, "write stored with counter 1 under E + 1")
    check.expect(engine.refresh is None, "refresh ends")
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr)
                 == (1, FAULT_DIGEST, bench.address(region, 0)), "fault of kind 3 at the refresh end")
    check.expect(engine.entry(region) == (1, 1), "entry moves on")

    # rollback read ahead of the refresh return, which carries the copy read at the request
    engine.fault_clear()
    region = 68
    addr = bench.address(region, 6)
    bench.initialize(region, range(SHORT_SWEEP))
    older = bench.memory[addr]
    bench.update(addr, 1)
    engine.request_sweep(region)
    requests = bench.request_all()
    current = bench.memory[addr]
    bench.memory[addr] = older
    check.expect(bench.read(addr).status == STATUS_OK, "rolled-back read ahead of the refresh return")
    bench.memory[addr] = current
    bench.return_lines(requests)
    bench.check_all()
    bench.write(addr, 2)
    bench.write_back()
    bench.deliver()
    check.expect(engine.refresh is None and (engine.fault_count, engine.fault_kind) == (1, FAULT_DIGEST),
                 "refresh return differs from the held counter, fault of kind 3")


def scenario_replay(check):
    bench = Bench()
    engine = bench.engine
    region = 60
    addr = bench.address(region, 11)
    bench.initialize(region, range(SHORT_SWEEP))
    older = bench.memory[addr]
    bench.update(addr, 1)
    bench.update(addr, 2)
    bench.memory[addr] = older
    result = bench.read(addr)
    check.expect(result == VerifiedRead(line_data(addr), 1, 0, STATUS_OK), "replay inside an epoch passes")
    check.expect(engine.fault_count == 0, "no fault on the read")
    engine.request_sweep(region)
    bench.run_refresh()
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr)
                 == (1, FAULT_DIGEST, bench.address(region, 0)), "sweep finds the replay")

    engine.fault_clear()
    other = bench.address(region, 12)
    before_refresh = bench.memory[other]
    engine.request_sweep(region)
    bench.run_refresh()
    bench.memory[other] = before_refresh
    result = bench.read(other, tag=0x33)
    check.expect(result == VerifiedRead(0, 0, 2, STATUS_MISMATCH), "copy from an older epoch fails")
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr) == (1, FAULT_READ, other),
                 "fault of kind 1 with the line")


def scenario_forgery(check):
    bench = Bench()
    engine = bench.engine
    region = 70
    addr = bench.address(region, 2)
    bench.initialize(region, range(SHORT_SWEEP))
    data, ecc = bench.memory[addr]

    result = engine.read_return(addr, data ^ (1 << 300), ecc)
    check.expect(result == VerifiedRead(0, 1, 0, STATUS_MISMATCH), "changed data fails, data zero")
    check.expect((engine.fault_kind, engine.fault_addr) == (FAULT_READ, addr), "fault of kind 1")
    check.expect((engine.ring_read(REG_FAULT_ADDR0), engine.ring_read(REG_FAULT_ADDR1))
                 == (addr & 0xFFFF, addr >> 16), "FAULT_ADDR0 and FAULT_ADDR1")
    check.expect(engine.read_return(addr, data, ecc ^ 1 << 57).status == STATUS_MISMATCH, "changed counter fails")
    moved = bench.address(region, 3)
    check.expect(engine.read_return(moved, data, ecc).status == STATUS_MISMATCH, "moved line fails")
    foreign = ecc_field(1, line_tag(OTHER_KEY, addr, data, 1, 0))
    check.expect(engine.read_return(addr, data, foreign).status == STATUS_MISMATCH, "other key fails")
    check.expect(engine.fault_count == 4, "one fault for each")

    engine.fault_clear()
    bench.memory[addr] = (data ^ 1, ecc)
    engine.request_sweep(region)
    bench.run_refresh()
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr) == (2, FAULT_SWEPT_LINE, addr),
                 "swept forgery fails, then the digest")
    check.expect(addr not in bench.written_back and bench.memory[addr] == (data ^ 1, ecc),
                 "forged line not written back")
    check.expect(bench.read(addr).status == STATUS_MISMATCH, "forged line fails under E + 1")
    check.expect(bench.read(bench.address(region, 1)).status == STATUS_OK, "other lines re-tagged")


def scenario_refresh_protocol(check):
    bench = Bench()
    engine = bench.engine
    check.expect(engine.request_line() is None and engine.accept_writeback() is None, "idle sequencer")
    try:
        engine.read_return(bench.address(1, 0), 0, 0, refresh=True, tag=0)
        check.expect(False, "refresh return without a request accepted")
    except ProtocolError:
        pass
    engine.request_sweep(80)
    request = engine.request_line()
    check.expect(engine.read_return(request.addr, 0, 0, refresh=True, tag=0xC0 | request.slot) is None,
                 "refresh return never on ee_rd, slot from tag bits 5:0")
    try:
        engine.read_return(request.addr, 0, 0, refresh=True, tag=request.slot)
        check.expect(False, "second return of one slot accepted")
    except ProtocolError:
        pass
    check.expect(engine.check_line() == (request.addr, False), "unwritten line fails")
    check.expect(engine.line_address(80, 0) == request.addr and engine.refresh.new_count == 1,
                 "failed first line new at once")


def scenario_commit(check):
    engine = Engine()
    check.expect(not engine.mc_rd_ready and not engine.ee_wr_ready, "no traffic without a key")
    for call in (lambda: engine.read_return(0, 0, 0), lambda: engine.write(0, 0, 0, 0)):
        try:
            call()
            check.expect(False, "transfer taken without a key")
        except NotReady:
            pass
    for index in range(KEY_WORDS - 1):
        engine.ring_write(index, 0x1111 * (index % 15))
    engine.commit()
    check.expect(engine.ring_read(REG_STATUS) & STATUS_COMMIT_REFUSED, "commit with a word missing refused")
    check.expect(engine.ring_read(REG_KEY_WRITTEN) == 0x7FFF and not engine.key_valid, "KEY_WRITTEN")

    engine.write_key(TEST_KEY, TEST_BASE)
    check.expect(engine.ring_read(0) == 0 and engine.ring_read(REG_CMD) == 0, "KEY and CMD read as zero")
    engine.commit()
    status = engine.ring_read(REG_STATUS)
    check.expect(status & STATUS_KEY_VALID and not status & (STATUS_COMMIT_PENDING | STATUS_COMMIT_REFUSED),
                 "commit done")
    check.expect(engine.key == TEST_KEY and engine.base == TEST_BASE, "key and base loaded")
    check.expect(engine.ring_read(REG_KEY_WRITTEN) == 0 and engine.key_words == [0] * KEY_WORDS, "key erased")
    check.expect(engine.mc_rd_ready and not engine.ee_wr_ready, "reads go, writes wait for enable")
    engine.commit()
    check.expect(engine.ring_read(REG_STATUS) & STATUS_COMMIT_REFUSED, "same key cannot be committed again")

    # a commit while enabled
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.commit()
    engine.ring_write(REG_CTRL, 0)
    check.expect(engine.commit_pending and engine.enabled and engine.key == TEST_KEY,
                 "commit waits while enabled, and the enable stays")
    engine.ring_reset()
    check.expect(not engine.commit_pending and engine.key == TEST_KEY, "ring reset drops the commit")

    # a commit during traffic
    bench = Bench()
    engine = bench.engine
    addr = bench.address(3, 3)
    bench.initialize(3, range(SHORT_SWEEP))
    bench.read(addr)
    bench.write(addr, 1)
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.ring_write(REG_CTRL, 0)
    engine.request_sweep(3)
    engine.commit()
    check.expect(engine.commit_pending and engine.key == TEST_KEY, "commit waits for the engine to be idle")
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    check.expect(not engine.enabled, "CTRL.enable ignored while a commit is pending")
    check.expect(bench.read(addr).status == STATUS_OK, "traffic goes on under the old key")
    bench.deliver()
    check.expect(engine.commit_pending and engine.refresh is not None, "commit waits for the refresh")
    bench.run_refresh()
    check.expect(not engine.commit_pending and engine.key == OTHER_KEY, "commit done once idle")
    check.expect(not engine.enabled and not engine.ee_wr_ready, "writes wait for CTRL.enable")
    check.expect(all(word == 0 for bank in engine.table for word in bank), "table cleared")
    check.expect(bench.read(addr).status == STATUS_MISMATCH, "lines under the old key fail")


def scenario_core_reset(check):
    bench = Bench()
    engine = bench.engine
    region = 90
    addr = bench.address(region, 1)
    bench.initialize(region, range(SHORT_SWEEP))
    recorded = bench.memory[addr]
    engine.read_return(addr, 0, 0)
    engine.request_sweep(region)
    bench.request_all()
    bench.write(bench.address(region + 1, 0))
    bench.read(addr)
    bench.write(addr, 1)
    engine.take_done()
    engine.core_reset()
    check.expect(not engine.key_valid and engine.key == 0 and engine.base == 0, "key and base cleared")
    check.expect(engine.refresh is None and engine.fault_count == 0, "refresh state and fault log cleared")
    check.expect(engine.accept_write() is None and engine.take_done() == [], "writes inside dropped")
    check.expect(not engine.mc_rd_ready and not engine.ee_wr_ready, "ports not ready")
    check.expect(engine.entry(region) == (0, SHORT_SWEEP), "table SRAM kept")
    check.expect(engine.ring_read(REG_BASE) == TEST_BASE and engine.enabled, "ring registers kept")

    # commit without fresh key words
    engine.ring_write(REG_CTRL, 0)
    engine.commit()
    check.expect(engine.ring_read(REG_STATUS) & STATUS_COMMIT_REFUSED and not engine.key_valid,
                 "commit without fresh key words refused")
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.commit()
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    check.expect(engine.key_valid and engine.key == OTHER_KEY, "fresh key committed")
    check.expect(engine.entry(region) == (0, 0), "table cleared")
    data, ecc = recorded
    check.expect(engine.read_return(addr, data, ecc).status == STATUS_MISMATCH, "lines from before the reset fail")

    # a commit pending at a core reset
    bench = Bench()
    engine = bench.engine
    bench.write(addr)
    engine.write_key(OTHER_KEY, TEST_BASE)
    engine.ring_write(REG_CTRL, 0)
    engine.commit()
    check.expect(engine.commit_pending, "commit pending behind a write")
    engine.core_reset()
    check.expect(engine.key_valid and engine.key == OTHER_KEY and not engine.commit_pending,
                 "pending commit carried out after the reset")


def scenario_ring_reset(check):
    bench = Bench()
    engine = bench.engine
    addr = bench.address(100, 4)
    bench.update(addr)
    engine.ring_write(REG_CTRL, CTRL_ENABLE | CTRL_INTERRUPT_ENABLE)
    engine.ring_write(REG_SWEEP, 100)
    engine.ring_reset()
    check.expect(engine.key_valid and engine.key == TEST_KEY and engine.base == TEST_BASE, "core copies kept")
    check.expect(bench.read(addr).status == STATUS_OK, "reads go on")
    check.expect(engine.ring_read(REG_BASE) == 0 and engine.ring_read(REG_SWEEP) == 0, "ring registers cleared")
    check.expect(not engine.ee_wr_ready, "writes wait for CTRL.enable")
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    check.expect(bench.write(addr, 1).action == FORWARDED, "writes go on once enabled")

    engine.write_key(OTHER_KEY, 0)
    engine.ring_write(REG_CTRL, 0)
    engine.commit()
    engine.request_sweep(100)
    engine.request_sweep(101)
    check.expect(engine.commit_pending and engine.sweep_pending, "commit and sweep pending")
    engine.ring_reset()
    bench.deliver()
    check.expect(not engine.commit_pending and engine.ring_read(REG_KEY_WRITTEN) == 0, "pending commit dropped")
    check.expect(not engine.sweep_pending, "pending sweep dropped")
    check.expect(engine.key == TEST_KEY, "old key kept")
    check.expect(engine.refresh is not None and engine.refresh.region == 100, "running refresh kept")
    bench.run_refresh()
    check.expect(engine.refresh is None and engine.entry(100) == (1, 0), "refresh ends, nothing follows")


def scenario_ring_frames(check):
    bench = Bench(node_id=6)
    engine = bench.engine
    write_base = RING_WRITE_REQUEST << 14 | 6 << 9 | REG_BASE
    check.expect(engine.ring_frame(write_base, 0x0B) == (write_base | RING_DONE, 0x0B), "write done")
    read_base = RING_READ_REQUEST << 14 | 6 << 9 | REG_BASE
    check.expect(engine.ring_frame(read_base, 0) == (read_base | RING_DONE, 0x0B), "read done with the value")
    other = RING_READ_REQUEST << 14 | 7 << 9 | REG_BASE
    check.expect(engine.ring_frame(other, 0x5555) == (other, 0x5555), "other node's frame passes")
    done = RING_DONE | 6 << 9 | REG_BASE
    check.expect(engine.ring_frame(done, 0x1234) == (done, 0x1234), "done frame passes")
    unmapped = RING_READ_REQUEST << 14 | 6 << 9 | 0xA0
    check.expect(engine.ring_frame(unmapped, 0x77) == (unmapped | RING_DONE, 0), "unmapped reads zero")
    engine.ring_frame(RING_WRITE_REQUEST << 14 | 6 << 9 | 0xA0, 0x77)
    check.expect(engine.ring_read(0xA0) == 0, "unmapped write ignored")
    status = engine.ring_frame(RING_READ_REQUEST << 14 | 6 << 9 | REG_STATUS, 0)[1]
    check.expect(status == STATUS_KEY_VALID | STATUS_IDLE, "STATUS of an idle engine")


def scenario_fault_log(check):
    bench = Bench()
    engine = bench.engine
    first = bench.address(110, 0)
    second = bench.address(110, 1)
    engine.ring_write(REG_CTRL, CTRL_ENABLE | CTRL_INTERRUPT_ENABLE)
    check.expect(not engine.irq_fault, "no interrupt without a fault")
    engine.read_return(first, 0, 0)
    engine.write(second, 0, 0, 1)
    check.expect((engine.ring_read(REG_FAULT_COUNT), engine.ring_read(REG_FAULT_KIND)) == (2, FAULT_READ),
                 "count and first kind")
    check.expect(engine.fault_addr == first and engine.irq_fault, "first address and interrupt")
    engine.ring_write(REG_CTRL, CTRL_ENABLE)
    check.expect(not engine.irq_fault, "interrupt enable gates irq_fault")
    for _ in range(FAULT_COUNT_MAX + 2):
        engine.write(second, 0, 0, 1)
    engine.take_done()
    check.expect(engine.ring_read(REG_FAULT_COUNT) == FAULT_COUNT_MAX, "count saturates at 0xFFFF")
    check.expect(engine.fault_kind == FAULT_READ and engine.fault_addr == first, "first fault kept")
    engine.fault_clear()
    check.expect((engine.fault_count, engine.fault_kind, engine.fault_addr) == (0, 0, 0), "fault clear")


SCENARIOS = [
    scenario_tag_block,
    scenario_outside_window,
    scenario_write_same_epoch,
    scenario_write_older_epoch,
    scenario_write_epoch_ahead,
    scenario_wrap_exhausted,
    scenario_whole_region,
    scenario_wrap_of_new_line,
    scenario_wrap_of_other_region,
    scenario_wait_buffer,
    scenario_same_line_order,
    scenario_waiting_wraps,
    scenario_sweep_order_b,
    scenario_hidden_rollback,
    scenario_window_compare,
    scenario_replay,
    scenario_forgery,
    scenario_refresh_protocol,
    scenario_commit,
    scenario_core_reset,
    scenario_ring_reset,
    scenario_ring_frames,
    scenario_fault_log,
]


def self_test():
    start = time.monotonic()
    failed = 0
    for scenario in SCENARIOS:
        name = scenario.__name__.removeprefix("scenario_").replace("_", " ")
        check = Checker()
        began = time.monotonic()
        try:
            scenario(check)
        except Exception:
            check.misses.append("raised " + traceback.format_exc(limit=4).strip())
        verdict = "ok" if not check.misses else "FAIL"
        print(f"{name:<24} {verdict:<5} {time.monotonic() - began:6.2f} s")
        for miss in check.misses:
            print(f"    {miss}")
        failed += bool(check.misses)
    print(f"{len(SCENARIOS)} scenarios, {failed} failed, {time.monotonic() - start:.1f} s")
    return failed


if __name__ == "__main__":
    if self_test():
        print("MODEL FAIL")
        sys.exit(1)
    print("MODEL PASS")
