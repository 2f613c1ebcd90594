OP_INSTALL = 1
OP_REMOVE = 2


def set_hash(s_id, ox_id, rx_id):
    value = 0
    for byte in (s_id.to_bytes(3, "big") + ox_id.to_bytes(2, "big") + rx_id.to_bytes(2, "big")):
        value ^= byte
    return value


def header_beat(opcode, s_id, ox_id, rx_id, generation=0, way=0, set_index=None):
    if set_index is None:
        set_index = set_hash(s_id, ox_id, rx_id)
    data = rx_id & 0xFFFF
    data |= (ox_id & 0xFFFF) << 16
    data |= (s_id & 0xFFFFFF) << 32
    data |= (generation & 0x7F) << 56
    data |= (set_index & 0xFF) << 64
    data |= (way & 3) << 72
    data |= (opcode & 3) << 74
    return data


def state_beat(buffer, remaining, resume):
    return (buffer & (1 << 64) - 1) | (remaining & 0xFFFFFFFF) << 64 | (resume & 0xFFFFFFFF) << 96


def install_message(s_id, ox_id, rx_id, generation, way, buffer, remaining, resume,
                    set_index=None, opcode=OP_INSTALL):
    return [(True, header_beat(opcode, s_id, ox_id, rx_id, generation, way, set_index)),
            (False, state_beat(buffer, remaining, resume))]


def remove_message(s_id, ox_id, rx_id, way, generation=0, set_index=None, opcode=OP_REMOVE):
    return [(True, header_beat(opcode, s_id, ox_id, rx_id, generation, way, set_index))]


def decode_header(data):
    return {
        "rx_id": data & 0xFFFF,
        "ox_id": (data >> 16) & 0xFFFF,
        "s_id": (data >> 32) & 0xFFFFFF,
        "generation": (data >> 56) & 0x7F,
        "set": (data >> 64) & 0xFF,
        "way": (data >> 72) & 3,
        "opcode": (data >> 74) & 3,
    }


def decode_state(data):
    return {
        "buffer": data & (1 << 64) - 1,
        "remaining": (data >> 64) & 0xFFFFFFFF,
        "resume": (data >> 96) & 0xFFFFFFFF,
    }
