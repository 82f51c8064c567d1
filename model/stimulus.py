"""Channel-estimate stimulus"""

import numpy as np

import quoll_model as qm

FULL_SCALE = 32767


def complex_gaussian(rng, shape, variance=1.0):
    scale = np.sqrt(variance / 2)
    return scale * (rng.standard_normal(shape) + 1j * rng.standard_normal(shape))


def unitary(rng, size):
    q, r = np.linalg.qr(complex_gaussian(rng, (size, size)))
    return q * (np.diag(r) / np.abs(np.diag(r)))


def channel_from_svd(rng, singular_values, v=None):
    """8x4 channel U diag(s) V^H with random U and, unless given, random V."""
    u = unitary(rng, 8)[:, :4]
    if v is None:
        v = unitary(rng, 4)
    return u @ np.diag(np.asarray(singular_values, float)) @ v.conj().T


def random_channel(rng, element_rms):
    return complex_gaussian(rng, (8, 4), element_rms ** 2)


def quantize(samples):
    """Complex samples -> int16 I and Q arrays with saturation."""
    i = np.clip(np.rint(samples.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    q = np.clip(np.rint(samples.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return i, q


def estimates(rng, channel, count, noise):
    """count noisy estimates of one channel, each 8x4 complex."""
    return [channel + complex_gaussian(rng, channel.shape, noise) for _ in range(count)]


def group_beats(res, user, noise, first, last, order="interleaved", header_on_every_beat=True,
                counts=None, start_flag=True):
    """Beats of one group from a list of 8x4 estimates, one per RE.

    order is "interleaved" (port 0 RE 0, port 1 RE 0, ...) or "ports"
    (all REs of port 0, then port 1, ...). counts limits the REs sent per
    port, so that a group can have unequal port counts."""
    counts = counts or [len(res)] * 4
    cells = []
    if order == "interleaved":
        for k in range(max(counts)):
            cells += [(k, p) for p in range(4) if k < counts[p]]
    else:
        for p in range(4):
            cells += [(k, p) for k in range(counts[p])]

    beats = []
    for index, (k, p) in enumerate(cells):
        is_last = index == len(cells) - 1
        i, q = quantize(res[k][:, p])
        tdata = qm.beat_tdata(list(zip(i.tolist(), q.tolist())))
        if header_on_every_beat or is_last:
            tuser = qm.make_tuser(user, p, noise, first, last, start_flag and index == 0)
        else:
            tuser = qm.make_tuser(user ^ 0x55, p, noise ^ 0xA5A5, 1 - first, 1 - last,
                                  start_flag and index == 0)
        beats.append((tdata, tuser, int(is_last)))
    return beats


def group_matrix(beats):
    """Sums of a group's beats as an 8x4 complex matrix (column = port)."""
    matrix = np.zeros((8, 4), complex)
    for tdata, tuser, _ in beats:
        port = qm.tuser_fields(tuser)["port"]
        for stream, (i, q) in enumerate(qm.beat_elements(tdata)):
            matrix[stream, port] += complex(i, q)
    return matrix
