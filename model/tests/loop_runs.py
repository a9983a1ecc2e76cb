# Closed-loop runs shared by the convergence tests

from dpd_model import loop, update
from dpd_model.update import Settings

LEAD_IN = 8
MEASURE = 4096


def run_updates(delay, updates, iterations=8, capture_len=1024, error_sign=1, delay_sign=1, seed=5, rms=0.25):
    """Error power in dB before the first update and after each one.

    Every update captures fresh beats with the previous result live, and each
    figure is measured over the whole stream, not only the capture."""
    neighbours = loop.Loop(delay=delay, seed=seed, rms=rms)
    settings = Settings(capture_len=capture_len, delay=delay, gain=neighbours.gain_register(),
                        iterations=iterations)
    x = update.identity()
    powers = []
    for index in range(updates + 1):
        reference, observation = neighbours.run(x, LEAD_IN + capture_len + delay + MEASURE)
        powers.append(loop.error_power_db(reference, observation, delay, settings.gain, first=LEAD_IN))
        if index == updates:
            break
        captured = update.capture(reference, observation, LEAD_IN, settings, delay_sign=delay_sign)
        x = update.run(captured, settings, x, error_sign=error_sign).x
        print(f"  update {index + 1}: error {powers[-1]:7.2f} dB before", flush=True)
    return powers


def falls(powers):
    return all(after < before for before, after in zip(powers, powers[1:]))


def converges(powers, margin=20.0):
    return falls(powers) and powers[-1] < powers[0] - margin
