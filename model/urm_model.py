"""Transaction-level reference model of the URM block."""

from dataclasses import dataclass, field
import zlib

CHANNELS = 4
PAGES = 128
USABLE_PAGES = PAGES - 1
WORDS_PER_PAGE = 16
MAX_FRAME_RESET = 2000
MAX_FRAME_CAP = 4096
BYTES_SATURATE = (1 << 14) - 1
STREAMING_MARGIN = 32
BEAT_BYTES = 16

IDLE = 0
IN_FRAME = 1
DISCARD = 2
STALE = 3

MASK32 = 0xFFFFFFFF
GOOD_LAST_KEEPS = (0x1, 0x3, 0x7, 0xF)


class TimingDependent(Exception):
    """Raised when the outcome of a request depends on cycle timing."""


# Payload words

def frame_key(channel, context, sequence):
    return 0x80000000 | (channel << 29) | (context << 19) | (sequence & 0x7FFFF)


def data_word(key, index):
    """Word 0 of a frame is its key; later words are a hash with bit 31 clear."""
    if index == 0:
        return key
    value = (key ^ (index * 0x9E3779B1)) & MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value & 0x7FFFFFFF


def popcount(value):
    return bin(value).count("1")


def frame_crc(data):
    return zlib.crc32(bytes(data)) & MASK32


# Fragments and frames

@dataclass
class Fragment:
    channel: int
    context: int
    last_fragment: bool
    errored: bool
    words: list
    keeps: list

    @property
    def beats(self):
        return len(self.words)

    @property
    def byte_count(self):
        return min(BYTES_SATURATE, sum(popcount(keep) for keep in self.keeps))

    @property
    def keep_error(self):
        for index, keep in enumerate(self.keeps):
            final = index == len(self.keeps) - 1
            if final and self.last_fragment:
                if keep not in GOOD_LAST_KEEPS:
                    return True
            elif keep != 0xF:
                return True
        return False

    @property
    def bad_input(self):
        return self.errored or self.keep_error

    def payload(self):
        data = bytearray()
        for word, keep in zip(self.words, self.keeps):
            for lane in range(4):
                if keep >> lane & 1:
                    data.append(word >> (8 * lane) & 0xFF)
        return data


@dataclass
class Frame:
    channel: int
    context: int
    data: bytearray
    abort: bool = False
    pages: int = 0

    @property
    def crc(self):
        return frame_crc(self.data)


@dataclass
class Context:
    state: int = STALE
    byte_count: int = 0
    pages: int = 0
    channel: int = 0
    segments: list = field(default_factory=list)
    touched: bool = True

    @property
    def linked(self):
        return self.pages > 0


@dataclass
class Hold:
    """A channel's held page: its context and the words already in it."""
    context: int
    fill: int
    recent: bool = True


# Register map

REG_ID = 0x000
REG_MAX_FRAME = 0x004
REG_WRR_WEIGHT = 0x008
REG_AGE_TICK = 0x00C
REG_CONTROL = 0x010
REG_STATUS = 0x014
REG_QUEUE_LEVEL = 0x018
REG_AGED_DROPS = 0x01C
REG_FRAMES = 0x100
REG_BYTES = 0x104
REG_DROPS = 0x108
ID_VALUE = 0x55524D01
AGE_TICK_RESET = 0x0400
WRR_WEIGHT_RESET = 0x01010101
RESP_OKAY = 0
RESP_SLVERR = 2


