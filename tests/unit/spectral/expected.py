"""Expected results from the bit-exact model, or from the local reference where the model is absent."""

import pathlib
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parents[3] / "model"
sys.path.insert(0, str(MODEL_DIR))

try:
    import mikkeli_model as source
    SOURCE = "model"
except ImportError:
    import spectral_ref as source
    SOURCE = "local reference"


def normalize(br, bi, ar, ai, floor):
    return source.normalize(br, bi, ar, ai, floor)


def pick_peaks(surface):
    return source.pick_peaks(surface)


def fit(peaks):
    return source.fit(peaks)
