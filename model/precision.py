#!/usr/bin/env python3
"""Precision study: the bit-accurate array model against the floating-point
reference on random Rayleigh channels, by SNR and channel scale.

loss_dB is the increase of the symbol error power (model against float,
both measured against the transmitted 256-QAM symbols), sqnr_dB the power
of the float symbols over that of the model's deviation from them, and
gain_err_dB the 99th percentile of the gain error for SINRs between 0.2 and
8000 (the gain format saturates at 8184). sat counts blocks with a pivot
below the reciprocal's input range.

    python3 -m model.precision [--trials N] [--seed S] [--snr ...] [--rms ...]
"""

import argparse
import math

import numpy as np

from model import array, reference
from model.fixed import gain_value

QAM256 = np.array([a + 1j * b for a in range(-15, 16, 2) for b in range(-15, 16, 2)]) / math.sqrt(170)


def quantize(values, scale=2048):
    ints = np.clip(np.round(values * scale), -2048, 2047)
    return ints


def pairs(matrix):
    return [[(int(z.real), int(z.imag)) for z in row] for row in matrix]


def trial(rng, snr_db, rms):
    channel = (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / math.sqrt(2)
    channel *= rms / 2
    peak = np.max(np.abs(np.concatenate([channel.real, channel.imag])))
    e = math.floor(math.log2(peak)) + 1
    h_int = quantize(channel.real / 2.0 ** e) + 1j * quantize(channel.imag / 2.0 ** e)
    h_true = h_int / 2048 * 2.0 ** e
    n0 = float(np.mean(np.sum(np.abs(h_true) ** 2, axis=1))) / 10 ** (snr_db / 10)
    n0_reg = max(1, int(round(n0 * 2 ** 24)))
    n0 = n0_reg / 2 ** 24
    x = QAM256[rng.integers(0, 256, size=(32, 4))]
    noise = (rng.normal(size=(32, 4)) + 1j * rng.normal(size=(32, 4))) * math.sqrt(n0 / 2)
    received = x @ h_true.T + noise
    y_int = quantize(received.real) + 1j * quantize(received.imag)
    y = y_int / 2048
    return h_int, e, h_true, n0_reg, n0, x, y_int, y


def symbols(passes):
    return np.array([[complex(*z) for z in v] for v in passes[0]]) / 2048


def run(trials, snrs, scales, seed):
    rng = np.random.default_rng(seed)
    print("mode  snr_dB  rms   loss_dB  sqnr_dB  gain_err_dB  sat")
    for mode in (array.MRC, array.MMSE, array.SIC):
        for rms in scales:
            for snr in snrs:
                err_model = err_float = err_fix = 0.0
                sig = 0.0
                gain_err = []
                saturated = 0
                for _ in range(trials):
                    h_int, e, h_true, n0_reg, n0, x, y_int, y = trial(rng, snr, rms)
                    out = array.detect_block(pairs(h_int), e, pairs(y_int), mode, n0_reg)
                    saturated += out["pivot_sat"]
                    gains = np.array([gain_value(g) for g in out["gains"]])
                    if mode == array.SIC:
                        c, order, sinr, _ = reference.sic(h_true, n0)
                        z_float = (c @ y.T).T
                        z_model = symbols(out["passes"])
                        x_ref = x[:, order]
                    else:
                        w, sinr = (reference.mrc if mode == array.MRC else reference.mmse)(h_true, n0)
                        z_float = (w @ y.T).T
                        z_model = symbols(out["passes"])
                        x_ref = x
                    err_model += np.sum(np.abs(z_model - x_ref) ** 2)
                    err_float += np.sum(np.abs(z_float - x_ref) ** 2)
                    err_fix += np.sum(np.abs(z_model - z_float) ** 2)
                    sig += np.sum(np.abs(z_float) ** 2)
                    good = (sinr > 0.2) & (sinr < 8000)
                    gain_err.extend(np.abs(10 * np.log10(np.maximum(gains[good], 1e-6) / sinr[good])))
                loss = 10 * math.log10(err_model / err_float)
                sqnr = 10 * math.log10(sig / err_fix)
                print(f"{('MRC', 'MMSE', 'SIC')[mode]:5s} {snr:6.1f} {rms:5.2f} {loss:8.3f} {sqnr:8.1f} "
                      f"{np.percentile(gain_err, 99):11.3f} {saturated:4d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--snr", type=float, nargs="+", default=[10, 20, 25, 30, 35, 40])
    parser.add_argument("--rms", type=float, nargs="+", default=[0.25, 0.5])
    args = parser.parse_args()
    run(args.trials, args.snr, args.rms, args.seed)


if __name__ == "__main__":
    main()
