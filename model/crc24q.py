# CRC-24Q

GENERATOR = 0x1864CFB
WIDTH = 24
MASK = (1 << WIDTH) - 1

# I/NAV split
INAV_EVEN_BITS = 114
INAV_ODD_BITS = 106


def update(register, bits):
    """Return the register after shifting in bits, first bit first."""
    for bit in bits:
        feedback = ((register >> (WIDTH - 1)) & 1) ^ (int(bit) & 1)
        register = (register << 1) & MASK
        if feedback:
            register ^= GENERATOR & MASK
    return register


def register_of(bits):
    """Return the register after bits, starting from 0."""
    return update(0, bits)


def parity(bits):
    """Return the 24 parity bits that make bits followed by them pass, most significant first."""
    register = register_of(bits)
    return [(register >> (WIDTH - 1 - index)) & 1 for index in range(WIDTH)]


def passes(bits):
    """Return True when the register is 0 after bits, parity included."""
    return register_of(bits) == 0


def inav_even_register(even_bits):
    """Return the register after bits 0 to 113 of an I/NAV even part."""
    return register_of(even_bits[:INAV_EVEN_BITS])


def inav_odd_register(even_register, odd_bits):
    """Return the register after continuing over bits 0 to 105 of an I/NAV odd part."""
    return update(even_register, odd_bits[:INAV_ODD_BITS])


def inav_passes(even_register, odd_bits):
    return inav_odd_register(even_register, odd_bits) == 0