def merge_strobe(old, data, strobe):
    value = old
    for lane in range(4):
        if strobe >> lane & 1:
            value = (value & ~(0xFF << 8 * lane)) | (data & (0xFF << 8 * lane))
    return value & MASK32


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.max_frame = MAX_FRAME_RESET
        self.wrr_weight = WRR_WEIGHT_RESET
        self.age_tick = AGE_TICK_RESET

    def weights(self):
        return [max(1, self.wrr_weight >> (8 * channel) & 0xFF) for channel in range(CHANNELS)]

    @staticmethod
    def counter_address(address):
        if 0x100 <= address < 0x100 + 0x10 * CHANNELS:
            offset = address & 0xF
            if offset in (0x0, 0x4, 0x8):
                return (address - 0x100) >> 4, offset
        return None

    def mapped(self, address):
        fixed = (REG_ID, REG_MAX_FRAME, REG_WRR_WEIGHT, REG_AGE_TICK, REG_CONTROL,
                 REG_STATUS, REG_QUEUE_LEVEL, REG_AGED_DROPS)
        return address in fixed or self.counter_address(address) is not None

    def write(self, address, data, strobe, model):
        """Returns the write response and applies the write."""
        if not self.mapped(address):
            return RESP_SLVERR
        if address == REG_MAX_FRAME:
            value = merge_strobe(self.max_frame, data, strobe)
            if value >> 13:
                raise ValueError("MAX_FRAME writes must keep bits 31:13 clear")
            self.max_frame = min(value, MAX_FRAME_CAP)
        elif address == REG_WRR_WEIGHT:
            self.wrr_weight = merge_strobe(self.wrr_weight, data, strobe)
        elif address == REG_AGE_TICK:
            self.age_tick = merge_strobe(self.age_tick, data, strobe) & 0xFFFF
        elif address == REG_CONTROL:
            if strobe & 1 and data & 1:
                model.clear_counters()
        return RESP_OKAY

    def read(self, address, model):
        """Returns (data, response); live fields come from the model."""
        if not self.mapped(address):
            return 0, RESP_SLVERR
        counter = self.counter_address(address)
        if counter is not None:
            channel, offset = counter
            table = {0x0: model.frames, 0x4: model.bytes, 0x8: model.drops}[offset]
            return table[channel] & MASK32, RESP_OKAY
        if address == REG_ID:
            return ID_VALUE, RESP_OKAY
        if address == REG_MAX_FRAME:
            return self.max_frame, RESP_OKAY
        if address == REG_WRR_WEIGHT:
            return self.wrr_weight, RESP_OKAY
        if address == REG_AGE_TICK:
            return self.age_tick, RESP_OKAY
        if address == REG_CONTROL:
            return 0, RESP_OKAY
        if address == REG_STATUS:
            return model.free_pages() | 1 << 8 | 1 << 9, RESP_OKAY
        if address == REG_QUEUE_LEVEL:
            return 0, RESP_OKAY
        return model.aged_drops & MASK32, RESP_OKAY


# The block

