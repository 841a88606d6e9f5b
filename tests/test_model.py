# Reference model tests; run with pytest or as python3 tests/test_model.py

import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import alvine_model as am  # noqa: E402
import convert  # noqa: E402

CASES = os.path.join(HERE, "cases")
FORMATS = {name: code for code, name in convert.FORMAT_NAMES.items()}
DESC_KIND = 1
LAST_KIND = 2
AXI_KIND = 3


def case_lines(name):
    with open(os.path.join(CASES, name)) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                yield line.split()


def fp32(value):
    import struct
    return struct.unpack("<I", struct.pack("<f", value))[0]


def uniform_export(desc, components):
    return am.Export(desc, [tuple(components)] * am.THREADS)


def counting_export(desc):
    """Every thread different, so misplaced bytes show."""
    threads = [tuple(fp32(thread + component / 8.0) for component in range(4)) for thread in range(am.THREADS)]
    return am.Export(desc, threads)


def illegal_export(wave):
    return uniform_export(am.Descriptor(wave=wave, fmt=7), (0,) * 4)


def unended_export(wave):
    export = uniform_export(am.Descriptor(wave=wave), (0,) * 4)
    export.last = [False] * am.BEATS
    return export


def one_burst_export(wave):
    return uniform_export(am.Descriptor(type=am.MEMORY, wave=wave, fmt=convert.UNORM8, cmask=1, addr=0x1000),
                          (0,) * 4)


def err_wave(kind, wave):
    return kind << 14 | wave


def read(model, address):
    response, data = model.ahb_read(address)
    assert response == am.OKAY
    return data


# Conversions

def test_conversion_corners():
    count = 0
    for fields in case_lines("conversion_corners.txt"):
        fmt = FORMATS[fields[0]]
        source = int(fields[1], 16)
        expected = int(fields[2], 16)
        result = convert.convert(source, fmt)
        assert result == expected, f"{fields[0]} {fields[1]}: got {result:X}, expected {fields[2]} ({' '.join(fields[3:])})"
        count += 1
    assert count >= 80


def test_fp16_against_numpy():
    try:
        import numpy
    except ImportError:
        return
    patterns = []
    for exponent in range(0x60, 0x90):
        for fraction in (0, 1, 0xFFF, 0x1000, 0x1001, 0x2000, 0x3000, 0x7FE000, 0x7FEFFF, 0x7FF000, 0x7FFFFF):
            for sign in (0, 1):
                patterns.append((sign << 31) | (exponent << 23) | fraction)
    generator = random.Random(7)
    patterns += [generator.getrandbits(32) for _ in range(200000)]
    patterns = [bits for bits in patterns if not convert.is_nan(bits)]
    with numpy.errstate(over="ignore"):
        singles = numpy.array(patterns, dtype=numpy.uint32).view(numpy.float32)
        halves = singles.astype(numpy.float16).view(numpy.uint16)
    for bits, half in zip(patterns, halves.tolist()):
        assert convert.to_fp16(bits) == half, f"{bits:08X}: got {convert.to_fp16(bits):04X}, numpy {half:04X}"


def exact_value(bits):
    sign, significand, power = convert.split(bits)
    value = Fraction(significand) * Fraction(2) ** power
    return -value if sign else value


def test_normalized_against_fractions():
    generator = random.Random(11)
    values = [generator.uniform(-1.25, 1.25) for _ in range(20000)]
    values += [k / 510.0 for k in range(-520, 521)] + [k / 131070.0 for k in range(-400, 400)]
    for value in values:
        bits = fp32(value)
        exact = exact_value(bits)
        for fmt, scale, width in ((convert.UNORM8, 255, 8), (convert.UNORM16, 65535, 16),
                                  (convert.SNORM8, 127, 8), (convert.SNORM16, 32767, 16)):
            low = 0 if fmt in (convert.UNORM8, convert.UNORM16) else -1
            clamped = min(max(exact, low), 1)
            expected = round(clamped * scale) & ((1 << width) - 1)
            assert convert.convert(bits, fmt) == expected, f"{convert.FORMAT_NAMES[fmt]} {bits:08X}"


