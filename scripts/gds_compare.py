import sys

# GDS records of BGNLIB and BGNSTR carry the dates of writing, which differ between two runs of the same layout.
DATED = (0x01, 0x05)


def records(path):
    try:
        data = open(path, "rb").read()
    except OSError as error:
        sys.exit(f"gds compare: {error}")
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            sys.exit(f"gds compare: {path}: broken record at byte {position}")
        kind = data[position + 2]
        yield kind, b"" if kind in DATED else data[position + 4:position + length]
        position += length


first, second = (list(records(path)) for path in sys.argv[1:3])
differing = sum(one != other for one, other in zip(first, second)) + abs(len(first) - len(second))
dated = sum(1 for kind, _ in first if kind in DATED)
print(f"gds compare: {len(first)} and {len(second)} records, {dated} dated, {differing} differ apart from their dates")
sys.exit(1 if differing else 0)
