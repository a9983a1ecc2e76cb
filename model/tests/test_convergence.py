# Repeated updates on the amplifier model

import pytest

from loop_runs import converges, run_updates

UPDATES = 6


@pytest.mark.parametrize("delay", [20, 0])
def test_updates_converge(delay):
    print(f"d = {delay}, {UPDATES} updates of 1024 samples and 8 iterations")
    powers = run_updates(delay, UPDATES)
    print("  error power dB: " + ", ".join(f"{value:.2f}" for value in powers))
    assert converges(powers)


@pytest.mark.parametrize("delay", [20, 0])
def test_flipped_error_diverges(delay):
    print(f"d = {delay}, error sign flipped")
    powers = run_updates(delay, UPDATES, error_sign=-1)
    print("  error power dB: " + ", ".join(f"{value:.2f}" for value in powers))
    assert not converges(powers)
    assert powers[-1] > powers[0]


@pytest.mark.parametrize("rms", [0.05, 0.03])
def test_low_level_updates_converge(rms):
    print(f"d = 20, beams at rms {rms}, 2 updates of 1024 samples and 32 iterations")
    powers = run_updates(20, 2, iterations=32, rms=rms)
    print("  error power dB: " + ", ".join(f"{value:.2f}" for value in powers))
    assert converges(powers)