# Descriptor and packing

def test_descriptor_fields():
    desc = am.Descriptor(type=am.MEMORY, wave=45, swizzle=(3, 5, 0, 4), fmt=convert.UNORM16, cmask=0xB,
                         target=6, addr=0xFFFFFFFC)
    bits = desc.to_bits()
    assert bits < 1 << 62
    assert bits & 0x3 == 3
    assert (bits >> 2) & 0x3F == 45
    assert (bits >> 8) & 0xFFF == 3 | 5 << 3 | 0 << 6 | 4 << 9
    assert (bits >> 20) & 0x7 == 2
    assert (bits >> 23) & 0xF == 0xB
    assert (bits >> 27) & 0x7 == 6
    assert bits >> 30 == 0xFFFFFFFC
    assert am.Descriptor.from_bits(bits) == desc
    assert desc.size() == 6


def test_pack_thread_swizzle_and_mask():
    components = (0x3F800000, 0x3F000000, 0xBF800000, 0x7FC00000)
    desc = am.Descriptor(swizzle=(3, 5, 0, 4), cmask=0b1011, fmt=convert.UNORM8)
    assert am.pack_thread(components, desc) == bytes([0x00, 0xFF, 0x00])
    desc.fmt = convert.FP16
    assert am.pack_thread(components, desc) == bytes([0x00, 0x7E, 0x00, 0x3C, 0x00, 0x00])
    desc.fmt = convert.FP32
    assert am.pack_thread(components, desc) == bytes.fromhex("0000c07f" "0000803f" "00000000")


def test_beats_round_trip():
    desc = am.Descriptor()
    export = counting_export(desc)
    beats = am.beats_from_threads(export.threads)
    assert all(beat < 1 << 512 for beat in beats)
    assert am.threads_from_beats(beats) == export.threads
    assert (beats[1] >> (32 * 5)) & 0xFFFFFFFF == fp32(5 + 1 / 8.0)


def test_illegal_fields():
    assert not am.Descriptor(swizzle=(0, 1, 2, 6), cmask=0x1).legal()
    assert not am.Descriptor(swizzle=(7, 1, 2, 3)).legal()
    assert not am.Descriptor(fmt=6).legal()
    assert not am.Descriptor(cmask=0).legal()
    assert not am.Descriptor(type=am.MEMORY, addr=0x1002).legal()
    assert am.Descriptor(type=am.PARAMETER, addr=0x1002).legal()


def test_two_passes():
    assert not am.two_passes(am.Descriptor(type=am.PARAMETER))
    assert am.two_passes(am.Descriptor(type=am.POSITION))
    assert not am.two_passes(am.Descriptor(type=am.POSITION, cmask=0x3))
    assert am.two_passes(am.Descriptor(type=am.COLOR, cmask=0x7))
    assert not am.two_passes(am.Descriptor(type=am.MEMORY, fmt=convert.FP16))
    assert am.two_passes(am.Descriptor(type=am.PARAMETER, fmt=convert.UNORM8), lanes=8)
    assert not am.two_passes(am.Descriptor(type=am.POSITION, fmt=7))
    assert not am.two_passes(am.Descriptor(type=am.MEMORY, addr=0x1001))
    assert not am.two_passes(am.Descriptor(type=am.POSITION, swizzle=(0, 1, 2, 6)))
    assert not am.two_passes(am.Descriptor(cmask=0), lanes=8)
    assert am.AlvineModel().export_cycles(am.Descriptor()) == 16
    assert am.AlvineModel(lanes=8).export_cycles(am.Descriptor()) == 32


# Rings

