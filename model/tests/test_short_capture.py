# Short captures and the CG stop rule

import numpy as np
import pytest

from dpd_model import loop, update
from dpd_model.update import Settings

LEAD_IN = 8
DELAY = 20


def short_update(count, seed, stop_rule=True):
    """One update of a wideband capture against the float least-squares step."""
    neighbours = loop.Loop(delay=DELAY, seed=seed, rms=0.5, wideband=True)
    settings = Settings(capture_len=count, delay=DELAY, gain=neighbours.gain_register(), iterations=32)
    x0 = update.identity()
    reference, observation = neighbours.run(x0, LEAD_IN + count + DELAY + 8)
    result = update.run(update.capture(reference, observation, LEAD_IN, settings), settings, x0,
                        stop_rule=stop_rule)

    # float step pinv(G) c from the unrounded terms
    phi = (result.phi[:, :, 0] + 1j * result.phi[:, :, 1]) / 2 ** 15
    error = (result.error[:, 0] + 1j * result.error[:, 1]) / 2 ** 15
    step = np.linalg.pinv(phi.conj().T @ phi, rcond=1e-9, hermitian=True) @ (phi.conj().T @ error)
    start = np.array([complex(*value) for value in x0]) / 2 ** 24
    solved = np.array([complex(*value) for value in result.x]) / 2 ** 24
    relative = np.linalg.norm(solved - start - step) / np.linalg.norm(step)
    saturated = any(abs(part) == 2 ** 31 - 1 for value in result.x for part in value)
    return result.solution, relative, saturated


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_sixteen_samples_stop_early(seed):
    solution, relative, saturated = short_update(16, seed)
    free, free_relative, free_saturated = short_update(16, seed, stop_rule=False)
    print(f"N 16 seed {seed}: stop rule {solution.applied} iterations, relative error {relative:.2g}; "
          f"without it {free.applied} iterations, relative error {free_relative:.3g}")
    assert solution.stopped_early and not saturated
    assert relative < 0.02
    assert free_relative > 10 or free_saturated


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_thirty_two_samples_stay_finite(seed):
    # rank 32 leaves no iteration past the last useful direction, so CG runs to the end
    solution, relative, saturated = short_update(32, seed)
    print(f"N 32 seed {seed}: {solution.applied} iterations, stopped early {solution.stopped_early}, "
          f"relative error {relative:.2g}")
    assert not saturated
    assert relative < 0.15
