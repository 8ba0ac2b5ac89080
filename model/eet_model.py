# Tumut-EET reference model

import collections
import dataclasses
import re
from pathlib import Path

import numpy as np

# Beat kinds
PAGE_DATA = 0b00
PAGE_START = 0b01
PACKET_DATA = 0b10
PACKET_HEADER = 0b11

# Register map
LINE_WIDTH = 0x000
LINE_PERIOD = 0x001
PAGE_LINES = 0x002
STATUS_CLEAR = 0x003
TRAP_BASE = 0x004
PLANE_BASE = (0x040, 0x080, 0x0C0, 0x100)
LAST_ADDRESS = 0x13F
FULL_WORDS = LAST_ADDRESS + 1

TEMPLATE_ENABLE_0 = 0x00
TEMPLATE_ENABLE_1 = 0x01
TOLERANCE = 0x02
NO_MATCH_CODE = 0x03
PULSE_TABLE = 0x20

GLOBAL_MASKS = {LINE_WIDTH: 0x3FFF, LINE_PERIOD: 0xFFFF, PAGE_LINES: 0xFFFF,
                TRAP_BASE: 0x1F0F, TRAP_BASE + 1: 0x1F0F, TRAP_BASE + 2: 0x1F0F}
PLANE_MASKS = {TEMPLATE_ENABLE_0: 0xFFFFFFFF, TEMPLATE_ENABLE_1: 0xFFFFFFFF, TOLERANCE: 0x3, NO_MATCH_CODE: 0xFFFF}
RESET_VALUES = {LINE_WIDTH: 10240, LINE_PERIOD: 5136, PAGE_LINES: 13200}
PLANE_RESET_VALUES = {NO_MATCH_CODE: 0x1000}

# Planes in port order, and trapping order from darkest
CYAN, MAGENTA, YELLOW, BLACK = range(4)
PLANE_NAMES = "cmyk"
DARKER = {CYAN: (BLACK,), MAGENTA: (BLACK, CYAN), YELLOW: (BLACK, CYAN, MAGENTA)}

# Edge normals by direction, and offsets by template number div 16
NORMALS = ((5, 0), (5, 2), (4, 4), (2, 5), (0, 5), (-2, 5), (-4, 4), (-5, 2),
           (-5, 0), (-5, -2), (-4, -4), (-2, -5), (0, -5), (2, -5), (4, -4), (5, -2))
OFFSETS = (0, 2, -2, 4)

# Cadence
PIPELINE_DEPTH = 12
FLUSH_LINES = 4


def templates_of_rtl(root):
    """The TEMPLATES default of eet_plane, or None where the RTL is not there yet."""
    path = Path(root) / "rtl" / "eet_plane.v"
    if not path.exists():
        return None
    found = re.search(r"parameter\s+(?:integer\s+)?TEMPLATES\s*=\s*(\d+)", path.read_text())
    return int(found[1]) if found else None