def test_ring_layout_of_a_six_byte_export():
    model = am.AlvineModel()
    for _ in range(31):
        model.accept(uniform_export(am.Descriptor(), (0, 0, 0, 0)))
    model.accept(uniform_export(am.Descriptor(cmask=0x3), (0, 0, 0, 0)))
    model.accept(uniform_export(am.Descriptor(fmt=convert.FP16, cmask=0x7), (0, 0, 0, 0)))
    assert model.param_ring.free == 8
    for _ in range(32):
        model.credit(False, 63)
    model.credit(False, 24)
    assert model.param_ring.free == 2048 and model.err == 0

    desc = am.Descriptor(wave=9, fmt=convert.FP16, cmask=0x7)
    export = counting_export(desc)
    record = model.accept(export)
    assert record.base == 2040
    assert model.done[-1] == am.Done(wave=9, type=am.PARAMETER, base=2040, error=False)
    assert model.param_ring.pointer == 16 and model.param_ring.free == 2048 - 24

    image = am.packed_image(export)
    assert len(image) == 384
    for fields in case_lines("ring_s6_layout.txt"):
        if fields[0] == "entry":
            k, entry, bank, row, slot = (int(x) for x in fields[1:])
            assert (record.base + k) % am.PARAM_ENTRIES == entry
            assert am.ring_location(False, entry) == (bank, row, slot)
            assert model.param_ring.contents[entry] == image[16 * k:16 * k + 16]
        else:
            beat, k, first, last = (int(x) for x in fields[1:5])
            touched = {entry: (low, high, full) for entry, low, high, full in am.beat_entries(6, beat)}
            assert touched[k] == (first, last + 1, fields[5] == "full")

    # thread 5 y lands in entry 2 (ring entry 2042) bytes 0 and 1
    assert model.param_ring.contents[2042][0:2] == convert.encode(fp32(5 + 1 / 8.0), convert.FP16)
    low, high = model.read_ring(False, 2047)
    assert low == image[96:112] and high == image[112:128]


def test_every_size_touches_at_most_four_slots():
    for size in (1, 2, 3, 4, 6, 8, 12, 16):
        for beat in range(am.BEATS):
            entries = [entry for entry, _, _, _ in am.beat_entries(size, beat)]
            assert len(entries) <= 4
            assert len({entry % 4 for entry in entries}) == len(entries)
        assert am.beat_entries(size, 15)[-1][3]


def test_position_ring():
    model = am.AlvineModel()
    record = model.accept(counting_export(am.Descriptor(type=am.POSITION, wave=3)))
    assert record.base == 0
    assert model.pos_ring.free == 512 - 64
    assert am.ring_location(True, 63) == (1, 31, 3)
    assert model.pos_ring.contents[63] == am.packed_image(counting_export(am.Descriptor()))[1008:1024]
    assert model.register_value(am.REG_POS_FREE) == 448


def test_allocation_waits_for_space():
    model = am.AlvineModel()
    for _ in range(32):
        model.accept(uniform_export(am.Descriptor(), (0, 0, 0, 0)))
    raised = False
    try:
        model.accept(uniform_export(am.Descriptor(cmask=1, fmt=convert.UNORM8), (0, 0, 0, 0)))
    except am.ModelError:
        raised = True
    assert raised


def test_credit_saturation():
    model = am.AlvineModel()
    model.accept(uniform_export(am.Descriptor(), (0, 0, 0, 0)))
    assert model.param_ring.free == 1984
    model.credit(False, 63)
    assert model.param_ring.free == 2047 and model.err == 0
    model.credit(False, 2)
    assert model.param_ring.free == 2048
    assert model.err & am.ERR_CREDIT
    assert model.err_wave == 0


# Done order and back ends

def test_done_waits_for_an_older_memory_export():
    model = am.AlvineModel()
    model.accept(uniform_export(am.Descriptor(type=am.MEMORY, wave=1, fmt=convert.UNORM8, cmask=1, addr=0x3000),
                                (0x3F800000, 0, 0, 0)))
    model.accept(uniform_export(am.Descriptor(type=am.PARAMETER, wave=2), (0, 0, 0, 0)))
    assert model.done == []
    assert model.status() == (2 << 8) | 1
    assert len(model.bursts) == 1
    assert model.bursts[0].address == 0x3000 and model.bursts[0].strobe == (1 << 64) - 1
    assert model.bursts[0].data == bytes([0xFF] * 64)
    model.b_response(am.BRESP_EXOKAY)
    assert model.done == [am.Done(1, am.MEMORY, 0, False), am.Done(2, am.PARAMETER, 0, False)]
    assert model.done_count == 2 and model.status() == 0


