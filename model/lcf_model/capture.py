from . import records
from . import rs
from . import stream


def receive(words, spacing, offsets=8, start_word=0):
    """Receiver view of a lane: lock, then every whole codeword from the locking marker on."""
    lock = stream.search(words, spacing, offsets, start_word)
    if lock is None:
        return None, []
    marker_word, offset, perm = lock
    bits = stream.words_to_bits(words)
    base = marker_word * stream.WORD_BITS + offset
    decoded = []
    sequence = 0
    while base + (sequence + 1) * stream.CODEWORD_BITS <= len(bits):
        start = base + sequence * stream.CODEWORD_BITS
        sent = [stream.bits_value(bits, start + stream.SYMBOL_BITS * s, stream.SYMBOL_BITS)
                for s in range(rs.N)]
        received = stream.unstripe(sent, perm)
        result = rs.decode(received)
        decoded.append({
            "sequence": sequence,
            "marker": sequence % spacing == 0,
            "received": received,
            "corrected": result.corrected,
            "error_count": result.error_count,
            "positions": result.positions,
            "incomplete": False,
            "start_bit": start,
        })
        sequence += 1
    return lock, decoded


def lane_records(words, spacing, trace_length, idle_suppress, lane_index=0, offsets=8, start_word=0):
    lock, decoded = receive(words, spacing, offsets, start_word)
    if lock is None:
        raise ValueError("no marker found")
    made, open_run = records.make_records(decoded, lane_index, trace_length, idle_suppress)
    return lock, decoded, made, open_run
