from . import flit as flit_stage

# HEADER FIELDS, as in lcf_pkg
HDR_TIMESTAMP_LSB = 0
HDR_SEQUENCE_LSB = 64
HDR_LANE_LSB = 96
HDR_WORDS_LSB = 99
HDR_CORRECTED_LSB = 104
HDR_UNCORRECTABLE = 109
HDR_IDLE_RUN = 110
HDR_INCOMPLETE = 111
HDR_RUN_LENGTH_LSB = 112
RUN_LENGTH_MAX = 65535


class Header:
    def __init__(self, sequence, lane, words=0, corrected=0, uncorrectable=False, idle_run=False,
                 incomplete=False, run_length=0, timestamp=0):
        self.timestamp = timestamp
        self.sequence = sequence
        self.lane = lane
        self.words = words
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.idle_run = idle_run
        self.incomplete = incomplete
        self.run_length = run_length

    def pack(self):
        value = (self.timestamp & (2 ** 64 - 1)) << HDR_TIMESTAMP_LSB
        value |= (self.sequence & 0xFFFFFFFF) << HDR_SEQUENCE_LSB
        value |= (self.lane & 0x7) << HDR_LANE_LSB
        value |= (self.words & 0x1F) << HDR_WORDS_LSB
        value |= (self.corrected & 0x1F) << HDR_CORRECTED_LSB
        value |= int(self.uncorrectable) << HDR_UNCORRECTABLE
        value |= int(self.idle_run) << HDR_IDLE_RUN
        value |= int(self.incomplete) << HDR_INCOMPLETE
        value |= (self.run_length & 0xFFFF) << HDR_RUN_LENGTH_LSB
        return value

    @classmethod
    def unpack(cls, value):
        if value >> 128:
            raise ValueError("header bits 255:128 must be zero")
        return cls(timestamp=value & (2 ** 64 - 1),
                   sequence=(value >> HDR_SEQUENCE_LSB) & 0xFFFFFFFF,
                   lane=(value >> HDR_LANE_LSB) & 0x7,
                   words=(value >> HDR_WORDS_LSB) & 0x1F,
                   corrected=(value >> HDR_CORRECTED_LSB) & 0x1F,
                   uncorrectable=bool((value >> HDR_UNCORRECTABLE) & 1),
                   idle_run=bool((value >> HDR_IDLE_RUN) & 1),
                   incomplete=bool((value >> HDR_INCOMPLETE) & 1),
                   run_length=(value >> HDR_RUN_LENGTH_LSB) & 0xFFFF)

    def __eq__(self, other):
        return self.pack() == other.pack() and self.timestamp == other.timestamp

    def __repr__(self):
        return ("Header(seq=%d lane=%d words=%d corrected=%d unc=%d idle=%d inc=%d run=%d)"
                % (self.sequence, self.lane, self.words, self.corrected, self.uncorrectable,
                   self.idle_run, self.incomplete, self.run_length))


class Record:
    def __init__(self, header, payload):
        self.header = header
        self.payload = list(payload)

    def trace_order(self):
        """Words as the trace port sends them: payload, then header."""
        return self.payload + [self.header.pack()]

    def bank_order(self):
        """Words as the bank pair holds them and the egress sends them: header, then payload."""
        return [self.header.pack()] + self.payload

    def __len__(self):
        return len(self.payload) + 1


# FLIT STAGE
# decoded: codewords in order from the locking marker, each a dict with sequence, marker,
# corrected (symbols), error_count (None when uncorrectable) and incomplete.

def make_records(decoded, lane, trace_length, idle_suppress):
    records = []
    run = None

    def close_run():
        nonlocal run
        if run is not None:
            records.append(Record(Header(run["sequence"], lane, idle_run=True,
                                         run_length=run["length"]), []))
            run = None

    for codeword in decoded:
        if codeword["marker"]:
            continue
        value = flit_stage.flit_value(codeword["corrected"])
        if idle_suppress and flit_stage.is_idle(value):
            if run is None:
                run = {"sequence": codeword["sequence"], "length": 0}
            run["length"] += 1
            if run["length"] == RUN_LENGTH_MAX:
                close_run()
            continue
        close_run()
        uncorrectable = codeword["error_count"] is None
        header = Header(codeword["sequence"], lane, words=trace_length,
                        corrected=0 if uncorrectable else codeword["error_count"],
                        uncorrectable=uncorrectable, incomplete=codeword.get("incomplete", False))
        records.append(Record(header, flit_stage.payload_words(value, trace_length)))
    return records, run


# CREDITS
# A record starts only if the credits cover all of its words, else it is dropped whole.

def apply_credits(records, credit_schedule):
    """credit_schedule[i] is the credits granted before record i is offered. Returns (sent, dropped)."""
    balance = 0
    sent = []
    dropped = []
    for index, record in enumerate(records):
        balance += credit_schedule[index] if index < len(credit_schedule) else 0
        if balance >= len(record):
            balance -= len(record)
            sent.append(record)
        else:
            dropped.append(record)
    return sent, dropped


def parse_trace_words(words, last_flags):
    """Splits trace-port words into records, the header being the word sent with trace_last."""
    records = []
    payload = []
    for word, last in zip(words, last_flags):
        if not last:
            payload.append(word)
            continue
        header = Header.unpack(word)
        if header.words != len(payload):
            raise ValueError("header of sequence %d counts %d words, %d came"
                             % (header.sequence, header.words, len(payload)))
        records.append(Record(header, payload))
        payload = []
    if payload:
        raise ValueError("%d words after the last header" % len(payload))
    return records


def parse_bank_words(words):
    """Splits an egress word sequence into records: header first, then its payload count."""
    records = []
    index = 0
    while index < len(words):
        header = Header.unpack(words[index])
        count = 0 if header.idle_run else header.words
        payload = words[index + 1:index + 1 + count]
        if len(payload) != count:
            raise ValueError("record at word %d is cut short" % index)
        records.append(Record(header, payload))
        index += 1 + count
    return records