def test_memory_error_response():
    model = am.AlvineModel()
    model.accept(uniform_export(am.Descriptor(type=am.MEMORY, wave=33, fmt=convert.FP16, cmask=1, addr=0x40),
                                (0, 0, 0, 0)))
    assert len(model.bursts) == 2
    model.b_response(am.BRESP_SLVERR)
    assert model.done == []
    model.b_response(am.BRESP_OKAY)
    assert model.done == [am.Done(33, am.MEMORY, 0, True)]
    assert model.err == am.ERR_AXI and model.err_wave == 33


def test_unaligned_memory_export():
    model = am.AlvineModel()
    export = counting_export(am.Descriptor(type=am.MEMORY, wave=4, addr=0x1020))
    export.masks[0] = 0b1110
    model.accept(export)
    bursts = model.bursts
    assert [burst.address for burst in bursts] == [0x1000 + 64 * k for k in range(17)]
    assert bursts[0].strobe == 0xFFFF0000 << 32
    assert bursts[1].strobe == (1 << 64) - 1
    assert bursts[16].strobe == 0xFFFFFFFF
    image = am.packed_image(export)
    assert bursts[0].strobed_bytes() == {48 + i: image[16 + i] for i in range(16)}
    assert bursts[16].strobed_bytes() == {i: image[992 + i] for i in range(32)}
    wdata, wstrb, wlast = bursts[1].w_beats()[1]
    assert wstrb == 0xFFFFFFFF and wlast
    assert wdata == int.from_bytes(image[64:96], "little")
    for _ in range(16):
        model.b_response(am.BRESP_OKAY)
    assert model.done == []
    model.b_response(am.BRESP_OKAY)
    assert model.done == [am.Done(4, am.MEMORY, 0, False)]


def test_masked_narrow_memory_export():
    model = am.AlvineModel()
    export = uniform_export(am.Descriptor(type=am.MEMORY, fmt=convert.UNORM8, cmask=0x7, addr=0x2004),
                            (0x3F800000, 0, 0x3F800000, 0))
    export.masks = [0b0101] * am.BEATS
    model.accept(export)
    assert [burst.address for burst in model.bursts] == [0x2000, 0x2040, 0x2080, 0x20C0]
    assert model.bursts[3].strobe == 0x1
    assert model.bursts[0].strobe & 0xF == 0
    first = model.bursts[0].strobed_bytes()
    assert [first[4], first[5], first[6]] == [0xFF, 0x00, 0xFF]
    assert 7 not in first and 10 in first


def test_inactive_export_still_sends_its_bursts():
    model = am.AlvineModel()
    export = uniform_export(am.Descriptor(type=am.MEMORY, fmt=convert.UNORM8, cmask=1, addr=0x80), (0, 0, 0, 0))
    export.masks = [0] * am.BEATS
    model.accept(export)
    assert len(model.bursts) == 1 and model.bursts[0].strobe == 0


def test_color_link_credits():
    model = am.AlvineModel()
    first = uniform_export(am.Descriptor(type=am.COLOR, wave=7, target=5, fmt=convert.UNORM8), (0x3F800000,) * 4)
    model.accept(first)
    assert len(model.color_words) == 8
    assert [word.last for word in model.color_words] == [False] * 7 + [True]
    assert model.color_words[0] == am.ColorWord(bytes([0xFF] * 32), 5, 7, False)
    assert model.done == [am.Done(7, am.COLOR, 0, False)]

    model.accept(uniform_export(am.Descriptor(type=am.COLOR, wave=8, fmt=convert.UNORM8, cmask=1), (0,) * 4))
    model.accept(uniform_export(am.Descriptor(wave=9), (0,) * 4))
    assert len(model.color_words) == 8 and len(model.done) == 1
    model.color_credit()
    assert len(model.color_words) == 9 and len(model.done) == 1
    model.color_credit()
    assert model.color_words[-1].last
    assert [done.wave for done in model.done] == [7, 8, 9]
    for _ in range(8):
        model.color_credit()
    assert model.err == 0
    model.color_credit()
    assert model.err == am.ERR_CREDIT


