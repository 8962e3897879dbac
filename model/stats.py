# ===========================================================================
# stats.py  Activity statistics of a model run
# ===========================================================================

import numpy as np

from model.sampler import noise_table


class Statistics:
    """Observer that counts saturation, zeros and drawn bytes over active
    lanes."""

    def __init__(self, seed):
        self.seed = seed
        self.steps = 0
        self.requant = {name: [0, 0, 0] for name in ("cond", "gru", "coarse", "fine")}
        self.hidden = [0, 0]
        self.coarse = []
        self.fine = []
        self.ties = 0

    def __call__(self, record):
        self.steps += 1
        active = record.active
        if not active.any():
            return
        values = {
            "cond": record.cond,
            "gru": record.gates,
            "coarse": record.logits_coarse,
            "fine": record.logits_fine,
        }
        for name, value in values.items():
            lanes = value[..., active]
            counts = self.requant[name]
            counts[0] += lanes.size
            counts[1] += int(np.count_nonzero((lanes == 127) | (lanes == -128)))
            counts[2] += int(np.count_nonzero(lanes == 0))
        hidden = record.hidden[:, active]
        self.hidden[0] += hidden.size
        self.hidden[1] += int(np.count_nonzero(np.abs(hidden) == 127))
        self.coarse.extend(int(c) for c in record.coarse[active])
        self.fine.extend(int(f) for f in record.fine[active])
        for draw, logits in enumerate((record.logits_coarse, record.logits_fine)):
            score = (logits + noise_table(self.seed, record.step, draw))[:, active]
            self.ties += int(np.count_nonzero((score == score.max(axis=0)).sum(axis=0) > 1))

    def lines(self):
        out = [f"steps                {self.steps}"]
        for name, (total, saturated, zero) in self.requant.items():
            if total:
                out.append(f"{name + ' saturated':20} {saturated / total:.3f}")
                out.append(f"{name + ' zero':20} {zero / total:.3f}")
        if self.hidden[0]:
            out.append(f"{'hidden at 127':20} {self.hidden[1] / self.hidden[0]:.3f}")
        for name, drawn in (("coarse", self.coarse), ("fine", self.fine)):
            if drawn:
                out.append(f"{name + ' distinct':20} {len(set(drawn))} of {len(drawn)}")
                out.append(f"{name + ' entropy bits':20} {entropy(drawn):.2f}")
                out.append(f"{name + ' mean, std':20} {np.mean(drawn):.1f} {np.std(drawn):.1f}")
                bins = np.bincount(np.array(drawn) >> 4, minlength=16)
                out.append(f"{name + ' by 16s':20} {' '.join(str(b) for b in bins)}")
        out.append(f"{'draws with a tie':20} {self.ties}")
        return out


def entropy(values):
    _, counts = np.unique(values, return_counts=True)
    p = counts / counts.sum()
    return float(-(p * np.log2(p)).sum())
