# ============================================================================
# gds_compare.py  Compares two GDS files record by record
# ============================================================================
#
# Two builds of the same database give GDS files whose bytes differ only in
# the dates that the library and structure headers carry (BGNLIB, BGNSTR).
# This script reads both files as GDSII records and compares every record,
# with the dates of those two record types left out, so that it tells
# whether two builds drew the same layout.
#
#   python3 scripts/gds_compare.py A.gds B.gds
#   python3 scripts/gds_compare.py --spoil A.gds OUT.gds   (copy with one
#       coordinate of the last boundary moved by one database unit)
#
# Prints GDS EQUAL or GDS DIFFER and exits 0 only when the files are equal.
# A file that is missing, empty, cut short or not GDSII fails the run.

import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
XY = 0x1003
DATED = (BGNLIB, BGNSTR)


class GdsError(Exception):
    pass


def records(path):
    """Yields (offset, record type, record bytes) of a GDSII file."""
    try:
        with open(path, 'rb') as handle:
            data = handle.read()
    except OSError as error:
        raise GdsError(f'{path}: {error.strerror}')
    if len(data) < 4:
        raise GdsError(f'{path}: empty or shorter than one record')
    offset = 0
    first = True
    while offset < len(data):
        if offset + 4 > len(data):
            raise GdsError(f'{path}: cut short at byte {offset}')
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise GdsError(f'{path}: bad record length {length} at byte {offset}')
        if first and kind != 0x0002:
            raise GdsError(f'{path}: no GDSII HEADER record')
        first = False
        yield offset, kind, data[offset:offset + length]
        offset += length
        if kind == ENDLIB:
            return
    raise GdsError(f'{path}: no ENDLIB record')


def compare(path_a, path_b):
    count = 0
    dated = 0
    stream_b = records(path_b)
    for offset_a, kind_a, record_a in records(path_a):
        try:
            offset_b, kind_b, record_b = next(stream_b)
        except StopIteration:
            print(f'GDS DIFFER: {path_b} ends before record {count} of {path_a}')
            return 1
        if kind_a in DATED and kind_b == kind_a and len(record_a) == len(record_b):
            dated += 1
        elif record_a != record_b:
            print(f'GDS DIFFER: record {count} (type 0x{kind_a:04x} at byte {offset_a} of {path_a}, '
                  f'type 0x{kind_b:04x} at byte {offset_b} of {path_b})')
            return 1
        count += 1
    for _ in stream_b:
        print(f'GDS DIFFER: {path_b} holds more than the {count} records of {path_a}')
        return 1
    print(f'GDS EQUAL: {count} records, {dated} library and structure dates left out')
    return 0


def spoil(path_in, path_out):
    """Writes a copy with the first coordinate of the last XY record moved."""
    parts = []
    last_xy = None
    for offset, kind, record in records(path_in):
        if kind == XY and len(record) >= 12:
            last_xy = len(parts)
        parts.append(bytearray(record))
    if last_xy is None:
        raise GdsError(f'{path_in}: no XY record to spoil')
    record = parts[last_xy]
    value = struct.unpack('>i', record[4:8])[0]
    record[4:8] = struct.pack('>i', value + 1)
    with open(path_out, 'wb') as handle:
        for part in parts:
            handle.write(part)
    digest = hashlib.md5(bytes(record)).hexdigest()[:8]
    print(f'spoiled: record {last_xy} (XY), first x {value} -> {value + 1}, record MD5 {digest}')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Compares two GDS files record by record.')
    parser.add_argument('--spoil', action='store_true', help='write a spoiled copy of the first file')
    parser.add_argument('first')
    parser.add_argument('second')
    arguments = parser.parse_args()
    try:
        if arguments.spoil:
            return spoil(arguments.first, arguments.second)
        return compare(arguments.first, arguments.second)
    except GdsError as error:
        print(f'GDS FAIL: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