def test_illegal_export_is_discarded_in_order():
    model = am.AlvineModel()
    model.accept(uniform_export(am.Descriptor(type=am.COLOR, wave=1, cmask=1), (0,) * 4))
    record = model.accept(uniform_export(am.Descriptor(type=am.PARAMETER, wave=2, fmt=7), (0,) * 4))
    assert record.discarded
    assert model.param_ring.free == 2048
    assert model.err == am.ERR_DESC and model.err_wave == 2
    assert [done.wave for done in model.done] == [1, 2]
    assert model.done[1] == am.Done(2, am.PARAMETER, 0, True)


def test_last_flag_error():
    model = am.AlvineModel()
    export = uniform_export(am.Descriptor(wave=12), (0,) * 4)
    export.last = [False] * 16
    model.accept(export)
    assert model.err == am.ERR_LAST and model.err_wave == 12
    assert model.done == [am.Done(12, am.PARAMETER, 0, False)]


def test_open_limit():
    model = am.AlvineModel()
    for wave in range(32):
        model.accept(uniform_export(am.Descriptor(type=am.MEMORY, wave=wave, fmt=convert.UNORM8, cmask=1,
                                                  addr=0x1000 * wave), (0,) * 4))
    assert model.status() == (32 << 8) | 1
    raised = False
    try:
        model.accept(uniform_export(am.Descriptor(), (0,) * 4))
    except am.ModelError:
        raised = True
    assert raised


# Registers

def test_registers():
    model = am.AlvineModel()
    assert model.ahb_read(am.REG_ID) == (am.OKAY, 0x41455850)
    assert model.ahb_read(am.REG_CTRL) == (am.OKAY, 1)
    assert model.ahb_read(am.REG_PARAM_FREE) == (am.OKAY, 2048)
    assert model.ahb_read(am.REG_POS_FREE) == (am.OKAY, 512)
    assert model.ahb_read(0x20) == (am.OKAY, 0)
    assert model.ahb_read(0x06) == (am.ERROR, 0)
    assert model.ahb_read(am.REG_CTRL, size=1) == (am.ERROR, 0)
    assert model.ahb_write(am.REG_ID, 0) == am.OKAY
    assert model.ahb_read(am.REG_ID)[1] == 0x41455850
    for address in (am.REG_STATUS, am.REG_ERR_WAVE, am.REG_PARAM_FREE, am.REG_POS_FREE, am.REG_DONE_COUNT):
        before = model.ahb_read(address)
        assert model.ahb_write(address, 0xFFFFFFFF) == am.OKAY
        assert model.ahb_read(address) == before

    model.accept(uniform_export(am.Descriptor(wave=5, cmask=0), (0,) * 4))
    model.credit(True, 1)
    assert model.ahb_read(am.REG_ERR) == (am.OKAY, am.ERR_DESC | am.ERR_CREDIT)
    assert model.ahb_write(am.REG_ERR, am.ERR_CREDIT) == am.OKAY
    assert model.ahb_read(am.REG_ERR) == (am.OKAY, am.ERR_DESC)
    assert model.ahb_read(am.REG_ERR_WAVE) == (am.OKAY, err_wave(DESC_KIND, 5))
    assert model.ahb_read(am.REG_DONE_COUNT) == (am.OKAY, 1)

    assert model.ahb_write(am.REG_CTRL, 0xFFFFFFFE) == am.OKAY
    assert model.ahb_read(am.REG_CTRL) == (am.OKAY, 0)
    raised = False
    try:
        model.accept(uniform_export(am.Descriptor(), (0,) * 4))
    except am.ModelError:
        raised = True
    assert raised


