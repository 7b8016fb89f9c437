# (39,32) SEC-DED code

# Same rows as rtl/qlsc_secded_enc.sv, check bit i is row i.
ROW_MASK = (
    0x00001FFF,
    0x003FE00F,
    0x0FC1E0F0,
    0x71CE2311,
    0xB6724C22,
    0xDA949544,
    0xED291A88,
)

DATA_MASK = 0xFFFFFFFF
CHECK_SHIFT = 32

OK = 0
CORRECTED = 1
UNCORRECTABLE = 2


def check_bits(data):
    check = 0
    for i, mask in enumerate(ROW_MASK):
        check |= ((data & mask).bit_count() & 1) << i
    return check


def encode(data):
    data &= DATA_MASK
    return (check_bits(data) << CHECK_SHIFT) | data


# map each single-bit syndrome to the code bit that it flips
SYNDROME_BIT = {}
for _bit in range(32):
    _column = 0
    for _row, _mask in enumerate(ROW_MASK):
        _column |= ((_mask >> _bit) & 1) << _row
    SYNDROME_BIT[_column] = _bit
for _row in range(7):
    SYNDROME_BIT[1 << _row] = CHECK_SHIFT + _row


def decode(code):
    """Return (data, status); data is corrected where possible."""
    data = code & DATA_MASK
    syndrome = check_bits(data) ^ (code >> CHECK_SHIFT)
    if syndrome == 0:
        return data, OK
    bit = SYNDROME_BIT.get(syndrome)
    if bit is None:
        return data, UNCORRECTABLE
    return (code ^ (1 << bit)) & DATA_MASK, CORRECTED
