import sys
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
    __package__ = "model"

from model import construction as c
from model.engine import Engine

KEY = 0x000102030405060708090A0B0C0D0E0F
TABLE_BASE = 0x0000_0040_0000_0000
SEQUENCE_START = 0x100
ENGINE_ID = 1

# page, length in bytes, kind
COMMANDS = [
    (0x00012, 64, c.KIND_PAGE),
    (0x00012, 64, c.KIND_PAGE),
    (0x12345, 128, c.KIND_PAGE),
    (0x00777, 64, c.KIND_DEVICE_STATE),
    (0x00040, 100, c.KIND_PAGE),
]


def main():
    engine = Engine(engine_id=ENGINE_ID)
    engine.load_key(KEY, TABLE_BASE, SEQUENCE_START)
    print(f"key {KEY:032x} engine_id {ENGINE_ID} table_base {TABLE_BASE:016x} H {c.ghash_key(KEY):032x}")
    for page, length, kind in COMMANDS:
        record = engine.command(page, length, kind)
        counter = "-" if record.counter is None else f"{record.counter:x}"
        print(f"record seq {record.sequence:x} lane {record.lane} id {page:013x} kind {kind} len {length} "
              f"counter {counter} status {record.status}")
        for i, block in enumerate(record.ciphertext):
            print(f"  cipher {i:3d} {block:032x}")
        print(f"  trailer {record.trailer:064x}")
    for request in engine.table_requests:
        op = "write" if request.write else "read"
        print(f"table {op} lane {request.lane} page {request.page:013x} addr {request.address:016x} "
              f"data {request.data:016x}")


if __name__ == "__main__":
    main()
