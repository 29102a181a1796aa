#!/usr/bin/env python3
# Self-checks of the reference model

import os
import sys
import time
import traceback

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import frontend  # noqa: E402
import valga_model as model  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")


# Samples and code

def test_sample_decoding():
    words = np.zeros(model.WORDS, dtype=np.uint32)
    words[0] = 0x000000E4
    words[1] = 0xC0000000
    samples = model.decode_words(words)
    assert list(samples[:5]) == [1, 3, -1, -3, 1], samples[:5]
    assert samples[16 + 15] == -3 and samples[16 + 14] == 1
    assert np.array_equal(model.encode_samples(samples), words)


def test_code_first_chips():
    # s1 history a(j) = a(j - 5) xor a(j - 9) from all ones, chip i = a(i - 6)
    history = [1] * 9
    for _ in range(model.CODE_LENGTH):
        history.append(history[-5] ^ history[-9])
    expected = history[2:2 + model.CODE_LENGTH]
    assert list(model.CODE_BITS) == expected
    assert "".join(map(str, model.CODE_BITS[:17])) == "11111110000011110"


def test_code_period():
    state = 0x1FF
    period = None
    for step in range(1, 1024):
        feedback = (state >> 4 ^ state >> 8) & 1
        state = (state << 1 | feedback) & 0x1FF
        if state == 0x1FF:
            period = step
            break
    assert period == model.CODE_LENGTH, period
    assert int(model.CODE_BITS.sum()) == 256


def test_wipeoff_hand():
    samples = np.ones(model.SAMPLES, dtype=np.int64)
    real, imaginary = model.wipeoff(samples, 0)
    assert (real[0], imaginary[0], real[1], imaginary[1]) == (-1, 1, 1, -1)

    # hypothesis 13 starts at chip 6.5 and reaches chip 7 at sample 17
    real, imaginary = model.wipeoff(samples, 13)
    assert (real[7], imaginary[7]) == (1, -1)
    assert (real[8], imaginary[8]) == (-1, -1)
    real, imaginary = model.wipeoff(samples, 14)
    assert (real[0], imaginary[0]) == (1, -1)

    chips = model.chip_indices(1021)[0]
    assert chips[0] == 510 and chips[16] == 510 and chips[17] == 0


def test_frontend_alignment():
    for phase in (0, 517, 1021):
        chips = frontend.Satellite(0.0, phase, 1.0).chips()
        assert np.array_equal(chips, model.CODE_SIGNS[model.chip_indices(phase)[0]]), phase
    assert abs(frontend.frequency_bin(frontend.channel_frequency(0)) - 35.16) < 0.01
    assert abs(frontend.frequency_bin(frontend.channel_frequency(-7)) - 1098.78) < 0.01


# Transform

def test_fft_against_numpy():
    generator = np.random.default_rng(1)
    values = np.array([1, 3, -1, -3])
    real = generator.choice(values, size=(32, model.POINTS))
    imaginary = generator.choice(values, size=(32, model.POINTS))
    out_real, out_imaginary = model.fft_segment(real, imaginary)
    reference = np.fft.fft(real + 1j * imaginary, axis=-1)[:, model.BITREV]
    error = np.abs(out_real + 1j * out_imaginary - reference)

    # each twiddle's rounding (variance 1/6) grows by 2 in power per later stage
    bound = np.sqrt(sum(2.0 ** (11 - 2 * pair) / 6 for pair in range(1, 6)))
    rms = np.sqrt(np.mean(error ** 2))
    assert rms < bound, (rms, bound)
    assert error.max() < 6 * bound, error.max()


def test_fft_exact_cases():
    real = np.zeros(model.POINTS, dtype=np.int64)
    imaginary = np.zeros(model.POINTS, dtype=np.int64)
    real[0], imaginary[0] = 3, -1
    out_real, out_imaginary = model.fft_segment(real, imaginary)
    assert np.all(out_real == 3) and np.all(out_imaginary == -1)

    out_real, out_imaginary = model.fft_segment(np.full(model.POINTS, -3), np.full(model.POINTS, 1))
    assert out_real[0] == -3 * model.POINTS and out_imaginary[0] == model.POINTS
    assert not np.any(out_real[1:]) and not np.any(out_imaginary[1:])


def test_fft_tone_position():
    angle = 2 * np.pi * 100 * np.arange(model.POINTS) / model.POINTS
    real = np.round(3 * np.cos(angle)).astype(np.int64)
    imaginary = np.round(3 * np.sin(angle)).astype(np.int64)
    out_real, out_imaginary = model.fft_segment(real, imaginary)
    power = out_real ** 2 + out_imaginary ** 2
    assert int(np.argmax(power)) == model.bit_reverse(100) == 0x130


def test_fft_widths():
    angle = 2 * np.pi * np.arange(model.POINTS)[None, :] * np.arange(0, 2048, 7)[:, None] / 2048
    real = np.where(np.cos(angle) >= 0, 3, -3)
    imaginary = np.where(np.sin(angle) >= 0, 3, -3)
    model.fft_segment(real, imaginary)
    model.fft_segment(-imaginary, real)
    try:
        model.fft_segment(np.full(model.POINTS, 4), np.zeros(model.POINTS))
    except OverflowError:
        return
    raise AssertionError("an input outside 3 bits passed")


