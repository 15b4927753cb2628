#!/usr/bin/env python3
"""Where two OpenDB files differ, as byte segments.

    python3 scripts/odb_segments.py A.odb B.odb

Walks both files, skips equal runs, and at each difference finds the
smallest shift after which 48 bytes agree again. Prints one line per
segment: the offsets in A and B and how many bytes each side holds there.
Where a segment starts at a little-endian 32-bit count followed by 32-bit
object ids (the way OpenDB writes an id list), it prints the two counts and
how many distinct ids each list holds. Exit status 0 when the files are
equal, 1 when they differ, 2 when no resynchronisation was found.
"""
import struct
import sys


def id_list(data, offset):
    """The 32-bit count at offset and the distinct ids that follow, or None."""
    if offset + 4 > len(data):
        return None
    count = struct.unpack("<I", data[offset:offset + 4])[0]
    if count == 0 or count > 100000 or offset + 4 + 4 * count > len(data):
        return None
    ids = struct.unpack("<%dI" % count, data[offset + 4:offset + 4 + 4 * count])
    return count, len(set(ids))


def segments(a, b):
    i = j = 0
    found = []
    while i < len(a) and j < len(b):
        if a[i] == b[j]:
            k = 0
            step = 1 << 16
            while i + k + step <= len(a) and j + k + step <= len(b) and a[i + k:i + k + step] == b[j + k:j + k + step]:
                k += step
            while i + k < len(a) and j + k < len(b) and a[i + k] == b[j + k]:
                k += 1
            i += k
            j += k
            continue
        shift = None
        for span in range(1, 4096):
            for da in range(span + 1):
                db = span - da
                window_a = a[i + da:i + da + 48]
                if len(window_a) == 48 and window_a == b[j + db:j + db + 48]:
                    shift = (da, db)
                    break
            if shift:
                break
        if shift is None:
            found.append((i, j, None, None))
            return found
        found.append((i, j, shift[0], shift[1]))
        i += shift[0]
        j += shift[1]
    if len(a) - i or len(b) - j:
        found.append((i, j, len(a) - i, len(b) - j))
    return found


def main():
    a = open(sys.argv[1], "rb").read()
    b = open(sys.argv[2], "rb").read()
    found = segments(a, b)
    print("%s: %d bytes; %s: %d bytes; %d differing segments" % (sys.argv[1], len(a), sys.argv[2], len(b), len(found)))
    for i, j, da, db in found:
        if da is None:
            print("at %d / %d: no resynchronisation within 4096 bytes" % (i, j))
            return 2
        line = "at %d / %d: %d / %d bytes" % (i, j, da, db)
        # a one-byte change may be the low byte of a list's count
        lists = (id_list(a, i), id_list(b, j)) if da == db == 1 else (None, None)
        if lists[0] and lists[1]:
            line += "; id list of %d / %d entries, %d / %d distinct" % (lists[0][0], lists[1][0], lists[0][1], lists[1][1])
        print(line)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
