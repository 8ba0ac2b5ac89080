#!/usr/bin/env python3
# Directed cases for the top-level testbench

import argparse
import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eet_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CORE_NS = 8.695
STREAM_NS = 7.518
BENCH_WORDS = 1 << 17  # the size of each of the bench's two memories

# Program operations
BEAT, QUIET, CHECK, RESET, DELAY, WAIT_PAGE, STEP, TEXT = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x08
END, HEADER = 0x0F, 0xF0
PAGE_MARK, PAGE_CUT, EXPECT_END = 0xA0, 0xA1, 0xEF
CORE, STREAM, BOTH = 1, 2, 3


class Program:
    def __init__(self, name, templates):
        self.name = name
        self.templates = templates
        self.commands = []

    def step(self, text):
        self.commands.append(("step", text))

    def beats(self, beats):
        self.commands += [("beat", beat) for beat in beats]

    def quiet(self):
        self.commands.append(("quiet",))

    def check(self):
        self.commands.append(("check",))

    def reset(self, which, ns=20.0, offer=True, test_mode=False):
        self.commands.append(("reset", which, int(round(ns * 1000)), offer | test_mode << 1))

    def delay(self, ns):
        self.commands.append(("delay", int(round(ns * 1000))))

    def wait_page(self, cycles):
        """Hold the stream until a page is in flight and its t0 lies cycles back."""
        self.commands.append(("wait_page", cycles))


# Configuration

class Configuration:
    """The 320 words of a full packet."""

    def __init__(self, width, period, lines):
        self.words = [0] * model.FULL_WORDS
        self.words[model.LINE_WIDTH] = width
        self.words[model.LINE_PERIOD] = period
        self.words[model.PAGE_LINES] = lines
        for base in model.PLANE_BASE:
            self.words[base + model.NO_MATCH_CODE] = 0x1000

    def copy(self):
        other = Configuration(0, 0, 0)
        other.words = list(self.words)
        return other

    def plane(self, plane, offset, value):
        self.words[model.PLANE_BASE[plane] + offset] = value

    def pulse(self, plane, table):
        for word in range(32):
            self.plane(plane, model.PULSE_TABLE + word, sum(table[4 * word + i] << (8 * i) for i in range(4)))

    def enables(self, plane, bits):
        self.plane(plane, model.TEMPLATE_ENABLE_0, bits & 0xFFFFFFFF)
        self.plane(plane, model.TEMPLATE_ENABLE_1, bits >> 32 & 0xFFFFFFFF)

    def trap(self, plane, threshold, increment):
        self.words[model.TRAP_BASE + plane] = increment << 8 | threshold

    def packet(self, clear=0b111):
        words = list(self.words)
        words[model.STATUS_CLEAR] = (words[model.STATUS_CLEAR] & ~0x7) | clear
        return model.packet_beats(0, words, last_at="end")


def random_configuration(rng, width, period, lines, templates, noise=True):
    configuration = Configuration(width, period, lines)
    if noise:
        scatter_noise(rng, configuration)
    for plane in range(4):
        bits = int(rng.integers(0, 1 << 62)) | int(rng.integers(0, 1 << 62)) << 2
        bits |= int(rng.integers(0, 1 << 62)) << 1
        configuration.enables(plane, bits)
        configuration.plane(plane, model.TOLERANCE, int(rng.integers(0, 4)))
        configuration.plane(plane, model.NO_MATCH_CODE, int(rng.integers(0, 1 << 16)))
        configuration.pulse(plane, [int(value) for value in rng.integers(0, 256, 128)])
    for plane in range(3):
        configuration.trap(plane, int(rng.integers(0, 10)), int(rng.integers(0, 32)))
    return configuration


def scatter_noise(rng, configuration):
    """Fill reserved words and the unused bits of each register with noise, which the block must ignore."""
    registers = model.Registers()
    for address in range(model.FULL_WORDS):
        noise = int(rng.integers(0, 1 << 32))
        if address == model.STATUS_CLEAR:
            configuration.words[address] |= noise & ~0x7 & 0xFFFFFFFF
            continue
        mask = registers.writable(address)
        if mask is None:
            configuration.words[address] = noise
        else:
            configuration.words[address] = (configuration.words[address] & mask) | (noise & ~mask & 0xFFFFFFFF)


# Page images

def artwork(rng, lines, width, shapes=8, noise=0.01):
    y, x = np.mgrid[0:lines, 0:width].astype(float)
    image = np.zeros((lines, width), dtype=np.uint8)
    for _ in range(shapes):
        kind = rng.integers(0, 3)
        angle = rng.uniform(0, 2 * math.pi)
        x0, y0 = rng.uniform(0, width), rng.uniform(0, lines)
        if kind == 0:
            mask = math.cos(angle) * (x - x0) + math.sin(angle) * (y - y0) > 0
        elif kind == 1:
            radius = rng.uniform(2, max(3, min(width, 3 * lines) / 2))
            mask = (x - x0) ** 2 + (y - y0) ** 2 < radius ** 2
        else:
            mask = abs(math.cos(angle) * (x - x0) + math.sin(angle) * (y - y0)) < rng.uniform(1, 5)
        image ^= mask.astype(np.uint8)
    image ^= (rng.random((lines, width)) < noise).astype(np.uint8)
    return image


