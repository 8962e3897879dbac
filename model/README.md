# Reference model

The reference model computes, bit for bit, the PCM samples that Inanga-VOC
produces from its weight memories, its `SEED` and `REQ_*` registers and the
frames of one or more utterances. It follows the model and step sequence of
the datasheet: requantization, activations and the GRU update, the lane
mask, the context and feature rules, the Gumbel-max draws and the hidden
buffer that each layer reads. It works on the stores rather than on cycles,
so it says nothing about bus order or timing. It needs Python 3 and numpy,
and its tests need pytest.

## Modules

The modules are given in the table below.

| Module         | Content                                                        |
|----------------|----------------------------------------------------------------|
| `arith.py`     | `sat8`, `rsr`, `requant`, `sig`, `tanh8` and the GRU update     |
| `sampler.py`   | noise hash, Gumbel table and draw                              |
| `weights.py`   | weight word fields, tile layout and dense layer matrices       |
| `voc.py`       | the step model (`Vocoder`)                                     |
| `generate.py`  | random sparse models, frames and requantizer settings          |
| `casefiles.py` | reads and writes the files in `tests/cases`                    |
| `stats.py`     | saturation and drawn-byte statistics                           |
| `trace.py`     | per-step trace for RTL debugging                               |
| `gen_cases.py` | writes every case                                              |
| `run_case.py`  | runs a case again and compares it with its `pcm.hex`           |

## Use

The commands below run from the root of the repository.

    python3 -m model.gen_cases                  # rewrite every case in tests/cases
    python3 -m model.gen_cases tiny --trace 2   # one case, with build/model/tiny.trace
    python3 -m model.run_case tests/cases/small --trace build/model/small.trace --level 2
    python3 -m pytest -q model/tests

## Trace

A trace has one line for each item, in the form `utterance step kind index
value`. Vector values are 16 hex digits with lane *k* in bits 8 *k* + 7 to
8 *k*, as the vector stores and the LOGIT beats hold them. The kinds are
given in the table below. Level 2 adds the lines marked with it.

| Kind                         | Index            | Value                                        |
|------------------------------|------------------|----------------------------------------------|
| `mask`                       | 0                | active lanes, bit *k* for lane *k*           |
| `ctx`                        | 0 to 63          | `s0` context word                            |
| `feat`                       | 0 to 79          | `s0` feature word                            |
| `acc_cond` (level 2)         | row              | accumulators of lanes 0 to 7, decimal        |
| `cond`                       | 0 to 255         | `s1` word                                    |
| `acc_r` ... `acc_nhid` (level 2) | unit         | GRU accumulators, decimal                    |
| `q_r` ... `q_nhid` (level 2) | unit             | requantized GRU rows                         |
| `hid`                        | 0 to 511         | new hidden state, buffer (*s* + 1) mod 2     |
| `acc_coarse` (level 2)       | logit            | accumulators, decimal                        |
| `logc`                       | 0 to 255         | coarse logits                                |
| `coarse`                     | 0                | coarse bytes                                 |
| `acc_fine` (level 2)         | logit            | accumulators, decimal                        |
| `logf`                       | 0 to 255         | fine logits                                  |
| `fine`                       | 0                | fine bytes                                   |
| `sample`                     | lane             | 16-bit sample written to the ring            |

The accumulators of inactive lanes are printed as the hardware forms them.
They hold the bias and are zeroed only by the lane mask.

## Generated models

Each tile's memory holds the four layers in order, with 8, 64, 8 and 8 runs,
so a tile needs at least 88 words. Extra words are spread at random over the
runs, and up to two slots of each run hold zero-weight filler blocks at
random places. Most blocks name the inputs of their layer. About 8% name
another column whose value is defined when the layer reads it. The
conditioning layer never names `s1`, because it writes `s1` itself, and the
model rejects a weight there. Weights are drawn smaller for long runs, and
each layer's scale and shift are then set from a run of the model, so that
its requantized values are spread over the range with a few percent
saturated.
