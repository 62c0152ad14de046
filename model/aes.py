# -----------------------------------------------------------------------------
# aes.py  AES-128 block encryption
# -----------------------------------------------------------------------------


# ---- Field arithmetic --------------------------------------------------------

def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def build_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if multiply(a, b) == 1:
                inverse[a] = b
                break

    sbox = []
    for a in range(256):
        x = inverse[a]
        y = x
        for shift in range(1, 5):
            y ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(y ^ 0x63)
    return sbox


SBOX = build_sbox()
XTIME = [xtime(a) & 0xFF for a in range(256)]


# ---- Key schedule ------------------------------------------------------------

def expand_key(key):
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    round_constant = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= round_constant
            round_constant = XTIME[round_constant]
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


# ---- Rounds ------------------------------------------------------------------

# State is a flat list of 16 bytes in input order, so byte 4c+r is row r of
# column c.
SHIFT_ORDER = [(4 * ((c + r) % 4) + r) for c in range(4) for r in range(4)]


def mix_columns(state):
    mixed = []
    for c in range(4):
        a0, a1, a2, a3 = state[4 * c:4 * c + 4]
        total = a0 ^ a1 ^ a2 ^ a3
        mixed.append(a0 ^ total ^ XTIME[a0 ^ a1])
        mixed.append(a1 ^ total ^ XTIME[a1 ^ a2])
        mixed.append(a2 ^ total ^ XTIME[a2 ^ a3])
        mixed.append(a3 ^ total ^ XTIME[a3 ^ a0])
    return mixed


def encrypt_block(round_keys, plaintext):
    state = [b ^ k for b, k in zip(plaintext, round_keys[0])]
    for r in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[i] for i in SHIFT_ORDER]
        if r < 10:
            state = mix_columns(state)
        state = [b ^ k for b, k in zip(state, round_keys[r])]
    return bytes(state)


def encrypt(key, plaintext):
    return encrypt_block(expand_key(bytes(key)), bytes(plaintext))
