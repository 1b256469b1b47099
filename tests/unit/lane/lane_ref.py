MODE_NOP = 0
MODE_MAC = 1
MODE_LOAD = 2
MODE_LOADMAC = 3
MODE_RNDACC = 4
MODE_RNDPROD = 5
MODE_CLEAR = 6

LAT_RES = 6
LAT_RSQRT = 18


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_up(x, shift):
    return (x + (1 << (shift - 1))) >> shift


def saturate18(x):
    return max(-(1 << 17), min((1 << 17) - 1, x))


def unpack18(word):
    return signed(word, 18), signed(word >> 18, 18)


def pack18(i, q):
    return (i & 0x3FFFF) | ((q & 0x3FFFF) << 18)


def pack_wide(i, q):
    return (i & 0xFFFFFFFF) | ((q & 0xFFFFFFFF) << 32)


def product(a, b, conj_a, conj_b, negate):
    a_i, a_q = unpack18(a)
    b_i, b_q = unpack18(b)
    if conj_a:
        a_q = -a_q
    if conj_b:
        b_q = -b_q
    real = a_i * b_i - a_q * b_q
    imag = a_i * b_q + a_q * b_i
    if negate:
        return -real, -imag
    return real, imag


def preload(pre, shift, diag, diag_load):
    pre_i = signed(pre, 32)
    pre_q = signed(pre >> 32, 32)
    load_i = (pre_i << shift) + ((diag_load << 16) if diag else 0)
    load_q = pre_q << shift
    return signed(load_i, 48), signed(load_q, 48)


class Op:
    def __init__(self, mode=MODE_NOP, sel=0, a=0, b=0, conj_a=0, conj_b=0,
                 negate=0, pre=0, shift=0, diag=0):
        self.mode = mode
        self.sel = sel
        self.a = a
        self.b = b
        self.conj_a = conj_a
        self.conj_b = conj_b
        self.negate = negate
        self.pre = pre
        self.shift = shift
        self.diag = diag


class Lane:
    """Operations applied one at a time, in issue order.

    An accumulator that was never written is None, and a RNDACC of it has no
    defined result.
    """

    def __init__(self):
        self.acc = [None] * 4

    def apply(self, op, diag_load):
        """Return (res, res_exact) for RNDACC, (res, None) for RNDPROD, else None."""
        if op.mode in (MODE_MAC, MODE_LOADMAC):
            p_i, p_q = product(op.a, op.b, op.conj_a, op.conj_b, op.negate)
        if op.mode == MODE_RNDPROD:
            p_i, p_q = product(op.a, op.b, op.conj_a, op.conj_b, 0)
        if op.mode in (MODE_LOAD, MODE_LOADMAC):
            base = preload(op.pre, op.shift, op.diag, diag_load)
        if op.mode == MODE_MAC:
            acc = self.acc[op.sel]
            if acc is None:
                raise ValueError("MAC into an accumulator that was never loaded")
            self.acc[op.sel] = (signed(acc[0] + p_i, 48), signed(acc[1] + p_q, 48))
        elif op.mode == MODE_LOAD:
            self.acc[op.sel] = base
        elif op.mode == MODE_LOADMAC:
            self.acc[op.sel] = (signed(base[0] + p_i, 48), signed(base[1] + p_q, 48))
        elif op.mode == MODE_CLEAR:
            self.acc[op.sel] = (0, 0)
        elif op.mode == MODE_RNDACC:
            acc = self.acc[op.sel]
            if acc is None:
                raise ValueError("RNDACC of an accumulator that was never loaded")
            res = pack18(saturate18(round_half_up(acc[0], 16)),
                         saturate18(round_half_up(acc[1], 16)))
            return res, pack_wide(acc[0], acc[1])
        elif op.mode == MODE_RNDPROD:
            return pack18(saturate18(round_half_up(p_i, 12)),
                          saturate18(round_half_up(p_q, 12))), None
        return None


def rsqrt_ref(d):
    """Largest r in [0, 2^17 - 1] with r * r * d <= 2^40, d an 18-bit word."""
    d = signed(d, 18)
    if d <= 0:
        return (1 << 17) - 1
    low = 0
    high = (1 << 17) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if middle * middle * d <= 1 << 40:
            low = middle
        else:
            high = middle - 1
    return low