class UrmModel:
    """Context state table, held pages, page accounting, counters and completion order.

    The model is fed fragments in the order in which the bench offers them.
    Fragments of different channels may meet in any order inside the block, so
    the model refuses a request whose outcome would depend on that order: a
    page allocation that may or may not find the free list empty. Pages come
    back at settle(), which stands for the bench waiting until the block is
    idle. With streaming set, frames leave and pages return at once, which
    stands for an uplink that keeps up with the input. Ageing passes happen
    only where the case calls age_pass(), so a case must use a held page
    within a pass, or call it.

    A fragment of another context releases its channel's held page before
    it starts. The intake may instead close that page at the end of the
    fragment before, when the next word is already there, but the page then
    joins or leaves the same frame, so the model does not tell them apart.
    """

    def __init__(self):
        self.registers = Registers()
        self.streaming = False
        self.core_reset()

    # reset and counters

    def core_reset(self):
        self.contexts = {}
        self.frames = [0] * CHANNELS
        self.bytes = [0] * CHANNELS
        self.drops = [0] * CHANNELS
        self.aged_drops = 0
        self.queues = [[] for _ in range(CHANNELS)]
        self.delivered = [[] for _ in range(CHANNELS)]
        self.holds = [None] * CHANNELS
        self.free = USABLE_PAGES - CHANNELS
        self.released = 0
        self.queued_pages = 0
        self.spare = [True] * CHANNELS

    def cfg_reset(self):
        """A write taken before the reset has already acted here, and only its
        response is lost. The counters and the core are not touched."""
        self.registers.reset()

    def clear_counters(self):
        self.frames = [0] * CHANNELS
        self.bytes = [0] * CHANNELS
        self.drops = [0] * CHANNELS
        self.aged_drops = 0

    def context(self, index):
        if index not in self.contexts:
            self.contexts[index] = Context()
        return self.contexts[index]

    def free_pages(self):
        return self.free

    def held_pages(self):
        return sum(hold is not None for hold in self.holds)

    # page accounting

    def _allocate(self, channel):
        """One page for a channel's fragment, or None when the pool is empty.

        The intake takes a new spare as soon as it has used one. A spare that
        may or may not have come from a page still on its way back is None.
        """
        in_flight = self.released + self.queued_pages
        if self.spare[channel] is None:
            raise TimingDependent("the spare page raced a release")
        if self.spare[channel]:
            self.spare[channel] = False
        elif self.free > 0:
            self.free -= 1
        elif in_flight > 0:
            raise TimingDependent("page allocation races a release")
        else:
            return None
        if self.free > 0:
            self.free -= 1
            self.spare[channel] = True
        elif in_flight > 0:
            self.spare[channel] = None
        return True

    def _release(self, pages):
        self.released += pages

    # fragment processing

    def fragment(self, fragment):
        """Applies one fragment; returns a short outcome label."""
        outcome = self._fragment(fragment)
        if self.streaming:
            self.settle()
            if self.free < STREAMING_MARGIN:
                raise TimingDependent("streaming traffic came near an empty pool")
        return outcome

    def _intake(self, fragment):
        """The intake's side: the held page, new pages and the next hold.

        Returns (continued, truncated, pages handed to the bank).
        """
        channel = fragment.channel
        hold = self.holds[channel]
        if hold is not None and hold.context != fragment.context:
            self.flush(channel)
            hold = None
        self.holds[channel] = None
        continued = hold is not None
        position = hold.fill if continued else 0

        # A fresh fragment opens its first page, a continued one starts in the held page.
        end = position + fragment.beats
        opens = (end + WORDS_PER_PAGE - 1) // WORDS_PER_PAGE - int(continued)
        pages = int(continued)
        truncated = False
        for _ in range(opens):
            if self._allocate(channel) is None:
                truncated = True
                break
            pages += 1

        fill = end % WORDS_PER_PAGE
        if not fragment.last_fragment and not truncated and fill != 0:
            self.holds[channel] = Hold(fragment.context, fill)
            pages -= 1
        return continued, truncated, pages

    def _fragment(self, fragment):
        channel = fragment.channel
        continued, truncated, pages = self._intake(fragment)

        entry = self.context(fragment.context)
        entry.touched = True
        new_count = min(BYTES_SATURATE, entry.byte_count + fragment.byte_count)
        if entry.state == IDLE:
            new_count = fragment.byte_count
        over = new_count > self.registers.max_frame
        moved = entry.state == IN_FRAME and entry.channel != channel
        stale_hold = continued and entry.state != IN_FRAME
        bad = fragment.bad_input or truncated or over or moved or stale_hold

        if entry.state == STALE or entry.state == DISCARD:
            self._release(pages)
            if not fragment.last_fragment:
                return "discarded"
            outcome = "discard end"
            if entry.state == STALE:
                self.drops[channel] += 1
                outcome = "stale drop"
            entry.state = IDLE
            return outcome

        if bad:
            frame_pages = entry.pages if entry.state == IN_FRAME else 0
            self._release(frame_pages + pages)
            self.drops[channel] += 1
            self._clear(entry)
            entry.state = IDLE if fragment.last_fragment else DISCARD
            if truncated:
                return "truncated"
            if over:
                return "over length"
            if fragment.bad_input:
                return "errored"
            return "moved" if moved else "stale hold"

        if entry.state == IDLE:
            self._clear(entry)
            entry.channel = channel
        entry.byte_count = new_count
        entry.pages += pages
        entry.segments.append(fragment.payload())

        if not fragment.last_fragment:
            entry.state = IN_FRAME
            return "open"

        frame = Frame(channel, fragment.context, bytearray().join(entry.segments), pages=entry.pages)
        self._clear(entry)
        entry.state = IDLE
        self.queues[channel].append(frame)
        self.queued_pages += frame.pages
        return "complete"

    @staticmethod
    def _clear(entry):
        entry.byte_count = 0
        entry.pages = 0
        entry.segments = []

    # hold flushes and ageing

    def flush(self, channel):
        """Releases a channel's held page; returns True when it joined its frame.

        A flush leaves the frame's age alone.
        """
        context = self.holds[channel].context
        self.holds[channel] = None
        entry = self.context(context)
        if entry.state == IN_FRAME and entry.channel == channel:
            entry.pages += 1
            return True
        self._release(1)
        return False

    def age_pass(self):
        """The end of an ageing pass: held pages unused since the one before are flushed."""
        flushed = 0
        for channel, hold in enumerate(self.holds):
            if hold is None:
                continue
            if hold.recent:
                hold.recent = False
            else:
                self.flush(channel)
                flushed += 1
        return flushed

    def age_mark(self):
        for entry in self.contexts.values():
            entry.touched = False

    def age_expire(self):
        """Frames left open since the mark are released and counted.

        A held page stays with its intake, and its flush releases it later.
        """
        count = 0
        for entry in self.contexts.values():
            if entry.state == IN_FRAME and not entry.touched:
                self._release(entry.pages)
                self._clear(entry)
                entry.state = DISCARD
                count += 1
        self.aged_drops += count
        return count

    # uplink

    def deliver(self, weights=None):
        """Sends every queued frame, in WRR order, and returns the frames."""
        sent = []
        for channel in wrr_order([len(queue) for queue in self.queues],
                                 weights or self.registers.weights()):
            frame = self.queues[channel].pop(0)
            self.frames[channel] += 1
            self.bytes[channel] += len(frame.data)
            self.queued_pages -= frame.pages
            self._release(frame.pages)
            self.delivered[channel].append(frame)
            sent.append(frame)
        return sent

    def settle(self):
        """Everything in flight finishes: frames leave, pages and spares return."""
        self.deliver()
        self.free += self.released
        self.released = 0
        waiting = [channel for channel in range(CHANNELS) if self.spare[channel] is not True]
        if 0 < self.free < len(waiting):
            raise TimingDependent("several intakes wait for the last pages")
        for channel in waiting:
            if self.free > 0:
                self.free -= 1
                self.spare[channel] = True


