#!/usr/bin/env python3
"""Writes the expected data of the workload run from the Python reference model.

The run releases all four ports after the core reset, so the first sample each
antenna reports is index 0 and the restating words land at RF_LAT.  One slot
strobe is issued before any stream is live, so every stream's strobe sample is
its first live sample.  Later strobes of the run come after the samples that
these vectors cover.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import rxdfe_model as m

BLOCKS = 2
FRAMES = 64 + 512 * BLOCKS + 16

TONES = [
    [(0x03A000, 0x100000, 1300, 40, -25, 4296, 300), (-0x047111, 0x400000, 1250, 31, -23, 4240, -120)],
    [(0x052222, 0x200000, 1450, 23, -16, 4236, 190), (0x013333, 0x500000, 1380, 12, 17, 3980, 80)],
    [(-0x064444, 0x300000, 1600, 6, -7, 4176, -40), (0x085555, 0x600000, 1520, -9, 30, 4050, 260)],
    [(0x096666, 0x700000, 1750, -11, 2, 4116, -150), (-0x027777, 0x080000, 1690, -30, -11, 4330, 210)],
]
OFFSETS = [0x012345, -0x023456 & 0xFFFFFF, 0x034567, -0x045678 & 0xFFFFFF,
           0x00ABCD, -0x001234 & 0xFFFFFF, 0x0FEDCB, -0x00F00F & 0xFFFFFF]
REPORTS = [1200, -3400 & 0xFFFF, 560, -78 & 0xFFFF, 9000, -15000 & 0xFFFF, 32767, 0x8000]


def hex_words(values, digits):
    return "".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values)


def main():
    settings = m.Settings()
    loop = m.FreqLoop()
    for s in range(8):
        loop.write_report(s, REPORTS[s])
    words = loop.strobe(OFFSETS, settings.kp, settings.ki)

    beats = []
    gain = []
    for port in range(4):
        samples = m.port_samples(port, TONES[port], FRAMES)
        landing = settings.rf_lat
        strobes = {c: {landing: words[2 * port + c]} for c in range(2)}
        antenna, blocks = m.run_epoch(settings, port, samples, 0, strobes)
        if len(antenna.words) < 2:
            raise SystemExit(f"antenna {port} makes no gain decision; choose louder tones")
        for carrier in range(2):
            if len(blocks[carrier]) < BLOCKS:
                raise SystemExit(f"stream {2 * port + carrier} closes too few blocks")
        for _, index, landing in antenna.words[:2]:
            gain.append((index << 16) | landing)
        for carrier in range(2):
            for block in blocks[carrier][:BLOCKS]:
                beats.extend(block)

    tones = [value for port in TONES for tone in port for value in tone]
    with open(os.path.join(HERE, "tones.hex"), "w") as f:
        f.write(hex_words(tones, 8))
    with open(os.path.join(HERE, "writes.hex"), "w") as f:
        f.write(hex_words(OFFSETS + REPORTS, 8))
    with open(os.path.join(HERE, "gain.hex"), "w") as f:
        f.write(hex_words(gain, 8))
    with open(os.path.join(HERE, "beats.hex"), "w") as f:
        f.write(hex_words(beats, 16))


if __name__ == "__main__":
    main()
