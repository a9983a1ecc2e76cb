# Pairing of reference and observation by the loop delay

import numpy as np

from dpd_model import update
from dpd_model.update import Settings
from loop_runs import converges, run_updates


def test_capture_pairs_x_n_with_y_n_plus_d():
    # beats carry their own stream index
    beats = 600
    reference = np.zeros((beats, 4, 2), dtype=np.int64)
    reference[:, 0, 0] = np.arange(beats)
    observation = np.zeros((beats, 2), dtype=np.int64)
    observation[:, 0] = np.arange(beats)
    settings = Settings(capture_len=64, delay=20)
    start = 100

    captured = update.capture(reference, observation, start, settings)
    assert list(captured.reference[:, 0, 0]) == list(range(start - 3, start + 64))
    assert list(captured.observation[:, 0]) == list(range(start + 20, start + 84))

    # the three beats before x(0) read as zero when they were never received
    early = update.capture(reference, observation, 1, settings)
    assert list(early.reference[:4, 0, 0]) == [0, 0, 0, 1]
    print("x(n) pairs with observation beat n + 20; beats before the stream read as zero")


def test_wrong_delay_sign_does_not_converge():
    print("d = 20, build pairing x(n) with y(n + d)")
    right = run_updates(20, 5)
    print("  error power dB: " + ", ".join(f"{value:.2f}" for value in right))
    print("d = 20, build pairing x(n) with y(n - d)")
    wrong = run_updates(20, 5, delay_sign=-1)
    print("  error power dB: " + ", ".join(f"{value:.2f}" for value in wrong))
    assert converges(right)
    assert not converges(wrong)
    assert wrong[-1] > wrong[0]
