import argparse
import os
import random
import sys

try:
    import numpy
except ImportError:
    sys.exit("spectrum: numpy is not installed, so the check cannot run")

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import bmod_model as model

OUTPUT_RATE = 1062.5                       # MHz
CHANNEL_SPACING = OUTPUT_RATE / 16
SAMPLES = 16 * 1024                        # 1,024 frames after the guard and the filter fill
SHARE_LIMIT = 0.99
GAIN = 2048

parser = argparse.ArgumentParser(description="Check that every carrier stays inside its own channel.")
parser.add_argument("--no-rotation", action="store_true",
                    help="hold the half-channel rotation at index 0 (a known bad design)")
parser.add_argument("--expect-offset", type=float, default=0.5,
                    help="expected channel centre in channel spacings above the carrier index")
arguments = parser.parse_args()

# Replace the table, not the model code, so every other step stays as built.
if arguments.no_rotation:
    model.ROTATION = [model.ROTATION[0]] * len(model.ROTATION)


def carrier_output(carrier):
    """DAC samples of one carrier alone, from the end of its guard and filter fill on."""
    plan = [[None] * 256, [None] * 256]
    for index in range(16):
        if index == carrier:
            plan[0][index] = model.plan_entry(freq=0, phase=0x1234, gain=GAIN, mod=1 + carrier % 3)
        else:
            plan[0][index] = model.plan_entry()
    table = [list(model.QUARTER_WAVE) for _ in range(4)]
    bank = model.Bank(plan, table)

    # symbols queued well before the run
    settle = 2 * model.SPAN * model.PERIOD_CYCLES + 4 * model.FRAME_CYCLES
    symbols = (model.STROBE_TO_FRAME + settle + SAMPLES) // model.PERIOD_CYCLES + 1
    words = random.Random(carrier)
    for _ in range(symbols // 16 + 1):
        bank.beat(carrier, words.getrandbits(64), -200, -200, -100)

    bank.host_write(-300, model.CTRL, 1)
    bank.strobe(0, True)
    first = model.STROBE_TO_FRAME + settle
    end = first + SAMPLES
    bank.run_until(end)
    out = bank.dac(end)

    if not bank.epochs or bank.epochs[0][0] != model.STROBE_TO_FRAME:
        raise ValueError("the run did not start on the strobe")
    if bank.carriers[carrier].underflow.over(0, end) != {0}:
        raise ValueError("the queue ran dry")
    return out[first:end]


# CHANNEL SHARE PER CARRIER
passed = 0
failed = 0
frequencies = numpy.fft.fftfreq(SAMPLES, d=1.0 / OUTPUT_RATE)
window = numpy.hanning(SAMPLES)
for carrier in range(16):
    centre = ((carrier + arguments.expect_offset) * CHANNEL_SPACING) % OUTPUT_RATE
    if centre > OUTPUT_RATE / 2:
        centre -= OUTPUT_RATE
    low = centre - CHANNEL_SPACING / 2
    high = centre + CHANNEL_SPACING / 2

    try:
        samples = carrier_output(carrier)
    except Exception as error:
        sys.exit(f"spectrum: the model failed on carrier {carrier}: {error}")
    if len(samples) != SAMPLES or any(sample is None for sample in samples):
        sys.exit(f"spectrum: carrier {carrier} has undefined DAC samples, so the check cannot run")

    signal = numpy.array([complex(i, q) for i, q in samples])
    power = numpy.abs(numpy.fft.fft(signal * window)) ** 2
    total = power.sum()
    if total == 0:
        sys.exit(f"spectrum: carrier {carrier} has no output, so the check cannot run")

    # Bins are measured from the centre modulo the output rate, so the share is also defined for a
    # channel that straddles the band edge. That channel fails regardless of its share.
    offset = (frequencies - centre + OUTPUT_RATE / 2) % OUTPUT_RATE - OUTPUT_RATE / 2
    inside = (offset >= -CHANNEL_SPACING / 2) & (offset < CHANNEL_SPACING / 2)
    share = power[inside].sum() / total

    problems = []
    if share < SHARE_LIMIT:
        problems.append(f"below {100 * SHARE_LIMIT:.0f}%")
    if low < -OUTPUT_RATE / 2 or high > OUTPUT_RATE / 2:
        problems.append("channel straddles the band edge")
    verdict = "FAIL (" + ", ".join(problems) + ")" if problems else "pass"
    print(f"carrier {carrier:2d}  channel {low:8.2f} to {high:8.2f} MHz  in channel {100 * share:7.3f}%  {verdict}")
    if problems:
        failed += 1
    else:
        passed += 1

print(f"spectrum: {passed} passed, {failed} failed")
if failed:
    sys.exit(1)
