WAYS = 4
WAY_DEPTH = 256
STASH_DEPTH = 48

# Bit b of hash_w(key) is the parity of key & MASKS[w][b]
MASKS = (
    (0x10d7d616d, 0x9a6b145c1, 0xcf350f315, 0xe91a3f056,
     0x09ebe125b, 0x6a4494c6d, 0x2edc80f2e, 0xda9347392),
    (0x66032ba3a, 0x678b91f8a, 0x0b5770516, 0x79f1ca4d2,
     0xe22cbd02a, 0x3cb1ea24a, 0x8d595515e, 0x8f05e8e45),
    (0x7cd16bc1e, 0xea8885ff4, 0xc50777ea1, 0x0b04cf2fd,
     0x6062cbb17, 0x254a53796, 0xdd29be464, 0xafbe30a9a),
    (0xaba114f29, 0x6f0783e82, 0xe9ed63462, 0xfcf416564,
     0x15a69bec9, 0x07ec9a455, 0x4457764d9, 0x8bc8f42e8),
)


def make_key(requester_id, stream_id):
    if not 0 <= requester_id < 1 << 16 or not 0 <= stream_id < 1 << 20:
        raise ValueError(f"key out of range: {requester_id:#x}, {stream_id:#x}")
    return stream_id << 16 | requester_id


def hash_way(way, key):
    index = 0
    for bit, mask in enumerate(MASKS[way]):
        index |= ((key & mask).bit_count() & 1) << bit
    return index


def way_indices(requester_id, stream_id):
    key = make_key(requester_id, stream_id)
    return tuple(hash_way(way, key) for way in range(WAYS))
