"""Result descrambling and reordering"""

from tables import PAYLOAD_BITS, PAYLOAD_INTERLEAVER, PAYLOAD_ORDER_J


def descramble(bits, scramble):
    return [bit ^ s for bit, s in zip(bits[:PAYLOAD_BITS], scramble)]


def reorder(a_prime):
    return [a_prime[PAYLOAD_INTERLEAVER[PAYLOAD_ORDER_J[i]]] for i in range(PAYLOAD_BITS)]


def payload(bits, scramble):
    """res_payload: bit i is a_bar_i."""
    a_bar = reorder(descramble(bits, scramble))
    return sum(bit << i for i, bit in enumerate(a_bar))