def test_power_saturation():
    # samples whose wipeoff gives z(m) = 3 + 3j at hypothesis 0
    alternate = 1 - 2 * (np.arange(model.SAMPLES // 2) & 1)
    wiped = np.empty(model.SAMPLES, dtype=np.int64)
    wiped[0::2] = 3 * alternate
    wiped[1::2] = -3 * alternate
    samples = wiped * model.CODE_SIGNS[model.chip_indices(0)[0]]
    powers = model.segment_powers(samples, [0])[0]
    assert np.all(powers[:, 0] == model.POWER_MAX)
    assert not np.any(powers[:, 1:])
    assert model.bin_sums(samples, [0])[0, 0] == 4 * model.POWER_MAX


# Windows

def test_window_ownership():
    starts = list(model.RESET_STARTS)
    starts[0:5] = [100, 100, 104, 2044, 0]
    words = model.read_words(starts)
    assert list(words[0]) == list(range(8))
    assert list(words[1]) == list(range(8))
    assert list(words[2]) == [4, 5, 6, 7, 20, 21, 22, 23]
    assert list(words[4]) == [28, 29, 30, 31, 36, 37, 38, 39]
    owners = model.bin_owners(starts)
    assert owners[2047] == 3 * 8 + 3 and owners[0] == 3 * 8 + 4 and owners[99] == -1

    sums = np.tile(np.arange(model.POINTS, dtype=np.int64), (2, 1))
    sums[1] = 5
    values, offsets = model.slot_values(sums, starts)
    assert values[0, 3] == 2047 and offsets[0, 3] == 3
    assert values[0, 2] == 111 and offsets[0, 2] == 7
    assert np.all(values[1] == 5) and not np.any(offsets[1])


def test_reset_starts():
    formula = [round(35.16 + 140.625 * (slot - 7) - 3.5) % 2048 for slot in range(model.SLOTS)]
    assert formula == list(model.RESET_STARTS)


def test_register_writes():
    assert [model.write_first(value) for value in (0, 1021, 1022, 1023, 0x403)] == [0, 1021, 0, 1, 3]
    assert [model.write_count(value) for value in (5, 1021, 1022, 1023)] == [5, 1021, 1021, 1021]
    assert model.write_start(0xFFFF) == 0x7FF
    assert list(model.search_hypotheses(1019, 6)) == [1019, 1020, 1021, 0, 1, 2, 3]


# Peak detection

def full_search(peaks, first=0):
    hypotheses = model.search_hypotheses(first, 1021)
    values = np.full((hypotheses.size, 1), 10, dtype=np.int64)
    for hypothesis, value in peaks.items():
        values[hypotheses == hypothesis, 0] = value
    offsets = np.zeros_like(values)
    return model.peak_detect(values, offsets, hypotheses)[0][:3]


def test_second_best_two_away():
    assert full_search({100: 80, 102: 90, 104: 100}) == (100, 80, 104)


def test_second_best_around_the_wrap():
    # 1,019 and 0 both lie within two of 1,021 around the code, so the second is the background
    assert full_search({0: 80, 1019: 90, 1021: 100}) == (100, 10, 1021)


def test_best_first_in_search_order():
    assert full_search({5: 50, 1010: 50}, first=1000) == (50, 50, 1010)
    hypotheses = model.search_hypotheses(7, 2)
    values = np.array([[3], [9], [4]])
    assert model.peak_detect(values, np.zeros_like(values), hypotheses)[0] == (9, 0, 8, 0)


# Records

def test_record_packing():
    record = model.pack_record(0xABCDEF, 0x123456, 1021, 7)
    assert record == 0x1FFD123456ABCDEF
    assert model.unpack_record(record) == (0xABCDEF, 0x123456, 1021, 7, 0)
    for fields in ((1 << 24, 0, 0, 0), (0, 0, 1022, 0), (0, 0, 0, 8)):
        try:
            model.pack_record(*fields)
        except OverflowError:
            continue
        raise AssertionError(f"fields {fields} packed")


def test_case_records():
    names = sorted(os.listdir(CASES))
    folders = [name for name in names
               if os.path.isfile(os.path.join(CASES, name, "records.hex"))]
    assert len(folders) >= 8, folders
    for name in folders:
        folder = os.path.join(CASES, name)
        for file_name in ("snapshot.hex", "config.hex", "records.hex"):
            with open(os.path.join(folder, file_name)) as handle:
                assert handle.readline().startswith("// generated by"), (name, file_name)
        first, count, starts = model.read_config(os.path.join(folder, "config.hex"))
        search = model.Search(model.read_snapshot(os.path.join(folder, "snapshot.hex")),
                               first, count, starts)
        expected = model.read_hex(os.path.join(folder, "records.hex"))
        assert search.records == expected, name


def test_hypothesis_time():
    samples = model.decode_words(np.arange(model.WORDS, dtype=np.uint32) * 2654435761)
    started = time.time()
    model.bin_sums(samples, np.arange(16))
    elapsed = (time.time() - started) / 16
    assert elapsed < 0.1, elapsed


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