def page_images(rng, lines, width, **options):
    return np.stack([artwork(rng, lines, width, **options) for _ in range(4)])


def shortest_period(width):
    return width // 2 + 16


# Cases

def case_workload(program, rng):
    width, lines = 512, 16
    period = shortest_period(width)
    configuration = random_configuration(rng, width, period, lines, program.templates)
    program.step("configure")
    program.beats(configuration.packet())
    program.step("three pages back to back at full stream rate")
    for _ in range(3):
        program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()


def case_config(program, rng):
    width, lines = 64, 6
    period = shortest_period(width)
    first = random_configuration(rng, width, period, lines, program.templates)
    second = random_configuration(rng, width, period, lines, program.templates)
    images = page_images(rng, lines, width)
    program.step("configure")
    program.beats(first.packet())
    program.quiet()
    program.check()
    program.step("page, then at once new tables and the next page")
    program.beats(model.page_beats(images))
    program.beats(second.packet())
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.step("short packet of one pulse table, then a page")
    table = [int(value) for value in rng.integers(0, 256, 128)]
    words = [sum(table[4 * word + i] << (8 * i) for i in range(4)) for word in range(32)]
    program.beats(model.packet_beats(model.PLANE_BASE[model.MAGENTA] + model.PULSE_TABLE, words, last_at="end"))
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.step("short packet of the line geometry, then a page")
    width, lines = 48, 5
    period = shortest_period(width) + 3
    program.beats(model.packet_beats(0, [width, period, lines], last_at="end"))
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.step("narrowest line, one beat a line")
    width, lines = 8, 6
    period = shortest_period(width)
    program.beats(model.packet_beats(0, [width, period, lines], last_at="end"))
    program.beats(model.page_beats(page_images(rng, lines, width, noise=0.3)))
    program.beats(model.page_beats(page_images(rng, lines, width, noise=0.3)))
    program.quiet()
    program.check()
    return dict(last_line=(images, first, second, lines - 1))


