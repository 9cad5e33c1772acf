# -----------------------------------------------------------------------------
# test_stream.py  Framing, channel settings and counters
# -----------------------------------------------------------------------------

import random

import pytest

import gen_cases
import stream


def send(model, symbols, chan, start=True, end=True):
    """Send symbols as one frame; returns the outputs produced."""
    outputs = []
    for index, (hard, second, rel) in enumerate(symbols):
        result = model.transfer(hard, second, rel, chan,
                                start and index == 0, end and index == len(symbols) - 1)
        if result is not None:
            outputs.append(result)
    return outputs


def channel_symbols(seed, n=204, r_errors=3):
    channel = gen_cases.designed(random.Random(seed), n, r_errors=r_errors)
    return channel, channel.symbols()


def test_complete_codeword_is_decoded():
    model = stream.StreamDecoder()
    channel, symbols = channel_symbols(1)
    [output] = send(model, symbols, chan=5)
    assert output.chan == 5 and not output.fail and output.corrected == 3
    assert output.data == [channel.codeword[203 - index] for index in range(204)]
    assert model.corrected[5] == 3 and model.failed[5] == 0


def test_start_inside_a_frame_drops_the_unfinished_codeword():
    model = stream.StreamDecoder()
    _, symbols = channel_symbols(2)
    assert send(model, symbols[:100], chan=1, end=False) == []
    [output] = send(model, symbols, chan=2)
    assert output.chan == 2
    assert model.dropped == 1 and model.corrected[1] == 0


def test_early_end_drops_and_discards_until_start():
    model = stream.StreamDecoder()
    _, symbols = channel_symbols(3)
    assert send(model, symbols[:50], chan=0) == []
    assert send(model, symbols[50:], chan=0, start=False) == []
    assert model.dropped == 1
    assert len(send(model, symbols, chan=0)) == 1


def test_missing_end_drops():
    model = stream.StreamDecoder()
    _, symbols = channel_symbols(4)
    assert send(model, symbols, chan=0, end=False) == []
    assert model.dropped == 1


def test_start_on_the_breaking_symbol_begins_a_codeword():
    model = stream.StreamDecoder()
    _, symbols = channel_symbols(5)
    send(model, symbols[:10], chan=0, end=False)
    hard, second, rel = symbols[0]
    assert model.transfer(hard, second, rel, 3, True, True) is None
    assert model.dropped == 2
    assert len(send(model, symbols, chan=3)) == 1


def test_symbols_without_start_are_discarded():
    model = stream.StreamDecoder()
    _, symbols = channel_symbols(6)
    assert send(model, symbols, chan=0, start=False) == []
    assert model.dropped == 0


def test_length_and_enable_are_sampled_at_start():
    model = stream.StreamDecoder()
    _, long_symbols = channel_symbols(7)
    _, short_symbols = channel_symbols(8, n=100)

    # a write during a frame applies from the next start on
    send(model, long_symbols[:1], chan=4, end=False)
    model.write_config(4, 100, True)
    assert len(send(model, long_symbols[1:], chan=4, start=False)) == 1
    [output] = send(model, short_symbols, chan=4)
    assert len(output.data) == 100 and output.corrected == 3


def test_disabled_channel_passes_hard_symbols():
    model = stream.StreamDecoder()
    model.write_config(9, 204, False)
    _, symbols = channel_symbols(9)
    [output] = send(model, symbols, chan=9)
    assert not output.enable and not output.fail and output.corrected == 0
    assert output.data == [symbol[0] for symbol in symbols]
    assert model.corrected[9] == 0 and model.failed[9] == 0


@pytest.mark.parametrize("hard_bit", [0x00, 0x80])
def test_failed_codeword_counts_and_marks_its_second_byte(hard_bit):
    model = stream.StreamDecoder()
    channel, _ = channel_symbols(10, r_errors=12)
    second_position = channel.n - 2
    channel.hard[second_position] = channel.hard[second_position] & 0x7F | hard_bit
    symbols = channel.symbols()
    hard = [symbol[0] for symbol in symbols]
    [output] = send(model, symbols, chan=6)
    assert output.fail and output.corrected == 0
    assert output.data == hard[:1] + [hard[1] | 0x80] + hard[2:]
    assert model.failed[6] == 1 and model.corrected[6] == 0


def test_failing_word_on_a_disabled_channel_passes_unmarked():
    model = stream.StreamDecoder()
    model.write_config(6, 204, False)
    _, symbols = channel_symbols(10, r_errors=12)
    [output] = send(model, symbols, chan=6)
    assert not output.fail and output.data == [symbol[0] for symbol in symbols]
    assert model.failed[6] == 0


def test_counters_saturate():
    model = stream.StreamDecoder()
    model.corrected[2] = stream.COUNTER_MAX - 1
    _, symbols = channel_symbols(11)
    send(model, symbols, chan=2)
    assert model.corrected[2] == stream.COUNTER_MAX
    model.clear_corrected(2)
    assert model.corrected[2] == 0
