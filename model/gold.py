"""Gold sequence"""

from functools import lru_cache

from tables import GOLD_NC


@lru_cache(maxsize=64)
def _sequence(c_init, length):
    total = GOLD_NC + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for n in range(31):
        x2[n] = (c_init >> n) & 1

    # Run both m-sequences, TS 38.211 section 5.2.1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]

    return tuple(x1[n + GOLD_NC] ^ x2[n + GOLD_NC] for n in range(length))


def gold(c_init, start, length):
    """Bits c(start) to c(start + length - 1) for this c_init."""
    # Round the length up so that the cache serves the usual requests
    needed = start + length
    rounded = max(8 * 864, -(-needed // 864) * 864)
    return list(_sequence(c_init, rounded)[start:needed])