def case_framing(program, rng):
    width, lines = 32, 8
    period = shortest_period(width) + 16
    configuration = random_configuration(rng, width, period, lines, program.templates)
    program.step("configure")
    program.beats(configuration.packet())
    program.quiet()
    program.check()

    program.step("early tlast on line 1, late tlast on line 3")
    images = page_images(rng, lines, width)
    extra = [int(value) for value in rng.integers(0, 1 << 32, 3)]
    program.beats(model.page_beats(images, last_of={(1, 1): True}, extra={3: extra}))
    program.quiet()
    program.check()

    program.step("clear the flags with a short packet")
    program.beats(model.packet_beats(model.STATUS_CLEAR, [0b111], last_at="end"))
    program.quiet()
    program.check()

    program.step("stray page data between pages, and a page with a line too many")
    stray = [model.Beat(model.PAGE_DATA, int(value), number == 2) for number, value in enumerate(rng.integers(0, 1 << 32, 3))]
    program.beats(stray)
    program.beats(model.page_beats(page_images(rng, lines + 1, width)))
    program.quiet()
    program.check()

    program.step("tlast on the page start beat, late tlast by one beat, late tlast on the last line")
    program.beats(model.packet_beats(model.STATUS_CLEAR, [0b111], last_at="end"))
    images = page_images(rng, lines, width)
    extra = [int(value) for value in rng.integers(0, 1 << 32, 2)]
    program.beats(model.page_beats(images, last_of={(0, 0): True, (5, 2): True}, extra={2: extra[:1], lines - 1: extra}))
    program.quiet()
    program.check()

    program.step("stream held back for two lines in mid-page")
    program.beats(model.packet_beats(model.STATUS_CLEAR, [0b111], last_at="end"))
    beats = model.page_beats(page_images(rng, lines, width))
    program.beats(beats[:3 * width // 8 + 1])
    program.wait_page(6 * period - 14)
    program.beats(beats[3 * width // 8 + 1:])
    program.quiet()
    program.check()

    program.step("core reset in the middle of row 1, the rest of the page behind it")
    beats = model.page_beats(page_images(rng, lines, width))
    program.beats(model.packet_beats(model.STATUS_CLEAR, [0b111], last_at="end"))
    program.beats(beats[:6 * width // 8])
    program.wait_page(5 * period + 12 + width // 4)
    program.reset(CORE, 40.0)
    program.beats(beats[6 * width // 8:])
    program.quiet()
    program.check()

    program.step("full packet and a page after the reset")
    program.beats(configuration.packet())
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()

    program.step("a page one line short, then the next page")
    images = page_images(rng, lines, width)
    program.beats(model.page_beats(images, lines=lines - 1))
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()


def case_packets(program, rng):
    width, lines = 24, 3
    period = shortest_period(width) + 2
    configuration = random_configuration(rng, width, period, lines, program.templates)

    program.reset(STREAM, 20.0, offer=False)

    def restore(text):
        program.step(text)
        program.beats(configuration.packet())
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()

    def refused_page():
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()

    restore("configure and print")

    program.step("packet cut by an early tlast")
    program.beats(model.packet_beats(0, configuration.words[:100], count=model.FULL_WORDS, last_at="end"))
    refused_page()
    restore("full packet restores printing")

    program.step("stream reset inside a packet")
    beats = configuration.packet()
    program.beats(beats[:150])
    program.reset(STREAM, 20.0)
    program.beats(beats[150:])
    refused_page()
    restore("full packet after the stream reset")

    program.step("core reset with 20 beats of the packet left")
    program.beats(beats[:-20])
    program.reset(CORE, 20.0)
    program.beats(beats[-20:])
    refused_page()
    restore("full packet after the core reset")

    program.step("packet cut before its PAGE_LINES word, then complete packets")
    program.beats(model.packet_beats(0, configuration.words[:2], count=model.FULL_WORDS, last_at="end"))
    program.beats(model.packet_beats(model.TRAP_BASE, [0x0305, 0x1F09, 0], last_at="end"))
    refused_page()
    restore("the first full packet restores printing")

    program.step("cut packet, then a short complete packet")
    program.beats(model.packet_beats(model.PLANE_BASE[model.BLACK], configuration.words[0x100:0x110], count=40, last_at="end"))
    program.beats(model.packet_beats(0, configuration.words[:4], last_at="end"))
    refused_page()
    restore("full packet after the short one")

    program.step("packet with no tlast on its last data beat")
    program.beats(model.packet_beats(0x44, [0x1234, 0x5678], last_at=None))
    program.beats(model.packet_beats(model.TRAP_BASE, [0, 0, 0], last_at="end"))
    refused_page()
    restore("full packet after the unterminated one")

    program.step("packet data with no header")
    program.beats([model.Beat(model.PACKET_DATA, 0x10, False), model.Beat(model.PACKET_DATA, 0x20, True)])
    refused_page()
    restore("full packet after the stray packet data")

    program.step("complete packet of 1024 words from the black plane's window up, most of them above the map")
    words = configuration.words[0x100:0x140] + [int(value) for value in rng.integers(0, 1 << 32, 1024 - 0x40)]
    program.beats(model.packet_beats(0x100, words, last_at="end"))
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()

    for beats in (5, 6, 7):
        program.step(f"header after {beats} of 1030 data beats, then a full packet that keeps the flags")
        program.beats(model.packet_beats(0x200, [int(value) for value in rng.integers(0, 1 << 32, beats)], count=1030,
                                         last_at=None))
        program.beats(configuration.packet(clear=0))
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()
        restore("full packet after the cut long packet")

    program.step("packet while lines are still due")
    images = page_images(rng, lines + 2, width)
    program.beats(model.page_beats(images, lines=2))
    program.beats(configuration.packet())
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()
    refused_page()
    restore("full packet after the discarded one")

    program.step("full packet with a line period too short")
    illegal = configuration.copy()
    illegal.words[model.LINE_PERIOD] = width // 2 + 15
    program.beats(illegal.packet(clear=0))
    refused_page()
    restore("legal full packet")

    program.step("short packet that leaves an illegal line width")
    program.beats(model.packet_beats(model.LINE_WIDTH, [width + 4], last_at="end"))
    refused_page()
    restore("full packet after the illegal width")

    program.step("packets above the register map and on reserved words")
    program.beats(model.packet_beats(0x8001, [8, 0], last_at="end"))
    program.beats(model.packet_beats(0x13C, [int(value) for value in rng.integers(0, 1 << 32, 8)], last_at="end"))
    program.beats(model.packet_beats(0x044, [int(value) for value in rng.integers(0, 1 << 32, 28)], last_at="end"))
    program.beats(model.packet_beats(0x007, [int(value) for value in rng.integers(0, 1 << 32, 57)], last_at="end"))
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()



def case_collisions(program, rng):
    width, lines = 24, 3
    period = shortest_period(width)
    configuration = random_configuration(rng, width, period, lines, program.templates)

    def restore(text):
        program.step(text)
        program.beats(configuration.packet())
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()

    restore("configure and print")
    program.step("short packet with an illegal period that clears the flags on its last word")
    program.beats(model.packet_beats(model.LINE_PERIOD, [width // 2 + 15, lines, 0b111], last_at="end"))
    program.quiet()
    program.check()
    restore("full packet after the illegal period")

    program.step("configuration flag set and cleared in one cycle")
    program.beats(model.packet_beats(model.STATUS_CLEAR, [0b100], last_at=None))
    program.quiet()
    program.check()
    restore("full packet after the unterminated clear")


def case_codes(program, rng):
    templates = program.templates
    width, lines = 64, 12
    period = shortest_period(width)
    top = templates - 1
    center = 1 if model.OFFSETS[top // 16] > 0 else 0

    program.step("entry 0, the highest entry and both no-match codes")
    configuration = Configuration(width, period, lines)
    for plane in range(4):
        configuration.pulse(plane, [(entry * 37 + 11 + plane) & 0xFF for entry in range(128)])
        configuration.plane(plane, model.NO_MATCH_CODE, 0xC3A5 ^ (plane * 0x1111))
    configuration.enables(model.CYAN, 1)
    configuration.enables(model.MAGENTA, 1 << top)
    configuration.plane(model.MAGENTA, model.TOLERANCE, 1 - center)
    configuration.enables(model.YELLOW, (1 << 64) - 1)
    configuration.plane(model.YELLOW, model.TOLERANCE, 3)
    configuration.enables(model.BLACK, 0x5555_5555_5555_5555)
    configuration.plane(model.BLACK, model.TOLERANCE, 2)
    program.beats(configuration.packet())

    images = np.zeros((4, lines, width), dtype=np.uint8)
    y, x = np.mgrid[0:lines, 0:width]
    images[model.CYAN] = (x >= 20) & (x < 40)
    a, b = model.NORMALS[top % 16]
    c = model.OFFSETS[top // 16]
    images[model.MAGENTA] = (a * (x - 24) + b * (y - 6) + c > 0)
    if not center:
        images[model.MAGENTA, 6, 24] = 1
    images[model.YELLOW] = page_images(rng, lines, width)[0]
    images[model.BLACK] = (x - 40) ** 2 + (y - 5) ** 2 < 30
    program.beats(model.page_beats(images))
    program.quiet()
    program.check()

    program.step("trapping at its thresholds and widths")
    second = random_configuration(rng, width, period, lines, templates)
    second.trap(model.CYAN, 1, 31)
    second.trap(model.MAGENTA, 9, 1)
    second.trap(model.YELLOW, 5, 16)
    program.beats(second.packet())
    program.beats(model.page_beats(page_images(rng, lines, width, noise=0.2)))
    second.trap(model.CYAN, 0, 31)
    second.trap(model.MAGENTA, 4, 0)
    second.trap(model.YELLOW, 15, 31)
    program.beats(second.packet())
    program.beats(model.page_beats(page_images(rng, lines, width, noise=0.05)))
    program.quiet()
    program.check()
    return dict(entries=(0, 64 + top))


def case_widest(program, rng):
    width, lines = 10240, 8
    period = 5136
    configuration = random_configuration(rng, width, period, lines, program.templates)
    program.step("widest line at the shortest period")
    program.beats(configuration.packet())
    program.beats(model.page_beats(page_images(rng, lines, width, shapes=40)))
    program.quiet()
    program.check()


def case_resets(program, rng):
    width, lines = 32, 8
    period = shortest_period(width) + 16
    configuration = random_configuration(rng, width, period, lines, program.templates)
    program.reset(CORE, 20.0, offer=False)
    for which, name in ((CORE, "core"), (STREAM, "stream"), (BOTH, "both")):
        program.step(f"configure and print before the {name} reset")
        program.beats(configuration.packet())
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()

        program.step(f"{name} reset in the middle of row 1, the rest of the page offered at once")
        beats = model.page_beats(page_images(rng, lines, width))
        program.beats(beats[:6 * width // 8])
        program.wait_page(5 * period + 12 + width // 4)
        program.reset(which, 20.0)
        program.beats(beats[6 * width // 8:])
        program.quiet()
        program.check()

        program.step(f"{name} reset in mid-packet, a full packet offered at once")
        program.beats(configuration.packet()[:60])
        program.reset(which, 20.0)
        program.beats(configuration.packet())
        program.beats(model.page_beats(page_images(rng, lines, width)))
        program.quiet()
        program.check()

    program.step("both resets in mid-page with test_mode high, which passes them straight through")
    beats = model.page_beats(page_images(rng, lines, width))
    program.beats(beats[:6 * width // 8])
    program.wait_page(5 * period + 12 + width // 4)
    program.reset(BOTH, 40.0, test_mode=True)
    program.beats(configuration.packet())
    program.beats(model.page_beats(page_images(rng, lines, width)))
    program.quiet()
    program.check()


def case_sweep(program, rng):
    width, lines = 16, 1
    period = shortest_period(width)
    configuration = random_configuration(rng, width, period, lines, program.templates)
    program.reset(BOTH, 20.0, offer=False)
    program.step("configure")
    program.beats(configuration.packet())
    program.quiet()
    program.check()
    offsets = [0.3 + 3.1 * number for number in range(16)]
    for which, name in ((CORE, "core"), (STREAM, "stream"), (BOTH, "both")):
        program.step(f"{name} reset swept across a crossing beat")
        for number, offset in enumerate(offsets):
            kind = model.PACKET_DATA if number % 2 == 0 else model.PAGE_DATA
            program.beats([model.Beat(kind, 0x5A5A0000 | number, True)])
            program.delay(offset)
            program.reset(which, 20.0)
            program.beats(configuration.packet())
            program.beats(model.page_beats(page_images(rng, lines, width)))
            program.quiet()
            program.check()


def template_bands(rng, lines, width, numbers, flips):
    """A page image of bands, four for each template number, each band holding that template's edge
    through a pixel of either parity. In two bands the edge is clean. In the other two the pixel on
    the edge is flipped, and a few pixels near the edge in the last rows."""
    band = width // (4 * len(numbers))
    y, x = np.mgrid[0:lines, 0:width]
    image = np.zeros((lines, width), dtype=np.uint8)
    for index, number in enumerate(numbers):
        a, b = model.NORMALS[number % 16]
        c = model.OFFSETS[number // 16]
        for kind in range(4):
            left = (4 * index + kind) * band
            parity, flipped = kind % 2, kind // 2
            x0 = left + band // 2 - 1 + parity
            y0 = 4 + int(rng.integers(0, lines - 8)) if not flipped else 6
            s = a * (x - x0) + b * (y - y0) + c
            inside = (x >= left) & (x < left + band)
            image[inside] = s[inside] > 0
            if flipped:
                image[y0, x0] ^= 1
                lower = inside & (y > y0 + 4) & (x > left) & (x < left + band - 1) & (abs(s) <= 8)
                candidates = np.argwhere(lower)
                for row, column in candidates[rng.choice(len(candidates), size=min(flips, len(candidates)), replace=False)]:
                    image[row, column] ^= 1
    return image


def template_stripes(lines, width, numbers):
    """A page image of regions, two for each template number, filled with stripes whose rising edges
    are that template's edge, so that many pixels of one parity match it exactly."""
    region = width // (2 * len(numbers))
    y, x = np.mgrid[0:lines, 0:width]
    image = np.zeros((lines, width), dtype=np.uint8)
    for index, number in enumerate(numbers):
        a, b = model.NORMALS[number % 16]
        c = model.OFFSETS[number // 16]
        for parity in range(2):
            left = (2 * index + parity) * region
            inside = (x >= left) & (x < left + region)
            centers = inside & (x >= left + 4) & (x < left + region - 4) & (y >= 4) & (y < lines - 4) & (x % 2 == parity)
            phase = max(range(20), key=lambda phase: int((centers & ((a * x + b * y + phase - c) % 20 == 0)).sum()))
            level = (a * x + b * y + phase) % 20
            image[inside] = ((level >= 1) & (level <= 10))[inside]
    return image


def mismatches(image, number):
    """Per care bit of template number, where each pixel's window differs from it."""
    lines, width = image.shape
    padded = np.zeros((lines + 8, width + 8), dtype=np.uint8)
    padded[4:4 + lines, 4:4 + width] = image
    return np.stack([padded[4 + dy:4 + dy + lines, 4 + dx:4 + dx + width] != value
                     for dx, dy, value in model.template(number)])


def place_flips(rng, image, numbers):
    """Flip pixels so that each exact match of a template sees at most one of them among its care bits,
    reaching as many care bits of each template, from even and odd pixels, as it can."""
    care = {number: [(dx, dy) for dx, dy, _ in model.template(number)] for number in numbers}
    exact = {number: {(row, column) for row, column in np.argwhere(mismatches(image, number).sum(0) == 0)}
             for number in numbers}
    seen = set()
    reached = set()
    lines, width = image.shape
    for number in numbers:
        for parity in range(2):
            offsets = list(care[number])
            rng.shuffle(offsets)
            centers = sorted(pixel for pixel in exact[number] if pixel[1] % 2 == parity)
            for dx, dy in offsets:
                if (number, parity, dx, dy) in reached:
                    continue
                for index in rng.permutation(len(centers)):
                    row, column = centers[index]
                    target = (row + dy, column + dx)
                    if not (0 <= target[0] < lines and 0 <= target[1] < width):
                        continue
                    touched = [(other, target[0] - oy, target[1] - ox) for other in numbers for ox, oy in care[other]
                               if (target[0] - oy, target[1] - ox) in exact[other]]
                    if any(entry in seen for entry in touched):
                        continue
                    image[target] ^= 1
                    for other, center_row, center_column in touched:
                        seen.add((other, center_row, center_column))
                        reached.add((other, center_column % 2, target[1] - center_column, target[0] - center_row))
                    break
    return image


def care_bit_tests(image, numbers):
    """(template, parity, care bit) of each pixel that would change its code if that one care bit
    were counted wrong, with the templates numbers enabled at a tolerance of 0."""
    differences = {number: mismatches(image, number) for number in sorted(numbers)}
    counts = {number: differences[number].sum(0) for number in differences}
    found = set()
    lower_exact = np.zeros(image.shape, dtype=bool)
    for number in sorted(numbers):
        single = (counts[number] == 1) & ~lower_exact
        bit = differences[number].argmax(0)
        for row, column in np.argwhere(single):
            found.add((number, column % 2, int(bit[row, column])))
        winner = (counts[number] == 0) & ~lower_exact
        for row, column in np.argwhere(winner):
            found.add((number, column % 2, -1))
        lower_exact |= counts[number] == 0
    return found


def tied_window(rng, first, second, enabled):
    """A 9 x 9 window on which templates first and second share out the care bits where they disagree,
    so that both match at a tolerance of 3 with first ahead or level, and first wins among the enabled
    templates, or None where they disagree too often."""
    cares = {number: {(dx, dy): value for dx, dy, value in model.template(number)} for number in enabled}
    disagree = [place for place, value in cares[first].items() if cares[second].get(place, value) != value]
    if len(disagree) > 6:
        return None
    for _ in range(50):
        window = {(dx, dy): int(rng.integers(0, 2)) for dy in range(-4, 5) for dx in range(-4, 5)}
        window.update(cares[second])
        window.update(cares[first])
        for index in rng.permutation(len(disagree))[:len(disagree) // 2]:
            window[disagree[index]] = cares[second][disagree[index]]
        counts = {number: sum(window[place] != value for place, value in care.items()) for number, care in cares.items()}
        if counts[second] > 3:
            continue
        if min(enabled, key=lambda number: (counts[number], number)) == first:
            return window
    return None


def selection_page(rng, width, groups):
    """Per plane, a page image of nine lines holding windows on which two templates of its group tie or
    nearly tie, for every pair that can, from even and from odd pixels."""
    images = np.zeros((4, 9, width), dtype=np.uint8)
    made = 0
    for plane, group_index in enumerate(groups):
        group = list(range(8 * group_index, 8 * group_index + 8))
        squares = [column for column in range(4, width - 4, 9)]
        for first in group:
            for second in group[group.index(first) + 1:]:
                for parity in range(2):
                    window = tied_window(rng, first, second, group)
                    column = next((column for column in squares if column % 2 == parity), None)
                    if window is None or column is None:
                        continue
                    squares.remove(column)
                    made += 1
                    for (dx, dy), value in window.items():
                        images[plane, 4 + dy, column + dx] = value
    return images, made


def case_templates(program, rng):
    templates = program.templates
    width, lines, flipped_lines = 256, 30, 14
    period = shortest_period(width)
    per_page = 4
    configuration = random_configuration(rng, width, period, lines, templates)
    for plane in range(3):
        configuration.trap(plane, 0, 0)
    for plane in range(4):
        values = [int(value) for value in rng.permutation(256)]
        configuration.pulse(plane, values[:128])
        configuration.plane(plane, model.NO_MATCH_CODE, values[128] | values[129] << 8)
    program.step("configure")
    program.beats(configuration.packet())
    program.quiet()
    program.check()

    rounds = -(-templates // per_page)
    wanted, found = 0, 0
    for page in range(2 * rounds):
        if page % 6 == 0:
            kind = "every care bit, tolerance 0" if page < rounds else "flipped edges, tolerance 1 to 3"
            program.step(f"templates by edge, pages {page + 1} to {min(page + 6, 2 * rounds)} of {2 * rounds}: {kind}")
        if page == rounds:
            lines = flipped_lines
            program.beats(model.packet_beats(model.PAGE_LINES, [lines], last_at="end"))
        images = np.zeros((4, lines, width), dtype=np.uint8)
        for plane in range(4):
            numbers = [(per_page * page + index + 12 * plane) % templates for index in range(per_page)]
            bits = sum(1 << number for number in numbers)
            if page < rounds:
                tolerance = 0
                images[plane] = place_flips(rng, template_stripes(lines, width, numbers), numbers)
                reached = care_bit_tests(images[plane], numbers)
                wanted += sum(2 * (len(model.template(number)) + 1) for number in numbers)
                found += len(reached)
            else:
                tolerance = 1 + (page + plane) % 3
                images[plane] = template_bands(rng, lines, width, numbers, 2 + page % 3)
            program.beats(model.packet_beats(model.PLANE_BASE[plane], [bits & 0xFFFFFFFF, bits >> 32, tolerance],
                                             last_at="end"))
        program.beats(model.page_beats(images))

    program.step("every template enabled, on stripes of sixteen templates a page")
    lines = 30
    program.beats(model.packet_beats(model.PAGE_LINES, [lines], last_at="end"))
    everything = (1 << 64) - 1
    for page in range(templates // 16):
        images = np.zeros((4, lines, width), dtype=np.uint8)
        for plane in range(4):
            numbers = [(16 * page + 4 * plane + index) % templates for index in range(16)]
            images[plane] = place_flips(rng, template_stripes(lines, width, numbers), numbers)
            program.beats(model.packet_beats(model.PLANE_BASE[plane], [everything & 0xFFFFFFFF, everything >> 32,
                                                                       (page + plane) % 4], last_at="end"))
        program.beats(model.page_beats(images))

    program.step("two templates of eight consecutive ones matching at once")
    lines = 9
    program.beats(model.packet_beats(model.PAGE_LINES, [lines], last_at="end"))
    tied = 0
    for page in range(templates // 8):
        groups = [(page + 2 * plane) % (templates // 8) for plane in range(4)]
        for plane, group in enumerate(groups):
            bits = 0xFF << (8 * group)
            program.beats(model.packet_beats(model.PLANE_BASE[plane], [bits & 0xFFFFFFFF, bits >> 32, 3], last_at="end"))
        images, made = selection_page(rng, width, groups)
        tied += made
        program.beats(model.page_beats(images))
    program.quiet()
    program.check()
    print(f"templates: {tied} windows on which two templates of eight consecutive ones match at once")
    print(f"templates: {found} of {wanted} care bits and exact matches, by template, plane and parity, "
          f"decide a code at a tolerance of 0")
    return dict(every_entry=True)


CASES = dict(workload=case_workload, config=case_config, framing=case_framing, packets=case_packets,
             collisions=case_collisions, codes=case_codes, templates=case_templates, widest=case_widest, resets=case_resets, sweep=case_sweep)


# Model runs

def run_model(program, slow):
    core = model.Core(program.templates, slow_discard=slow, resume_latency=12 if slow else 6)
    checks, segment = [], []
    for command in program.commands:
        kind = command[0]
        if kind == "beat":
            segment.append(command[1])
        elif kind == "wait_page":
            segment.append(model.Hold(command[1]))
        elif kind == "quiet":
            core.process(segment, ending=True)
            segment = []
        elif kind == "check":
            checks.append(core.status())
        elif kind == "reset":
            core.process(segment, ending=False)
            segment = []
            core.reset()
    core.process(segment, ending=True)
    return core.pages, checks


def same_pages(first, second):
    if len(first) != len(second):
        return False
    for one, other in zip(first, second):
        if one.cut_by_reset != other.cut_by_reset or one.setting != other.setting:
            return False
        if not one.cut_by_reset and not np.array_equal(one.images, other.images):
            return False
    return True


def estimate_ns(program, pages):
    beats = sum(1 for command in program.commands if command[0] == "beat")
    quiet = sum(1 for command in program.commands if command[0] == "quiet")
    resets = sum(command[2] / 1000 + 200 for command in program.commands if command[0] == "reset")
    page_cycles = sum((page.setting.lines + 4) * page.setting.period for page in pages)
    return beats * 1.5 * CORE_NS + quiet * 80 * CORE_NS + page_cycles * CORE_NS + resets


# Files

def encode(program, checks, limit_ns):
    lines = [f"{HEADER:02X}{int(limit_ns):014X}"]
    checks = iter(checks)
    step = 0
    for command in program.commands:
        kind = command[0]
        if kind == "beat":
            beat = command[1]
            lines.append(f"{BEAT:02X}{0:02X}{beat.kind:02X}{int(beat.last):02X}{beat.data:08X}")
        elif kind == "quiet":
            lines.append(f"{QUIET:02X}{0:014X}")
        elif kind == "check":
            status = next(checks)
            bits = status["valid"] << 3 | status["config_error"] << 2 | status["framing"] << 1 | status["underrun"]
            lines.append(f"{CHECK:02X}{bits:014X}")
        elif kind == "reset":
            _, which, picoseconds, offer = command
            lines.append(f"{RESET:02X}{0:02X}{which:02X}{int(offer):02X}{picoseconds:08X}")
        elif kind == "delay":
            lines.append(f"{DELAY:02X}{command[1]:014X}")
        elif kind == "wait_page":
            lines.append(f"{WAIT_PAGE:02X}{command[1]:014X}")
        elif kind == "step":
            step += 1
            text = command[1].encode("ascii")
            pieces = [text[index:index + 7].ljust(7, b"\0") for index in range(0, len(text), 7)]
            lines.append(f"// step {step}: {command[1]}")
            lines.append(f"{STEP:02X}{len(pieces):02X}{step:012X}")
            lines += [f"{TEXT:02X}{piece.hex().upper()}" for piece in pieces]
    lines.append(f"{END:02X}{0:014X}")
    return lines


def expectations(program, pages):
    lines, entries = [], set()
    for page in pages:
        setting = page.setting
        codes, used = model.page_codes(page.images, setting, program.templates)
        for plane in range(4):
            entry, count = used[plane]
            for parity in range(2):
                for value, mismatches in set(zip(entry[:, parity::2].ravel().tolist(), count[:, parity::2].ravel().tolist())):
                    entries.add((plane, parity, value, mismatches))
        mark = PAGE_CUT if page.cut_by_reset else PAGE_MARK
        lines.append(f"{mark:02X}00{setting.lines:04X}{setting.period:04X}{setting.width:04X}")
        for row in range(setting.lines):
            for pair in range(setting.width // 2):
                word = 0
                for plane in range(4):
                    even, odd = codes[plane][row, 2 * pair], codes[plane][row, 2 * pair + 1]
                    word |= (int(odd) << 8 | int(even)) << (16 * plane)
                lines.append(f"{word:016X}")
    lines.append(f"{EXPECT_END:02X}{len(pages):014X}")
    return lines, entries


def generate(name, templates, folder):
    rng = np.random.default_rng(sum(map(ord, name)))
    program = Program(name, templates)
    facts = CASES[name](program, rng) or {}
    if program.commands[0][0] != "reset":
        program.commands.insert(0, ("reset", BOTH, 100_000, False))
    pages, checks = run_model(program, slow=False)
    slow_pages, slow_checks = run_model(program, slow=True)
    if not same_pages(pages, slow_pages) or checks != slow_checks:
        raise SystemExit(f"{name}: the expected result depends on how fast the FIFO fills")
    expected, entries = expectations(program, pages)

    reached = {entry for _, _, entry, _ in entries}
    if "entries" in facts:
        missing = [entry for entry in (*facts["entries"], -1, -2) if entry not in reached]
        if missing:
            raise SystemExit(f"{name}: pulse table entries {missing} are not reached")
    if "every_entry" in facts:
        wanted = {(plane, parity, 64 * center + number) for plane in range(4) for parity in range(2)
                  for center in range(2) for number in range(templates)}
        found = {(plane, parity, entry) for plane, parity, entry, _ in entries}
        if wanted - found:
            raise SystemExit(f"{name}: {len(wanted - found)} of {len(wanted)} pulse table entries by plane and "
                             f"pixel are not reached, such as {sorted(wanted - found)[:4]}")
        print(f"{name}: every pulse table entry reached in every plane by even and odd pixels, with mismatch "
              f"counts {sorted({count for *_, count in entries if count >= 0})}")
    if "last_line" in facts:
        images, first, second, row = facts["last_line"]
        old = model.page_codes(images, model_setting(first, templates), templates)[0]
        new = model.page_codes(images, model_setting(second, templates), templates)[0]
        if not any((old[plane][row] != new[plane][row]).any() for plane in range(4)):
            raise SystemExit(f"{name}: the last line does not tell the old tables from the new")

    limit_ns = 1.5 * estimate_ns(program, pages) + 50_000
    header = f"// Generated by model/generate_cases.py with TEMPLATES = {templates}; do not edit"
    stimulus = encode(program, checks, limit_ns)
    if max(len(stimulus), len(expected)) > BENCH_WORDS:
        raise SystemExit(f"{name}: {max(len(stimulus), len(expected))} words do not fit the bench's memories")
    (folder / f"{name}.program.hex").write_text("\n".join([header] + stimulus) + "\n")
    (folder / f"{name}.expect.hex").write_text("\n".join([header] + expected) + "\n")
    printed = sum(1 for page in pages if not page.cut_by_reset)
    print(f"{name}: {len(stimulus)} commands, {len(pages)} pages ({printed} whole), {len(checks)} status checks, "
          f"watchdog {limit_ns / 1000:.0f} us")


def model_setting(configuration, templates):
    registers = model.Registers()
    for address, value in enumerate(configuration.words):
        registers.write(address, value)
    return registers.setting(templates)


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases of the top-level testbench.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write (default: all)")
    parser.add_argument("--templates", type=int, help="templates per pixel (default: the RTL's TEMPLATES)")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    templates = arguments.templates or model.templates_of_rtl(ROOT)
    if templates is None:
        raise SystemExit("no TEMPLATES in rtl/eet_plane.v: give --templates")
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        generate(name, templates, folder)


if __name__ == "__main__":
    main()
