def u(width, value):
    if width == 0:
        return ''
    if value < 0 or value >= 1 << width:
        raise ValueError(f'{value} does not fit in {width} bits')
    return format(value, f'0{width}b')


def ue(value):
    if value < 0:
        raise ValueError(f'ue({value})')
    code = format(value + 1, 'b')
    return '0' * (len(code) - 1) + code


def ue_length(value):
    return 2 * (value + 1).bit_length() - 1


def se(value):
    return ue(2 * value - 1 if value > 0 else -2 * value)


def to_bytes(bits):
    if len(bits) % 8:
        raise ValueError('bit string is not byte aligned')
    return bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))


def trailing_bits(bits):
    bits += '1'
    return bits + '0' * (-len(bits) % 8)


def emulation_prevention(rbsp):
    out = bytearray()
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def emulation_count(rbsp):
    count = 0
    zeros = 0
    for byte in rbsp:
        if zeros >= 2 and byte <= 3:
            count += 1
            zeros = 0
        zeros = zeros + 1 if byte == 0 else 0
    return count


def emulation_count_bits(bits, byte_count):
    count = 0
    zeros = 0
    for start in range(0, 8 * byte_count, 8):
        byte = int(bits[start:start + 8], 2)
        if zeros >= 2 and byte <= 3:
            count += 1
            zeros = 0
        zeros = zeros + 1 if byte == 0 else 0
    return count