# Completion queue and uplink, cycle by cycle

class CompletionQueue:
    """Finished frames per channel, in the order they were pushed.

    A frame waits at its head page, so the queue holds every frame that the
    pool can hold and is never full. Frames are given by their byte counts.
    """

    def __init__(self):
        self.frames = [[] for _ in range(CHANNELS)]

    def levels(self):
        return [len(frames) for frames in self.frames]

    def used(self):
        return sum(self.levels())

    def pages(self):
        return sum(pages_of(size) for frames in self.frames for size in frames)

    def push(self, channel, frame):
        self.frames[channel].append(frame)

    def pop(self, channel):
        return self.frames[channel].pop(0)


def pages_of(size):
    """Pages of a frame whose fragments filled its pages, as one fragment does."""
    return (size + 4 * WORDS_PER_PAGE - 1) // (4 * WORDS_PER_PAGE)


class WrrTurn:
    """The channel holding the uplink, kept for up to its weight in frames."""

    def __init__(self, weights):
        self.weights = [max(1, weight) for weight in weights]
        self.current = 0
        self.served = 0

    def pick(self, levels):
        """Channel whose head frame leaves next, or None when all are empty."""
        if not (levels[self.current] and self.served < self.weights[self.current]):
            for step in range(1, CHANNELS + 1):
                channel = (self.current + step) % CHANNELS
                if levels[channel]:
                    self.current = channel
                    self.served = 0
                    break
            else:
                return None
        self.served += 1
        return self.current


def uplink_run(finishes, queue, weights=(1, 1, 1, 1)):
    """Frames pushed into the queue and sent one beat a cycle.

    finishes lists (cycle, channel, bytes) for every frame as its LF fragment
    reaches B3. The MAC takes every beat, and the next frame's first beat
    follows the last beat of the one before. A page of the frame being sent
    is free once its last beat has left. The reader's read-ahead into the
    next frame is left out. Returns the most frames waiting at once and the
    most pages that the waiting frames and the frame being sent hold.
    """
    pending = sorted(finishes)
    turn = WrrTurn(weights)
    most_frames = 0
    most_pages = 0
    beats_left = 0
    beats_sent = 0
    sending_pages = 0
    cycle = 0
    index = 0
    while index < len(pending) or queue.used() or beats_left:
        if beats_left == 0:
            channel = turn.pick(queue.levels())
            if channel is not None:
                size = queue.pop(channel)
                beats_left = (size + BEAT_BYTES - 1) // BEAT_BYTES
                beats_sent = 0
                sending_pages = pages_of(size)
        while index < len(pending) and pending[index][0] <= cycle:
            _, channel, size = pending[index]
            index += 1
            queue.push(channel, size)
        sending = sending_pages - beats_sent // 4 if beats_left else 0
        most_frames = max(most_frames, queue.used())
        most_pages = max(most_pages, queue.pages() + sending)
        if beats_left:
            beats_left -= 1
            beats_sent += 1
        cycle += 1
    return most_frames, most_pages


