# ===========================================================================
# trace.py  Per-step trace for RTL debugging
# ===========================================================================

import numpy as np

GATE_KINDS = ("q_r", "q_z", "q_nin", "q_nhid")


def vector_word(column):
    """64-bit vector word with lane k in byte k, as the stores hold it."""
    value = 0
    for lane, element in enumerate(column):
        value |= (int(element) & 0xFF) << (8 * lane)
    return f"{value:016x}"


class TraceWriter:
    """Observer that writes one line an item: utterance, step, kind, index
    and value. Level 2 adds the accumulators and the GRU's requantized
    gates."""

    def __init__(self, stream, level=1):
        self.stream = stream
        self.level = level
        stream.write(
            "# utterance step kind index value\n"
            "# vector words are hex with lane k in bits 8k+7..8k; acc lines list lanes 0 to 7\n")

    def _words(self, record, kind, rows):
        prefix = f"{record.utterance} {record.step} {kind}"
        for index, row in enumerate(rows):
            self.stream.write(f"{prefix} {index} {vector_word(row)}\n")

    def _acc(self, record, kind, rows):
        prefix = f"{record.utterance} {record.step} {kind}"
        for index, row in enumerate(rows):
            self.stream.write(f"{prefix} {index} {' '.join(str(int(v)) for v in row)}\n")

    def __call__(self, record):
        head = f"{record.utterance} {record.step}"
        mask = int(np.dot(record.active.astype(int), 1 << np.arange(8)))
        self.stream.write(f"{head} mask 0 {mask:02x}\n")
        self._words(record, "ctx", record.context)
        self._words(record, "feat", record.features)
        if self.level > 1:
            self._acc(record, "acc_cond", record.acc["cond"])
        self._words(record, "cond", record.cond)
        if self.level > 1:
            for gate, kind in enumerate(GATE_KINDS):
                self._acc(record, "acc_" + kind[2:], record.acc["gru"][gate])
                self._words(record, kind, record.gates[gate])
        self._words(record, "hid", record.hidden)
        if self.level > 1:
            self._acc(record, "acc_coarse", record.acc["coarse"])
        self._words(record, "logc", record.logits_coarse)
        self.stream.write(f"{head} coarse 0 {vector_word(record.coarse)}\n")
        if self.level > 1:
            self._acc(record, "acc_fine", record.acc["fine"])
        self._words(record, "logf", record.logits_fine)
        self.stream.write(f"{head} fine 0 {vector_word(record.fine)}\n")
        for lane, sample in enumerate(record.samples):
            if record.active[lane]:
                self.stream.write(f"{head} sample {lane} {int(sample):04x}\n")
