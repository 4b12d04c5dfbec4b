#!/usr/bin/env python3
"""Worst-case jitter that the recovery lane's run thresholds tolerate, at every AES3 frame rate
from 32 to 96 kHz (doc/interface.rst, AES3 inputs; rtl/afb_lane.v, thresholds).

Model: the line is sampled every second core_clk cycle (70 MHz). Each transition may be displaced
by up to J UI from its place, in any pattern, so a run of n UI lasts between (n - 2J) and (n + 2J)
UI, and a run of t samples' length is counted as floor(t) or ceil(t) samples, by its phase against
the sampling. Acquire takes R, the longest of 64 runs, which may be any count that a three-UI run
can give. For every such R the thresholds must still part the runs: one-UI runs below R/2 (and at
least 2 samples), two-UI runs from R/2 and below 27R/32, three-UI runs from 27R/32 up to
R + R/8 + R/32 (at most 62), with R between 12 and 60. The script finds the largest J that meets
this at each rate in 1 Hz steps and prints the smallest of them, with the rate where it falls.
"""
import math

CORE_HZ = 140e6
RATES = (32000, 96000)


def ui_samples(rate):
    return CORE_HZ / 2 / (128 * rate)


def thresholds(r):
    return r >> 1, (27 * r) >> 5, min(r + (r >> 3) + (r >> 5), 62)


def counts(runs_ui, jitter, ui):
    return math.floor((runs_ui - 2 * jitter) * ui), math.ceil((runs_ui + 2 * jitter) * ui)


def parts(rate, jitter):
    ui = ui_samples(rate)
    one, two, three = (counts(n, jitter, ui) for n in (1, 2, 3))
    if one[0] < 2 or three[0] < 12 or three[1] > 60:
        return False
    for r in range(three[0], three[1] + 1):
        t_one, t_two, t_three = thresholds(r)
        if not (one[1] < t_one <= two[0] and two[1] < t_two <= three[0] and three[1] <= t_three):
            return False
    return True


def largest(rate):
    if not parts(rate, 0.0):
        raise SystemExit(f"FAIL: the thresholds do not part clean runs at {rate} Hz")
    low, high = 0.0, 0.5
    for _ in range(40):
        mid = (low + high) / 2
        low, high = (mid, high) if parts(rate, mid) else (low, mid)
    return low


def main():
    worst = min((largest(float(f)), f) for f in range(RATES[0], RATES[1] + 1))
    print(f"worst case: {worst[0]:.4f} UI peak on every transition, at {worst[1]} Hz")
    for rate in (32000, 44100, 48000, 88200, 96000):
        print(f"{rate} Hz: {largest(float(rate)):.4f} UI")


if __name__ == "__main__":
    main()
