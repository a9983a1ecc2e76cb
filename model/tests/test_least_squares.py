# Fit error of one update on a known combination of terms

import pytest

from dpd_model import loop, update
from dpd_model.update import Settings

# least factor by which one update must lower E
LEAST_FALL = 1000


def fit_errors(seed, limit):
    reference, observation, _ = loop.known_terms(seed, 256, limit)
    settings = Settings(capture_len=256, delay=0, gain=(1 << 12, 0), iterations=32)
    x0 = update.identity()
    result = update.run(update.Capture(reference=reference, observation=observation), settings, x0)
    before = update.fit_error(result.phi, result.error, x0, x0)
    after = update.fit_error(result.phi, result.error, x0, result.x)
    return before, after, result.solution.applied


@pytest.mark.parametrize("limit", [1500, 8000])
def test_update_lowers_fit_error(limit):
    for seed in (1, 2, 3):
        before, after, applied = fit_errors(seed, limit)
        print(f"components in -{limit}..{limit}, seed {seed}: E {before:.3g} with x0, {after:.3g} with the "
              f"result after {applied} iterations, {before / after:.3g} times lower")
        assert after * LEAST_FALL < before