def test_err_wave_keeps_the_first_error():
    model = am.AlvineModel()
    model.accept(one_burst_export(20))
    model.accept(unended_export(21))
    model.accept(illegal_export(22))
    model.b_response(am.BRESP_DECERR)
    assert [done.wave for done in model.done] == [20, 21, 22]
    assert read(model, am.REG_ERR) == am.ERR_DESC | am.ERR_LAST | am.ERR_AXI
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 21)


def test_err_wave_kinds():
    model = am.AlvineModel()
    assert read(model, am.REG_ERR_WAVE) == 0
    model.accept(illegal_export(5))
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 5)

    # Clearing ERR keeps the wave until the next error
    model.ahb_write(am.REG_ERR, 0xF)
    assert read(model, am.REG_ERR) == 0
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 5)
    model.accept(unended_export(6))
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 6)

    model.ahb_write(am.REG_ERR, am.ERR_LAST)
    model.accept(one_burst_export(7))
    model.b_response(am.BRESP_SLVERR)
    assert read(model, am.REG_ERR) == am.ERR_AXI
    assert read(model, am.REG_ERR_WAVE) == err_wave(AXI_KIND, 7)

    # An export with both input errors
    model = am.AlvineModel()
    export = illegal_export(9)
    export.last = [True] + [False] * 15
    model.accept(export)
    assert read(model, am.REG_ERR) == am.ERR_DESC | am.ERR_LAST
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 9)


def test_err_wave_priority_in_one_cycle():
    for export, kind, bit in ((unended_export(31), LAST_KIND, am.ERR_LAST),
                              (illegal_export(31), DESC_KIND, am.ERR_DESC)):
        model = am.AlvineModel()
        model.accept(one_burst_export(30))
        with model.cycle():
            model.b_response(am.BRESP_SLVERR)
            model.accept(export)
            assert read(model, am.REG_ERR) == 0
        assert read(model, am.REG_ERR) == bit | am.ERR_AXI
        assert read(model, am.REG_ERR_WAVE) == err_wave(kind, 31)


def test_err_clear_and_new_error_in_one_cycle():
    model = am.AlvineModel()
    model.accept(illegal_export(1))

    # The write and the new error of the same bit leave it set, and the new error loads
    with model.cycle():
        model.ahb_write(am.REG_ERR, am.ERR_DESC)
        model.accept(illegal_export(2))
    assert read(model, am.REG_ERR) == am.ERR_DESC
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 2)

    with model.cycle():
        model.accept(unended_export(3))
        model.ahb_write(am.REG_ERR, 0xF)
    assert read(model, am.REG_ERR) == am.ERR_LAST
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 3)


def test_err_partial_clear_holds_the_wave():
    model = am.AlvineModel()
    model.accept(one_burst_export(3))
    model.accept(illegal_export(1))
    model.accept(unended_export(2))
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 1)

    with model.cycle():
        model.ahb_write(am.REG_ERR, am.ERR_DESC)
        model.b_response(am.BRESP_SLVERR)
    assert read(model, am.REG_ERR) == am.ERR_LAST | am.ERR_AXI
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 1)

    model.ahb_write(am.REG_ERR, am.ERR_LAST | am.ERR_AXI)
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 1)
    model.accept(unended_export(4))
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 4)


def test_err_wave_ignores_credit():
    model = am.AlvineModel()
    model.credit(False, 1)
    assert read(model, am.REG_ERR) == am.ERR_CREDIT
    assert read(model, am.REG_ERR_WAVE) == 0

    model.accept(unended_export(8))
    assert read(model, am.REG_ERR) == am.ERR_CREDIT | am.ERR_LAST
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 8)

    with model.cycle():
        model.ahb_write(am.REG_ERR, am.ERR_LAST)
        model.color_credit()
        model.accept(illegal_export(9))
    assert read(model, am.REG_ERR) == am.ERR_CREDIT | am.ERR_DESC
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 9)

    with model.cycle():
        model.ahb_write(am.REG_ERR, 0xF)
        model.credit(True, 1)
    assert read(model, am.REG_ERR) == am.ERR_CREDIT
    assert read(model, am.REG_ERR_WAVE) == err_wave(DESC_KIND, 9)


