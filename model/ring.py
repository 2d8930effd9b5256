FRAME_BYTES = 9
FRAME_SPACING = 20
FORWARD_DELAY = 10

EXECUTED = 0x01
FAILED = 0x02
UNKNOWN = 0x04


def build_frame(hop, write, address, data=0, command_bits=0, status=0):
    command = (command_bits & 0xFE) | (1 if write else 0)
    return [hop & 0xFF, command, (address >> 8) & 0xFF, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF,
            status & 0xFF]


def parse_frame(frame):
    if len(frame) != FRAME_BYTES:
        raise ValueError("a frame has nine bytes")
    return {
        "hop": frame[0],
        "write": frame[1] & 1,
        "command": frame[1],
        "address": (frame[2] << 8) | frame[3],
        "data": (frame[4] << 24) | (frame[5] << 16) | (frame[6] << 8) | frame[7],
        "status": frame[8],
    }


def forward(frame, execute=None):
    """Frame as the node sends it on.

    execute(write, address, data) returns (status bits, read data) for a frame
    with hop count 0; other frames pass with the hop count decremented.
    """
    fields = parse_frame(frame)
    result = list(frame)
    result[0] = (fields["hop"] - 1) & 0xFF
    if fields["hop"] != 0:
        return result
    status, read_data = execute(fields["write"], fields["address"], fields["data"])
    result[8] = fields["status"] | EXECUTED | status
    if not fields["write"]:
        if status & (FAILED | UNKNOWN):
            read_data = 0
        result[4:8] = build_frame(0, 0, 0, read_data)[4:8]
    return result