def template(number):
    """Care positions of template number, as (dx, dy, value)."""
    a, b = NORMALS[number % 16]
    c = OFFSETS[number // 16]
    care = []
    for dy in range(-4, 5):
        for dx in range(-4, 5):
            s = a * dx + b * dy + c
            if abs(s) <= 8:
                care.append((dx, dy, 1 if s > 0 else 0))
    return care


@dataclasses.dataclass
class PlaneSetting:
    enables: int = 0
    tolerance: int = 0
    no_match: int = 0x1000
    pulse: list = dataclasses.field(default_factory=lambda: [0] * 128)


@dataclasses.dataclass
class Setting:
    """The configuration a page is printed with."""
    width: int
    period: int
    lines: int
    trap: tuple
    planes: tuple


class Registers:
    def __init__(self):
        self.words = {}
        self.reset()

    def reset(self):
        self.words = dict(RESET_VALUES)
        for base in PLANE_BASE:
            self.words[base + NO_MATCH_CODE] = 0x1000

    def writable(self, address):
        if address in GLOBAL_MASKS:
            return GLOBAL_MASKS[address]
        if 0x040 <= address <= LAST_ADDRESS:
            offset = address & 0x3F
            if offset in PLANE_MASKS:
                return PLANE_MASKS[offset]
            if offset >= PULSE_TABLE:
                return 0xFFFFFFFF
        return None

    def write(self, address, value):
        mask = self.writable(address)
        if mask is not None:
            self.words[address] = value & mask

    def read(self, address):
        return self.words.get(address, 0)

    def legal(self):
        width, period, lines = self.read(LINE_WIDTH), self.read(LINE_PERIOD), self.read(PAGE_LINES)
        return width % 8 == 0 and 8 <= width <= 10240 and period >= width // 2 + 16 and lines >= 1

    def setting(self, templates):
        planes = []
        for base in PLANE_BASE:
            enables = self.read(base + TEMPLATE_ENABLE_0) | self.read(base + TEMPLATE_ENABLE_1) << 32
            pulse = []
            for word in range(32):
                value = self.read(base + PULSE_TABLE + word)
                pulse += [(value >> (8 * i)) & 0xFF for i in range(4)]
            planes.append(PlaneSetting(enables & ((1 << templates) - 1), self.read(base + TOLERANCE),
                                       self.read(base + NO_MATCH_CODE), pulse))
        trap = tuple(self.read(TRAP_BASE + plane) for plane in range(3))
        return Setting(self.read(LINE_WIDTH), self.read(LINE_PERIOD), self.read(PAGE_LINES), trap, tuple(planes))


# Pixel function

def plane_function(image, plane, templates):
    """Codes, edge, center value, density, pulse table entry (-1 and -2 for no match) and the
    winner's mismatch count of one plane's page image (lines x width, 0 or 1)."""
    lines, width = image.shape
    padded = np.zeros((lines + 8, width + 8), dtype=np.int16)
    padded[4:4 + lines, 4:4 + width] = image

    def shifted(dx, dy):
        return padded[4 + dy:4 + dy + lines, 4 + dx:4 + dx + width]

    best_count = np.full((lines, width), 1 << 8, dtype=np.int16)
    best_class = np.full((lines, width), -1, dtype=np.int16)
    for number in range(templates):
        if not plane.enables >> number & 1:
            continue
        count = np.zeros((lines, width), dtype=np.int16)
        for dx, dy, value in template(number):
            count += shifted(dx, dy) != value
        better = (count <= plane.tolerance) & (count < best_count)
        best_count[better] = count[better]
        best_class[better] = number

    center = image.astype(np.int16)
    edge = best_class >= 0
    table = np.array(plane.pulse, dtype=np.int16)
    matched = table[np.where(edge, 64 * center + best_class, 0)]
    unmatched = np.where(center == 1, plane.no_match >> 8 & 0xFF, plane.no_match & 0xFF)
    codes = np.where(edge, matched, unmatched).astype(np.int16)
    density = sum(shifted(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1))
    entries = np.where(edge, 64 * center + best_class, -1 - center)
    return codes, edge, center, density, entries, np.where(edge, best_count, -1)


def page_codes(images, setting, templates):
    """Codes after trapping, and per plane the pulse table entries and mismatch counts of the winners."""
    results = [plane_function(images[plane], setting.planes[plane], templates) for plane in range(4)]
    codes = [result[0].copy() for result in results]
    for plane, darker in DARKER.items():
        threshold = setting.trap[plane] & 0xF
        increment = setting.trap[plane] >> 8 & 0x1F
        if threshold == 0:
            continue
        original = results[plane][0]
        widen = results[plane][3] >= threshold
        widen &= np.logical_or.reduce([results[other][1] for other in darker])
        widened = (original & 0xE0) | np.minimum((original & 0x1F) + increment, 31)
        codes[plane] = np.where(widen, widened, original)
    entries = [(result[4], result[5]) for result in results]
    return codes, entries


# Stream and line cadence

@dataclasses.dataclass
class Beat:
    kind: int
    data: int
    last: bool


@dataclasses.dataclass
class Hold:
    """The sender stops until cycle of the page in flight (from its t0)."""
    cycle: int


@dataclasses.dataclass
class Page:
    setting: Setting
    images: np.ndarray
    cut_by_reset: bool = False


class Core:
    """The core side at the beat level, with the line slots of a page counted in core cycles.

    Beats of one segment (between quiet points and resets) are taken to be in the FIFO
    whenever the core looks for them, except behind a hold, where they arrive
    resume_latency cycles after it. slow_discard makes every discard take two cycles a
    beat. Both let a case be shown not to rest on how fast the FIFO fills.
    """

    def __init__(self, templates, slow_discard=False, resume_latency=6):
        self.templates = templates
        self.slow_discard = slow_discard
        self.resume_latency = resume_latency
        self.registers = Registers()
        self.pages = []
        self.queue = collections.deque()
        self.reset()

    def reset(self):
        self.registers.reset()
        self.valid = False
        self.underrun = self.framing = self.config_error = False
        self.page_skip = False
        self.open_packet = None
        self.queue.clear()

    def status(self):
        return dict(valid=self.valid, config_error=self.config_error, framing=self.framing, underrun=self.underrun)

    # Packets

    def complete_packet(self, address, count):
        legal = self.registers.legal()
        if address == 0 and count == FULL_WORDS:
            self.valid = legal
            if not legal:
                self.config_error = True
        elif not legal:
            self.valid = False
            self.config_error = True

    def write(self, address, value):
        if address == STATUS_CLEAR:
            if value & 1:
                self.underrun = False
            if value & 2:
                self.framing = False
            if value & 4:
                self.config_error = False
        elif address <= LAST_ADDRESS:
            self.registers.write(address, value)

    def read_packet(self, ending):
        """Read the packet at the head. Returns False where the segment ended inside it."""
        if self.open_packet is None:
            header = self.queue.popleft()
            self.open_packet = [header.data & 0xFFFF, header.data >> 16, 0]
            if header.last:
                raise ValueError("a header with tlast is not used by the cases")
        address, count, done = self.open_packet
        last = False
        while done < count and not last:
            if not self.queue:
                if ending:
                    raise ValueError("a packet is still open at a quiet point")
                return False
            beat = self.queue[0]
            if beat.kind != PACKET_DATA:
                break
            self.queue.popleft()
            self.write(address + done, beat.data)
            done += 1
            last = beat.last
            self.open_packet[2] = done
        self.open_packet = None
        if done == count and last:
            self.complete_packet(address, count)
        else:
            self.valid = False
            self.config_error = True
        return True

    def discard_packet_data(self):
        while self.queue and self.queue[0].kind == PACKET_DATA:
            if self.queue.popleft().last:
                break
        self.config_error = True
        self.valid = False

    # Idle

    def process(self, beats, ending):
        """Take the beats of one segment. ending is False where a reset follows."""
        self.queue.extend(beats)
        if self.open_packet is not None and not self.read_packet(ending):
            return
        while self.queue:
            head = self.queue[0]
            if isinstance(head, Hold):
                self.queue.popleft()
                continue
            if head.kind == PAGE_DATA:
                self.queue.popleft()
                if not self.page_skip:
                    self.framing = True
                continue
            self.page_skip = False
            if head.kind == PAGE_START:
                if self.valid:
                    self.run_page(ending)
                else:
                    self.queue.popleft()
                    self.page_skip = True
            elif head.kind == PACKET_HEADER:
                if not self.read_packet(ending):
                    return
            else:
                self.discard_packet_data()

    # Page

    def run_page(self, ending):
        setting = self.registers.setting(self.templates)
        width, period, lines = setting.width, setting.period, setting.lines
        beats_per_line, half = width // 8, width // 2
        images = np.zeros((4, lines, width), dtype=np.uint8)
        page = Page(setting, images)
        self.pages.append(page)
        invalid_after = False

        queue = self.queue
        step = 2 if self.slow_discard else 1
        state = dict(busy_until=0, line_over=False, discard=None, next_discard=0)

        def take(beat, line, group):
            for plane in range(4):
                byte = beat.data >> (8 * plane) & 0xFF
                for bit in range(8):
                    images[plane, line, 8 * group + bit] = byte >> bit & 1
            if beat.last and group < beats_per_line - 1:
                self.framing = True
                state["line_over"] = True
            if group == beats_per_line - 1 and not beat.last:
                self.framing = True
                state["discard"] = "page"
                state["next_discard"] = cycle + 4

        def available():
            while queue and isinstance(queue[0], Hold):
                if cycle < queue[0].cycle + self.resume_latency:
                    return None
                queue.popleft()
            return queue[0] if queue else None

        def discard_one():
            kind = state["discard"]
            head = available()
            if head is None:
                return
            if kind == "page":
                if head.kind != PAGE_DATA:
                    state["discard"] = None
                    return
            elif kind == "header":
                queue.popleft()
                state["discard"] = "packet"
                state["next_discard"] = cycle + step
                if head.last:
                    state["discard"] = None
                return
            elif head.kind != PACKET_DATA:
                state["discard"] = None
                return
            queue.popleft()
            state["next_discard"] = cycle + step
            if head.last:
                state["discard"] = None

        cycle = 0
        take(queue.popleft(), 0, 0)
        state["busy_until"] = 4
        lines_due_end = (lines - 1) * period + half
        cycle = 1
        while cycle < lines_due_end:
            line, offset = divmod(cycle, period)
            if offset == 0:
                state["line_over"] = False
            if state["discard"] and cycle >= state["next_discard"] and cycle >= state["busy_until"]:
                discard_one()
            slot = line < lines and offset < half and offset % 4 == 0
            head = available()
            if slot:
                if state["line_over"]:
                    pass
                elif state["discard"] or cycle < state["busy_until"] or head is None or head.kind != PAGE_DATA:
                    self.underrun = True
                else:
                    take(queue.popleft(), line, offset // 4)
                    state["busy_until"] = cycle + 4
            elif not state["discard"] and cycle >= state["busy_until"] and head is not None:
                if head.kind == PACKET_HEADER:
                    self.config_error = True
                    invalid_after = True
                    state["discard"] = "header"
                    state["next_discard"] = cycle
                    discard_one()
                elif head.kind == PACKET_DATA:
                    self.config_error = True
                    invalid_after = True
                    state["discard"] = "data"
                    state["next_discard"] = cycle
                    discard_one()
            if not ending and not queue:
                # The segment ends in a reset, so later lines never reach the ports.
                page.cut_by_reset = True
                return
            cycle += 1

        # Let a running discard finish while the page drains.
        cycle = 1 << 40
        while state["discard"] and queue:
            discard_one()
        if invalid_after:
            self.valid = False


def page_beats(images, last_of=None, extra=None, lines=None, start=True):
    """Beats of a page from its images (4 x lines x width). last_of[(line, group)] ends a line early,
    extra[line] adds beats after the line's last with tlast only on the final one."""
    last_of = last_of or {}
    extra = extra or {}
    _, height, width = images.shape
    beats = []
    for line in range(height if lines is None else lines):
        for group in range(width // 8):
            data = 0
            for plane in range(4):
                byte = 0
                for bit in range(8):
                    byte |= int(images[plane, line, 8 * group + bit]) << bit
                data |= byte << (8 * plane)
            kind = PAGE_START if start and line == 0 and group == 0 else PAGE_DATA
            if (line, group) in last_of:
                beats.append(Beat(kind, data, True))
                break
            last = group == width // 8 - 1 and line not in extra
            beats.append(Beat(kind, data, last))
        for number, data in enumerate(extra.get(line, ())):
            beats.append(Beat(PAGE_DATA, data, number == len(extra[line]) - 1))
    return beats


def packet_beats(address, words, count=None, last_at=None):
    """A packet of words at address. count overrides N, last_at puts tlast on that data beat (None: none)."""
    count = len(words) if count is None else count
    beats = [Beat(PACKET_HEADER, count << 16 | address, False)]
    end = len(words) - 1 if last_at == "end" else last_at
    for number, word in enumerate(words):
        beats.append(Beat(PACKET_DATA, word & 0xFFFFFFFF, number == end))
    return beats