def test_core_reset_clears_err_wave():
    model = am.AlvineModel()
    model.accept(illegal_export(4))
    model.reset_core()
    assert read(model, am.REG_ERR) == 0
    assert read(model, am.REG_ERR_WAVE) == 0
    model.accept(unended_export(5))
    assert read(model, am.REG_ERR_WAVE) == err_wave(LAST_KIND, 5)

    # An error at the edge where reset asserts is lost
    with model.cycle():
        model.accept(illegal_export(6))
        model.assert_core_reset()
    model.release_core_reset()
    assert read(model, am.REG_ERR) == 0
    assert read(model, am.REG_ERR_WAVE) == 0


def test_earlier_releases_keep_the_latest_wave():
    for release in ("1.0", "1.1", "2.0"):
        model = am.AlvineModel(release=release)
        model.accept(one_burst_export(20))
        model.accept(unended_export(21))
        model.accept(illegal_export(22))
        assert read(model, am.REG_ERR_WAVE) == 22
        model.b_response(am.BRESP_DECERR)
        assert read(model, am.REG_ERR_WAVE) == 20

        # The input's wave goes ahead of AXI at one edge
        model.accept(one_burst_export(23))
        with model.cycle():
            model.b_response(am.BRESP_SLVERR)
            model.accept(unended_export(24))
        assert read(model, am.REG_ERR) == am.ERR_DESC | am.ERR_LAST | am.ERR_AXI
        assert read(model, am.REG_ERR_WAVE) == 24

    raised = False
    try:
        am.AlvineModel(release="2.2")
    except ValueError:
        raised = True
    assert raised


# Resets

def test_core_reset_drains_offered_bursts():
    model = am.AlvineModel()
    model.accept(counting_export(am.Descriptor(type=am.MEMORY, wave=6, addr=0x1020)))
    model.accept(uniform_export(am.Descriptor(wave=7), (0,) * 4))
    model.b_response(am.BRESP_OKAY)
    model.b_response(am.BRESP_OKAY)
    model.ahb_write(am.REG_CTRL, 0)

    model.assert_core_reset(offered_bursts=3)
    assert model.ahb_read(am.REG_CTRL) == (am.ERROR, 0)
    assert model.ahb_read(am.REG_ID) == (am.OKAY, 0x41455850)
    assert model.ahb_write(am.REG_STATUS, 0) == am.ERROR
    assert model.ahb_write(am.REG_ID, 0) == am.OKAY
    assert len(model.waiting_bursts()) == 3
    assert sum(burst.state == "dropped" for burst in model.bursts) == 12
    raised = False
    try:
        model.release_core_reset()
    except am.ModelError:
        raised = True
    assert raised

    # An error response in the drain belongs to an abandoned export and is not reported
    model.b_response(am.BRESP_OKAY)
    model.b_response(am.BRESP_DECERR)
    model.b_response(am.BRESP_OKAY)
    model.release_core_reset()
    assert model.done == []
    assert model.err == 0 and model.err_wave == 0
    assert model.ahb_read(am.REG_CTRL) == (am.OKAY, 1)
    assert model.param_ring.free == 2048 and model.param_ring.pointer == 0
    assert model.param_ring.contents[0] is not None


def test_power_on_reset_awaits_nothing():
    model = am.AlvineModel()
    model.accept(counting_export(am.Descriptor(type=am.MEMORY, addr=0x40)))
    model.assert_power_on_reset()
    assert model.waiting_bursts() == []
    model.release_core_reset()
    assert model.err == 0


def test_credits_in_reset_are_dropped():
    model = am.AlvineModel()
    model.accept(uniform_export(am.Descriptor(), (0,) * 4))
    model.assert_core_reset()
    model.credit(False, 63)
    model.color_credit()
    model.release_core_reset()
    assert model.param_ring.free == 2048 and model.err == 0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as problem:  # report every failure, then count
            failed += 1
            print(f"FAILED {test.__name__}: {type(problem).__name__}: {problem}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