# Page memory lanes and the reader's rate

LANES = 4


class LanePlacement:
    """Lanes of each frame's words, as the channels' lane pointers put them.

    A fragment starts at its channel's lane pointer, and the pointer moves on
    by the fragment's words. A fragment that continues the held page starts
    there too, since the page was left by the channel's last fragment, so the
    lanes of a frame depend on what its channel sent between its fragments.
    """

    def __init__(self):
        self.pointer = [0] * CHANNELS
        self.open = {}

    def fragment(self, channel, context, words, last):
        """Places a fragment; returns the lanes of the frame's words at its end."""
        lanes = self.open.setdefault(context, [])
        lanes.extend((self.pointer[channel] + index) % LANES for index in range(words))
        self.pointer[channel] = (self.pointer[channel] + words) % LANES
        if not last:
            return None
        return self.open.pop(context)


def write_slots(fragments):
    """Words of each write slot of one channel whose FIFO never runs short.

    fragments gives each fragment's words in the channel's order, each the
    LF fragment of a frame of its own, so that nothing is held and every
    fragment starts a page. A slot takes up to four words and holds at
    most one fragment end. After an end it carries the next fragment's
    words, but never that fragment's last one, unless the ending fragment
    started in the slot or opened a page in it, where its spare page is
    taken. The spare is taken to be back for every other carry, so this is
    the port's load when the writer is saturated.
    """
    slots = []
    words = 0
    ended = False
    opened = False
    for size in fragments:
        for index in range(size):
            last = index == size - 1
            if words == 4 or (ended and (opened or last)):
                slots.append(words)
                words, ended, opened = 0, False, False
            words += 1
            if not ended and index % WORDS_PER_PAGE == 0:
                opened = True
            if last:
                ended = True
    if words:
        slots.append(words)
    return slots


def busiest_lane(lanes):
    return max(lanes.count(lane) for lane in range(LANES))


def reader_cycles(frames, ahead):
    """Cycles the reader takes for frames that all wait, read back to back.

    frames holds the lanes of each frame's words in frame order. Each lane
    reads one word a cycle and holds at most ahead words that the builder has
    not taken. The builder takes the frame's next four words (fewer at its
    end) in a cycle once all of them were read in earlier cycles. The SRAM's
    two cycles of latency are left out, so this is a bound from below.
    """
    beats = []
    for lanes in frames:
        for start in range(0, len(lanes), 4):
            beats.append(lanes[start:start + 4])
    if any(beat.count(lane) > ahead for beat in beats for lane in range(LANES)):
        raise ValueError("a beat needs more words of one lane than the read-ahead holds")
    total = [sum(beat.count(lane) for beat in beats) for lane in range(LANES)]
    fetched = [0] * LANES
    taken = [0] * LANES
    cycles = 0
    beat = 0
    while beat < len(beats):
        need = [beats[beat].count(lane) for lane in range(LANES)]
        if all(fetched[lane] - taken[lane] >= need[lane] for lane in range(LANES)):
            for lane in range(LANES):
                taken[lane] += need[lane]
            beat += 1
        for lane in range(LANES):
            if fetched[lane] < total[lane] and fetched[lane] - taken[lane] < ahead:
                fetched[lane] += 1
        cycles += 1
    return cycles


def wrr_order(levels, weights, start=0, served=0):
    """Channel order of frames leaving the completion queues.

    levels gives the frames waiting per channel, weights the frames per turn
    (0 counts as 1). start is the channel holding the turn and served the
    frames it has already sent in this turn.
    """
    levels = list(levels)
    weights = [max(1, weight) for weight in weights]
    order = []
    current = start
    while any(levels):
        if levels[current] and served < weights[current]:
            order.append(current)
            levels[current] -= 1
            served += 1
            continue
        current = (current + 1) % CHANNELS
        served = 0
    return order
