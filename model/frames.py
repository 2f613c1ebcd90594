import zlib

ETHERTYPE_VLAN = 0x8100
ETHERTYPE_FCOE = 0x8906
ETHERTYPE_IPV4 = 0x0800

SOF_N3 = 0x36
EOF_T = 0x42

F_CTL_END_SEQUENCE = 1 << 19
F_CTL_RELATIVE_OFFSET = 1 << 3

BEAT_BYTES = 64


def fc_crc(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def pattern(length, seed=0):
    return bytes((seed * 37 + index * 7 + 1) & 0xFF for index in range(length))


def build_frame(s_id=0x010203, ox_id=0x0004, rx_id=0x0000, seq_id=0, seq_cnt=0, ro=0,
                n=None, payload=None, fill=0, end_sequence=False, tagged=False, vlan=100,
                r_ctl=0x01, fc_type=0x08, df_ctl=0x00, relative_offset=True, f_ctl=None,
                ethertype=ETHERTYPE_FCOE, d_id=0x0A0B0C, sof=SOF_N3, eof=EOF_T, crc="good",
                seed=0, destination=b"\x0e\xfc\x00\x0a\x0b\x0c", source=b"\x0e\xfc\x00\x01\x02\x03"):
    if payload is None:
        payload = pattern(n if n is not None else 0, seed)
    payload = bytes(payload)
    if f_ctl is None:
        f_ctl = fill & 3
        if end_sequence:
            f_ctl |= F_CTL_END_SEQUENCE
        if relative_offset:
            f_ctl |= F_CTL_RELATIVE_OFFSET

    # ETHERNET AND OPTIONAL TAG
    frame = bytearray(destination + source)
    if tagged:
        frame += ETHERTYPE_VLAN.to_bytes(2, "big") + (vlan & 0xFFF).to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")

    # FCOE HEADER
    frame += bytes(13) + bytes([sof])

    # FC HEADER
    fc_start = len(frame)
    frame += bytes([r_ctl]) + d_id.to_bytes(3, "big")
    frame += bytes([0]) + s_id.to_bytes(3, "big")
    frame += bytes([fc_type]) + f_ctl.to_bytes(3, "big")
    frame += bytes([seq_id, df_ctl]) + seq_cnt.to_bytes(2, "big")
    frame += ox_id.to_bytes(2, "big") + rx_id.to_bytes(2, "big")
    frame += (ro & 0xFFFFFFFF).to_bytes(4, "big")

    # PAYLOAD, FILL AND CRC
    frame += payload + bytes(fill)
    if crc == "good":
        value = fc_crc(frame[fc_start:])
    elif crc == "nofill":
        # Leaves the fill bytes out of the CRC, as a checker that stops at the payload would.
        value = fc_crc(frame[fc_start:len(frame) - fill])
    elif crc == "bad":
        value = fc_crc(frame[fc_start:]) ^ 0x000000FF
    else:
        value = int(crc) & 0xFFFFFFFF
    frame += value.to_bytes(4, "little")
    frame += bytes([eof, 0, 0, 0])
    return bytes(frame)


def build_other(length, seed=0, ethertype=ETHERTYPE_IPV4):
    header = b"\x0e\xfc\x00\x0a\x0b\x0c\x02\x00\x00\x00\x00\x01" + ethertype.to_bytes(2, "big")
    body = pattern(max(0, length - len(header)), seed)
    return (header + body)[:length]


def to_beats(frame):
    beats = []
    for offset in range(0, len(frame), BEAT_BYTES):
        chunk = frame[offset:offset + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        data = chunk + bytes(BEAT_BYTES - len(chunk))
        beats.append((data, keep, offset + BEAT_BYTES >= len(frame)))
    return beats
