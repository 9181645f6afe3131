from . import rs

FLIT_SYMBOLS = 512
FLIT_BITS = 5120
TRACE_WORD_BITS = 256
TRACE_LENGTH_MAX = 20
IDLE_CODE = 0xC3C3C3C3


def flit_value(corrected):
    """Flit bit 10j+b is bit b of codeword symbol j, for symbols 0 to 511."""
    if len(corrected) != rs.N:
        raise ValueError("codeword must have %d symbols" % rs.N)
    value = 0
    for j in reversed(range(FLIT_SYMBOLS)):
        value = (value << 10) | corrected[j]
    return value


def is_idle(flit):
    return flit & 0xFFFFFFFF == IDLE_CODE


def payload_words(flit, trace_length):
    if not 1 <= trace_length <= TRACE_LENGTH_MAX:
        raise ValueError("trace_length out of range: %d" % trace_length)
    mask = (1 << TRACE_WORD_BITS) - 1
    return [(flit >> (TRACE_WORD_BITS * w)) & mask for w in range(trace_length)]


def message_for_flit(flit_prefix_bits, rng, prefix_width=32):
    """A random message whose flit starts with the given bits, so that idle flits can be made."""
    flit = rng.getrandbits(FLIT_BITS)
    flit = (flit & ~((1 << prefix_width) - 1)) | flit_prefix_bits
    message = [(flit >> (10 * j)) & 0x3FF for j in range(FLIT_SYMBOLS)]
    message += [rng.randrange(1024) for _ in range(rs.K - FLIT_SYMBOLS)]
    return message


def idle_message(rng):
    return message_for_flit(IDLE_CODE, rng)


def data_message(rng):
    while True:
        message = [rng.randrange(1024) for _ in range(rs.K)]
        if not is_idle(flit_value(message + [0] * rs.PARITY)):
            return message
